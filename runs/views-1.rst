views-1: release 1.1's timing views against its extracted layouts
===================================================================

Release 1.1's Liberty views were measured against the release's own extracted layouts (commit ``74b3495``, the
build of ``runs/release-1.1.rst``) with ``scripts/view_check.py``, at SS, TT and FF. The check times each pin's
setup and hold constraint, or its clock-to-output arc, on the layout and on the view under the same constraints,
from the block's own clock pin, and reports how much the view is optimistic:

- each level alone, at the four ends of the ranges of ``scripts/view_ranges.toml`` and two points inside them:
  the tile in func, shift and capture, the cluster in func and capture, the cluster flat with every tile by its
  own netlist and SPEF;
- the tiles in place, the cluster flat against the cluster with its tiles by their views, under each mode's own
  SDC, with every port budget counted from the clock's ideal edge so that no reference register enters.

The ranges are 5 to 200 ps of input edge, 10 to 40 ps (tile) and 10 to 50 ps (cluster) of clock edge, and 1 to
25 fF of load. The views' delay arcs took the derates of release 1.1's cluster SDC, 0.95 and 1.05.

Before
------

Worst optimism of the views in ps, over every mode and corner, with the count of compared values more than 5 ps
optimistic (every pin, rise and fall, clock and range point counted):

================== ====== ==================== ==================== ====================
pin class          check  tile alone           tile in place        cluster alone
================== ====== ==================== ==================== ====================
operations         setup  79.5 (24,705/32,160) 16.8 (47,301/51,456) 78.6 (all 253,440)
operations         hold   30.5 (18,872/32,160) 26.6 (all 51,456)    48.4 (231,432)
exchange and load  setup  79.3 (7,714/8,340)   71.9 (13,128/13,344) n/a
exchange and load  hold   32.4 (5,104/8,340)   25.3 (6,962/13,344)  n/a
exchange and load  min    33.2 (all 720)       50.6 (690/1,152)     n/a
memory             setup  n/a                  n/a                  79.4 (all 6,660)
memory             hold   n/a                  n/a                  48.0 (4,134/6,660)
ring               setup  79.1 (144/240)       24.2 (314/384)       75.9 (all 180)
ring               hold   27.7 (126/240)       34.4 (72/384)        41.0 (108/180)
ring               min    34.5 (all 60)        34.4 (74/96)         16.7 (44/60)
scan               setup  84.7 (234/270)       72.4 (264/408)       132.8 (all 1,140)
scan               hold   33.4 (159/270)       30.6 (200/360)       59.8 (800/1,140)
scan               min    35.9 (all 270)       30.6 (221/312)       57.2 (1,124/1,140)
reset and test     setup  79.0 (252/360)       13.2 (all 144)       73.3 (60/90)
reset and test     hold   27.1 (213/360)       24.6 (all 144)       no arc (20 values)
results            max    n/a                  n/a                  9.5 (172/3,840)
results            min    n/a                  n/a                  26.0 (3,836/3,840)
================== ====== ==================== ==================== ====================

By mode, the worst optimism of every check of a class, ps:

================== ====== ====== ======= ====== ====== ======= ======= =======
pin class          tile alone            tile in place         cluster alone
------------------ --------------------- --------------------- ---------------
mode               func   shift  capture func   shift  capture func    capture
================== ====== ====== ======= ====== ====== ======= ======= =======
operations         79.5   78.9   79.5    26.6   26.6   26.6    78.6    78.6
exchange and load  79.3   53.1   79.3    71.9   41.5   71.9    n/a     n/a
memory             n/a    n/a    n/a     n/a    n/a    n/a     79.4    79.4
ring               79.1   37.8   79.1    34.4   24.2   34.4    75.9    75.9
scan               84.7   79.4   84.7    72.4   65.7   72.4    132.8   132.8
reset and test     79.0   79.0   79.0    24.5   24.6   24.5    n/a     73.3
results            n/a    n/a    n/a     n/a    n/a    n/a     26.0    26.0
================== ====== ====== ======= ====== ====== ======= ======= =======

In func the cluster's reset and test pins fail only on the missing hold arc of ``rst_core_n``; their setup is
80.3 ps pessimistic there.

Clock-to-output maxima were within 5 ps at the tile alone (at most -3.9 ps). The cluster's view has no hold arc on
``rst_core_n``, whose synchronizer's removal check the layout times (529.3 ps at SS), in either mode. Every class of both levels
fails, in every mode.

The first cell of 571 of the tile's 645 data inputs is an ``HB4xp67`` delay cell (527 of the 528 operation pins,
37 of 105 exchange and load pins, every scan input), and the first cell of every cluster input is a port buffer.
The tile pins see these edges in place (release 1.1, func, ps):

=================== ============== ============== ==============
pins                SS             TT             FF
=================== ============== ============== ==============
operations          10.6 to 40.3   7.3 to 26.7    5.7 to 19.7
exchange and load   10.5 to 184.9  7.0 to 152.9   5.4 to 139.7
ring                17.8 to 133.0  11.9 to 110.5  9.1 to 100.0
scan                20.3 to 170.1  13.6 to 142.5  10.2 to 133.2
``clk_core``        20.9 to 29.9   16.2 to 23.4   14.0 to 20.5
``clk_ring``        13.4 to 13.7   9.5 to 9.7     7.5 to 7.8
=================== ============== ============== ==============

The tile's outputs load 0.9 to 20.2 fF in place. ``clk_ring`` at FF and the smallest ``scan_out`` load fall below
the ranges measured here, so the tile's ranges are now 5 to 40 ps of clock edge and 0.5 to 25 fF of load.

Causes
------

The constraints are scalars taken at one edge. The model is written from an ideal clock edge and an input edge of
about 13 ps (a BUFx4), and the writer sets the derates aside. On ``op_valid[0]`` at SS the layout's hold
constraint is 54.0 ps at a 5 ps data edge and a 10 ps clock edge, 27.7 ps at 80 ps and 10 ps, and 61.3 ps at 5 ps
and 40 ps. The view gives 33.9 ps at every edge. At the view's own edges the layout reads 48.9 ps, of which about
14 ps is the 5% derate on the tile's 173 ps of clock path and the first cell's delay.

The clock-to-output arcs of release 1.1 count the 10 fF load of the SDC twice. An output load set after the
parasitics is kept from the first delay calculation until the parasitics are read again. In a session on the
tile with the SPEF read after a load of 3 fF, ``bus_out[4]`` took a slew of 25.9, 63.3 and 148.8 ps at 1, 10 and
25 fF, and 15.4, 66.5 and 159.4 ps with the SPEF read again after each load. With 25 fF at the first calculation
the slew stayed 159.4 ps at every later load, and ``sta::delays_invalid`` did not change it. tile-route-4's view
sessions read the SPEF and then the SDC, whose ``set_load 10`` is in place at the first calculation, and the
model writer's loads came on top of it. The model's 317.0 ps at 1.44 fF on ``bus_out[0]`` is the layout's arc at
about 11.5 fF, and the old 289.4 ps matches the layout at 1.44 fF. So the arcs of tile-route-4 were about 25 ps
late at SS, which made hold at the tiles' receivers kinder than the layout: 33 to 36 ps at the tile alone on
``bus_out``, ``ring_out`` and ``scan_out``.

In the cluster's timing, a view's clock pin is timed as a propagated clock. With ideal clocks, OpenSTA subtracts
the view's ``max_clock_tree_path`` (217.0 ps) from the hold check and its ``min_clock_tree_path`` (150.3 ps) from
the setup check, as a report shows (``macro clock tree delay``). The first in-place sessions read the SDC without
a propagated clock and gave 41 to 63 ps of hold optimism on the operation pins; with propagated clocks, as sign-off
times them, ``op_valid[0]`` of tile n0 reads 21.4 ps at SS (flat -392.3 ps, views -370.9 ps, both from the ideal
edge).

The output arcs have one table for both path delays, and a min path through the kit's cells uses their smaller
minimum pin capacitance. On ``bus_out[0]`` at SS, 1 fF and a 10 ps clock edge, the max arrival is 302.1 ps and the
min 263.8 ps, so the min is 3.6% shorter than 0.95 of the max divided by 1.05. Over the tile's outputs the min is
at least 0.914 of the max divided by 1.05 (``scan_out[3]`` at SS).

Fix
---

The views now hold tables measured on the extracted layout (``scripts/view_tables.py``): setup and hold by the data
edge and the clock pin's edge, with the sign-off derates, and clock-to-output arcs and transitions by the clock
pin's edge and the load, at the max path divided by 1.05, which the next level derates 1.05 late and 0.90 early.
Every load change is followed by reading the parasitics again. The tile's view sessions and the cluster's read the
SDC and then the SPEF for the model, which now gives only the pin list, pin capacitance and clock pins.

On the tile of release 1.1, tables without guard were within 0.3 ps of the layout at every pin of the tile alone,
in every mode at every corner, at the points between the tables' own. On release 1.1's cluster with the new SDC
they were 5.3 ps optimistic in place on ``ld_nets[4]`` of tile n0 (hold at SS, 185 ps edges after a long wire),
and 6.1 ps on the scan join from ``scan_out[3]`` of tile n1 to ``scan_in[3]`` of tile s1, where two views meet.
The tile alone shows neither, so both are put down to the view's lumped pin capacitance against the extracted
network in place, which was not isolated further. Every constraint and arc now carries 2 ps of guard. The results on a full build are in ``cluster-route-9.rst``.

Not checked
-----------

- The cluster's view was compared at range points that are the ends of its tables and two points inside; how the
  chip drives the cluster's pins has not been measured, since no chip exists.
- The in-place comparison reads each tile pin's worst slack, so where an output drives another tile's input
  directly (the ring and scan chains), both views' errors meet in one figure.
