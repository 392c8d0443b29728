release-1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit ``34494e4``. A clean clone of it, with ``build/`` pointing at an empty folder, ran
``make signoff`` from 05:53:59 to 08:46:42 UTC on 2026-12-26 (2 h 52 min 43 s, exit 0), then ``make handoff``, then
``signoff run --release`` at each level. Other runs shared the machine's 15 cores for much of that time, so the
stage times below are longer than on an idle machine.

The netlists of both levels came out identical to those of tile-route-3 and cluster-route-6 (``final.v`` compared
byte for byte), and every figure below equals the figure of those runs.

Stage times
-----------

================================ ========== ==========
stage                            xec_tile   xec_cluster
================================ ========== ==========
synthesis                        0:16       0:04
floorplan, power grid            0:08       0:08
placement, scan stitching        2:57       1:19
clock tree and its repair        3:05       3:13
global route and repair          5:32       5:52
detailed route                   40:52      13:20
ECO stage                        23:10      0:55
final database, GDS, views       4:36       3:39
sign-off (``signoff run``)       9:44       15:42
================================ ========== ==========

The tile's ECO stage repaired the 2 pins that extraction put over the slew limit with one buffer, as in
tile-route-3. The cluster's found nothing to repair.

================================ ========
project check                    time
================================ ========
shift-mode exception proofs      1:23
four-state reset, scan phases    0:05
scan flush, both levels          11:12
flat timing                      21:26
shift-mode IR                    3:51
targets                          0:11
================================ ========

Verdicts
--------

- ``xec_tile``: SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults.
- ``xec_cluster``: SIGNOFF OPEN (not signed off), 30 passed; open: slack, on the tool row alone::

    fail hold/shift/SS: -0.26744 ns (at least 0), op_t2_word[287] to u_tile_n2/op_word[287]; 1060 of 6068 endpoints miss
    fail hold/shift/TT: -0.22405 ns (at least 0), op_t6_word[284] to u_tile_s2/op_word[284]; 1060 of 6068 endpoints miss
    fail hold/shift/FF: -0.19993 ns (at least 0), op_t6_word[448] to u_tile_s2/op_word[448]; 1060 of 6068 endpoints miss

The project's checks all passed:

============================= ===============================================================================
check                         result
============================= ===============================================================================
shift-mode exception proofs   tile 212 excepted pins, cluster 1, each proof failing on its bad inputs
four-state reset              no control output unknown after reset; fails without a reset
scan phases                   every start state of the counter; fails without the counter's clear
scan flush                    tile 4 chains, 18,798 bits; cluster 19 chains, 177,863 bits; no miss
flat timing                   every session passes: setup +75.9 ps at SS, hold +6.1 ps at FF in func and
                              capture, +6.4 ps at FF in shift; skew 99.4 ps at SS, 78.3 ps at FF; mean
                              insertion 559.5 ps; each shift phase within 86.1 ps (as flat-timing-2)
shift-mode IR                 tile 0.100% against 0.4%, cluster 0.373% against 2.0%
targets                       SLVT 2.00% tile, 1.91% cluster; tile utilization 52.1%; widest channel 9.720 um
============================= ===============================================================================

Hand-off and release runs
-------------------------

The first ``make handoff`` (08:47:38 to 08:54:50) failed at its IR step::

  build/signoff/xec_cluster: left out, it read another build/xec_cluster/final.gds
  FAIL ir_results: no sign-off run of xec_cluster with an ir result on the database in build/ among build/signoff/xec_cluster

In the clean build, make had read the cluster's rules before the tile's GDS existed, and took that GDS and the
tile's chain definition by wildcard. The cluster's GDS stamp therefore lacked the tile's GDS, and ``make handoff``
streamed the cluster again (08:48:33). The new GDS holds the same layout, but its header dates differ, so the IR
step found no sign-off run on it. By the same cause the cluster's chain definition was written from the placed
tile's chains, which are identical to the routed tile's here (the two files compare equal). The rules now name
both files (commit ``4676c41``, after the release).

The hand-off was then collected with the sign-off folders of the release runs below, which read the streamed GDS:
``make handoff HANDOFF_SIGNOFF=build/signoff_release`` (09:32:32 to 09:38:25, exit 0). Every step and all 20
read-back sessions pass, each failing once on its bad input:

- Views of both levels. The tile's LEF and GDS are both 102.6 x 69.12 um with 662 pins, the cluster's 479.952 x
  153.9 um with 4,450 pins; every Liberty view has the LEF's pins; each mode's SDC reads with no warning on the
  linked netlist and gives sign-off's slack (cluster func at SS: setup +48.6 ps, hold +26.4 ps).
- Scan: chain tables and ScanDEF, held to the scan flush (tile 18,798 bits, cluster 177,863 bits, no miss).
- IR: tile 0.334% VDD and 0.317% VSS in func at 9.19 mW, 0.100% in shift; cluster 1.367% VDD and 1.118% VSS at
  93.77 mW, 0.373% in shift (estimates, resting on the SRAMs' 3 mW). The tile's and the top's drops add to at most
  1.317% at 1.25 times the workload (tile n1, VSS), against 3%.

The 36 cluster drivers without parasitics in the read-back sessions are the outputs of the clock tree's 36 dummy
loads, ``clkload0`` to ``clkload35``, which have no net (the flat timing's annotation report lists them).

Each mode's SDC was then read at TT on the same hand-off by ``scripts/handoff_check.py mode``, run by hand for
both levels and all three modes. The six sessions pass, with the tile's func hold at +9.6 ps and the cluster's
shift hold at -224.0 ps, sign-off's TT figure of the tool row. ``make handoff`` reads the modes at TT as well from
commit ``e7d5762`` on. A test tool reading the chain tables or ScanDEF and a comparison of LEF obstructions were
not tried.

``signoff run --release`` ran at each level with ``-j 4`` into ``build/signoff_release``:

- ``xec_tile``: SIGNOFF PASS, 28 passed, mutants included, in 17 min 46 s.
- ``xec_cluster``: SIGNOFF FAIL (not signed off), 30 passed, failed: slack, in 34 min 14 s. The release bars fail
  an open item, and the slack check fails on the same three lines of the tool row as above. Mutants pass.

Differences from the README
---------------------------

None in the figures. The README's table gives the figures of tile-route-3 and cluster-route-6, which this run
repeats. The README of the release commit still said that release 1.0 had not been run. Since the release, the cluster's flow repairs hold at global route and by the ECO stage
(cluster-route-7), so a ``make signoff`` of a later commit builds a different cluster, and ``signoff run`` on the
release's cluster then fails the record check, whose figures are now those of cluster-route-7.

Not checked
-----------

- When the ECO stage has nothing to repair, it copies ``routed.odb`` with its date, so ``eco.odb`` stays older than
  its stamp. make therefore ran the cluster's ECO stage again, about a minute each time, at the start of
  ``make shift-exception`` and of each ``make handoff``. The result was the same database. The stage now dates
  ``eco.odb`` (commit ``e7d5762``, after the release).
- The stage times are not those of an idle machine.
