cluster-route-5: the west end's ring branch in shift
====================================================

The flat timing of cluster-route-4 read a spread of 113.0 ps at SS over phase 0's registers in shift, against
100 ps, the earliest being ``u_reset_ring.u_second`` on the west end's ring branch. That branch is balanced to
the tiles' ring registers in func, where its own trunk is slower than the core's, so it carries less delay after
its multiplexer than the core branch; in shift both multiplexers took phase 0 from one net, and the ring branch's
registers arrived about 95 ps before the core branch's. The ring multiplexer now takes phase 0 through a buffer
of its own, which is delayed to column 0's tiles in shift as the core branch is (``clock.tcl``). The cluster was
rebuilt from synthesis on the views of tile-route-2 in a build folder of its own, to GDS, and given a full
``signoff run --record``, the flat timing and the scan flush.

The earliest register of phase 0 at SS is now ``u_ring_top.u_update_sync.d``, where it had been
``u_reset_ring.u_second``. The tree as built, in shift at SS: the west end's core registers at 568.6 ps, its ring registers at 563.6 ps and
column 0's tiles' registers at 572.5 ps. Detailed route ended clean after 5 passes in 11 minutes.

====================================== ======================= =======================
item                                   cluster-route-4         cluster-route-5
====================================== ======================= =======================
phase 0 spread in shift, SS / FF       113.0 / 73.5 ps         80.7 / 57.1 ps
earliest phase 0 register at SS        471.8 ps                504.1 ps
skew in func, SS / FF                  94.9 / 67.8 ps          94.9 / 67.9 ps
flat hold in func, FF                  +0.1 ps                 -0.2 ps on 2 endpoints
flat hold in shift, SS / FF            +29.7 / +4.5 ps         +29.4 / +4.5 ps
sign-off hold in shift (column 2)      -320.7 ps               -314.8 ps
sign-off IR VDD / VSS                  1.28% / 1.11%           1.27% / 1.11%
hold buffers                           1,783                   1,783
====================================== ======================= =======================

The flat timing now misses hold at FF in func and capture by 0.2 ps on two operation inputs, both on the same bit
of the two tiles of column 1::

  Startpoint: op_t5_word[84] (input port clocked by clk_core)
  Endpoint: u_tile_s1/g_lane[2].u_lane.g_operand[3].u_select.source[2]$_DFF_P_
  -0.2   slack (VIOLATED)

Sign-off, which reads the tiles by their views, meets it. The operation inputs' hold repair at the cluster works
to 3 ps of margin on the views, and the flat timing reads a few ps worse than the views inside a tile, as the plan
foresaw; the cluster's hold margin for those inputs is the next fix. The scan flush passes through all 19 chains
(177,863 bits, no miss).
