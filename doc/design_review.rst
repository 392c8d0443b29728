Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan and the requirements added cases C1 to C5, and the layout
runs added cases L1 to L7, which changed the floorplan, the clock structure or the grid. Giving every scan phase
registers of the top, a change made after release 1.0 for the sign-off of hold in shift on column 2's inputs, was
reviewed against the built design and added cases P1 to P4. Holding the hand-off views to the extracted layout,
after release 1.1, was reviewed against that release's files and added cases V1 to V5. Each finding
below gives the failing case, its severity, the fix taken into the specification, and the test or run that covers
it. The state column says whether that test or run exists and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, and state
   * - R1
     - The top's registers and the SRAMs had no clock in shift, so check_setup fails in shift and the top's chains
       cannot move.
     - high
     - Every top register stands behind a clock multiplexer (west end on phase 0, spine centre on column 1's,
       east edge on column 3's). SRAM clocks are gated off in shift.
     - Sign-off timing in shift with no unclocked register (cluster-signoff-1), and the scan flush through chains
       16 to 18 (``make scan-flush-cluster``). The cluster run finds no unclocked register in any mode, and the flush passes through chains 16 to 18 and every tile chain (cluster-signoff-1).
   * - R2
     - Phases taken from divider flops are high while ``clk_scan`` is parked, so columns 0 and 3 take an extra edge
       when ``scan_en`` rises.
     - high
     - Each phase is one ``clk_scan`` pulse in four through a clock gate; all phases are low while ``clk_scan`` is
       parked; the counter is cleared while ``scan_en`` is low; ``scan_en`` changes only with all clocks parked.
     - ``make scan-flush``: a pattern shifted in, ``scan_en`` lowered and raised with every clock parked and the
       pattern shifted out whole, then the same with one capture pulse and a fresh pattern flushed through. The
       tile passes in every chain (18,798 bits checked, no miss). The cluster passes in all 19 chains, 177,863 bits checked with no miss (cluster-signoff-1).
   * - R3
     - Eight tile synchronizers on ``ring_update`` copy one core cycle apart in about one update in three.
     - medium
     - One synchronizer in ``xec_ring_top`` and a copy strobe through equal pipelines to every tile.
     - Testbench run ``ring``: masks changed in mid-traffic, every tile's results change on one edge; passes.
       The tile's crossing check passes with the held-data entry for the segment (tile-signoff-1).
   * - R4
     - Choosing ``LANES`` by cell count could miss the throughput, and above 16 lanes the word cannot address the
       crossbar.
     - high
     - ``LANES`` from 12 to 16, chosen by the placed cell count; throughput held as 8 x ``LANES`` by a goal on the
       printed figures.
     - The workload run prints 128 and 16 (``FIGURE ops_per_cycle``, ``FIGURE lanes``); the cluster goal
       ``ops_per_lane_slot`` is judged in the cluster's full sign-off run. It passes at 1.0 (cluster-signoff-1).
   * - R5
     - The tile closed hold with no margin for flat timing, which reads a block's hold 4 to 6 ps worse.
     - medium
     - The tile closes with 14 ps of hold uncertainty, and its timing views are written without a driving cell on
       the clock.
     - The flat timing script at FF in every mode (``make flat-timing``). Flat hold is +24.9 ps at SS and +2.3 ps at FF in func; in shift one synchronizer D pin misses by 79.6 ps and two memory inputs by 2.6 ps and less (cluster-signoff-1).
   * - R6
     - A test enable of ``test_mode | scan_en`` holds every clock gate open in capture, so no enable fault is seen
       and gated registers go untimed.
     - medium
     - The test enable is ``scan_en`` alone, left free in the flow's constraints.
     - Mutants on gate enables: two enables stuck on survive, as they change only power. Sign-off times every
       gated register in every mode; the tile's slack passes in all three but for two shift outputs
       (tile-signoff-1).
   * - R7
     - ``fakeram_256x64`` has no write mask, so a byte write cleared the X bits of the other bytes.
     - high
     - ``mem_req_wmask`` and a read-modify-write that holds the bank for two edges.
     - Testbench run ``memory``: X written into one byte, another byte of the row written, the first read back
       as X; passes.
   * - R8
     - A memory access with an unknown address or enable read one row as known.
     - medium
     - ``mem_req_unknown``: a read loads 16 X nets, a write is ignored.
     - Testbench run ``memory``: unknown read and unknown write; passes.
   * - R9
     - A result could be kept only by spending a ``STORE`` at exactly two steps in every lane that reads it.
     - medium
     - Operators with at most three operands write their result to ``src_d`` when it names a state entry.
     - Testbench run ``loop``: consumers three and more steps after the producer, and the workload; both pass.
   * - R10
     - Two SRAM columns in a 70 um west end leave a channel over 12 um.
     - medium
     - A west end of about 45 um with the west column at the edge and the memory unit in a channel of at most
       10 um between the pin edges; other top units in named regions north and south of the SRAMs.
     - The floorplan check script, in CI, and ``scripts/targets.py`` on the cluster. The routed cluster's widest channel is 9.744 um (cluster-route-2).
   * - R11
     - Four SRAMs at 3 mW on one west-end bump drop about 2.1% against the top's share.
     - medium
     - 2.4% split as 0.4% tile and 2.0% top, bumps modelled as points on the M9 straps under each pad, M8 and M9
       denser over the SRAMs.
     - Sign-off IR at both levels and the shift-mode IR script. The tile misses its 0.4% by 0.07% at the
       sustained workload (0.468% on VSS), at the north edge above its last straps; in shift it drops 0.133%
       (tile-signoff-1). The cluster misses its 2.0% with 3.17% on VSS in the memory channel and 2.03% on VDD; in shift it drops 1.037% (cluster-signoff-1).
   * - L1
     - Lesser findings: X from the memory merge written as ``2'b10``; clock gates forced open in reset and state
       entries reset to X; export selects past the lanes and crossbar positions past the lanes read X; every
       configuration field read in RD; ``LANES`` from a package; one ring reset synchronizer; the spine register
       within 185 um of a tile pin; insertion split 395 ps and 200 ps; ring-tree flops behind a lockup latch;
       ``clk_scan`` timed in every mode; a per-domain rule override.
     - low
     - Taken into the specification.
     - Testbench runs ``operators``, ``loop``, ``reset_core`` and ``state_file`` pass. The ring-tree flops sit
       behind their lockup latch in every tile's chain 3, and the scan flush passes through it
       (cluster-signoff-1). ``clk_scan`` is timed in every mode at the cluster.
   * - C1
     - ``res_out`` read against the corner pin: with 595 ps of insertion the launch alone passes the 551 ps left by
       the 590 ps output budget.
     - none
     - None needed. Port budgets count from the mean clock arrival at the port's registers, as the neighbouring
       partitions share the spine's insertion, so the insertion does not enter the budget.
     - Sign-off port budgets at the cluster (``at_mean_arrival``). Met in func and capture at every corner (cluster-signoff-1).
   * - C2
     - The SRAMs power up random, so a word never written reads as known where the SRAM bit is 0.
     - high
     - After every core reset the memory unit writes all ones into every word of the four banks in parallel, and
       requests are taken from edge 261.
     - Testbench run ``memory``: a never-written word reads X, a request at edge 260 is ignored and one at 261
       taken; passes.
   * - C3
     - The scan counter's synchronous clear never sees a clock edge, so the first shift can start at phase 2.
     - high
     - The counter's two flops have an asynchronous clear while ``scan_en`` is low.
     - ``scripts/scan_clocks_check.sh``: shift, capture, shift from each of the four counter start values; passes,
       and fails on a counter whose clear never acts.
   * - C4
     - The operation inputs read against the corner pin would need about 600 ps of hold delay on 4,224 bits.
     - none
     - None needed. The zero hold budget counts from the mean arrival at the operation registers, as for C1, so
       only skew and the hold time are to cover.
     - Sign-off hold at FF at both levels. The tile's passes in func and capture (tile-signoff-1). The cluster's passes in func and capture; in shift column 2's operation inputs miss, because the budget of a phase with no top register counts from the tile pins (cluster-signoff-1).
   * - C5
     - A ring reset during a copy clears some ring bits at the copying edge, leaving a mixed configuration.
     - medium
     - The ring segments have no reset and hold their data through it; only the ring's port registers reset.
     - Testbench runs ``reset_ring`` and ``reset_transfer``: ring and core resets at every phase of the
       ring-to-core transfer; both pass.
   * - L1
     - After the first clock tree the legalizer packed the memory unit's cells from the middle of its channel into
       its two ends, up to 35 um, because new cells had joined its placement group. The ends held cells on 80 to
       100% of their area and the router could not finish there (782 markers after 12 passes).
     - high
     - The placement regions steer global placement alone and are removed before the clock tree.
     - cluster-route-3: the channel's ends at 0 to 25% and its middle at about 60%; detailed route clean in 5
       passes; sign-off's routing, drc and lvs pass.
   * - L2
     - The top's register branches, balanced to the tiles' registers at SS with LVT delay cells and trees, reached
       their registers 40 ps before the tiles' registers at FF, where cells speed up more than the tile's SLVT
       tree and the trunk's wires. The sram clock pins stood 85 ps early.
     - medium
     - The top's register trees and delay cells are SLVT, the branches aim at the midpoint of the tile view's
       earliest and latest register, and the sram clock pins are delayed to the same target.
     - Arrivals one corner a session (cluster-route-3): the west end 24 ps and the spine 4 ps before the tiles'
       registers at FF; flat timing for skew at SS and FF.
   * - L3
     - In shift the west end's registers share phase 0 with column 0's tiles, but phase 0 reached the west end
       back from column 0's tap, 80 ps after the tiles' registers, and the memory inputs missed hold in shift by
       up to 49 ps in the flat timing.
     - medium
     - Phase 0 leaves its trunk for the west end at the trunk's start, and the earlier branch is delayed to the
       other. Phases stay balanced only within their column.
     - cluster-route-3's tree: 594.9 ps against 596.2 ps in shift; flat timing in shift at SS and FF.
   * - L4
     - The top's drop reached 3.17% on VSS among the packed cells of the memory channel and 2.03% on VDD at tile
       s1's pins, over the top's 2.0% share of the 2.4% left at the workload's power.
     - medium
     - M8 and M9 straps 2 um wide (the layers' widest) at a 5.2 um pitch over the whole cluster, M7 straps at
       5.4 um, and the channel's cells spread (L1).
     - Sign-off ir at the cluster: 1.27% on VSS and 1.29% on VDD (cluster-route-3).
   * - L5
     - A clock gate without a tree of its own drove its 32 ``clk_op`` registers through one delay buffer placed
       beside the gate, 27 um from the registers at the outer edge, and 64 clock pins reached 75.6 ps of slew at
       TT against 60 ps (tile-route-2).
     - medium
     - A delay buffer on a net of registers is placed at the registers' centre.
     - Sign-off clocks check of the tile: 31.9 ps at TT on the worst clock pin (tile-route-3).
   * - L6
     - The routed tile filled 54.1% of its core against 52%. Repair had buffered ``scan_en`` to its 2,730 loads
       with 233 small buffers, and repair on routed wires at a 24% slew margin added 1,236 buffers, 3% of the
       area.
     - medium
     - ``scan_en`` gets a tree of its own (a buffer for each of 104 bins of flops and one for each of 13
       columns), repair on routed wires aims 20% below the slew limit with the ECO stage after the route for
       what extraction still puts over it, and the core takes the largest size within the die ceiling.
     - ``scripts/targets.py`` on the routed tile: 52.1%; the tile's electrical check passes with the worst pin at
       191.1 ps, after the ECO stage repaired 2 pins (tile-route-3).
   * - L7
     - The cluster's hold repair after the clock tree worked on a placement estimate that errs on the top's clock
       by column. Its 4,979 delay cells left 2,124 operation inputs short at global route, against 2,258 without
       them, and the routed cluster carried 8,404 delay cells on inputs that extraction put 4 to 34 ps above the
       6 ps margin (cluster-route-6, cluster-hold-1).
     - low
     - Hold is repaired at global route and then on extraction by the ECO stage, which brings every endpoint
       under the 6 ps margin up to it.
     - Sign-off at the cluster, hold at FF +5.9 ps in func and capture, and the flat timing in every mode, with
       6,431 delay cells (cluster-route-7).
   * - P1
     - ``rst_tile_n[t]`` and the spine's first reset stage had the same input and clock, and synthesis merged them,
       so one flop at the spine centre drove the reset pins of all eight tiles (chain 17 held 108 flops and no
       ``rst_tile_n``). Clocked by column, it would still have left one flop per column.
     - medium
     - The eight reset registers and the spine's first stage carry a keep attribute, and synthesis asserts eight
       reset registers. Each is placed at its tile's reset pin.
     - ``synth_cells.txt`` lists eight tile reset registers, and the assertion fails on the RTL before the
       change. The reset check of ``scripts/check_floorplan.py`` (CI and ``make signoff``) finds eight registers,
       each behind its own column's multiplexer and at most 10 um from its tile's reset pin (1.7 um in release
       1.1), and fails on a copy with three of them broken.
   * - P2
     - Only the west end, the spine and the east edge had delayed register branches, so a register behind the
       column 0 or column 2 tap would hang on the tap net beside the tile clock pins, about 190 ps at SS before
       the tile registers: flat skew near 280 ps and a hold reference 124 ps early at FF.
     - high
     - Every tap has a branch for its two tiles' reset registers, delayed like the others. The delay search takes
       its step from the second buffer, and the first buffer is then sized for the remainder.
     - Flat timing skew at SS and FF, and sign-off's clocks check. In release 1.1 the flat skew is 86.6 ps at
       SS and 59.6 ps at FF, the reset registers arrive within 5.8 ps of their columns' tiles at SS and FF, and
       the clocks check passes.
   * - P3
     - The top's chains are on phases 0, 1 and 3, and a phase 2 flop behind a phase 1 flop takes its new bit on
       the same round, so it had no chain.
     - high
     - A column's two reset registers join chain ``4c`` where it passes from the north tile to the south tile. The
       chain definition is one ordered list of tile segments and top cells, read so by the scan flush and the
       chain tables.
     - The scan flush through every chain, and the chain tables of the hand-off. In release 1.1 the flush passes
       through all 19 chains, 178,129 bits with no miss, chains 0, 4, 8 and 12 at 1,334 flops each.
   * - P4
     - The top's branches aimed at the midpoint of the tile views' earliest and latest register, 10 ps at SS and
       5.6 ps at FF after their mean, so sign-off read hold in shift about 5 ps kinder than the flat timing.
     - low
     - The tile's view sessions write the mean register insertion beside each model, and every branch aims at
       its column's tiles: their clock pins' arrival plus that mean.
     - The arrivals by column in the cluster's report at SS and FF, and the flat timing's hold in shift at FF.
       In release 1.1 sign-off and the flat timing both read +7.0 ps in shift at FF.
   * - V1
     - Both view sessions drove the clocks ideally and the model writer set the derates aside, so every
       constraint took a nominal in-tile clock delay from an ideal edge: 173.2 ps at SS and 116.1 ps at FF, where in
       place the tile registers are clocked about 190 and 125 ps after the tile's clock pin, about 9 ps of hold
       optimism at FF on the operation pins.
     - high
     - Every constraint is a table of the data edge and the clock pin's edge, measured with the sign-off derates.
       The arcs carry no derate and the next level gives them 1.05 late and 0.90 early, as the integration notes
       say and the cluster's SDC does for its tiles.
     - ``make view-check``: the tile alone at the ends of its ranges and in place, hold at FF on the operation
       pins included. Release 1.1's views were up to 30.5 ps optimistic on the operation pins' hold at the tile
       alone and 26.6 ps in place (views-1). In cluster-route-9 they are 1.8 ps pessimistic alone and at most
       2.8 ps optimistic in place.
   * - V2
     - With the SPEF read before the SDC, the 10 fF output load may be counted twice in the arcs, which then are
       12 to 13 ps optimistic for hold at FF at the top's receivers.
     - high
     - Traced: OpenSTA keeps the output load of the first delay calculation after the parasitics are read, and the
       model writer's loads came on top of the SDC's 10 fF. Every view measurement reads the parasitics again after
       each change of load, and the model now gives only the pin list.
     - The cause in views-1 (a session that sets three loads with and without reading the SPEF again).
       ``make view-check`` compares every output at both ends of its load range and inside it. Release 1.1's tile
       arcs were up to 35.9 ps optimistic for hold at the tile alone; in cluster-route-9 every output arc of both
       levels is within 4.7 ps (the cluster's ``res_out`` min at SS).
   * - V3
     - The views were written from ``func.sdc``, and a cluster view has no shift arcs, since the phases are
       generated inside it, while a check that counts untimed pins would still pass on ``clk_core``.
     - high
     - The check compares every mode that a view serves at SS, TT and FF and fails on a pin that the layout times
       against its mode's own clocks and the view does not. The tile's view serves all three modes. Shift at the
       cluster is handed off as the netlist, the SPEF, the tile's views and the shift SDC.
     - ``make view-check`` per mode, and ``view-check-bad``, which must fail on a tile view with the arcs of
       ``op_valid[3]`` removed, and does. The hand-off's read-back times the cluster's shift SDC on its netlist
       and SPEF. In cluster-route-9 the tile's view holds in shift within 1.6 ps in place.
   * - V4
     - In place, ``at_mean_arrival`` counts the operation ports from the mean of about 20,000 registers in a flat
       session and from the top's registers on the views, about 20 ps apart, none of it the view's; and each tile
       pin is seen only at its present driver's edge.
     - medium
     - Each level alone is compared from its own clock pin at both ends of every range. The in-place run counts
       every port budget from the clock's ideal edge on both sides, so that the slack at each tile pin differs by
       the view's error alone.
     - ``make view-check``, both runs. The in-place run also reads the edge at every tile pin: 5.3 to 173.7 ps on
       the inputs and 7.5 to 28.0 ps on the clock pins in cluster-route-9, inside the tile's ranges.
   * - V5
     - A buffer at the pin alone does not reach 5 ps: at SS a BUFx2 takes 20.6 ps at a 10 ps edge and 33.5 ps at
       80 ps, and the top's hold cells give the tile pins 30 to 64 ps edges.
     - medium
     - No buffer was added. The constraints are tables over the whole range of input edges, 5 to 200 ps, so the
       first cell's dependence on its edge, a delay cell on 571 of the tile's 645 data inputs, is in the view.
     - ``make view-check`` at both ends of the range and at two points between the tables' own. Release 1.1's
       views were up to 79.5 ps optimistic at the slow end on the operation pins; in cluster-route-9 every
       constraint of both levels is pessimistic alone (at most -1.4 ps).

