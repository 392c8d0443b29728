cluster-hold-1: where the operation inputs' hold cells come from
================================================================

cluster-route-6 has 8,404 hold cells, 4,979 from the repair after the clock tree and 3,425 from the repair at
global route, and sign-off reads +6.1 ps of hold at FF against the flow's 6 ps margin. This trial asked whether
the two-corner repair session causes the count, since ``at_mean_arrival`` takes one reference register for SS
and FF together there.

Trial
-----

On a copy of cluster-route-6's ``cts_tree.odb`` the repair after the tree was split in two sessions: setup
repair at SS and FF as in the flow, then hold repair in a session of FF alone, as sign-off times it. Global
route then ran as committed. The FF session picked ``u_reset_core.u_first`` as its reference, the two-corner
session ``u_memx.req_wx[2]``, and the worst hold before repair moved from -59.4 to -46.9 ps.

=================================== ========================= =========================
step                                 flow (cluster-route-6)    hold at FF alone (trial)
=================================== ========================= =========================
endpoints short of hold, after tree  3,261                     2,923
hold cells after the tree            4,979                     4,283
endpoints short at global route      2,122 (worst -14.9 ps)    2,124 (worst -15.8 ps)
hold cells at global route           3,425                     3,751
hold cells in all                    8,404                     8,034
=================================== ========================= =========================

The separate FF session saves 4% of the cells, so the shared reference is not the cause.

Estimate against extraction
---------------------------

The final database of cluster-route-6 was then timed at FF in func twice, once on a fresh global route's
estimate and once on its SPEF, with the sign-off constraints:

====================================== ==================== ====================
FF, func                                global route         extracted
====================================== ==================== ====================
mean clk_core arrival at the registers  401.7 ps             346.2 ps
tile clock pins, columns 0 and 1        290.8 to 292.4 ps    247.4 to 253.2 ps
tile clock pins, columns 2 and 3        336.6 to 337.7 ps    273.7 to 279.1 ps
operation input hold slack              0 to 50 ps, mean 27.6  10 to 40 ps, mean 23.4
====================================== ==================== ====================

After extraction the 4,096 operation inputs stand at +10 to +40 ps at FF (1,360 within 10 to 20 ps, 2,027
within 20 to 30, 709 within 30 to 40), against the 6 ps margin that the repair aims at. The global-route estimate
puts the top's clock tree 45 to 60 ps later than extraction, and by a different amount for the west and east
columns, while the tile's own tree comes from its views in both. The repair after the tree works on the placement
estimate with clock wires on M5, which reads the inputs short by a different amount again (worst -46.9 ps before
repair, and -15.8 ps at global route after it had met 5.8 ps). Each repair meets its own estimate with whole
delay cells, so the inputs end 4 to 34 ps above the margin once extracted.

Next fix
--------

The clock nets' estimate at global route is to be set from the extraction rules (layer resistance and
capacitance checked against the SPEF on the same clock nets, as was done for the tile's slew), and hold repaired
once on that estimate. Hold cells that extraction shows surplus could then also be removed by the ECO stage in
sessions of one mode and corner each. Neither was tried.

Not checked
-----------

The trial was not routed or signed off. The SS hold and the shift mode were not timed in the comparison above.
