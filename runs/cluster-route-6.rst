cluster-route-6: the cluster on the signed-off tile
===================================================

The cluster was rebuilt from synthesis on the views of tile-route-3 through ``make cluster-all``, with the hold
margin raised to 6 ps, and given a full ``signoff run signoff/xec_cluster.toml --record``, the flat timing and the
scan flush. The wider tile (102.60 x 69.12 um) gives a cluster of 479.952 x 153.900 um (73,864.6 um2, against the
74,000 um2 ceiling) with the same channels (memory 9.632 um, spine 9.720 um, tile gaps 4.968 um).

A first build on the same tile ended with sign-off's hold at FF at -7.1 ps on 649 operation inputs in func and
capture, hidden from the verdict by the pending row on slack, and an ir check that stopped on a bump off the
straps::

  fail hold/func/FF: -0.007124 ns (at least 0), op_t7_word[137] to u_tile_s3/op_word[137]; 649 of 6362 endpoints miss
  error drop/VDD: power.sources: ['M9', 30.252, 32.468] lies on no wire of VDD

The flow's own FF session on that database read +4.3 ps. Sign-off reads the SPEF before the SDC, and
``at_mean_arrival`` picks its reference register from the arrivals present when the SDC is read. The flow read
the SDC first, in its repair, ECO and report sessions, so its reference was chosen without parasitics, and the
operation inputs got 933 hold cells. Those sessions now read the SDC after the parasitics. The bump map is
written from the power grid by ``make cluster-bumps``, which ``cluster-all`` did not run, so it still held the
narrower die's bumps; ``cluster-all`` now writes it, and the committed copy was taken from it.

The rebuilt flow repairs hold in one session at SS and FF, where ``at_mean_arrival`` takes one register for both
corners. It inserted 4,979 hold cells at the clock tree and 3,425 at global route (8,404 in all, from 933), and
sign-off then reads +6.1 ps at FF, so the repair works to about the margin in sign-off's view. The count is far
above what the first build's miss asked for (649 endpoints within 7.1 ps), because the two-corner reference
stands earlier at FF than sign-off's own. Detailed route ended clean after 7 passes (1,229, 334, 287, 18, 3, 3, 0)
in 11 min 19 s on 8 threads, and the ECO stage found nothing to repair.

Sign-off
--------

::

  SIGNOFF OPEN xec_cluster (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record

``levels`` now passes, since the tile is at SIGNOFF PASS. ``slack`` fails only under the ``tool:`` row on column 2's
shift inputs::

  fail hold/shift/SS: -0.26744 ns (at least 0), op_t2_word[287] to u_tile_n2/op_word[287]; 1060 of 6068 endpoints miss

====================================== ======================= =======================
item                                   cluster-route-5         cluster-route-6
====================================== ======================= =======================
tile                                   tile-route-2            tile-route-3
die                                    476.55 x 152.82 um      479.952 x 153.900 um
sign-off                               OPEN, 28 passed         OPEN, 29 passed
setup at SS (sign-off)                 +43.5 ps                +48.6 ps
hold at FF, func and capture           met                     +6.1 ps
hold in shift, column 2 (tool row)     -314.8 ps               -267.4 ps
IR VDD / VSS                           1.27% / 1.11%           1.37% / 1.12% at 93.8 mW
clock-pin slew at TT                   within 60 ps            45.0 ps
hold buffers                           1,783                   8,404
router markers                         0 (5th pass)            0 (7th pass)
====================================== ======================= =======================

The IR drop is sign-off's at the sustained workload: 8.61 mV on VDD at ``u_memx.cell_6`` (25.461, 83.7) and
7.04 mV on VSS at ``u_memx.u_bank0.u_ram`` (8.36, 102.576). The scan flush passes through all 19 chains
(177,863 bits, no miss).

Flat timing
-----------

``make flat-timing`` on the final netlists and parasitics of both levels, one mode and one corner a session:

============================== ================ ================ ======================================
session                        setup worst      hold worst       clock spread / mean insertion
============================== ================ ================ ======================================
func SS                        -11.6 ps         +26.4 ps         99.4 ps / 559.5 ps
func FF                        +252.5 ps        +6.1 ps          78.3 ps / 389.2 ps
shift SS                       +485.2 ps        +26.4 ps         at most 86.1 ps over each phase
shift FF                       +514.0 ps        +6.4 ps          at most 59.3 ps over each phase
capture SS                     -11.6 ps         +26.4 ps         99.4 ps / 559.5 ps
capture FF                     +252.5 ps        +6.1 ps          78.3 ps / 389.2 ps
============================== ================ ================ ======================================

Hold now passes in every mode, so the ``flat_hold`` row is removed. Setup at SS misses on two scan inputs of
tile n3 in func and capture, where ``scan_en`` blocks them::

  u_tile_n3/hold4874/Y (HB4xp67_ASAP7_75t_R)     165.2   1532.6
  u_tile_n3/hold4875/Y (HB4xp67_ASAP7_75t_R)     103.2   1664.7
  u_tile_n3/u_config.configuration[96]$_SDFF_PN0_/SI
  -11.6   slack (VIOLATED)

The path from ``scan_in[12]`` passes two of the tile's own hold cells behind its scan input, and the register's
clock arrives at 529.3 ps, 30 ps before the 559.6 ps mean that the input's budget counts from. Sign-off, on the
tile's views, meets the same input with +52.0 ps. The miss stands in ``signoff/pending`` as ``flat_setup``. The
clock spread at SS, 99.4 ps over the ``clk_core`` registers, sits 0.6 ps inside the 100 ps limit; it was 94.9 ps
on the tile of tile-route-2.

Open and unchecked
------------------

- The hold repair works from a reference that one session of two corners picks, and put 8,404 cells on the
  operation and scan inputs where sign-off's miss asked for far fewer. A hold pass on the fast corner alone, as
  the tile's shift pass is, is the next fix; it was not tried.
- The tile's ``eco.tcl`` and ``report.tcl`` still read the SDC before the SPEF. Its sign-off passes.
