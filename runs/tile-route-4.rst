tile-route-4: the tile's ECO, views and reports with the SPEF read before the SDC
==================================================================================

The tile's ECO, report and view sessions read the SDC before the SPEF, while sign-off and the cluster's sessions
read the SPEF first. ``at_mean_arrival`` picks its reference register from the arrivals present when the SDC is
read, so the order decides the port budgets' reference. The three sessions now read the SPEF first. The view
sessions also write the mean register insertion of each clock beside the model
(``views/xec_tile_CORNER_insertion.txt``), which the cluster's clock tree now aims at.

``make tile-all`` was run on the routed database of tile-route-3, since no stage before the ECO changed. The ECO
stage made the same repair as in tile-route-3, one buffer for the two pins that extraction put over the slew
limit::

  [INFO FLW-0085] func before: 2 slew, 0 capacitance violations, setup 153.5 ps at SS, hold 0.8 ps at FF
  [INFO FLW-0085] func after: 0 slew, 0 capacitance violations, setup 153.5 ps at SS, hold 0.8 ps at FF

Its database, and so the final netlist and DEF, are byte-identical to tile-route-3's. ``signoff run
signoff/xec_tile.toml --record`` gives SIGNOFF PASS, 27 passed, with every figure of ``runs/signoff.csv``
unchanged (17 min 34 s on 4 jobs).

The views changed. With the SDC read first, every clock-to-output arc of the model was short:

================================== ============ ============
arc                                SS           FF
================================== ============ ============
``clk_core`` to ``bus_out`` (16)   +22.6 to     +12.1 to
                                   +28.0 ps     +13.3 ps
``clk_core`` to ``scan_out`` (6)   +24.1 to     +12.6 to
                                   +28.7 ps     +13.5 ps
``clk_ring`` to ``ring_out``,      +22.6 to     +12.1 to
``scan_out`` (4)                   +27.7 ps     +13.1 ps
================================== ============ ============

The table gives the new arc less the old at the smallest load; no setup or hold arc changed. An own session on
the final database, SPEF first, reads 328.8 ps at SS from ``clk_core`` to ``bus_out[0]`` through its export
register and output buffer, against 317.0 ps in the new model and 289.4 ps in the old one at 1.44 fF. The old
views thus placed every tile output about 25 ps early at SS, which made the top's setup from the tiles kinder
and its hold harsher than the tile delivers. The mean register insertion written with the views is 173.2 ps
(``clk_core``) and 177.8 ps (``clk_ring``) at SS, 136.2 and 138.2 ps at TT, and 116.1 and 116.6 ps at FF.

Not checked
-----------

- The cause of the short arcs inside OpenSTA's model writer was not traced; only the order of the reads was
  changed, and the new arc was compared with one extracted path.
