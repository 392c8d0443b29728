cluster-route-9: the cluster on the tile's measured views
=========================================================

The tile's views are now tables measured on its extracted layout, with the sign-off derates in every constraint
and 2 ps of guard (views-1). They ask more hold of the operation inputs than release 1.1's scalars, which left out
the derates and the slower clock edge at the tile pin. The cluster's SDC gives the views' arcs 0.90 early. The
tile's layout is release 1.1's, and only its views were written again. This build is the first of the inputs of
commit ``49959ed``, which release 1.2 is to repeat.

It was built by ``make tile-views`` and ``make cluster-all`` in a copy of release 1.1's build folder, then given
``signoff run signoff/xec_cluster.toml --record``, the flat timing, the scan flush, the shift-mode IR, the targets,
the shift-mode exception proofs, the reset-register check and ``make view-check``. Two earlier builds of the same
change were stopped at detailed route and at global route, the first because the tile's ranges missed
``clk_ring``'s 7.5 ps at FF and 0.9 fF on ``scan_out``, the second for the guard.

Hold repair at global route took 5,875 cells, against 609 in release 1.1, and the ECO stage 3,712 more on
extraction::

  [INFO RSZ-0046] Found 3471 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5851 hold buffers.
  [INFO FLW-0085] func before: 0 slew, 0 capacitance violations, setup 20.3 ps at SS, hold -12.2 ps at FF
  [INFO FLW-0085] func after: 0 slew, 0 capacitance violations, setup 20.3 ps at SS, hold 6.0 ps at FF
  [INFO FLW-0090] 3712 cells added, 0 resized, 2154 hold cells from the child sessions, 1558 for func

Global route ended without overflow and detailed route with no violation after its seventh pass. Sign-off gives
SIGNOFF PASS, 30 passed, with the slack check passing in every mode (60 of 60)::

  output_setup/func/SS 0.021336 ns (at least 0), u_tile_s3/scan_out[3] to scan_out[15]
  hold/func/FF 0.006607 ns (at least 0), u_memx.merge_known$_DFF_P_/QN to u_memx.ld_nets[4]$_SDFF_PN0_/SI
  drop/VDD 1.7006 % (at most 2), 10.7 mV at u_memx.cell_1336 (25.569, 85.32)

======================================== ================ ================
figure                                   release 1.1      cluster-route-9
======================================== ================ ================
sign-off setup at SS                     +31.1 ps         +21.3 ps
sign-off hold at FF, every mode          +7.0 ps          +6.6 ps
flat setup at SS                         +71.3 ps         +55.4 ps
flat hold at FF, func and capture        +7.4 ps          +6.8 ps
flat hold at FF, shift                   +7.0 ps          +6.6 ps
flat skew, SS and FF                     86.6, 59.6 ps    85.7, 64.3 ps
flat mean insertion at SS                536.8 ps         517.5 ps
hold cells of the top                    4,389            9,587
top cell area                            1,085.2 um2      1,467.5 um2
power at the workload                    93.0 mW          94.0 mW
IR drop, VDD and VSS                     1.35%, 1.12%     1.70%, 1.14%
shift-mode IR, cluster                   0.373%           0.375%
SLVT share of the cluster                1.97%            1.93%
scan flush, cluster                      178,129 bits     178,129 bits
======================================== ================ ================

The worst VDD drop moved into the memory channel, where many of the new hold cells stand. Shift phases spread over
at most 80.4 ps at SS. The scan flush, the reset-register check (1.7 um), the shift-mode exception proofs and the
targets pass. The flat mean insertion is 19.3 ps lower than release 1.1's, and the report's mean over the top's
registers 19.9 ps lower (463.0 against 482.9 ps at SS), while the clock stage aimed the branches within 5 ps of
release 1.1's targets (542.4 against 537.7 ps at the west end, the tile views' mean insertion now being written at a
20 ps clock edge). The difference is in the routed trunk, as between cluster-route-7 and cluster-route-8, and was
not traced.

The views
---------

``make view-check`` passes at both levels. Worst optimism of the views against the layout, ps, over every mode and
corner (negative is pessimistic):

================== ====== =================== =================== ===================
pin class          check  tile alone          tile in place       cluster alone
================== ====== =================== =================== ===================
operations         setup  -1.8 (79.5)         -0.7 (16.8)         -1.6 (78.6)
operations         hold   -1.8 (30.5)         2.8 (26.6)          -1.9 (48.4)
exchange and load  setup  -1.8 (79.3)         1.0 (71.9)          n/a
exchange and load  hold   -1.8 (32.4)         3.5 (25.3)          n/a
exchange and load  min    -1.9 (33.2)         -1.4 (50.6)         n/a
memory             setup  n/a                 n/a                 -1.6 (79.4)
memory             hold   n/a                 n/a                 -1.9 (48.0)
ring               setup  -1.7 (79.1)         -0.5 (24.2)         -1.6 (75.9)
ring               hold   -1.9 (27.7)         0.7 (34.4)          -1.9 (41.0)
ring               min    -1.9 (34.5)         -1.5 (34.4)         -7.9 (16.7)
scan               setup  -1.8 (84.7)         1.7 (72.4)          -1.4 (132.8)
scan               hold   -1.8 (33.4)         -0.1 (30.6)         -1.9 (59.8)
scan               min    -1.3 (35.9)         -1.9 (30.6)         -2.4 (57.2)
reset and test     setup  -1.8 (79.0)         -1.6 (13.2)         -1.8 (73.3)
reset and test     hold   -1.9 (27.1)         1.5 (24.6)          -1.9 (no arc)
results            max    n/a                 n/a                 -1.7 (9.5)
results            min    n/a                 n/a                 4.7 (26.0)
================== ====== =================== =================== ===================

Release 1.1's figure from views-1 stands in brackets. The closest are the cluster's ``res_out`` min arcs, 4.7 ps
at SS on ``res_out[63]`` (layout 515.1 ps, view 519.8 ps with the 0.90 early derate), whose min paths are 0.895
of their max divided by 1.05, and the tile's ``ld_nets`` hold in place, 3.5 ps at SS. In place the tile pins see
5.3 to 173.7 ps on their inputs, 7.5 to 28.0 ps on their clock pins and 0.8 to 21.5 fF on their outputs, inside
the tile's ranges.

The check takes about 35 minutes on 12 threads: the tile alone 18 sessions, the cluster alone 12, of which six
load the cluster flat, and the tiles in place 18, of which nine do. The view-check-bad case, a tile view with the
arcs of ``op_valid[3]`` removed, fails as it must.

``make handoff`` on this build passes every step: the 26 read-backs (each layout, each Liberty view at three
corners, and each mode at three corners), the scan flush on the hand-off netlists and the view check, whose
reports it copies into ``check/``. The worst tile-plus-top drop is 1.319% at 1.25 times the workload (tile n1,
VSS) against 3%.

Not checked
-----------

- The stage times are not those of an idle machine; the check and trials shared it.
- The ``res_out`` min arcs hold with 0.3 ps to spare at SS; an early derate below 0.895 at the chip would take
  them over.
