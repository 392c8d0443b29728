tile-eco-2: the ECO stage on the routed tile
============================================

The ECO stage tried here repairs the routed tile on its extracted parasitics and routes only the nets that the
repair changed. Its script did not complete a run and was not taken into the flow, so no ``eco.tcl`` stands
under make yet. It runs in two sessions. The first reads ``routed.odb`` under the shift SDC
with ``scan_en`` free, repairs hold at FF and leaves the nets that it changes unrouted. The second reads that
database under the functional SDC, repairs slew and capacitance, setup at SS and hold at FF, and routes the nets
of both sessions. It writes ``eco.odb`` and the router's markers in ``eco_drc.rpt``. A session with nothing to
repair was meant to write its input back with the same wires, without running the router.

Cause of tile-eco-1's markers
-----------------------------

tile-eco-1 extracted parasitics in the session that then routed. Extraction rewrites the wires of every net in
the database. It orders each net's segments into paths and drops the patches that the router had added. The DEF of
the old tile written in one session before and after ``extract_parasitics``::

  before  753,253 NEW  60,412 RECT  39.7 MB
  after    72,763 NEW     665 RECT  19.4 MB

A detailed route of that tile with no edit at all, stopped after the first pass, reproduces the failure. With the
extraction in the session it counted 548,626 violations at 30% of the first pass, as tile-eco-1 did (521,919 and
521,889 in its two attempts). Without it, the count was 123::

  no extraction      Completing 30% with 123 violations.
  extraction first   Completing 30% with 548626 violations.

Two more findings shape the stage. The routed database keeps the guides of every net (329,910 guides on 25,698
nets), and the router takes every net with guides for routing: both trials above assigned tracks to 151,118
vertical wires, as many as a full route. Also, ``global_route -start_incremental`` in a new session starts from an
empty grid (no net routed, no usage), so it gives guides to the changed nets alone and leaves the others' guides
in place. tile-eco-1's router therefore rerouted every net, over wires that extraction had rewritten. The fill was
not the cause, as tile-eco-1 found.

The stage
---------

- The SPEF comes from a child session that reads the database, extracts with the final stage's rules and writes
  nothing else. Repair reads it at SS and FF.
- Fill and decap cells are removed, every unchanged cell is locked, and only new and resized cells are legalized.
  Fill goes back exactly where it was wherever no new cell landed, and the remaining gaps take plain filler, since
  a decap cell's M1 could short a kept wire.
- Every net is routed globally first, then ``-start_incremental``, repair, legalization, ``dbWire_destroy`` on
  each net whose pins were added, removed, resized or moved, and ``-end_incremental``.
- Nets that keep their wires lose their guides, so that the router routes only the unrouted nets. It treats
  kept wires as fixed for its first three passes and repairs around them afterwards.
- Slew is repaired 15% below the limit. Extracted slews of kept nets are exact, and the nets that repair creates
  have no parasitics until routed (EST-0027), so the margin is for them.

Run
---

The stage ran on a copy of the previous routed tile (the database of tile-route-1 as signed off in
tile-signoff-1), with 4 threads. The shift session took 1 min 3 s. It found the output hold miss and 10 further
endpoints, and added 11 hold buffers::

  before   92 slew,    0 capacitance violations, setup  2246.8 ps, hold    -9.8 ps
  0 |       0 |       0 |            0 |    +0.0% |  -9.802 | -13.998 | scan_out[3]
  11 cells added, 0 resized, 22 nets rewired, 0 nets routed, 27491 of 27507 fill cells put back, 58 gap fillers

The functional session found 333 pins within 15% of the slew limit, resized 79 cells and inserted 414 buffers in
266 nets. It found no setup miss at SS and, after the shift session's cells, no hold miss at FF. The router then
had 50,525 guides and assigned 20,751 vertical wires, against 151,118 for the whole tile. Its passes::

  pass 1   18,007 markers   14 min 30 s
  pass 2    3,479           15 min 04 s
  pass 3    2,534           12 min 23 s
  pass 4    1,121           10 min 14 s
  pass 5      691            8 min 28 s
  pass 6      562            7 min 27 s

The run was stopped in the seventh pass, 67 minutes into the detailed route, so the database after the ECO
was never written and nothing after the route was measured. Setup and functional hold before the ECO are the flow's
report of tile-route-1. The slew misses (at SS and FF) and the shift hold come from the stage's first
extraction.

================================== =================== ===========================================
item                               routed tile          after the ECO
================================== =================== ===========================================
router markers                     0                    562 after the sixth pass, stopped
extracted slew misses              92                   not measured
setup at SS, func                  +154.3 ps            not measured
hold at FF, func                   +1.8 ps              not measured
hold at FF, shift (scan_en free)   -9.8 ps              not measured
cells added                        n/a                  425 (414 buffers, 11 hold buffers), 79 resized
run time                           n/a                  1 min (shift), 75 min (functional, stopped)
================================== =================== ===========================================

The route of a 1.2% change thus costs about as much as the tile's own route, which reached 0 after its
fourteenth pass from 27,402 after the first (tile-route-1). The first passes still visit the whole die, and why
the first pass leaves 18,007 markers for the rewired nets was not found, since no marker report was written
before the run was stopped. A smaller slew margin gives fewer buffers (tile-eco-1 found
181 pins at 10% and added 234), but the margin that makes the extracted slews pass has not been measured yet.

Not checked
-----------

The stage has not completed a run, so it is not in the flow. None of the figures after the ECO exist: router
markers at the end, extracted slews, setup and hold at SS and FF, sign-off timing. Whether a 15% slew margin
makes the extracted slews pass is open, as is whether a smaller one routes faster. The no-op path (a session with
nothing to repair) was never exercised. A script for the cluster's ECO was written and never run, and is not kept either. DRC, LVS, GDS, views and IR were not run on any ECO database.
