handoff-3: the hand-off of tile-route-3 and cluster-route-6
===========================================================

``make handoff-views handoff-scan handoff-ir handoff-check handoff-readme`` ran on the final databases of
tile-route-3 and cluster-route-6 and their sign-off results, with the steps and checks of handoff-2 unchanged.
Every step passed, and ``build/handoff/README`` lists 68 files.

- Views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode for both levels. The 20 read-back
  sessions pass (LEF against GDS in KLayout, Liberty against LEF in OpenROAD, each mode's SDC on the linked
  netlist at SS and FF). The tile's LEF and GDS are both 102.6 x 69.12 um with 662 pins. The cluster's sessions
  again find 36 drivers without parasitics, as in handoff-2, not traced.
- Scan: the tile's 4 chains of 2,664 cells with 1 lockup latch, and the cluster's 19 chains of 21,780 cells with 9
  lockup latches, written as tables and
  ScanDEF from the flow's chain definition and flushed on the hand-off netlists.
- IR: at 1.25 times the workload the cluster drops 10.77 mV on VDD at ``u_memx.cell_6`` and 8.80 mV on VSS at
  ``u_memx.u_bank0.u_ram``. The tile's drop and the top's at each tile add to at most 1.317% (tile ``s2``,
  VSS), against 3%. The sums rest on the top's figures and the SRAMs' 3 mW, and are estimates.

Not tried, as in handoff-2: a test tool reading the chain tables or ScanDEF, a comparison of LEF obstructions,
and the SDC at TT.
