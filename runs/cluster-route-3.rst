cluster-route-3: the memory channel cleared, the grid and the top's branches rebuilt
====================================================================================

A trial of the cluster's flow on the views of tile-route-1 (the tile of cluster-route-2), run to GDS in a build
folder of its own, with sign-off's layout, timing and IR checks on it (``signoff run --only`` with ``-D
cluster_build`` and ``-D tile_views`` pointed at the trial). It decided the fixes below. Its figures are not those
of the design as it now stands, since the tile has been rebuilt since (tile-route-2) and the cluster on it is
cluster-route-4.

Memory channel
--------------

Placement left the memory unit spread evenly along its channel, at about 50% of the channel's area in every 5 um
bin. The first legalization after the clock tree then moved 1,231 of its cells by up to 35 um, from the middle of
the channel to its two ends::

  total displacement      36302.6 u
  max displacement           47.6 u

The ends then held cells on 80 to 100% of their area, beside the srams' write-data and read-data pins, and those
were the windows that the router failed on in cluster-route-2. The legalizer re-places a whole group once new
cells join it, here the tree's buffers that fell inside the memory region: legalizing the database before the tree
moved nothing, and the same tree with the regions removed moved no cell more than 2.5 um. The regions now steer global placement alone and are removed before the clock tree, so
later legalization moves cells only locally (``clock.tcl``). The channel's ends then stood at 0 to 25% and its
middle at 50 to 63%.

Detailed route then ended clean in 5 passes and 12 minutes on 8 threads, against 782 markers after 12 passes
and 88 minutes::

  [INFO DRT-0199]   Number of violations = 1652.
  [INFO DRT-0199]   Number of violations = 412.
  [INFO DRT-0199]   Number of violations = 334.
  [INFO DRT-0199]   Number of violations = 45.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off's routing, drc (138 of 690 windows) and lvs checks pass on the trial, as does electrical: the two pins in
the channel that read 204 and 208 ps of slew are gone with the crowding. The router's cap of passes stays, at 20,
so that a route that does not converge still ends with its markers reported.

Power grid
----------

The worst VSS drop had been at a clock buffer among the packed cells of the channel's south end (20.0 mV, 3.17%),
and every tile read 1.5 to 2.0% at its pins. Over the tiles the current of each bump crosses the M8 and M9
straps, whose sheet resistance is high, so those straps were made as wide as the layers allow (2 um, the
limit that pdngen reports as PDN-0107) at the 5.2 um pitch that the srams had had, and the M7 straps, which join
the tiles' M6 pins, were halved to 5.4 um. M7 carried 7.7% of its tracks in signals, and 0.9% after.

=================== ========================= =========================
rail                cluster-signoff-1         cluster-route-3
=================== ========================= =========================
VSS                 20.0 mV, 3.17%            8.0 mV, 1.27%
VDD                 12.8 mV, 2.03%            8.1 mV, 1.29%
=================== ========================= =========================

Both at 97.5 mW, the workload's sustained window, against 2.0%. The bump map (``signoff/xec_cluster.bumps.toml``)
follows the grid and was written again.

Top's clock branches
--------------------

At FF the west end's registers came 40 ps before the tiles' registers, although the branches met them at SS,
because the branches' delay cells and trees were LVT, which speed up between SS and FF far more than the tile's
SLVT tree. They are now SLVT, and aim at the midpoint of the tile view's earliest and latest register (the min and
max clock tree paths) rather than its latest. The sram clock pins, 85 ps early before, are delayed to the same
target behind their gates. Each corner in a session of its own, on the tree as built:

============================== ============== ============== ============== ==============
group                          SS before      SS after       FF before      FF after
============================== ============== ============== ============== ==============
tile registers (pin + view)    590.0          589.8          421.7          421.7
west end (``u_memx`` mean)     586.4          583.5          382.0          398.6
spine centre (``u_spine``)     605.6          590.7          417.6          417.9
sram clock pins                549 to 590     594 to 595     355 to 391     401 to 402
============================== ============== ============== ============== ==============

One register stayed early in sign-off, ``u_spine.reset_east_n``, 129 ps before the port registers' mean at SS. It
is clocked from the east edge's branch but had been placed with the spine at its centre, 140 um away, and the
tree's repair of that long net gave it a copy of the branch root ahead of the branch's delay. It now joins the east
edge's region with every other register behind the column 3 multiplexer (``floorplan.tcl``), and gate cloning is
left out of timing repair.

In shift the west end's registers take phase 0 with column 0's tiles. Phase 0 had reached the west end's roots
back from column 0's tap, which left the west end's registers 80 ps behind column 0's tiles, and the flat timing
read hold misses of up to 49 ps on the memory inputs in shift. The west end now takes phase 0 from the start of its
trunk, and the earlier of the two branches is delayed to the other: 594.9 ps against 596.2 ps on the trial.

Hold buffers and the operation inputs
-------------------------------------

Hold repair still adds a short delay on nearly every operation input: 7,349 hold buffers on the trial against
7,991. At FF the reference register of the port budgets arrives at 351.6 ps on its early, derated path, and a tile
pin at 289.7 ps on its late one, whose view asks for 71.4 ps of hold behind it. The input's own buffer gives 11 ps,
so each input is 6 to 7 ps short without a delay cell::

  351.6  351.6   clock network delay (propagated)
   11.2  363.3 v input1651/Y (BUFx2_ASAP7_75t_L)
  289.7  289.7   clock network delay (propagated)
   71.4  369.1   library hold time
          -5.7   slack (VIOLATED)

The registers behind the pins need that delay at a minimum input delay of zero from their own mean arrival: the
5% derate on each side of about 380 ps of clock path is about 38 ps, and the hold uncertainty is 8 ps. It is not an
artefact of the views' reference. The cells stand in the strips along the outer edges, which routed clean.

Unchecked
---------

The trial ran on the old tile and was not given a full sign-off run; bench, mutants and the logic checks do not
depend on the layout and were run on their own. Its shift-mode slack keeps the misses of column 2's inputs, which
the next run's record takes up.
