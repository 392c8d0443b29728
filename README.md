# Motmot-XEC

Motmot-XEC is the X-propagating evaluation cluster of the emulator compute chip. It evaluates the gates of an
emulated design in four-state form, so that the emulator shows the same unknowns as a four-state simulator. The
cluster (`xec_cluster`) holds eight copies of one hardened tile (`xec_tile`) with 16 evaluation lanes each, a
32-net broadcast bus between the tiles, four 256x64 SRAMs for the X plane of mapped memories, and a configuration
ring. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with 5% OCV.

![routed cluster](runs/release-1.1.png)

The picture shows the routed cluster of release 1.1 with each tile's own cells: the lanes as vertical slices in
alternating blues, the tile's shared logic in purple along its spine edge, the memory unit in orange between the
SRAMs at the west end, the spine in red, and the few operation-input hold cells in olive along the outer edges.

Release 1.1 is commit `74b3495`, built in one clean build folder and signed off by `make signoff`
(`runs/release-1.1.rst`). Both levels are signed off: SIGNOFF PASS at `xec_tile` and at `xec_cluster`, in every
mode, and `signoff run --release` passes at both. The project's own checks pass: flat timing in every mode at SS
and FF, the scan flush, shift-mode IR, the reset-register check and the targets. `signoff/pending` is empty.

Release 1.1 gives every scan phase registers of the top. Each tile now has its own reset register (`rst_tile_n`),
placed at the tile's reset pin and clocked from its own column's tap, so the command finds a reference register
for every phase in shift, where release 1.0 had left column 2's inputs open on hold in shift. Every branch of the
top's clock aims at the mean register arrival of its column's tiles, and the core trunk is SLVT. Release 1.0
(`34494e4`, `runs/release-1.0.rst`) had SIGNOFF PASS at the tile and SIGNOFF OPEN at the cluster.

After release 1.1 the Liberty views of both levels became tables of edge and load measured on the extracted
layouts, held within 5 ps of them at every pin by `make view-check` (`runs/views-1.rst`). The cluster built on the
tile's new views, cluster-route-9 at commit `49959ed`, gives SIGNOFF PASS with 30 checks passed, and the
project's checks of the layouts pass on it: flat timing, scan flush, shift-mode IR, targets, shift-mode exception
proofs, reset registers and the view check (`runs/cluster-route-9.rst`). The tile's layout and sign-off are release
1.1's. The cluster's figures are setup +21.3 ps at SS, hold +6.6 ps at FF in every mode, 9,587 hold cells in the
top, flat skew 85.7 ps and mean insertion 517.5 ps at SS, and IR drop 1.70% (VDD) at 94.0 mW. Release 1.2, one
clean `make signoff` of these inputs, has not been run yet, so the table below still gives release 1.1.

## Targets

Figures come from release 1.1. "flat timing" is `make flat-timing` on the final netlists and parasitics of both
levels, run by its `make signoff`. The tile's netlist is identical to that of tile-route-3 and tile-route-4.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | tile +152.8 ps; cluster +31.1 ps; flat +71.3 ps at SS, +292.5 ps at FF | release 1.1 |
| hold | 8 ps at the cluster, the tile closes with 14 ps, at SS, TT and FF | tile +1.3 ps at FF in every mode; cluster +7.0 ps at FF in every mode, shift included; flat +7.4 ps at FF and +29.6 ps at SS in func and capture, +7.0 ps at FF in shift over all four phases | release 1.1 |
| skew | 100 ps over every register of the cluster | 86.6 ps at SS and 59.6 ps at FF over the clk_core registers in func and capture; at most 84.1 ps over each phase in shift at SS | flat timing, release 1.1 |
| insertion delay | 595 ps from the corner pin (395 top, 200 tile) | 536.8 ps mean at SS; tile alone 189.9 ps | flat timing, release 1.1 |
| port budgets | operations 530 ps, memory 470 ps, results 590 ps, ring 40% | met in every mode at every corner; port registers within 18.8 ps of their clock's mean at SS | release 1.1 |
| SLVT share | at most 28% of instances | tile 2.00%; cluster 1.97% of 215,438 placed cells, tiles included | `make targets`, release 1.1 |
| tile utilization | 52% of the routed tile | 52.1% routed | release 1.1 |
| outline | tile at most 7,100 um2, cluster at most 74,000 um2 | tile 102.60 x 69.12 um (7,091.7 um2); cluster 479.952 x 153.900 um (73,864.6 um2) | release 1.1 |
| channels | at most 10 um | widest 9.720 um | `make targets`, release 1.1 |
| static IR drop | 3% at 1.25 times the workload: 0.4% tile, 2.0% top | tile 0.334% (VDD), 0.317% (VSS) at 9.19 mW; cluster 1.35% (VDD), 1.12% (VSS) at 93.0 mW, SRAMs at 3 mW each; in shift: tile 0.100%, cluster 0.373% | release 1.1, `make ir-shift` |
| throughput | 8 x LANES = 128 operations per cycle | 128 (`FIGURE ops_per_cycle` of the workload run) | bench |
| tile cells | planned 24,000 | 25,383 routed, taps aside | release 1.1 |
| top cells | planned 13,000 | 12,370 routed, taps aside, of them 4,389 hold cells | release 1.1 |

The lane count is 16, the value whose placed tile comes nearest the planned 24,000 cells (`runs/lanes.rst`). The
top's own logic needs few cells (2,272 synthesized); most of its routed cells are port buffers and the short hold
delay of the operation inputs, which the plan foresaw. The IR figures at the cluster rest on the SRAMs' 3 mW and
their typical-only timing view, and are estimates.

## RTL freeze

The RTL is frozen at commit `5354327`. Later RTL changes need a reason from a report, a review or a failing test,
and are recorded with it. Coverage of the benches is 100% of lines and of branches, the shift run included.

One change followed release 1.0, for the cluster's sign-off items `hold/shift` on column 2's inputs and the design
review's P1 (`doc/design_review.rst`). The eight tile reset registers are kept apart through synthesis, where they
had been merged into one flop, and each is clocked from its own column's tap (`fdcd7a7`). The south tile of each
column takes its chain 0 from its reset register, as the stitched chain does, so that the netlist's tile inputs
still match the RTL (`6c6bc6a`). The bench, coverage, mutants, equivalence, the four-state reset check, the scan
phase check and the scan flush pass on it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xec_pkg` holds `LANES` |
| `tb/` | the self-checking testbench of `xec_cluster`, the scan-phase bench, the four-state bench, the scan flush bench, simulation models of the few kit cells that the RTL instantiates |
| `model/` | the cycle-level reference model and the generator of the test cases |
| `tests/cases/` | test inputs written by the project (generated by `model/gen_cases.py`), and bad inputs for the project's checks |
| `constraints/` | SDC for `func`, `shift` and `capture` at each level, and the tile exceptions that the flat timing reads |
| `flow/` | the Tcl flow of each level: synthesis, scan swap and stitching, floorplan, power grid, placement, clock trees, routing, the ECO stage, final database, timing views; make fragments of the project's checks |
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
  cluster's on a cluster stitched on views of the stitched tile and followed into the tile), and on that cluster
  the check of the eight tile reset registers (each behind its own column's multiplexer, within 10 um of its
  tile's reset pin, in its column's chain), each also on its bad input;
- `signoff run --early` on the stitched tile and on the synthesized cluster, the latter with early views of the
  placed tile.

`make signoff` rebuilds both levels from a clean checkout to GDS (several hours) and runs the sign-off command and the
project's checks: the reset-register check on the final cluster, `make scan-flush`, `make flat-timing`,
`make ir-shift`, `make targets` and `make view-check`, which holds every pin of both levels' Liberty views within
5 ps of the extracted layout over the edge and load ranges of `scripts/view_ranges.toml`, each level alone and the
tiles in place (`scripts/view_check.py`). Only SIGNOFF PASS
from the command is signed off; where the command cannot judge an item (a `tool:` row in `signoff/pending`), the
project's smallest own check that covers it is named in the row. `make handoff` builds the hand-off views of both
levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, scan chain tables and
ScanDEF held to the scan flush, IR results of both modes, and a read-back of each view into the tool that uses it.

## Open

Nothing stands in `signoff/pending`. What remains open or unchecked:

- The flat timing cuts the SI checks of every scan flop whose SE the mode holds at 0 (func and capture), because
  such a flop takes D alone and OpenSTA times the kit's unconditioned SI check regardless
  (`runs/flat-timing-2.rst`).
- The routed core trunk of cluster-route-8 reached the tile clock pins 35 to 65 ps later than that of
  cluster-route-7 with the same buffers; the cause was not traced, and the trunk's buffers were made SLVT instead
  (`runs/cluster-route-8.rst`). The clock estimate at global route is still not calibrated against extraction.
- The views of release 1.1 were up to 85 ps optimistic at the tile and 133 ps at the cluster against their
  layouts, and tile-route-4's arcs counted the 10 fF output load twice, because OpenSTA keeps the output load of
  the first delay calculation until the parasitics are read again (`runs/views-1.rst`). The views are now tables
  measured on the layouts; release 1.2, the first release built with them, has not been run. The closest pins are
  the cluster's `res_out` min arcs, 4.7 ps optimistic at SS with the 0.90 early derate that the integration notes
  ask for (`runs/cluster-route-9.rst`).
- The ECO stage (`flow/NAME/eco.tcl`) steps the detailed router through an interface that OpenROAD does not
  document (`detailed_route -single_step_dr`, `drt::step_dr`).
- Mutants: the two survivors in control logic are clock-gate enables stuck on, whose registers are read only
  under a separate valid bit, so they change only power. The shift run (`+test=scan_shift`) is an extra bench,
  because it holds only before scan stitching.
- A test tool reading the chain tables or ScanDEF and a comparison of LEF obstructions were not tried.
