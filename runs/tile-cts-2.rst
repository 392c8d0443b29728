tile-cts-2: the tile's clock tree rebuilt
=========================================

The clock tree of tile-route-1 had 646 cells for 2,664 registers, and its registers' arrivals spread over 127 ps
at SS in sign-off timing. Its log gives the cause. The 66 clock gates are sinks of ``clk_core``, and every gated
net below them got an H-tree of its own, built for a BUFx12 that drives at most 15 sinks a leaf::

  [INFO CTS-0010]  Clock net "g_lane\[9\].u_lane.u_state_file.clk_state" has 64 sinks.
  [INFO CTS-0010]  Clock net "g_lane\[9\].u_lane.clk_rd" has 35 sinks.
  [INFO CTS-0010]  Clock net "g_lane\[9\].u_lane.clk_op" has 32 sinks.
  [INFO CTS-0010]  Clock net "g_lane\[9\].u_lane.clk_ex" has 2 sinks.
  [INFO CTS-0008] TritonCTS found 69 clock nets.

Each lane took 9 buffers on ``clk_state``, 5 on ``clk_rd``, 5 on ``clk_op`` and 3 on ``clk_ex``, 352 of the tree's
421 BUFx12, and balancing added 225 dummy loads. The gates' own trees are not seen by the core tree, so each group
of gated registers lands where its subtree's depth puts it.

Trials
------

Each trial ran ``clock_tree_synthesis`` on the stitched database of tile-route-1 in a scratch session, with the
flow's SS and FF corners and placement parasitics, before any timing repair. Spread is over the registers of
``clk_core``, one corner at a time.

=============================================== ========= =============== ================ ================
trial                                           gates     clock cells     mean SS (ps)     spread SS / FF
=============================================== ========= =============== ================ ================
tile-route-1's options                          ICGx2     646             200.6            37.7 / 19.6
balanced levels, clusters of 32, no dummy loads ICGx4     407             202.0            69.1 / 34.6
trees on ``clk_core`` and ``clk_ring`` alone    ICGx4     30              175.8            189.1 / 120.2
trees on 37 nets, ``clk_op`` and ``clk_ex``     ICGx4     293             176.1            86.9 / 56.2
driven by their gates
as above, ``clk_rd`` also by its gate           ICGx4     213             171.4            87.9 / 56.4
=============================================== ========= =============== ================ ================

Clustering options did not change the gated trees, which are sized by the buffer's load. Naming the nets that get
a tree (``-clk_nets``) does: the gates of ``clk_op`` (32 registers) and ``clk_ex`` (2) drive their registers
alone as ICGx4, while ``clk_rd`` (35 registers, over the fan-out limit of 32) and ``clk_state`` (64) keep a tree.
The gate-driven registers then come early, ``clk_ex`` by about 45 ps and ``clk_op`` by about 20 ps at SS, and the
spread grows. Also, the ring tree reached its registers at 105 ps against the core tree's 176 ps.

Choice
------

``flow/xec_tile/clock.tcl`` builds trees on the 37 nets of ``clock_tree_nets``, with ICGx4 SLVT gates, balanced
levels and no dummy loads. Each branch that has no tree of its own (every ``clk_op`` and ``clk_ex`` gate, the
ungated registers' branch) and the ring tree are then delayed at their root by BUFx12 cells, one at a time, until
their registers' mean arrival at SS is within half a buffer of the core tree's mean. On the placed tile of
tile-route-2 this took 32 cells on ``clk_op``, 39 on ``clk_ex``, none on the ungated branch and 4 on the ring::

  clock buffers 372
  clk_core   SS  mean insertion  184.5 ps, registers  169.5 to  220.4 ps, skew  50.9 ps
  clk_core   FF  mean insertion  117.7 ps, registers  105.9 to  140.3 ps, skew  34.3 ps
  clk_ring   SS  mean insertion  181.9 ps, registers  178.9 to  184.2 ps, skew   5.3 ps

The latest group is the 212 configuration registers under ``u_config.clk_copy`` (218.5 ps at SS), whose tree is
two levels deeper than the lanes'; it was left as built. The figures above are estimates before routing. The
routed and extracted figures are in tile-route-2.
