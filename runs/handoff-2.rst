handoff-2: the hand-off views of tile-route-2 and cluster-route-4
==================================================================

The steps of ``make handoff`` after the build of both levels (``handoff-views``, ``handoff-scan``,
``handoff-ir``, ``handoff-check``, ``handoff-readme``) were run on the final databases of tile-route-2 and
cluster-route-4 and on their full sign-off runs, in ``build/handoff``. Each step passed. The build of both levels
that ``make handoff`` starts with was not repeated, since both databases had just been built by the same flow.

Scan chains
-----------

The tile has 4 chains of 2,664 cells with 1 lockup latch, the cluster 19 chains of 21,780 cells with 9. The scan
flush on the hand-off netlists, holding each chain to the table, passes at both levels with no miss.

IR drop
-------

============ ======= ======= =========== ===================================================
level        mode    rail    drop        where
============ ======= ======= =========== ===================================================
cluster      func    VDD     1.277%      a clock buffer of the west end's tree (17.9, 69.1) um
cluster      func    VSS     1.108%      sram ``u_memx.u_bank0.u_ram``
cluster      shift   VSS     0.375%      tile n0's pins
tile         func    VSS     0.311%      sign-off's ir item of tile-route-2
tile         shift   VSS     0.109%      ``make ir-shift``
============ ======= ======= =========== ===================================================

At 1.25 times the workload the top's drop at each tile's pins added to the tile's own worst drop reaches at most
1.301% (tile n0, VSS), against 3%; in shift at most 0.483%. The cluster's figures rest on each sram at 3 mW and
on its typical-only timing view, and are estimates.

Read-back
---------

All 20 read-back sessions pass: the LEF of each level against its GDS in KLayout, the Liberty of each level at
SS, TT and FF against its LEF in OpenROAD, and each mode's SDC on the linked netlist with its SPEF at SS and FF.
The slacks that they read equal sign-off's (cluster setup +43.5 ps, shift hold -320.7 ps at SS). The cluster's
SPEF leaves 37 drivers without parasitics in these sessions, which the check reports and does not fail on; it was
not traced. Not tried, as in handoff-1: a test tool reading the chain tables or the ScanDEF, a comparison of the
LEF obstructions, the modes at TT, and the SPEF against sign-off's own extraction.
