Motmot-XEC integration notes
============================

The cluster is placed 48 times on the chip. Each copy takes decoded operations from the instruction-store
partitions to its north and south, exchanges memory values with the memory partition at its west edge, and drives
its 32 bus nets east to the next cluster. It is clocked from the chip spine at its southwest corner and fed from
bumps over its whole area. Ports and their cycle-level behaviour are given in the interface document, and the
functional rules in the specification.

Release 1.1 (commit ``74b3495``) was built in one clean build folder and signed off by ``make signoff``. Both levels
are signed off: their sign-off runs end SIGNOFF PASS, with 28 checks passed at the tile and 31 at the cluster, and
``signoff run --release`` passes at both. The hand-off of release 1.1 is collected from its own databases. Each
figure below names the run that measured it. The tile of release 1.1 repeats the netlist of tile-route-3, so
figures of tile-route-3 are the release's. Figures of cluster-route-4 and cluster-route-5 were measured on the tile
of tile-route-2, and those of cluster-route-6 belong to release 1.0, whose cluster ended SIGNOFF OPEN on hold in
shift at column 2's inputs.

Outline and pins
----------------

The tile of tile-route-3 is 102.60 x 69.12 um (7,091.7 um2), and its routed cells fill 52.1% of the core. The
cluster of cluster-route-6, built on that tile, is 479.952 x 153.900 um (73,864.6 um2). The tile's core is the
largest of whole row pairs whose die stays within the ceiling, as the specification's section Sizes and margins
from the runs derives. The outlines locked at RTL freeze are ceilings of 7,100 um2 for the tile and 74,000 um2 for
the cluster.

The tiles stand in two rows of four, the north row upright (R0) and the south row mirrored about the spine axis
(MX), so that both rows face the spine with their spine edges. The SRAMs stand at the west end. The tiles route
signals on M2 to M6 and the cluster on M2 to M7. M8 and M9 carry power only. The cluster's abstract blocks every
layer over the whole outline, so the chip routes nothing across a cluster.

Pins of the cluster, with positions from the abstract of cluster-route-4:

=========================================== ======= ===== ==========================================================
pins                                        edge    layer position
=========================================== ======= ===== ==========================================================
``op_t0_*`` to ``op_t3_*``                  north   M5    each bit directly above the pin of tile ``n{T}`` it feeds,
                                                          x 46.1 to 465.7 um
``op_t4_*`` to ``op_t7_*``                  south   M5    each bit directly below the pin of tile ``s{T-4}`` it
                                                          feeds, x 46.1 to 465.7 um
``clk_core``, ``clk_scan``, ``clk_ring``,   south   M5    southwest corner, about 1.0 um apart from x 1.5 um, in
``rst_core_n``, ``rst_ring_n``                            this order
``mem_req_*``, ``mem_rd_value``             west    M6    y 30.0 to 122.8 um, across the west SRAM column to the
                                                          memory channel
``ring_*``, ``scan_en``, ``test_mode``,     west    M4    north strip above the SRAMs, y 124.6 to 151.5 um
``scan_in``, ``scan_out``
``res_out``                                 east    M4    one tile height centred on the spine axis, y 42.6 to
                                                          110.2 um
=========================================== ======= ===== ==========================================================

Pins of the tile, in its own upright orientation (the outer edge is north, the spine edge south):

=========================================== ======= ===== ==========================================================
pins                                        edge    layer position
=========================================== ======= ===== ==========================================================
``op_valid``, ``op_word``                   outer   M5    lane L's 33 bits above lane L's slice of the core
``clk_core``, ``clk_ring``                  spine   M5    at the centre of the edge, about 1.0 um apart
``scan_in``, ``scan_out``, ``tile_id``,     spine   M5    west of the clocks, in this order from the west end
``ld_nets``, ``ld_half``, ``ld_lane``,
``ld_tile``, ``ld_valid``, ``bus_out``,
``ring_copy``, ``rst_core_n``
``ring_in``, ``ring_shift``, ``ring_out``,  spine   M5    east of the clocks, in this order
``bus_in``, ``scan_en``
``VDD``, ``VSS``                            core    M6    the tile's M6 straps, reached by the cluster's M7 straps
=========================================== ======= ===== ==========================================================

Clocks
------

``clk_core`` enters at the southwest corner from the chip spine, with ``clk_scan`` and ``clk_ring`` beside it.
Inside the cluster a balanced tree runs from the corner pin to the spine centre, to the centres of the west and
east column pairs, and to the four column taps, from which each tap feeds the clock pins of its two tiles. The
top's own registers hang on branches that are delayed to the mean register arrival of one column's tiles: the west
end's to column 0's, the spine centre's to column 1's, the east edge's to column 3's, and each tap's branch of
its two tiles' reset registers to its own column's.

The chip must deliver these clocks at the corner pins:

============== ========================= ===========================================================================
clock          period                    at the pin
============== ========================= ===========================================================================
``clk_core``   1.176 ns (850 MHz at SS)  rising edge active, early enough that the cluster's registers, reached a
                                         mean 536.8 ps later at SS and 390.5 ps later at FF (release 1.1, flat
                                         timing), are clocked with the registers of the neighbouring partitions
``clk_ring``   10 ns or longer           asynchronous to ``clk_core``
``clk_scan``   1.25 ns in shift          parked low in func and capture
============== ========================= ===========================================================================

The constraints drive every input, the clocks included, from a ``BUFx4_ASAP7_75t_L`` and limit every transition
to 200 ps. The timing views cover a range of clock edges at each clock pin (see Timing views). ``scan_en`` and
``test_mode`` change only while all three clocks are parked low.

Port budgets count from the mean clock arrival at the registers of the port, as every partition of the chip is
clocked from the same spine with the same insertion. A neighbour whose registers are clocked earlier or later than
the cluster's must add the difference to its own budget.

The insertion is budgeted at 595 ps from the corner pin, 395 ps in the top's tree and 200 ps in the tile's, with
100 ps of skew over every register of the cluster. As built:

=============================================== ============== ============== ==================================
item                                            SS             FF             run
=============================================== ============== ============== ==================================
corner pin to the tiles' ``clk_core`` pins      341.5 to 349.9 259.1 to 267.9 release 1.1, extracted
                                                ps             ps             parasitics
tile pin to the tile's registers, mean          189.9 ps       123.6 ps       tile-route-3
corner pin to every register, mean              536.8 ps       390.5 ps       release 1.1, flat timing
spread over the 20,090 ``clk_core`` registers   86.6 ps        59.6 ps        release 1.1, flat timing
=============================================== ============== ============== ==================================

The tile of tile-route-3 clocks its 2,664 clock pins within 60.2 ps of each other (sign-off).

The spread meets its 100 ps in func and capture at SS and FF, with 13.4 ps to spare at SS. The earliest register
is a ``res_out`` register at the east edge (495.4 ps at SS), and the latest a configuration register of tile n2
(582.1 ps) (release 1.1, flat timing).

In shift, each phase spreads over at most 84.1 ps at SS and 56.3 ps at FF (release 1.1, flat timing). The
west end's ring branch takes phase 0 through a buffer of its own, delayed to column 0's tiles; taken from the core
branch's net, it had arrived about 95 ps early and spread phase 0 over 113.0 ps (cluster-route-4).

Port budgets
------------

Every budget is held at SS, TT and FF, with 5% OCV on cell and net delays each way, 10% on the SRAM's single
Liberty view, 35 ps of setup uncertainty and 8 ps of hold uncertainty, on extracted parasitics. Inputs are driven
by a ``BUFx4_ASAP7_75t_L`` and outputs load 10 fF. Every port has a minimum delay of 0 from the mean arrival.
An input may therefore change at the edge itself, and every output changes no earlier than the edge.

==================================== ========== ================= ==============================================
ports                                direction  budget            meaning
==================================== ========== ================= ==============================================
``op_t{T}_valid``, ``op_t{T}_word``  in         530 ps            the neighbour's data arrives at the pin at
                                                                  most 530 ps after the edge, on the clock of
                                                                  tile T's column
``mem_req_*``, ``mem_rd_value``      in         470 ps            as above, on the west end's clock
``res_out``                          out        590 ps            the next cluster's share of the period, so
                                                                  the cluster drives the pins within 551 ps of
                                                                  the edge (1,176 less 590 and 35)
``ring_in``, ``ring_shift``,         in, out    40% of the ring   4 ns at 10 ns, 2 ns on phase 0 in shift
``ring_update``, ``ring_out``                   period
``scan_in``, ``scan_out``            in, out    40% of the period 470 ps on ``clk_core`` in func and capture,
                                                                  2 ns on the 5 ns phase in shift
``rst_core_n``, ``rst_ring_n``       in         one period        asynchronous, the path from the pin bounded
                                                                  by one period of the reset's own clock
==================================== ========== ================= ==============================================

In release 1.1 every budget is met in every mode at every corner, and the worst setup slack is +31.1 ps, from tile
s3 to ``scan_out[14]`` in func at SS. Each budget counts from the register of the top nearest the mean arrival of
its clock, since sign-off leaves the hardened tiles out of that mean. In shift, phase 2 takes the reset register of
tile n2 (``u_spine.rst_tile_n[2]``), which stands with column 2's tiles. In release 1.0 phase 2 had no register of
the top, and column 2's inputs missed hold in shift by up to 267.4 ps at SS, counted from the clock's source. The
operation inputs' worst hold at FF is +9.0 to +9.3 ps by column in func, and the flat timing meets hold in every
phase of shift (+7.0 ps at FF).

Timing views
------------

The chip times each cluster by the cluster's Liberty views (``xec_cluster_SS.lib``, ``_TT``, ``_FF``), and the
cluster times its tiles by the tile's. Every setup and hold constraint of a view is a table of the data pin's edge
and the clock pin's edge, and every clock-to-output arc, with its output transition, a table of the clock pin's
edge and the load. ``scripts/view_tables.py`` measures them on the extracted layout, the cluster flat with every
tile by its own netlist and SPEF. Over the ranges below, no constraint or arc of either level's views is more than
5 ps optimistic against that layout, in any mode that the view serves, at SS, TT and FF (``make view-check``).

=========== ====================================================== ============ ============ ==============
level       pins                                                   input edge   clock edge   output load
=========== ====================================================== ============ ============ ==============
cluster     ``op_t{T}_*``, ``mem_*``, ``ring_in``, ``ring_shift``, 5 to 200 ps  10 to 50 ps  1 to 25 fF
            ``ring_update``, ``scan_in``, ``scan_en``,
            ``test_mode``, ``rst_core_n``, ``rst_ring_n``; clocks
            ``clk_core``, ``clk_ring``, ``clk_scan``; outputs
            ``res_out``, ``ring_out``, ``scan_out``
tile        ``op_valid``, ``op_word``, ``bus_in``, ``ld_*``,       5 to 200 ps  5 to 40 ps   0.5 to 25 fF
            ``ring_in``, ``ring_shift``, ``ring_copy``,
            ``scan_in``, ``scan_en``, ``rst_core_n``,
            ``tile_id``; clocks ``clk_core``, ``clk_ring``;
            outputs ``bus_out``, ``ring_out``, ``scan_out``
=========== ====================================================== ============ ============ ==============

Each input's ``max_transition`` and each output's ``max_capacitance`` in the views is the upper end of its range,
and the clock pins carry their own ``max_transition``, so a slew or capacitance check at the next level keeps every
pin inside it. In the cluster of cluster-route-9 the tile pins see 5.3 to 173.7 ps on their inputs, 7.5 to
28.0 ps on their clock pins and 0.8 to 21.5 fF on their outputs.

On the layouts of cluster-route-9 the views are at most this far optimistic (a negative figure is pessimistic):

================== ================== ================== ==================
pin class          tile alone         tile in place      cluster alone
================== ================== ================== ==================
operations         -1.8 ps            2.8 ps             -1.6 ps
exchange and load  -1.8 ps            3.5 ps             n/a
memory             n/a                n/a                -1.6 ps
ring               -1.7 ps            0.7 ps             -1.6 ps
scan               -1.3 ps            1.7 ps             -1.4 ps
reset and test     -1.8 ps            1.5 ps             -1.8 ps
results            n/a                n/a                4.7 ps
================== ================== ================== ==================

The cluster's ``res_out`` min arcs are the closest, 4.7 ps at SS with the 0.90 early derate, whose min paths are
0.895 of their max divided by 1.05. Release 1.1's views were up to 85 ps optimistic at the tile and 133 ps at the
cluster over the same ranges (views-1).

On-chip variation is applied in two places. The constraints include the sign-off's derates, 5% each way on cells
and nets and 10% on the SRAM's view, and 2 ps of guard for the difference between a pin's lumped capacitance in
the view and its extracted network in place. The next level must not derate them, which ``set_timing_derate``
without ``-cell_check`` does not. The arcs carry no derate. The next level gives each instance 1.05 late and 0.90
early on its cell delays, as the cluster's SDC does for its tiles::

  set_timing_derate -late -cell_delay 1.05 [get_cells CLUSTER_INSTANCES]
  set_timing_derate -early -cell_delay 0.90 [get_cells CLUSTER_INSTANCES]

The early derate is 0.90 and not 0.95, because one table serves both path delays and a min path through the kit's
cells takes their minimum pin capacitance: at SS the tile's min clock-to-output paths are down to 0.914 of the
max divided by 1.05.

The tile's view serves func, shift and capture. In shift both clock pins of a tile carry its column's phase, and
each arc names the pin it is timed from. The cluster's view serves func and capture, with the scan ports timed
on ``clk_core`` as in func. The cluster makes its four shift phases inside, from ``clk_scan``, so shift is timed
at the chip from the cluster's final netlist and SPEF, the tile's views and ``constraints/xec_cluster/shift.sdc``,
all of which the hand-off holds.

Neighbours
----------

================================ ===================================================================================
neighbour                        what it must do
================================ ===================================================================================
instruction store (north, south) drive ``op_t{T}_*`` within 530 ps of the edge and send no operation before the fifth
                                 core edge after ``rst_core_n`` rises (earlier operations are ignored)
memory partition (west)          return the value plane of a read on ``mem_rd_value`` exactly two edges after the
                                 request, send no request to a bank at the edge after a masked write to it (such a
                                 request is ignored), and send no request before edge 261 after ``rst_core_n``
                                 rises, while the X plane is filled
next cluster (east)              capture ``res_out`` within the 590 ps that the cluster leaves it
ring controller                  load 1696 bits, then raise ``ring_update``, keep ``ring_shift`` low at the first ring
                                 edge that samples ``ring_update`` high and at the next one, and keep ``ring_update``
                                 low while ``rst_ring_n`` is low. After every core reset, raise ``ring_update`` again,
                                 registered by a ``clk_ring`` edge after core edge 5 (the second ``clk_ring`` edge
                                 after ``rst_core_n`` rises or later), to copy the image into the configuration
reset controller                 as given under Resets
tester                           as given under Scan
================================ ===================================================================================

Resets
------

Both resets are asynchronous and active low. Each is synchronized at the west end in its own clock domain, and
the synchronizers are bypassed in test mode, where the tester holds the reset pins static while capture clocks
run. Edges are counted from the first edge of the clock after the pin rises, as edge 1. The specification's
Resets section gives what each reset clears.

================ ==================== ================================= =========================================
reset            minimum low          release                           first edge at which the port is taken
================ ==================== ================================= =========================================
``rst_core_n``   8 ``clk_core``       at least 100 ps away from an edge operations at edge 5, memory requests at
                 cycles               of ``clk_core``                   edge 261, ``ring_update`` at edge 5
``rst_ring_n``   4 ``clk_ring``       at least 100 ps away from an edge ``ring_in``, ``ring_shift`` and
                 cycles               of ``clk_ring``                   ``ring_update`` at edge 3
================ ==================== ================================= =========================================

In test mode each first edge comes two edges earlier (operations at edge 3, memory requests at edge 259, ring
ports at ``clk_ring`` edge 1).

``res_out`` shows X on all 32 nets from the third edge after ``rst_core_n`` falls until the first results arrive.

Scan
----

The cluster has 19 scan chains on ``scan_in[18:0]`` and ``scan_out[18:0]``. Shift runs with ``scan_en`` and
``test_mode`` high, and capture with ``scan_en`` low and ``test_mode`` high, on ``clk_core`` and ``clk_ring`` at
their periods. Both pins change only while ``clk_core``, ``clk_ring`` and ``clk_scan`` are parked low.

In shift, ``clk_scan`` runs at 1.25 ns (800 MHz) and the cluster divides it into four phases of 5 ns. The clock
pulses of one shift are phases 0, 1, 2 and 3 in this order, and pulse p clocks the chains of tile column p, so
every chain moves one bit for every four pulses. The first pulse of every shift is phase 0, as the phase counter
is cleared while ``scan_en`` is low, so a shift that stops early must be completed or the counter cleared by a
mode change. The longest chain, of 1,334 flops, is loaded in 5,336 pulses, 6.67 us. The SRAMs are not scanned, and their
clocks are stopped in shift.

The chain table lists every chain and every cell of it in order, with the shift protocol in its ``protocol``
records and the format of each record in its header. It is written by ``scripts/scan_table.py`` from the flow's
chain definition, with a ScanDEF of the same order, and the scan flush on the hand-off netlists must find the
table's chains before it simulates them. In ``build/handoff`` after ``make handoff``:

============================================== ===============================================================
file                                           content
============================================== ===============================================================
``xec_cluster/scan/xec_cluster_chains.txt``    the cluster's chain table, tile segments opened into their cells
``xec_cluster/scan/xec_cluster_scan.def``      the cluster's ScanDEF, each tile segment as the tile instance
                                               with its chain's length
``xec_tile/scan/xec_tile_chains.txt``          the tile's chain table, clocked by its column's phase
``xec_tile/scan/xec_tile_scan.def``            the tile's ScanDEF
``LEVEL/scan/scan_chains.json``                the flow's chain definition, traced from the final database
============================================== ===============================================================

The chains as built since cluster-route-8:

============ ========== ======= ======= ======== ==================================================================
chains       phase      flops   lockups output   content
============ ========== ======= ======= ======== ==================================================================
4c           c (0 to 3) 1,334   0       true     chain 0 of ``u_tile_n{c}``, the reset registers of ``u_tile_n{c}``
                                                 and ``u_tile_s{c}``, then chain 0 of ``u_tile_s{c}``
4c+1, 4c+2   c          1,332   0       true     chain j of ``u_tile_n{c}``, then chain j of ``u_tile_s{c}``
4c+3         c          1,330   2       true     chain 3 of both tiles of column c, each ending in its ring
                                                 segment behind a lockup latch
16           0          294     1       true     the west end's registers, its ring registers behind a lockup latch
17           1          108     0       true     the spine centre's registers
18           3          65      0       inverted the east edge's registers
============ ========== ======= ======= ======== ==================================================================

The cluster holds 21,788 scan cells, nine of them lockup latches, and the tile 2,664 in four chains of 666, 666,
666 and 665 flops. The scan flush passes through all 19 chains with 178,129 bits checked and no miss, the mode
changes with every clock parked included, and through the tile's four chains with 18,798 bits and no miss
(release 1.1). Both flushes were also repeated on the hand-off netlists of release 1.1. No test tool has read the
chain tables or the ScanDEF, which gives lockup latches ``BITS 0``.

Power
-----

The cluster is fed from 30 bumps of 16 um on a 50 um grid, VDD and VSS in a checkerboard. The bump at
(25 + 50i, 25 + 50j) um, i from 0 to 9 and j from 0 to 2, is VDD where i + j is even and VSS where it is odd,
which gives 15 VDD and 15 VSS bumps. Each bump is modelled as 6 to 24 source points on the M9 straps of its net
under the pad, 266 for VDD and 260 for VSS. The bump map, ``signoff/xec_cluster.bumps.toml``, is written by
``scripts/bumps.py`` from the power grid, and was written again for the grid of cluster-route-4. The abstract of
cluster-route-4 gives VDD and VSS as shapes on M1, M2, M6 and M8 and holds M9 as an obstruction, so the bumps
are placed from the bump map rather than from the abstract's pins.

Currents at SS (0.63 V) follow from the power of the runs:

================================================ ========== ============== ====================================
load                                             power      current a rail run
================================================ ========== ============== ====================================
cluster, sustained workload                      93.0 mW    148 mA         release 1.1
cluster, 1.25 times the workload                 116.3 mW   185 mA         release 1.1, scaled
cluster, shift, every flop on its 200 MHz phase  39.25 mW   62 mA          cluster-route-6 (``make ir-shift``)
each tile, sustained workload                    9.19 mW    14.6 mA        tile-route-3
each tile, shift                                 4.61 mW    7.3 mA         tile-route-3 (``make ir-shift``)
each SRAM                                        3 mW       4.8 mA         the power set in sign-off
================================================ ========== ============== ====================================

At the workload the VDD and the VSS bumps carry 9.9 mA each on average, and 12.4 mA at 1.25 times the
workload. No run reports the current of each bump.

The static drop allowed at 1.25 times the workload is 3%. As the drop of a linear grid scales with the current,
that is 2.4% at the workload's own power, shared as 0.4% in each tile from its M6 pins and 2.0% in the cluster's
grid from the bumps to the tiles' pins. The two add at every tile.

===================================== ============ ============ ===============================================
level and rail                        share        measured     run
===================================== ============ ============ ===============================================
tile, VDD                             0.4%         0.334%       tile-route-3
tile, VSS                             0.4%         0.317%       tile-route-3
tile, shift, worst rail (VSS)         0.4%         0.100%       tile-route-3 (``make ir-shift``)
cluster, VDD                          2.0%         1.35%        release 1.1
cluster, VSS                          2.0%         1.12%        release 1.1
cluster, shift, worst rail (VSS)      2.0%         0.373%       release 1.1 (``make ir-shift``)
===================================== ============ ============ ===============================================

On the grids of tile-route-2 and cluster-route-4 the top's drop at a tile's supply pins and the tile's own worst
drop add to at most 1.301% at 1.25 times the workload (tile n0, VSS) and 0.483% in shift, so all sixteen sums
are within 3% (handoff-2).

Hand-off
--------

``make handoff`` builds both levels and then collects the hand-off in ``build/handoff``. Its steps
(``handoff-views``, ``handoff-scan``, ``handoff-ir``, ``handoff-check``, ``handoff-view-check``,
``handoff-readme``) read the final databases, views and sign-off results as they stand, and a missing input fails
its step. ``handoff-view-check`` runs ``make view-check`` unless it has passed on the same views and layouts. The
folder holds a README written by ``scripts/handoff_readme.py`` and a MANIFEST with the sha256 of every file.

=================================== ===================================================================================
path                                content
=================================== ===================================================================================
``LEVEL/final.gds``                 layout, the tile's GDS in each of the cluster's eight instances
``LEVEL/LEVEL.lef``                 abstract with the outline, pins and blocked layers
``LEVEL/LEVEL_SS.lib``, ``_TT``,    timing views, tables measured on the extracted layout (see Timing views)
``_FF``
``LEVEL/final.v``                   final netlist with scan chains and clock trees
``LEVEL/final.spef``                extracted parasitics, one file for every corner, as the kit has one set of rules
``constraints/LEVEL/``              the SDC of func, shift and capture, with the common file that each sources
``LEVEL/scan/``                     chain table, ScanDEF and chain definition (see Scan)
``LEVEL/ir/``                       worst drop of each rail in func at 1.0 and 1.25 times the workload and in shift,
                                    maps of each, and at the cluster each tile's sum against 3%
``check/``                          the read-back of every view, the views against the extracted layouts
                                    (``view_check_*.txt``), and the runs on bad inputs that the checks must fail
=================================== ===================================================================================

LEVEL is ``xec_tile`` or ``xec_cluster``. The constraints are read with ``build/handoff`` as the working folder.
They source ``/opt/signoff/sdc.tcl`` of the sign-off installation for ``at_mean_arrival``, which is not part of
the hand-off. The parasitics must be read first and ``::clock_tree_built`` set to 1 before ``read_sdc``, so that
the budgets count from the propagated mean arrival as they do at sign-off.

The hand-off of release 1.0 was collected from the release's own databases, and its 20 read-back sessions
passed (release-1.0). Their slack equals sign-off's where the two were compared (the tile's func mode at SS and
FF, the cluster's at SS). The SPEF leaves the outputs of the cluster's 36 clock tree
dummy loads without parasitics, since those outputs have no net. The modes were read at SS and FF by ``make
handoff`` and at TT by hand, where they pass as well; ``make handoff`` now reads all three corners (30 sessions).
The Liberty views give VDD and VSS as plain input pins. The views of release 1.1 and earlier held scalar
constraints taken at a 13 ps input edge and an ideal clock edge, without derate, and clock-to-output arcs that
counted the 10 fF load twice; against their layouts they were up to 85 ps optimistic at the tile and 133 ps at the
cluster over the ranges above (views-1). handoff-1 to handoff-3 collected earlier builds by the same steps.

Open items
----------

No item of sign-off or of the project's own checks is open (release 1.1).

The flat timing cuts the SI checks of every scan flop whose SE the mode holds at 0, since such a flop takes D alone
(flat-timing-2). The cluster's flow repairs hold to 6 ps, at global route and then on extraction by the ECO stage,
in func, capture and shift. Its repair, ECO and report sessions read the SDC after the parasitics, as sign-off does,
because ``at_mean_arrival`` takes its reference register from the arrivals present when the SDC is read; the tile's
do so since tile-route-4. The repair added 8,404 hold cells in cluster-route-6, 6,431 in cluster-route-7 and 4,389
in release 1.1, whose branches aim at the mean register arrival of their columns.

The tile of tile-route-3 passes sign-off. Its worst hold at FF is +1.3 ps in every mode, on the scan path from
``g_lane[9].u_lane.entries[5]`` to ``u_exchange.remote_nets[16]``, its worst clock pin has 31.9 ps of slew at TT
against 60 ps, and its routed cells fill 52.1% of the core. The tile's views written before tile-route-4 placed
every output about 25 ps early at SS (``runs/tile-route-4.rst``).

The rebuilt levels close the items of the earlier ones. The cluster of cluster-route-6 routes with no marker and
passes sign-off's routing, drc, lvs, electrical, clocks, ir and levels checks, port register skew and clock-pin
slew included (45.0 ps at TT). The tile of tile-route-3 passes every check of sign-off that applies to it, and
meets output hold in shift at +43.6 ps at FF (``scan_out[3]``). The flat timing of cluster-route-6 meets the clock
spread in func and capture and hold in every mode.
