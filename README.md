# Motmot-XEC

Motmot-XEC is the X-propagating evaluation cluster of the emulator compute chip. It evaluates the gates of an
emulated design in four-state form, so that the emulator shows the same unknowns as a four-state simulator. The
cluster (`xec_cluster`) holds eight copies of one hardened tile (`xec_tile`) with 16 evaluation lanes each, a
32-net broadcast bus between the tiles, four 256x64 SRAMs for the X plane of mapped memories, and a configuration
ring. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with 5% OCV.

![routed cluster](runs/cluster-route-4.png)

The picture shows the routed cluster with each tile's own cells: the lanes as vertical slices in alternating blues,
the tile's shared logic in purple along its spine edge, the memory unit in orange between the SRAMs at the west
end, the spine in red, and the operation inputs' hold buffers in olive along the outer edges.

The design is **not signed off**. Both levels are routed and streamed to GDS and have had a full `signoff run
--record` in every mode. The tile ends SIGNOFF OPEN with hold (one scan path, 1.5 ps at FF) and clock-pin slew at
TT open (`runs/tile-route-2.rst`). The cluster ends SIGNOFF OPEN with slack open on column 2's inputs in shift, a
limit of the command's port-budget reference that the flat timing stands in for, and with its level check open on
the tile's verdict (`runs/cluster-route-4.rst`, and `runs/cluster-route-5.rst` for the flow as it now stands). Only SIGNOFF PASS is signed off. Every miss stands in
`signoff/pending` with its figure.

## Targets

Figures come from the runs named (`runs/index.rst` has the table of runs), made with the flow as committed here (cluster-route-4 at `1feb2be`, cluster-route-5 with the ring branch's
phase 0 fix after it); "flat timing" is `make flat-timing` on the final netlists and parasitics of both levels.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | tile +120.4 ps; cluster +43.5 ps; flat +34.2 ps, all at SS | tile-route-2, cluster-route-5 |
| hold | 8 ps at the cluster, the tile closes with 14 ps, at SS, TT and FF | tile -1.5 ps at FF on one scan path in every mode; cluster met in func and capture; flat -0.2 ps at FF in func on two operation inputs, +4.5 ps at FF and +29.4 ps at SS in shift over all four phases; sign-off reads -314.8 ps in shift on column 2's inputs (see Open) | tile-route-2, cluster-route-5 |
| skew | 100 ps over every register of the cluster | 94.9 ps at SS and 67.9 ps at FF over 20,082 registers in func and capture; at most 80.7 ps over each phase in shift | flat timing, cluster-route-5 |
| insertion delay | 595 ps from the corner pin (395 top, 200 tile) | 526.1 ps mean at SS; tile alone 192.3 ps | flat timing, tile-route-2 |
| port budgets | operations 530 ps, memory 470 ps, results 590 ps, ring 40% | met in func and capture at every corner, port registers within the clocks check's spread | cluster-route-4 |
| SLVT share | at most 28% of instances | tile 1.93%; cluster 1.91% of 216,792 placed cells, tiles included | `make targets` on tile-route-2, cluster-route-4 |
| tile utilization | 52% of the routed tile | 54.1% routed, 48.4% placed | tile-route-2 |
| outline | tile at most 7,100 um2, cluster at most 74,000 um2 | tile 101.79 x 68.58 um (6,981 um2); cluster 476.55 x 152.82 um (72,826 um2) | tile-route-2, cluster-route-4 |
| channels | at most 10 um | widest 9.720 um | `make targets` on cluster-route-4 |
| static IR drop | 3% at 1.25 times the workload: 0.4% tile, 2.0% top | tile 0.29% (VDD), 0.31% (VSS) at 9.45 mW; cluster 1.28% (VDD), 1.11% (VSS) at 94.7 mW, SRAMs at 3 mW each; in shift: tile 0.109%, cluster 0.375% | tile-route-2, cluster-route-4, `make ir-shift` |
| throughput | 8 x LANES = 128 operations per cycle | 128 (`FIGURE ops_per_cycle` of the workload run) | bench |
| tile cells | planned 24,000 | 25,882 routed, taps aside | tile-route-2 |
| top cells | planned 13,000 | 9,732 routed, taps aside, of them 1,783 hold buffers | cluster-route-4 |

The lane count is 16, the value whose placed tile comes nearest the planned 24,000 cells (`runs/lanes.rst`). The
top's own logic needs few cells (2,264 synthesized); most of its routed cells are port buffers and the short hold
delay of the operation inputs, which the plan foresaw. The scan flush passes through the 4 chains of the tile and
the 19 of the cluster (177,863 bits, no miss). The IR figures at the cluster rest on the SRAMs' 3 mW and their
typical-only timing view, and are estimates.

## RTL freeze

The RTL is frozen at commit `5354327`. Later RTL changes need a reason from a report, a review or a failing test,
and are recorded with it. Coverage of the benches is 100% of lines and of branches, the shift run included.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xec_pkg` holds `LANES` |
| `tb/` | the self-checking testbench of `xec_cluster`, the scan-phase bench, the four-state bench, the scan flush bench, simulation models of the few kit cells that the RTL instantiates |
| `model/` | the cycle-level reference model and the generator of the test cases |
| `tests/cases/` | test inputs written by the project (generated by `model/gen_cases.py`), and bad inputs for the project's checks |
| `constraints/` | SDC for `func`, `shift` and `capture` at each level, and the tile exceptions that the flat timing reads |
| `flow/` | the Tcl flow of each level: synthesis, scan swap and stitching, floorplan, power grid, placement, clock trees, routing, final database, timing views; make fragments of the project's checks |
| `scripts/` | the project's own checks: floorplan and scan targets, shift-mode exception proof, four-state reset, scan phases, scan flush, flat timing, shift-mode IR, SLVT share and channels, the bump map |
| `signoff/` | sign-off configuration of both levels, with the locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off record |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, which is
read where it lies. The constraints source `/opt/signoff/sdc.tcl` for `at_mean_arrival`, which the port budgets
count from.

The test command is `make ci` (about 15 minutes). It runs:

- `signoff lock`, and `signoff run --only lock,design,bench,coverage,mutants` on the cluster and
  `--only lock,design,bench,mutants` on the tile (the tile is tested where it stands, as `dut.u_tile_n0`);
- the four-state reset check in Icarus (`scripts/fourstate_check.sh`) and the scan-phase check from every start
  state of the phase counter (`scripts/scan_clocks_check.sh`), each also on its bad input;
- the tile flow through placement and scan stitching, the floorplan and scan check (`scripts/check_floorplan.py`)
  and the proof of the shift-mode hold exceptions of both levels (`scripts/shift_exception_proof.py`, the
  cluster's on a cluster stitched on views of the stitched tile and followed into the tile), each also on its
  bad input;
- `signoff run --early` on the stitched tile and on the synthesized cluster, the latter with early views of the
  placed tile.

`make signoff` rebuilds both levels from a clean checkout to GDS (several hours) and runs the sign-off command and the
project's checks: `make scan-flush`, `make flat-timing`, `make ir-shift` and `make targets`. Only SIGNOFF PASS
from the command is signed off; where the command cannot judge an item (a `tool:` row in `signoff/pending`), the
project's smallest own check that covers it is named in the row. `make handoff` builds the hand-off views of both
levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, scan chain tables and
ScanDEF held to the scan flush, IR results of both modes, and a read-back of each view into the tool that uses it.

## Open

Every miss stands in `signoff/pending` with its figure. In short:

- Column 2's operation and scan inputs miss hold in shift at the cluster's sign-off (-314.8 ps at SS). Phase 2
  clocks no register at the top, and the command's `at_mean_arrival` leaves the hardened tiles' registers out of
  its mean, so their budget has no reference register and counts from the clock's source. A shift-mode exception,
  proved by `scripts/shift_exception_proof.py`, is refused by the command as a clocked port's hold cut. The row
  starts with `tool:`, and the flat timing, which counts the budget from the registers' own mean arrival and
  meets hold in every phase, stands in for it.
- The tile: hold at FF misses by 1.5 ps on one scan path, and 64 register clock pins reach 75.6 ps of slew at TT
  against 60 ps, behind one delay buffer that drives a clock gate's 32 registers (`runs/tile-route-2.rst`).
- The routed tile fills 54.1% of its core against 52%. At 52% its 3,579 um2 of cells would need about
  7,250 um2 of die, over the 7,100 um2 ceiling, so the cells must shrink first (the slew repair added 1,236
  buffers).
- The flat timing misses hold at FF by 0.2 ps on two operation inputs of column 1's tiles, which sign-off meets on
  the tile's views; the cluster repairs those inputs to 3 ps of margin on the views (`runs/cluster-route-5.rst`).
- The ECO stage on a routed database is not in the flow yet: an incremental route of the changed nets did not
  converge (`runs/tile-eco-2.rst`, which also gives the cause of `tile-eco-1`'s markers).
- Mutants: 30 of 30 caught over all modules, 18 of 20 in control logic. The two survivors are clock-gate enables
  stuck on, whose registers are read only under a separate valid bit, so they change only power. The shift run
  (`+test=scan_shift`) is an extra bench, because it holds only before scan stitching: on the final netlist the
  top's registers take scan data in shift.
- The hand-off (`make handoff`) and its read-back checks are built (`runs/handoff-1.rst`, on the previous
  databases); release 1.0 has not been run.
