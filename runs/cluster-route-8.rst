cluster-route-8: a reference register on every phase
=====================================================

Release 1.0 left the cluster's sign-off open on hold in shift at column 2's inputs, because phase 2 clocked no
register of the top and ``at_mean_arrival`` leaves the hardened tiles out of its mean. This trial gives every tile
its own reset register on its own column's tap (``rst_tile_n[t]``, kept apart through synthesis), placed at the
tile's reset pin, with a register branch behind every tap. Every branch now aims at the mean register arrival of
one column's tiles, from the mean insertion that the tile's view sessions write (tile-route-4), instead of the
midpoint of the model's earliest and latest register. A column's two reset registers join chain ``4c`` between
its tiles. The ECO stage now also repairs hold in shift.

The trial was built by ``make cluster-all`` from synthesis on the views of tile-route-4, from a working tree whose
files differ from commit ``4bffed3`` only in the wrapping of lines and the form of two expressions, and given ``signoff run
signoff/xec_cluster.toml --record``, the flat timing, the scan flush and the reset check.

The clock tree's first round reached the west end, spine and east branches 22 to 39 ps short of their targets. The
delay search had taken its step from the first buffer, which drives the branch's whole load and adds 80 ps, where
each further buffer adds 22 ps, and stopped at one buffer. The search now takes the step from the second buffer
and sizes the first one for the rest::

  clock_core_west_registers_delay: 3 delay buffers, arrival 586.0 ps against 584.3 ps
  clock_spine_registers_delay: 2 delay buffers, arrival 586.3 ps against 586.7 ps
  clock_reset2_registers_delay: 5 delay buffers, arrival 582.2 ps against 582.3 ps

Sign-off found a reference register for every phase in shift, and the slack check passed in every mode (60 of
60), with the reference pins that the report prints::

  reference clk_scan_ph2   u_spine.rst_tile_n[2]$_DFF_P_/CLK

It failed one check. The RTL joined ``u_tile_n{c}`` to ``u_tile_s{c}`` directly, so the comparison of the
netlist with the RTL found the four south tiles' ``scan_in[0]`` driven from another source::

  fail macros: 4 of 5492 macro inputs differ from the RTL: u_tile_s3/scan_in[0], ...

The command's ``[[inserted]]`` table takes only ports. The RTL now feeds each south tile's ``scan_in[0]`` from
its reset register's inverted output, which is what the stitched chain gives it, and leaves the north tile's
``scan_out[0]`` open for the stitching. The rtl check passes on a cluster built to scan stitching with that RTL.

The flat timing failed on the mean insertion, 600.2 ps at SS against 595. The routed trunk reached the tile clock
pins 406 to 415 ps after the corner pin at SS, close to the clock tree's estimate of 411.5 ps, where in
cluster-route-7 it had reached them at 341 to 375 ps. The cause of that difference was not found. The core trunk's
buffers are now SLVT, as the tile's tree is.

======================================== ====================== ======================
figure                                   cluster-route-7        cluster-route-8
======================================== ====================== ======================
sign-off slack check                     open (tool row)        passes, 60 of 60
hold in shift at FF, sign-off            -199.9 ps (column 2)   +6.7 ps
operation inputs, worst hold at FF,      not measured           +7.1, +7.1, +7.0, +7.0
columns 0 to 3, func                                            ps
hold cells (global route + ECO)          6,431 (5,828 + 603)    7,543 (4,304 + 3,239)
setup at SS, flow report                 +27.7 ps               +29.7 ps
flat hold at FF, func / shift            +6.5 / +6.1 ps         +8.5 / +6.7 ps
flat skew at SS / FF                     99.4 / 78.3 ps         87.0 / 72.8 ps
flat mean insertion at SS                549.3 ps               600.2 ps (fails)
scan flush, cluster                      177,863 bits           178,129 bits, no miss
======================================== ====================== ======================

The hold cells rose by 1,112, because every branch now aims at the mean register arrival, 10 ps earlier at SS than
the midpoint that it had aimed at, and the operation inputs' budgets count from the top's registers.

Mean register arrivals at SS and FF from the flow's report on extracted parasitics (tile registers at their clock
pins plus the views' mean insertion; top registers grouped by their branch):

============================= ========= =========
registers                     SS (ps)   FF (ps)
============================= ========= =========
column 0 tiles                579.7     410.5
column 1 tiles                580.9     410.4
column 2 tiles                587.9     417.9
column 3 tiles                582.5     412.9
reset registers, columns 0-3  580.3,    406.0,
                              582.2,    405.5,
                              588.7,    413.3,
                              582.6     407.0
west end                      565.1     388.2
spine centre (column 1 tap)   576.7     406.8
east edge (column 3 tap)      568.4     402.3
============================= ========= =========

The west end and the east edge stand 14 to 22 ps before their columns' tiles once extracted, where the clock
tree's estimate had put them within 2 ps.

Not checked
-----------

- The shift-mode IR, the targets and the hand-off were not run on this trial.
- Why the routed LVT trunk was 35 to 65 ps slower than cluster-route-7's was not traced.
