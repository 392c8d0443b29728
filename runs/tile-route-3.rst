tile-route-3: the tile signed off
=================================

The tile was rebuilt from the scan netlist of tile-route-2 (same synthesis, RTL unchanged) through ``make tile-all``
with the ECO stage between the detailed route and the final stage, and ``signoff run signoff/xec_tile.toml --record``
then ended::

  SIGNOFF PASS xec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first sign-off run of this database failed only on its two pending rows (``nothing fails under the pending row
xec_tile:slack: remove the row``, the same for ``xec_tile:clocks``). The rows were removed and the run repeated.
``scripts/targets.py`` reads 52.1% of the core routed, and the ``utilization`` row is removed too.

Causes and fixes
----------------

Clock-pin slew at TT. The ``clk_op`` registers of a lane (32 at the outer edge) hang on their clock gate without a
tree, and ``flow/xec_tile/clock.tcl`` delays such a branch with buffers at its root. Those buffers were placed at
the gate, and in lane 7 the last one stood at y = 35.6 um, 27 um from registers at y = 62 to 67 um, so one BUFx12
drove the whole wire (75.6 ps at TT). A delay buffer on a net of registers now goes to their centre. The worst
clock pin reads 31.9 ps at TT.

Utilization. The routed tile of tile-route-2 held 3,579 um2, 54.1% of its core. ``scan_en`` reaches 2,730 pins
(the scan flops and the clock gates' SE), and the placer's and the flow's repair had buffered it with 233 small
buffers that also left 400 slew misses at global route. It now gets a tree of its own in ``place.tcl``: a BUFx4f
for each of 104 occupied bins of a 13 x 9 grid, at the bin's centre, and a BUFx6f for each column, with the net
kept out of the placer's repair. Repair on routed wires aimed 24% below the slew limit, and now aims 20% below it,
with the ECO stage for the pins that extraction still puts over the limit. ``routed_growth`` 0.12 gives 124 row
pairs, the largest core within the 7,100 um2 die ceiling. This is the third attempt at the target.

Hold. The flow repairs hold to 5 ps (was 3), and the ECO stage repairs what extraction still shows below zero,
in func and in shift with ``scan_en`` free and held (tile-eco-3).

Trials
------

Trials A and B ran ``make`` from the floorplan to global route on the tile-route-2 netlist (unchanged synthesis)
in folders of their own, with 4 threads, and C, D and E the global-route stage alone on A's and B's clock tree
databases. The area is ``report_design_area`` after the repair on routed wires, against
the 6,725.5 um2 core of 124 row pairs (100.44 x 66.96 um, die 102.60 x 69.12 um, 7,091.7 um2).

===== ============================================ ============= ================== ============ ==========
trial change against tile-route-2                    placed (um2)  over the slew       repair       global
                                                                   limit at global     buffers      route
                                                                   route, round 1                   (um2)
===== ============================================ ============= ================== ============ ==========
A     core at the ceiling, delay buffers at their   3,210         723                1,109        3,572
      registers' centre, hold margin 5 ps, 24%                                                     (53.1%)
B     A and the scan enable tree                    3,178         316                1,020        3,526
                                                                                                   (52.4%)
C     A at a 15% slew margin                        3,210         723                648          3,502
                                                                                                   (52.1%)
D     B at a 20% slew margin (committed)            3,178         316                879          3,501
                                                                                                   (52.1%)
E     B at a 17% slew margin                        3,178         316                728          3,482
                                                                                                   (51.8%)
===== ============================================ ============= ================== ============ ==========

Three other ideas were measured and dropped. ``repair_timing -recover_power`` on the global-routed tile resized
2,700 cells for 0.3% of area. Removing the synthesis buffers before placement (``remove_buffers``) saved 19 um2
at placement and took the buffers that tie the scan outputs low, which stitching needs. Hold repair with the
smallest delay cell alone (HB1xp67) needed 1,745 cells and 3,436 um2 where HB4xp67 needed 824 cells and 3,393 um2
(trial A's clock tree database), because every endpoint takes one cell either way.

Route and ECO
-------------

Global route: no overflow (42.5% of the resources used), setup +157.9 ps at SS and hold +5.3 ps at FF after repair, with
879 buffers added in two rounds of repair::

  [INFO FLW-0060] repair round 1: 316 pins over the slew limit, hold -1.7 ps
  [INFO RSZ-0038] Inserted 823 buffers in 431 nets.
  [INFO FLW-0060] repair round 2: 65 pins over the slew limit, hold 5.3 ps
  [INFO FLW-0060] repair round 3: 0 pins over the slew limit, hold 5.3 ps

The detailed router reached 0 markers in its tenth pass (20,483, 8,170, 7,710, 959, 237, 87, 18, 13, 13, 0) in
38 min 28 s on 8 threads. The ECO stage read its own extraction of the routed tile::

  [INFO FLW-0085] func before: 2 slew, 0 capacitance violations, setup 147.7 ps at SS, hold 0.8 ps at FF
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO FLW-0090] 1 cells added, 0 resized, 0 hold cells from the child sessions, 0 for func
  [INFO FLW-0093] 2 nets rewired: _01361_ net6598

It routed the two nets clean in three passes (1, 1, 0 markers) and took 22.5 min in all on 4 threads, most of it
the router's first pass over the whole die. Its hold sessions found nothing below zero.

============================ ================================ ==================================
item                         tile-route-2                     tile-route-3
============================ ================================ ==================================
sign-off                     SIGNOFF OPEN, 25 passed          SIGNOFF PASS, 27 passed
utilization, routed          54.1% of 6,617.4 um2             52.1% of 6,725.5 um2
die                          101.79 x 68.58 um, 6,980.8 um2   102.60 x 69.12 um, 7,091.7 um2
cells, taps aside            25,882                           25,383
repair buffers (routed)      4,347, 496.2 um2                 3,930, 424.1 um2
hold buffers                 921                              846
clock buffers                372                              365
setup WNS at SS              +120.4 ps                        +152.8 ps
hold at FF, every mode       -1.5 ps                          +1.3 ps
worst slew, SS               188.8 ps                         191.1 ps
clock-pin slew at TT         75.6 ps, 64 pins over 60 ps      31.9 ps
skew (sign-off)              100.9 / 70.5 ps (flow report)    60.2 ps
mean insertion SS / FF       192.3 / 127.6 ps                 189.9 / 123.6 ps
IR, VDD / VSS                0.290% / 0.311%                  0.334% / 0.317%
power                        9.45 mW                          9.19 mW
SLVT                         1.93%                            2.00%
router markers               0                                0
============================ ================================ ==================================

The figures come from sign-off's report (``build/signoff/xec_tile/report.json``), ``final_cells.txt`` and
``scripts/targets.py``. The IR drop is at the sustained workload: 2.10 mV on VDD at ``clkbuf_delay_584863``
(41.202, 66.69), a ``clk_op`` delay buffer that now stands among its registers at the north edge, and 1.99 mV on
VSS at ``place2777`` (81.918, 8.64).

Open and unchecked
------------------

- Hold at FF is +1.3 ps on a scan path, against the 4 to 6 ps by which flat timing can read a block worse. The
  tile's 14 ps of hold uncertainty holds 6 ps of it, and the flat timing of the cluster judges the rest.
- The ECO stage steps the router through an interface that OpenROAD does not document
  (``detailed_route -single_step_dr``, ``drt::step_dr``).
- Skew is 60.2 ps in the tile, against the cluster's 100 ps over every register.
