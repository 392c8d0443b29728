cluster-route-7: hold repaired at global route and on extraction
================================================================

cluster-hold-1 found that the repair after the clock tree works on a placement estimate that errs on the top's
clock by column: its 4,979 delay cells left 2,124 inputs short at global route, against 2,258 without them. The
flow now repairs setup alone after the tree, repairs hold at global route, and the ECO stage repairs every
endpoint that extraction puts under the flow's own hold margin of 6 ps up to that margin, where it had repaired
only endpoints under zero. The cluster was rebuilt from the clock tree on the views of tile-route-3 by
``make cluster-all`` and given ``signoff run signoff/xec_cluster.toml --record``, the flat timing, the scan flush,
the shift-mode IR and the targets.

Global route found 2,258 endpoints short of hold (worst -64.8 ps at FF) and added 5,828 delay cells, after which
its estimate read +5.4 ps. Detailed route ended clean after 5 passes (1,479, 373, 321, 30, 0) in 10 min 40 s on 8
threads. On extraction the ECO stage read -7.3 ps at FF and added 603 delay cells to bring every endpoint to 6 ps::

  [INFO FLW-0085] func before: 0 slew, 0 capacitance violations, setup 27.8 ps at SS, hold -7.3 ps at FF
  [INFO FLW-0085] func after: 0 slew, 0 capacitance violations, setup 27.8 ps at SS, hold 6.1 ps at FF
  [INFO FLW-0090] 603 cells added, 0 resized, 603 hold cells from the child sessions, 0 for func
  [INFO FLW-0093] 1206 nets rewired: ...
  [INFO FLW-0097] routed in 1 attempts

The ECO's route of the 1,206 changed nets ended clean in 53 s. An earlier pass of the same build, whose ECO still
repaired only endpoints under zero, added 102 cells and left the final report at -0.0 ps at FF.

Sign-off gives SIGNOFF OPEN with slack open on column 2's shift inputs alone (the tool row), as for
cluster-route-6; the first run, without ``--record``, failed only the record check on the top's cell area.

=================================== ======================== ========================
figure                              cluster-route-6          cluster-route-7
=================================== ======================== ========================
hold cells (global route + ECO)     8,404 (4,979 at the      6,431 (5,828 + 603)
                                    tree, 3,425 at route)
top's placed cells, area            22,901, 1,612.2 um2      20,929, 1,459.6 um2
setup at SS (sign-off)              +48.6 ps                 +27.7 ps
hold at FF, func and capture        +6.1 ps                  +5.9 ps
hold at SS                          +26.4 ps                 +25.6 ps
hold in shift, column 2 (tool row)  -267.4 ps                -263.1 ps
IR (worst rail), power              1.37%, 93.8 mW           1.38%, 93.4 mW
flat setup at SS, func              +75.9 ps                 +64.9 ps
flat hold at FF, func / shift       +6.1 / +6.4 ps           +6.5 / +6.1 ps
flat skew SS / FF, mean insertion   99.4 / 78.3 ps, 559.5    99.4 / 78.3 ps, 549.3
scan flush, cluster                 177,863 bits, no miss    177,863 bits, no miss
shift-mode IR, cluster              0.373%                   0.373%
SLVT share, cluster                 1.91%                    1.93%
=================================== ======================== ========================

.. image:: cluster-route-7.png

The picture (``make cluster-all``'s ``layout.png``) shows the hold cells, in olive, along the outer strips of
columns 2 and 3 only; in cluster-route-6 they lined every column. The worst setup path is the same in both, the ring-clocked scan segment of tile s3 to ``scan_out[15]`` under its
one-period bound, whose buffers along the north strip were placed anew.

Not checked
-----------

- The operation inputs' hold slack after extraction was not measured again, so how far above 6 ps they now stand
  is not known.
- The clock estimate at global route still differs from extraction (cluster-hold-1), and was not corrected.
- When the ECO stage had nothing to repair it copied ``routed.odb`` with its date, so ``eco.odb`` stayed older than
  its stamp and make ran the stage again (about a minute) for later targets. The stage now dates ``eco.odb``
  (commit ``e7d5762``); that branch did not run in this build.
