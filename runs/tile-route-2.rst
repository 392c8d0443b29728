tile-route-2: the tile rebuilt with a larger core, a new clock tree and edge-to-edge straps
==========================================================================================

The tile was rebuilt from the stitched netlist of tile-route-1 (same synthesis, RTL unchanged) through
``make tile-all``, and ``signoff run signoff/xec_tile.toml`` ran once on the result, without ``--record``. The
detailed router reached 0 markers on its tenth pass, after 1 h 18 min (24,997 markers after the first pass, then
9,148, 8,622, 1,557, 319, 65, 27, 16, 16, 0).

Causes and fixes
----------------

Outline. The floorplan had sized the core for the scan netlist as placement leaves it, so the clock tree, 801 hold
buffers and repair took tile-route-1 from 52.9% placed to 58.2% routed. The scan netlist's 3,116.9 um2 with port
buffers had grown to 3,462.1 um2 routed (+11.1%), 113.3 um2 of it in the clock tree. ``routed_growth`` (0.103)
now sizes the core: the measured growth less what the new clock tree saves. ``placement_growth`` (0.02, as measured
here) gives the placed share that ``scripts/check_floorplan.py`` holds the placed and stitched tile to (48.4%
against 48.1% planned), while ``scripts/targets.py`` holds the routed tile to 52%. The core is 99.63 x 66.42 um
(123 row pairs) and the die 101.79 x 68.58 um, 6,980.8 um2 against the 7,100 um2 ceiling. The routed tile still
reads 54.1%: the slew repair at global route, with its new margin, added 1,236 buffers (about 3% of the cell area),
which the growth setting does not hold. The measured growth from the scan netlist is now +14.0%. A setting of 0.12
gives 124 row pairs and a 102.60 x 69.12 um die (7,091.7 um2), about 53.2% routed; it was not run.

Slew. The global-route estimate and the extracted slews of tile-route-1 were compared on the same pins (every pin
over 80 ps in both, 34,680 pins). The extracted slew was 1.06 times the estimate at the median, 1.20 at the 99th
percentile and 1.31 at most on the pins estimated at 140 ps or more (1.35 over all of them, on faster pins), and the
92 pins over the limit had been estimated at 162 to 180 ps. Repair on routed wires now aims 24% below the limit
(``routed_slew_margin``), and always runs two rounds, since its loop counts pins against the limit itself. Sign-off reads no pin over 200 ps, the worst 188.8 ps at SS.

Clock tree. See tile-cts-2: trees on 37 nets only, ICGx4 gates, and every branch without a tree of its own delayed
at its root to the core tree's mean at SS. The tree has 372 clock buffers against 646. The extracted spread over the
registers is 100.9 ps at SS and 70.5 ps at FF (flow report, ``clk_core``), against 127 ps at SS in tile-route-1,
but not the 50 ps aimed at: the 2-register ``clk_ex`` groups are the earliest (156.0 ps at SS) and the 212
configuration registers under ``u_config.clk_copy`` the latest (256.9 ps), and routing widened both ends beyond the
estimate at the tree (50.9 ps).

IR. ``flow/xec_tile/pdn.tcl`` placed the M5 and M6 straps from a fixed offset at 5.4 um, which left the last M6
pair 3 um short of the north edge. The first strap pair now lies on one edge of the core and the last on the
opposite edge, at the even pitch of at most 5.4 um that the core's size gives: 20 M5 pairs at 5.226 um and 14 M6
pairs at 5.056 um. The M6 straps remain the tile's horizontal supply pins across the tile.

Shift hold. The ring tree launched ``scan_out[3]`` and ``ring_out`` about 100 ps before the core tree's mean, and
the flow, which reads the functional SDC, never saw the shift relation. The ring tree now takes 4 BUFx12 at its
root (181.9 ps against the core tree's 184.5 ps at SS, before routing), and the clock tree and global route stages
end with a hold pass of their own on ``constraints/xec_tile/shift.sdc`` with ``scan_en`` free
(``flow/xec_tile/shift_hold.tcl``): -3.7 ps before it at the tree, +3.0 ps after 54 hold buffers, and +3.2 ps at
global route with nothing to repair. Hold uncertainty stays 14 ps.

Global route
------------

No overflow, 46.3% of the routing resources used. Setup is at SS, hold at FF, both in the flow's functional
session::

  [INFO FLW-0060] repair round 1: 813 pins over the slew limit, hold -10.1 ps
  [INFO RSZ-0038] Inserted 1134 buffers in 588 nets.
  [INFO FLW-0060] repair round 2: 65 pins over the slew limit, hold -2.9 ps
  [INFO FLW-0060] repair round 3: 6 pins over the slew limit, hold 3.2 ps
  [INFO FLW-0060] repair round 4: 0 pins over the slew limit, hold 3.2 ps

Setup was +133.1 ps before repair and +133.9 ps after it.

Sign-off
--------

``signoff run signoff/xec_tile.toml``, in every mode at SS, TT and FF, ended::

  SIGNOFF FAIL xec_tile (not signed off): 23 passed; failed: ir, clocks, electrical, record; open: slack

``ir`` and ``electrical`` failed only on their pending rows, under which nothing fails any more; the rows are
removed. ``record`` compares with the figures recorded from tile-route-1, and fails until this tile is recorded.
``clocks`` is a new miss::

  fail slew/func/TT: 75.635 ps (at most 60), g_lane[7].u_lane.domain[1]$_DFF_P_/CLK; 64 of 2664 pins over

The worst pins are ``clk_op`` registers, which one delay BUFx12 beside the gate drives over the whole group. Hold at
FF misses on one scan path in every mode, which the flow's estimate had at +3.2 ps::

  fail hold/func/FF: -0.001542 ns (at least 0), g_lane[11].u_lane.rd_operands[7]$_DFF_P_/QN to
    g_lane[12].u_lane.rd_operands[0]$_DFF_P_/SI; 1 of 5393 endpoints miss

The IR check was also run on its own (``--only ir``) once the two rows were gone, and passed with the same drop on
both rails.

============================ ================================ ==================================
item                         tile-route-1                     tile-route-2
============================ ================================ ==================================
utilization                  52.9% placed, 58.2% routed       48.4% placed, 54.1% routed
die                          96.93 x 65.34 um, 6,333 um2      101.79 x 68.58 um, 6,980.8 um2
clock buffers                646 (421 BUFx12, 225 loads)      372 BUFx12, 75 of them delay
clock gates                  ICGx2 SLVT                       ICGx4 SLVT
skew at the registers SS/FF  127 ps at SS (sign-off)          100.9 / 70.5 ps (flow report)
mean insertion SS / FF       208.8 / 136.3 ps                 192.3 / 127.6 ps
setup WNS at SS              +164 ps                          +120.4 ps
hold, func / shift at FF     +1.8 / -12.9 ps                  -1.5 / -1.5 ps (one SI path)
output hold in shift at FF   -12.9 ps (``scan_out[3]``)       +41.7 ps (``ring_out``)
slew misses at SS            92 pins up to 212 ps             0, worst 188.8 ps
clock-pin slew at TT         within 60 ps                     64 pins up to 75.6 ps
IR, VDD / VSS                0.406% / 0.468%, 5.4 um straps   0.290% / 0.311%, M5 5.226 um,
                                                              M6 5.056 um
power                        9.69 mW                          9.45 mW
cells, taps aside            25,276                           25,882
hold buffers                 801                              921
router markers               0                                0
============================ ================================ ==================================

The routed tile's figures come from ``build/xec_tile/final_cells.txt``, ``report/summary.txt`` and sign-off. The
IR drop is sign-off's, at the sustained workload: 1.82 mV on VDD at ``place2417`` (71.469, 8.91) and 1.96 mV on VSS
at ``place3213`` (61.425, 9.18), away from both edges.

Open and unchecked
------------------

- Utilization 54.1% routed against 52% (``scripts/targets.py``). The core would need ``routed_growth`` 0.12.
- Clock-pin slew at TT on 64 pins (``clocks``). A ``clk_op`` group needs a tree, or a stronger driver than one
  BUFx12, and then its delay again.
- Hold at FF, -1.5 ps on one scan input, in every mode.
- Skew 100.9 ps at SS against about 50 ps, from the ``clk_ex`` and ``clk_copy`` groups.
- The timing views were written (``make tile-views``), but the cluster was not rebuilt on them. ``make ir-shift``,
  ``make scan-flush`` and ``make flat-timing`` were not run on this tile.

.. image:: tile-route-2.png
