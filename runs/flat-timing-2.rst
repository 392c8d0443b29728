flat-timing-2: scan data checks with SE held at 0
=================================================

``make flat-timing`` was run at ``34494e4`` on the final netlists and parasitics of tile-route-3 and
cluster-route-6, the databases whose flat timing at ``e56616c`` had missed setup at SS in func and capture:

.. code-block:: text

  FAIL setup worst    -11.6 ps  tns      -15.4 ps
  setup violations:     1 endpoints, worst   -11.6 ps, u_tile_n3 u_config.configuration[*]/SI
  setup violations:     1 endpoints, worst    -3.8 ps, u_tile_n3 u_exchange.bus_out[*]/SI

Both endpoints are SI pins of scan flops. Their next state is ``SE ? SI : D``, and func and capture hold
``scan_en`` at 0 by case analysis, which reaches every SE pin of the flops through the scan enable buffers. SI
then takes no part in what the flop captures. The kit's Liberty gives SI conditioned checks (``when : "(D * SE)"``
and ``"(!D * SE)"``) beside an unconditioned default, and OpenSTA times the default whatever SE holds.

The flat timing script now reads the SE pin of each flop that has an SI pin after the mode's constraints are
read, and cuts the SI checks (``set_false_path -to``) of exactly those flops whose SE reads 0. The D pins keep
their checks in every mode. ``make flat-timing`` also runs func at SS with ``scan_en`` left free
(``unset_case_analysis``), where no SE pin reads 0, and requires that no SI check is cut; that run cut none and
failed.

======================= ============================ ============================
session                 e56616c                      34494e4
======================= ============================ ============================
SI checks cut           none                         21,771 in func and capture, none in shift
func and capture, SS    setup -11.6 ps, hold +26.4   setup +75.9 ps, hold +30.0
func and capture, FF    setup +252.5 ps, hold +6.1   setup +252.5 ps, hold +6.1
shift, SS               setup +485.2 ps, hold +26.4  unchanged
shift, FF               setup +514.0 ps, hold +6.4   unchanged
skew, insertion         99.4 / 78.3 ps, 559.5 ps     unchanged
======================= ============================ ============================

Every session passes. The scan paths themselves are timed in shift, where the slowest phase setup is +485.2 ps
at SS.

Views against flat timing
-------------------------

Sign-off at the cluster met the same scan input on the tile's views with +52.0 ps, against -11.6 ps flat. The
tile's views give each input scalar setup and hold constraints, taken with the tile constraints' BUFx4 driver on
the input, and this input's first cell is one of the tile's delay cells. Timed in the tile alone (func, SS, on its
final netlist and SPEF, same driver), that cell takes 103.5 ps at a 13.0 ps edge. In the flat timing the top drives
the pin with a 72.4 ps edge (``place6967``, a BUFx3 on 20.2 fF), and the cell takes 165.2 ps::

  tile alone    0.6   32.3  103.5  908.4 v hold4874/Y (HB4xp67_ASAP7_75t_R)
  flat          0.6   32.7  165.2 1532.6 v u_tile_n3/hold4874/Y (HB4xp67_ASAP7_75t_R)

That accounts for 61.7 ps of the 63.6 ps difference. An input of the tile whose first cell is a delay cell
therefore reads up to about 60 ps faster on the views than in place when the top drives it with a slow edge, and
only the flat timing sees it.

Not checked
-----------

- The D pins' checks are conditioned on ``!SE`` in the same way and stay timed in shift.
- Which other inputs of the tile start with a delay cell was not counted.
