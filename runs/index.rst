Runs
====

Each row is one run of the committed flow. Slack is at SS with 5% OCV and 35 ps setup uncertainty, with ideal
clocks and estimated parasitics until a clock tree and extraction exist. Hold is at the same stage.

================== ============ ============ ========= ========= ============ ========= ============ ==============
run                level        stage        WNS (ps)  TNS (ps)  hold (ps)    overflow  DRC count    die (um2)
================== ============ ============ ========= ========= ============ ========= ============ ==============
lanes              xec_tile     synthesis    n/a       n/a       n/a          n/a       n/a          n/a
tile-place-1       xec_tile     global place +228.7    0         not run      n/a       not routed   6,229
cluster-place-1    xec_cluster  global place +315.5    0         -170.3       n/a       not routed   65,952
tile-grt-1         xec_tile     global route +162.2    0         +0.2         0         22 (12th)    6,333
tile-route-1       xec_tile     routed       +164      0         +1.8 (-12.9) 0         0            6,333
cluster-grt-1      xec_cluster  global route -137.8    -123,414  -39.3        0         7,034 (2nd)  65,952
tile-eco-1         xec_tile     ECO, dropped n/a       n/a       n/a          n/a       1,379,268    6,333
tile-signoff-1     xec_tile     sign-off     +164      0         +1.8 (-12.9) 0         0            6,333
cluster-cts-2      xec_cluster  clock tree   +61.3     0         +1.8         n/a       not routed   66,941
cluster-grt-2      xec_cluster  global route +32.1     0         +3.4         0         1,347 (10th) 66,941
cluster-route-2    xec_cluster  routed       +14.2     0         +2.3         0         782 (13th)   66,941
cluster-signoff-1  xec_cluster  sign-off     +47.8     0         +2.3 (-311)  0         782          66,941
cluster-route-3    xec_cluster  routed       +40.0     0         +0.8 (-295)  0         0            66,941
tile-cts-2         xec_tile     clock tree   +170.8    0         +2.7 (+3.0)  n/a       not routed   6,981
tile-route-2       xec_tile     routed       +120.4    0         -1.5 (-1.5)  0         0 (10th)     6,981
tile-eco-2         xec_tile     ECO, stopped n/a       n/a       n/a          n/a       562 (6th)    6,333
cluster-route-4    xec_cluster  sign-off     +43.5     0         +0.1 (-321)  0         0            72,826
cluster-route-5    xec_cluster  sign-off     +43.5     0         -0.2 (-315)  0         0            72,826
tile-eco-3         xec_tile     ECO          +124.7    0         +1.3 (+1.1)  n/a       0 (3rd)      6,981
tile-route-3       xec_tile     sign-off     +152.8    0         +1.3 (+1.3)  0         0 (10th)     7,092
cluster-route-6    xec_cluster  sign-off     +48.6     0         +6.1 (-267)  0         0 (7th)      73,865
flat-timing-2      xec_cluster  flat timing  +75.9     0         +6.1 (+6.4)  n/a       n/a          73,865
cluster-hold-1     xec_cluster  global route +12.8     0         +5.5         0         not routed   73,865
cluster-route-7    xec_cluster  sign-off     +27.7     0         +6.5 (-263)  0         0 (5th)      73,865
release-1.0        both         sign-off     +48.6     0         +6.1 (-267)  0         0 (7th)      73,865
tile-route-4       xec_tile     sign-off     +152.8    0         +1.3 (+1.3)  0         0 (10th)     7,092
cluster-route-8    xec_cluster  sign-off     +29.7     0         +8.5 (+6.7)  0         0 (5th)      73,865
release-1.1        both         sign-off     +31.1     0         +7.4 (+7.0)  0         0 (8th)      73,865
views-1            both         view check   n/a       n/a       n/a          n/a       n/a          n/a
cluster-route-9    xec_cluster  sign-off     +21.3     0         +6.8 (+6.6)  0         0 (7th)      73,865
================== ============ ============ ========= ========= ============ ========= ============ ==============

Records: ``lanes.rst`` (the lane count), ``tile-place-1.rst``, ``cluster-place-1.rst``, ``tile-grt-1.rst``,
``cluster-grt-1.rst``, ``tile-route-1.rst`` and ``tile-signoff-1.rst`` (their slack is sign-off's; the hold in
brackets is shift mode), ``tile-eco-1.rst`` (a repair on the routed tile, dropped after its detailed route
broke), ``tile-eco-2.rst`` (its cause, and a stage that routes only changed nets, stopped unconverged) and
``tile-eco-3.rst`` (the ECO stage that make now runs at both levels, on a copy of tile-route-2, its figures from
its own extraction), ``cluster-cts-2.rst`` (the cluster's clock trees on the routed tile's views), ``cluster-route-2.rst`` and
``cluster-signoff-1.rst``, and ``cluster-route-3.rst`` (a trial on the views of tile-route-1 that cleared
the memory channel and rebuilt the grid and the top's clock branches; its slack is sign-off's). The DRC count is the detailed router's, after the pass named. Hold is at FF. The
figures of cluster-grt-1 rest on views of the placed tile and are not a measurement; from cluster-cts-2 on, the
cluster is built on the routed tile's views. The row cluster-grt-2 gives the router's count after the tenth pass
of a run on that global route that was stopped there. The slack of cluster-route-2 is the flow's own report on the
extracted parasitics; that of cluster-signoff-1 is sign-off's, with the flat timing's FF hold. ``tile-cts-2.rst``
records the study of the tile's clock tree, and ``tile-route-2.rst`` the tile rebuilt on it with a larger core and
edge-to-edge straps; the slack and hold of tile-route-2 are sign-off's, and its hold in brackets is shift mode.
``handoff-1.rst``, ``handoff-2.rst`` and ``handoff-3.rst`` record the hand-off views read back, the last on
tile-route-3 and cluster-route-6. ``cluster-route-4.rst`` records the cluster rebuilt on the views of tile-route-2, with its full sign-off run; its
hold is the flat timing's at FF, and in brackets sign-off's in shift; ``cluster-route-5.rst`` the same with
the west end's ring branch balanced in shift.
``tile-route-3.rst`` records the tile signed off, with the trials to global route that set its scan enable tree,
slew margin and core; its slack and hold are sign-off's, and its hold in brackets is shift mode.
``cluster-route-6.rst`` records the cluster on the signed-off tile, with the first build on it whose sign-off found
the operation inputs short of hold; its hold is the flat timing's at FF, and in brackets sign-off's in shift.
``flat-timing-2.rst`` records the flat timing of tile-route-3 and cluster-route-6 with the scan flops' SI checks
cut where SE is held at 0; its hold is at FF, and in brackets in shift. ``cluster-hold-1.rst`` records a trial of
the hold repair at FF alone and the estimate against extraction of the operation inputs' hold.
``cluster-route-7.rst`` records the cluster with hold repaired at global route and by the ECO stage on extraction;
its hold is the flat timing's at FF, and in brackets sign-off's in shift.
``release-1.0.rst`` records release 1.0, one ``make signoff`` from a clean checkout of ``34494e4``, its hand-off
and the release runs; its row gives the cluster's figures, which repeat cluster-route-6's.
``tile-route-4.rst`` records the tile's ECO, views and reports with the SPEF read before the SDC, on the routed
database of tile-route-3, whose netlist it repeats; its slack and hold are sign-off's, and its hold in brackets is
shift mode. ``cluster-route-8.rst`` records the trial that gave every scan phase reset registers of the top; its
slack is sign-off's, its hold the flat timing's at FF, and in brackets sign-off's in shift at FF.
``release-1.1.rst`` records release 1.1, built in one clean folder and signed off by ``make signoff`` at
``74b3495``, with its hand-off and release runs; its row gives the cluster's figures, with sign-off's hold in
shift at FF in brackets.
``views-1.rst`` measures the views of release 1.1 against its layouts; it builds nothing. ``cluster-route-9.rst``
records the cluster built on the tile's measured views, the first build of the inputs of release 1.2; its slack is
sign-off's, its hold the flat timing's at FF, and in brackets sign-off's in shift at FF.
