release-1.1: a reference register on every phase, signed off
==============================================================

Release 1.1 is commit ``74b3495``. It holds the eight tile reset registers on their own columns' taps, the
branches aimed at each column's mean register arrival, the SLVT core trunk (cluster-route-8), the tile's sessions
reading the SPEF before the SDC (tile-route-4), and the changes on main since release 1.0: hold repaired at global
route and by the ECO stage (cluster-route-7), the make rules for the cluster's GDS and chain definition, the ECO
stage's date and the hand-off's read-back at TT.

How it was built
----------------

The build ran in one clone, with ``build/`` pointing at an empty folder, in three steps:

1. ``make signoff`` at ``7276e6a`` from 13:13:38 UTC. It was stopped at 14:39:02, once every stage of the tile
   was done and the cluster's synthesis had begun, because the trial cluster-route-8 had shown two faults in the
   cluster's files. The tile's inputs are the same at ``7276e6a`` and at the release commit; only the cluster's
   RTL, scan stitching and settings, the records and the documents differ.
2. ``make tile-all cluster-all`` at ``464f8c2`` from 14:40:38 to 15:46:27 (exit 0). make found every stage of
   the tile up to date and built the cluster from synthesis.
3. ``make signoff`` at ``2db46d2``, then ``74b3495``, from 16:05:51 to 17:21:39 (exit 0). It found every stage
   up to date, and ran the sign-off command at both levels and the project's checks.

The sign-off command's record check compares a run's figures with ``runs/signoff.csv``, so the figures of a
layout built for the first time must be recorded from that layout. ``signoff run signoff/xec_cluster.toml
--record`` was run on the build between steps 2 and 3 and its figures committed (``2db46d2``). That run took
place before the tile's own sign-off run existed in the folder, and the cluster's power check then counted the
top alone (19.5 mW, against 93.0 mW with the tiles). make signoff was therefore held between its two sign-off
commands (16:12 to 16:32), after the tile's run, while the cluster's figures were recorded again
(``74b3495``); the clone was brought to that commit, whose only change is ``runs/signoff.csv``, and make signoff
went on. Between ``464f8c2`` and ``74b3495`` only ``runs/signoff.csv``, ``signoff/pending`` (the tool row on
slack removed, since the slack check passes), records and a fix of ``scripts/check_floorplan.py`` (``6d22837``),
which the build runs only with ``--only``, changed.

The tile's netlist and DEF are byte-identical to tile-route-3's and tile-route-4's, and its views to
tile-route-4's.

Stage times
-----------

================================ ========== ==========
stage                            xec_tile   xec_cluster
================================ ========== ==========
synthesis                        0:23       0:05
floorplan, power grid            0:10       0:09
placement, scan stitching        3:16       1:29
clock tree and its repair        3:06       12:19
global route and repair          6:23       2:47
detailed route                   42:29      13:38
ECO stage                        24:24      32:13
final database, GDS, views       5:07       3:08
sign-off (``signoff run``)       6:21       13:39
================================ ========== ==========

The cluster's clock stage now sizes the first delay buffer of each branch among eight buffers, with an estimate
of the parasitics for each, which took most of its 11.5 minutes. Its ECO stage repaired hold at FF in shift
(-4.5 ps), capture (-10.5 ps) and func (-13.4 ps) to the 6 ps margin with 3,780 delay cells, and routed the 6,645
changed nets clean::

  [INFO FLW-0085] func before: 0 slew, 0 capacitance violations, setup 26.8 ps at SS, hold -13.4 ps at FF
  [INFO FLW-0085] func after: 0 slew, 0 capacitance violations, setup 26.8 ps at SS, hold 6.0 ps at FF
  [INFO FLW-0090] 3780 cells added, 0 resized, 2325 hold cells from the child sessions, 1455 for func

================================ ========
project check                    time
================================ ========
shift-mode exception proofs      0:13
reset registers                  0:04
four-state reset, scan phases    0:05
scan flush, both levels          11:12
flat timing                      19:51
shift-mode IR                    4:06
targets                          0:15
================================ ========

The project's checks all passed:

============================= ===============================================================================
check                         result
============================= ===============================================================================
shift-mode exception proofs   tile and cluster, each proof failing on its bad inputs
reset registers               8, each behind its own column's multiplexer and at most 1.7 um from its tile's
                              reset pin, in chain 0 of its column; fails on a copy with three broken
four-state reset              no control output unknown after reset; fails without a reset
scan phases                   every start state of the counter; fails without the counter's clear
scan flush                    tile 4 chains, 18,798 bits; cluster 19 chains, 178,129 bits; no miss
flat timing                   every session passes: setup +71.3 ps at SS, hold +7.4 ps at FF in func and
                              capture, +7.0 ps at FF in shift; skew 86.6 ps at SS, 59.6 ps at FF; mean
                              insertion 536.8 ps at SS; each shift phase within 84.1 ps at SS
shift-mode IR                 tile 0.100% against 0.4%, cluster 0.373% against 2.0%
targets                       SLVT 2.00% tile, 1.97% cluster; tile utilization 52.1%; widest channel 9.720 um
============================= ===============================================================================

Verdicts
--------

- ``xec_tile``: SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults. The
  record check passes on the figures of tile-route-4.
- ``xec_cluster``: SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults. Among them slack, 60 of 60
  items, with hold in shift at FF +7.0 ps, and levels, on the tile's run of the same make signoff.

In release 1.0 the slack check had failed on column 2's inputs in shift, from the clock's source::

  fail hold/shift/SS: -0.26744 ns (at least 0), op_t2_word[287] to u_tile_n2/op_word[287]; 1060 of 6068 endpoints miss

Every phase now has a reference register, phase 2 the reset register of tile n2.

The port budgets' reference pins, as the sign-off command's own timing sessions read them
(``timing/MODE/CORNER/sta.tsv``)::

  capture  FF  clk_core      u_memx.ram_addr[5]$_DFF_P_/CLK
  capture  FF  clk_ring      u_reset_ring.u_second/CLK
  capture  SS  clk_core      u_ring_top.u_update_sync.q$_SDFF_PN0_/CLK
  capture  SS  clk_ring      u_reset_ring.u_second/CLK
  capture  TT  clk_core      u_spine.ld_nets[30]$_DFF_P_/CLK
  capture  TT  clk_ring      u_reset_ring.u_second/CLK
  func     FF  clk_core      u_memx.ram_addr[5]$_DFF_P_/CLK
  func     FF  clk_ring      u_reset_ring.u_second/CLK
  func     SS  clk_core      u_ring_top.u_update_sync.q$_SDFF_PN0_/CLK
  func     SS  clk_ring      u_reset_ring.u_second/CLK
  func     TT  clk_core      u_spine.ld_nets[30]$_DFF_P_/CLK
  func     TT  clk_ring      u_reset_ring.u_second/CLK
  shift    FF  clk_scan_ph0  u_memx.req_write$_DFF_P_/CLK
  shift    FF  clk_scan_ph1  u_spine.bus_spine[59]$_SDFF_PN1_/CLK
  shift    FF  clk_scan_ph2  u_spine.rst_tile_n[2]$_DFF_P_/CLK
  shift    FF  clk_scan_ph3  u_spine.res_out[58]$_SDFF_PN0_/CLK
  shift    SS  clk_scan_ph0  u_memx.ram_quarter[0]$_DFF_P_/CLK
  shift    SS  clk_scan_ph1  u_spine.bus_spine[61]$_SDFF_PN1_/CLK
  shift    SS  clk_scan_ph2  u_spine.rst_tile_n[2]$_DFF_P_/CLK
  shift    SS  clk_scan_ph3  u_spine.res_out[41]$_SDFF_PN1_/CLK
  shift    TT  clk_scan_ph0  u_memx.req_wx[44]$_DFF_P_/CLK
  shift    TT  clk_scan_ph1  u_spine.ld_lane[0]$_DFF_P_/CLK
  shift    TT  clk_scan_ph2  u_spine.rst_tile_n[2]$_DFF_P_/CLK
  shift    TT  clk_scan_ph3  u_spine.res_out[49]$_SDFF_PN1_/CLK

Hand-off and release runs
-------------------------

``make handoff`` ran from 17:22:25 to 17:33:51 (exit 0) on the release's own databases and sign-off folders. Every
step passed: the chain tables and ScanDEF of both levels (tile 4 chains, 2,664 cells, 1 lockup latch; cluster 19
chains, 21,788 cells, 9 lockup latches, the eight ``rst_tile_n`` registers in chains 0, 4, 8 and 12), the scan
flush of both levels on the hand-off netlists, the IR results of both modes, and the read-back of every view
(the LEF of each level against its GDS, the Liberty views at SS, TT and FF, and each mode's SDC at SS, TT and FF
on each level's netlist), each step also failing on its bad input. The worst tile-plus-top drop at 1.25 times the
workload is 1.316%, on VSS at tile n1, against 3%.

``signoff run --release`` (``-j 4``, out folders ``build/signoff_release/NAME``), run beside the last steps of make
signoff and the hand-off:

- ``xec_tile``: SIGNOFF PASS, 28 passed, in 20 min 5 s.
- ``xec_cluster``: SIGNOFF PASS, 31 passed, in 31 min 54 s.

Clock arrivals and operation inputs
-----------------------------------

Mean register arrivals from the flow's report on extracted parasitics (tile registers at their clock pins plus
the views' mean insertion, 173.2 ps at SS and 116.1 ps at FF; the top's registers grouped by their branch), in
func:

============================= ========= =========
registers                     SS (ps)   FF (ps)
============================= ========= =========
column 0 tiles                521.7     382.5
column 1 tiles                515.3     375.9
column 2 tiles                522.9     384.0
column 3 tiles                518.7     379.9
reset registers, column 0     522.0     378.0
reset registers, column 1     517.8     372.6
reset registers, column 2     523.5     379.5
reset registers, column 3     518.2     374.1
west end (column 0)           519.1     369.1
spine centre (column 1)       510.5     371.1
east edge (column 3)          496.8     364.2
============================= ========= =========

Hold slack at the tiles' operation pins at FF in func, with the delay cells between the port buffers and the pins:

======== ============ =========== ============ =========
column   worst (ps)   mean (ps)   delay cells  buffers
======== ============ =========== ============ =========
0        +9.0         +15.7       1,178        2
1        +9.3         +15.0       526          2
2        +9.1         +15.7       1,254        21
3        +9.0         +14.3       822          38
======== ============ =========== ============ =========

In shift at FF the same pins read +30.5, +25.0, +31.0 and +9.7 ps at worst, counted from each phase's own
reference register.

Before and after
----------------

===================================== ========================= =========================
figure                                release 1.0 (``34494e4``) release 1.1 (``74b3495``)
===================================== ========================= =========================
``xec_tile`` sign-off                 PASS, 28 passed           PASS, 28 passed
``xec_cluster`` sign-off              OPEN, 30 passed (tool     PASS, 31 passed
                                      row on slack)
``signoff run --release``             tile PASS, cluster FAIL   tile PASS, cluster PASS
rows in ``signoff/pending``           1                         0
cluster setup at SS (sign-off)        +48.6 ps                  +31.1 ps
cluster hold at FF, func and capture  +6.1 ps                   +7.0 ps
cluster hold in shift (sign-off)      -267.4 ps at SS           +7.0 ps at FF, +29.2 ps at SS
hold cells of the top                 8,404                     4,389 (609 + 3,780)
top's routed cells, taps aside        16,332                    12,370
cluster IR VDD / VSS, power           1.37% / 1.12%, 93.8 mW    1.35% / 1.12%, 93.0 mW
flat setup at SS                      +75.9 ps                  +71.3 ps
flat hold at FF, func / shift         +6.1 / +6.4 ps            +7.4 / +7.0 ps
flat skew at SS / FF                  99.4 / 78.3 ps            86.6 / 59.6 ps
flat mean insertion at SS / FF        559.5 / 389.2 ps          536.8 / 390.5 ps
scan flush, cluster                   177,863 bits              178,129 bits
shift-mode IR, cluster                0.373%                    0.373%
SLVT share, cluster                   1.91%                     1.97%
===================================== ========================= =========================

Not checked
-----------

- The stage times are not those of an idle machine: trials and the CI run shared it.
- Why the routed trunk with LVT buffers was 35 to 65 ps slower in cluster-route-8 than in cluster-route-7 was not
  traced, and the SLVT trunk was first built in this release, without a trial of its own.
- No test tool has read the chain tables or the ScanDEF.
