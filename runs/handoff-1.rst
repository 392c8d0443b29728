handoff-1: the hand-off views of both levels, read back
=======================================================

The steps of ``make handoff`` after the build of both levels (``handoff-views``, ``handoff-scan``,
``handoff-ir``, ``handoff-check``, ``handoff-readme``) were run on copies of the final databases, views, scan
chain definitions, sign-off results and shift-mode IR reports of tile-signoff-1 and cluster-signoff-1. The
copies equal by sha256 the files that those sign-off runs read (tile ``final.odb`` 2d4f7e0e, cluster
``final.odb`` ecd93e86). ``make handoff`` itself, which builds both levels first, was not run. The constraints
were those of the working tree at the time of the run.

Before this run ``make handoff`` only copied the views. The SDC files lay in a folder where their ``source``
lines found nothing, and nothing was read back.

===================================== ================================= =================================
item                                  before                            handoff-1
===================================== ================================= =================================
scan chains                           the flow's JSON                   chain table and ScanDEF per level,
                                                                        held to the scan flush
IR drop                               none                              func at 1.0 and 1.25 times, shift,
                                                                        each tile's sum, maps
constraints                           copied, sourced files not found   read from the hand-off folder
read-back                             none                              20 sessions, all pass
README                                none                              every file with one line
===================================== ================================= =================================

Scan chains
-----------

``scripts/scan_table.py`` writes each level's chain table and ScanDEF from the flow's ``scan_chains.json``.
The tile has 4 chains of 2,664 cells with one lockup latch, and the cluster 19 chains of 21,780 cells with
nine (the tile's own in each of the eight segments of the tiles' chain 3, and ``scan_lockup_16``). The scan flush then ran on the
hand-off netlists with ``--table`` and found the table's chains in the definition that it simulates:

  table: .../xec_cluster_chains.txt lists the 19 chains and 21780 cells of .../scan_chains.json
  177863 bits checked, 0 misses
  PASS scan flush

The tile's flush checked 18,798 bits with no miss. On a tile table with cells 10 and 11 of chain 2 swapped
it stops before simulating:

  FAIL table chain2: cell 10: g_lane[8].u_lane.entries[37]$_SDFFE_PN1P_ flop bit 11 inverted, defined
  g_lane[8].u_lane.entries[22]$_SDFFE_PN0P_ flop bit 10 true

IR drop
-------

The func figures are sign-off's ir items of tile-signoff-1 (9.69 mW) and cluster-signoff-1 (97.6 mW). The
shift figures are ``make ir-shift`` (4.93 and 41.82 mW). A static drop scales with the current, so the
1.25 times figures are the measured ones times 1.25. The cluster's figures rest on each sram's 3 mW in func
and on the sram's one typical Liberty view in shift, and are estimates.

============ ====== ======================== ======================== ==================
level        rail   func, workload           func, 1.25 times         shift, 200 MHz
============ ====== ======================== ======================== ==================
xec_tile     VDD    0.406% (2.56 mV)         0.508%                   0.116%
xec_tile     VSS    0.468% (2.95 mV)         0.585%                   0.133%
xec_cluster  VDD    2.026% (12.77 mV)        2.533%                   1.035%
xec_cluster  VSS    3.169% (19.97 mV)        3.962%                   1.037%
============ ====== ======================== ======================== ==================

The tile's worst points are the ``clk_op`` leaf buffers on its north edge, and the cluster's are tile s1 (VDD)
and a clock buffer of the memory channel (VSS). Adding the tile's worst drop to the top's drop at each tile
gives 3.110% at worst in func at 1.25 times the workload (tile s2, VSS), and five of the sixteen tile and rail
sums exceed the 3% target. In shift the worst sum is 1.170%.

Read-back
---------

Every view was read once by the tool that will use it, from the hand-off folder. All 20 sessions pass:

================================ ============================================ ================================
view                             read                                         matched
================================ ============================================ ================================
LEF with GDS, both levels        KLayout: each LEF pin rectangle against the  662 and 4,450 pins, all covered
                                 GDS shapes of its layer, a label of the      and labelled; outline, die area
                                 pin's name on it, the outline                and cell extent equal
Liberty, both levels, SS TT FF   OpenROAD: pins against the LEF, one          660 and 4,448 signal pins, 0
                                 instance linked and timed                    differences; 206 and 210 paths
netlist, SPEF and SDC, both      OpenROAD: netlist linked against the kit,    no instance without a Liberty
levels, func shift capture,      the sram and the tile's hand-off LEF and     cell; 0 warnings in read_sdc;
SS and FF                        Liberty, SPEF read, each mode's SDC,         report_checks ran
                                 report_checks
================================ ============================================ ================================

The slack of the read-back equals sign-off's where both exist: setup +164.0 ps (tile) and +47.8 ps (cluster) at
SS, hold +1.8 and +2.3 ps at FF, and -310.5 ps of hold at SS in the cluster's shift mode. The tile's shift hold
reads +9.7 ps at FF, as in the flow's own report of tile-route-1, because OpenSTA leaves the gated registers
untimed there. The SPEF leaves 225 drivers of the tile and 39 of the cluster without parasitics. That figure is
shown and not judged.

The read-back failed on each bad input, as it must:

- a tile LEF with ``scan_in[0]`` moved 2 um east and the outline 0.054 um wider: ``FAIL pin scan_in[0] M5
  (3.44, 0) (3.464, 0.096) is not covered in the GDS``, and both size checks;
- a tile Liberty view with ``ring_out`` renamed: ``pin ring_out is in the LEF alone``;
- a cluster netlist with tile n2 of an unknown cell: ``[ERROR ORD-2013] instance u_tile_n2 LEF master
  xec_tile_spare not found``;
- ``tests/cases/handoff_bad/func.sdc``: a port, a pin and a cell that the tile does not have, each a ``FAIL sdc``.

The IR collection fails without a shift report, and on the cluster's report given for the tile.

Not tried
---------

- The Liberty views give VDD and VSS as plain input pins without capacitance, as ``write_timing_model`` writes
  them. The check matches them to the LEF's supply pins by name alone.
- The constraints source ``/opt/signoff/sdc.tcl`` of the sign-off installation, which is not in the hand-off.
- No test tool read the chain tables or the ScanDEF. The ScanDEF gives lockup latches ``BITS 0``.
- The LEF's obstructions were not compared with the GDS. Neither was the tile's cell inside the cluster's GDS
  compared with the tile's own GDS.
- The modes were read at SS and FF, not TT. The Liberty views' timing was not compared with flat timing.
- The hand-off's SPEF was not compared with sign-off's own extraction.

The steps took 1 s (views), 26 s (scan, with the simulations compiled before, about 5 min without), 6 s
(IR), 4 min 34 s (read-back) and 1 s (README).
