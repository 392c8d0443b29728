tile-eco-3: the ECO stage on the routed tile
============================================

``flow/xec_tile/eco.tcl`` repairs the last few violations of the routed tile on its extracted parasitics and
routes only the nets that it changed. It reads ``routed.odb`` and writes ``eco.odb`` with the router's markers
in ``eco_drc.rpt``. It is meant for small edits, the misses that the extraction shows and the flow's estimate
did not. make runs it between the detailed route and the final stage of each level (``eco.odb``), so the
final stage reads its output. It was developed on a copy of the routed tile of tile-route-2, with 4 threads.

The stage
---------

The stage runs in several sessions of the same script. The repair session starts the others as child
sessions and waits for each.

1. Extraction of ``routed.odb`` with the rules that ``final.tcl`` uses, in a session that writes nothing but
   the SPEF, because extraction rewrites the wires of the database that it reads (tile-eco-2).
2. Three hold sessions, each on the fast corner alone: shift with ``scan_en`` free (as ``shift_hold.tcl``),
   shift with ``scan_en`` held as sign-off holds it, and capture. Each makes the hold cells of the sessions
   before it again, repairs the endpoints that still miss and appends its cells to a list of edits.
3. The repair session reads the flow's functional SDC with ``scan_en`` free at SS and FF. It makes the listed
   hold cells again and checks setup at SS on each, then repairs slew and capacitance (margin 0) only if a pin
   is over its limit, setup at SS (margin 0) only if it misses, and hold at FF on the endpoints that miss.
4. With nothing changed, ``routed.odb`` is copied to ``eco.odb`` and ``route_drc.rpt`` to ``eco_drc.rpt``, and
   the router does not run.
5. Otherwise fill is removed, every unchanged cell is locked, and the new and resized cells are legalized.
   Fill goes back where it was except under a new cell, and the gaps take plain filler. The wires of each net
   whose pins were added, removed, resized or moved are destroyed, and these nets get guides from an
   incremental global route. Every other net keeps its wires and its guides.
6. The detailed route runs in a session of its own and must end with 0 markers. A DRT-1231 stop destroys the
   wires of the nets that it names, and the route runs again, up to three times.

A hold miss is repaired only where the slack is below zero, with the kit's delay cells (HB1 to HB4 in LVT and
RVT) ahead of the endpoint's own pin, so that no other load of the net changes. The first cell that reaches
``hold_margin`` (3 ps in these runs, 5 ps since tile-route-3) is kept, and a second goes in series if the longest is not enough. The stage stops if an
endpoint is not repaired or its setup then misses. ``ECO_HOLD_FLOOR`` raises the zero, and serves only to
exercise the stage on a database without misses.

Two findings shaped the stage.

- Sign-off's -0.2 ps in shift is not the scan path of func and capture. It is ``op_valid[12]`` into
  ``g_lane[12].u_lane.op_valid_q``/D, and OpenSTA shows it only with ``scan_en`` held and the fast corner
  alone. With ``scan_en`` held, OpenSTA leaves the registers behind the clock gates untimed, so the port
  budgets count from the mean of the other registers (107.6 ps of clock network delay on the input), and
  the input's hold drops. With ``scan_en`` free that input passes, and with SS and FF loaded together it
  read +0.3 ps. The flow's shift pass, which keeps ``scan_en`` free, therefore cannot see it.
- The router, given every net's guides and the kept wires, leaves the kept nets alone in its first pass
  and routes only the others. A reloaded route shows 178 markers on kept wires (metal spacing on M1 and
  M2), which that pass cannot remove, and the default schedule repeats it over the whole die three times.
  The stage steps the router by hand instead: one such pass, then passes that rip up only around markers,
  until none is left. With the default schedule the route of one hold cell took 24 min, stepped 19 min. Each
  pass still visits the whole die, about 8 min on 4 threads, however small the change.

Run
---

The test case is the routed tile of tile-route-2 with its final SPEF. The stage's own extraction covers
26,529 nets, and its sessions found two endpoints to repair, one HB1xp67 LVT cell each::

  [INFO FLW-0087] g_lane[12].u_lane.rd_operands[0]$_DFF_P_/SI: hold -1.5 to 9.8 ps at FF with 1 cells
  [INFO FLW-0087] g_lane[12].u_lane.op_valid_q$_SDFF_PN0_/D: hold -0.2 to 9.7 ps at FF with 1 cells
  [INFO FLW-0090] 2 cells added, 0 resized, 2 hold cells from the child sessions, 0 for func
  [INFO FLW-0091] 30026 of 30028 fill cells put back, 5 gap fillers
  [INFO FLW-0093] 4 nets rewired: _02613_ _03932_ eco_hold_net7115 eco_hold_net7116

The first came from the shift session with ``scan_en`` free, the second from the one with ``scan_en`` held.
The capture and functional sessions then found nothing below zero. No pin was over the slew or capacitance
limit, and setup met at SS, so neither repair ran. The router's passes, with 328,778 guides read::

  pin access     1 min 53 s
  pass 1       178 markers   7 min 55 s   new nets only
  pass 2         4           7 min 54 s   ripped up around markers
  pass 3         0               2 s

The stage took 20 min 2 s, of which the extraction took 16 s, the three hold sessions 1 min 1 s, the repair
session about 1 min and the route about 18 min. No DRT-1231 stopped the router, so the retry was not
exercised. The earlier trials of the same case took 26 min 7 s with the default router schedule and the shift
session alone (one cell), 22 min 12 s stepped (one cell), and 20 min 32 s with both cells, that run ending on
a Tcl error after its last step because the script was edited while it ran.

The stage then ran on its own output, which has nothing to repair. It took 2 min 16 s, logged
``nothing to repair: eco.odb is routed.odb unchanged, and the router did not run``, and wrote an ``eco.odb``
that ``cmp`` finds identical to its input. Its sessions read +1.3 ps of hold at FF in func, capture and shift
with ``scan_en`` free, and +1.1 ps in shift with ``scan_en`` held.

Measure
-------

Sign-off reads ``build/xec_tile``, which this run did not touch, so the figures after the ECO come from a
fresh extraction of ``eco.odb`` with the rules of ``final.tcl`` and OpenSTA sessions of one mode and one
corner each, with ``scan_en`` held as sign-off holds it. The same sessions on ``routed.odb`` with its final
SPEF reproduce sign-off's misses (-1.54 ps in func and capture, -0.20 ps in shift, 75.64 ps of clock-pin slew
at TT), and read setup 3.0 ps above sign-off's +120.4 ps, which was not explained.

======================================== ================================ ================================
item                                     routed tile (tile-route-2)       after the ECO
======================================== ================================ ================================
router markers                           0                                0
hold at FF, func and capture             -1.54 ps, 1 endpoint (scan path) +1.32 ps, none below 0
hold at FF, shift                        -0.20 ps, 1 endpoint (op_valid)  +1.10 ps, none below 0
hold at the repaired scan input, FF      -1.54 ps                         +11.97 ps
setup at SS, func                        +123.41 ps                       +124.71 ps
setup at SS, shift                       +2,787.8 ps                      +2,786.4 ps
slew and capacitance misses, SS/FF/TT    0                                0
clock-pin slew at TT                     75.64 ps, 64 pins over 60 ps     75.64 ps, 64 pins over 60 ps
cells added                              n/a                              2 (HB1xp67 LVT)
run time                                 n/a                              20 min 2 s
======================================== ================================ ================================

The stage estimated +9.8 ps on the repaired scan input, with its new net unrouted, where the extraction reads
+11.97 ps. Endpoints between 0 and 3 ps were left as they were, so the worst hold after the ECO stays near
+1 ps.

Cluster
-------

``flow/xec_cluster/eco.tcl`` is the same stage on the cluster, with the SRAM and tile views in every session,
cells moved off the tiles before legalization, and gap filler only where old fill stood, since the cluster
leaves its macros' halos empty. Its only hold session is capture. Shift stays with the flat timing, because
column 2's inputs have no reference register at this level, where sign-off reads the miss that the
pending list records (-314.8 ps at SS). It ran on a copy of the routed cluster on the tile views of
tile-route-2 (setup +43.5 ps at SS, as cluster-route-5 records), with 4 threads.

With nothing to repair (worst hold +4.6 ps at FF, setup +43.5 ps at SS) it took 45 s and did not route. With
``ECO_HOLD_FLOOR=5`` it put one HB1 cell ahead of each of two SRAM address inputs (``u_memx.u_bank2.u_ram``,
``addr_in[4]`` and ``addr_in[6]``, +4.6 to +17.9 ps at FF in capture), rewired 4 nets and routed clean in
10 min 36 s in all::

  pass 1        69 markers   8 min 3 s   new nets only
  pass 2         1           1 min 5 s
  pass 3         0               7 s

No timing was measured on that database, which only shows that the stage routes clean on the cluster.

Not checked
-----------

- Sign-off was not run on either ECO database. The figures after the ECO are this record's own extraction and
  OpenSTA sessions, which agree with sign-off on the routed tile's misses but not on its setup (3.0 ps).
- The shift session with ``scan_en`` free crashed (segmentation fault) in the separate measure, before and
  after the ECO. Shift with ``scan_en`` free after the ECO comes only from the stage's own session on
  ``eco.odb`` (+1.3 ps at FF).
- The repairs of slew, capacitance and setup, the hold repair of the functional session itself, a second
  cell in series and the DRT-1231 retry never ran, since the test cases had nothing for them.
- The stage's checks were seen to stop it twice on bad inputs: without ``route_drc.rpt`` (FLW-0082), and with
  ``ECO_HOLD_FLOOR=100``, where the shift session stopped on ``bus_out[0]``, a port that the stage does not
  repair (FLW-0086).
- DRC, LVS, GDS, the timing views and IR were not run on either ECO database of these runs. The stage's first
  run under make is recorded in tile-route-3.
- Clock-pin slew at TT (64 pins over 60 ps) is outside the stage and stays open, as do the pending rows of
  utilization and skew.
