Motmot-XEC specification
========================

Motmot-XEC is the X-propagating evaluation cluster of the emulator compute chip. It evaluates the gates of an
emulated design in four-state form, so that the emulator shows the unknowns that a four-state simulator would
show. The cluster holds eight copies of one hardened tile (``xec_tile``), top logic and four 256x64 SRAMs. It is
built in ASAP7, clocked at 850 MHz (1.176 ns), and every timing target is met at SS (0.63 V, 100 C) with 5% OCV,
with hold also met at FF.

Each tile has ``LANES`` evaluation lanes. ``LANES`` is a constant of the package ``xec_pkg`` and may lie between
12 and 16, the most that the operation word can address. It is 16 in this release, the value whose placed tile
comes nearest the planned 24,000 cells, so the cluster evaluates 8 x ``LANES`` = 128 operations per cycle.

Nets and values
---------------

Every net is two bits, ``{x, v}``. A net with ``x`` low has the value ``v``. A net with ``x`` high is X.

======== ======== ==========================================
``x v``  meaning  produced by the design
======== ======== ==========================================
``0 0``  0        yes
``0 1``  1        yes
``1 0``  X        yes, the only code used for X
``1 1``  X        never; read as X wherever it arrives
======== ======== ==========================================

Wherever a bus carries several nets, net ``n`` sits in bits ``[2n+1:2n]`` with ``x`` in the upper bit. Every point
where nets are formed from outside data (the memory merge) writes ``2'b10`` for X.

Lane operation
--------------

Operation word
~~~~~~~~~~~~~~

Each lane takes one 32-bit operation word per cycle, qualified by its valid bit.

=========== ========== ============================================================================
bits        field      meaning
=========== ========== ============================================================================
5:0         ``src_a``  operand a: 0 to 31 read state entry ``src_a``, 32 to 63 read crossbar
                       position ``src_a - 32``
11:6        ``src_b``  operand b, coded as ``src_a``
17:12       ``src_c``  operand c, coded as ``src_a``
23:18       ``src_d``  operand d for the lookup-table operators; the destination for every other
                       operator
27:24       ``fn``     operator, see below
31:28       ``domain`` corruption domain, 0 to 15
=========== ========== ============================================================================

Operators
~~~~~~~~~

The operands are named a, b, c and d. The truth-table index of a minterm is ``m = 8d + 4c + 2b + a``.

==== =========== ======== ================================= ===================
fn   name        reads    function                          destination
==== =========== ======== ================================= ===================
0    ``STORE``   a        a                                 ``src_d`` below 32
1    ``NOT``     a        not a                             ``src_d`` below 32
2    ``AND``     a b      a and b                           ``src_d`` below 32
3    ``OR``      a b      a or b                            ``src_d`` below 32
4    ``XOR``     a b      a xor b                           ``src_d`` below 32
5    ``NAND``    a b      not (a and b)                     ``src_d`` below 32
6    ``NOR``     a b      not (a or b)                      ``src_d`` below 32
7    ``XNOR``    a b      not (a xor b)                     ``src_d`` below 32
8    ``AND3``    a b c    a and b and c                     ``src_d`` below 32
9    ``OR3``     a b c    a or b or c                       ``src_d`` below 32
10   ``XOR3``    a b c    a xor b xor c                     ``src_d`` below 32
11   ``MUX``     a b c    b when c is 1, a when c is 0      ``src_d`` below 32
12   ``LUT0``    a b c d  bit ``m`` of lookup table 0       none
13   ``LUT1``    a b c d  bit ``m`` of lookup table 1       none
14   ``LUT2``    a b c d  bit ``m`` of lookup table 2       none
15   ``LUT3``    a b c d  bit ``m`` of lookup table 3       none
==== =========== ======== ================================= ===================

An operator reads only the operands listed. A source field of an operand that is not read is ignored, so
``src_d`` of operators 0 to 11 is never an operand. When ``src_d`` of operators 0 to 11 is 32 or more, the
result goes only to the lane's result register. ``STORE`` therefore copies a net into a state entry, or holds it
in the result register for two steps.

X rules
~~~~~~~

Each operation is evaluated under one of two rules.

exact (rule 0)
    The result is 0 or 1 when the function gives that value for every completion of the X operands to 0 or 1,
    and X otherwise. For example ``AND`` of 0 and X is 0, ``MUX`` with c at X and equal a and b gives a, and a
    lookup table gives a known result wherever all minterms that the X operands allow hold the same bit.

pessimistic (rule 1)
    The result is X when any operand that the operator reads is X, and the function of the operands otherwise.
    This is the rule of a four-state simulator that evaluates the operator as a whole, as it does for a table
    lookup or a case statement with an unknown selector.

``STORE``, ``NOT``, ``XOR``, ``XNOR`` and ``XOR3`` give the same result under both rules.

The rule of an operation is ``rule_default[fn] xor rule_override[domain]``, both read from the configuration
registers. A set override bit therefore selects the other rule for every operator in that domain.

Corruption
~~~~~~~~~~

When ``corrupt[domain]`` of the configuration is set, the result of the operation is forced to X (``2'b10``)
after evaluation. The forced X goes to the result register and to the destination entry alike.

Operands
~~~~~~~~

A source value of 0 to 31 reads the lane's state file, 32 entries of one net each. A value of 32 to 63 reads
crossbar position ``p = src - 32``.

============================= ======================================================================
crossbar position ``p``       net
============================= ======================================================================
0 to 15                       remote net ``p`` of the tile (see Exchange)
16 to 15 + ``LANES``          result register of lane ``p - 16`` of the same tile
16 + ``LANES`` to 31          X (none at ``LANES`` = 16)
============================= ======================================================================

Lane pipeline
~~~~~~~~~~~~~

The lane has three stages. An operation is named by the edge ``k`` of ``clk_core`` at which the tile samples it.

===== ================= ================================================================================
edge  stage ends        work
===== ================= ================================================================================
k     OP                the operation register takes ``op_valid`` and the word
k+1   RD                the four operands are read from the state file and the crossbar, the operator,
                        rule, corrupt bit and truth table are read from the configuration, and all are
                        registered
k+2   EX                the function is evaluated under the rule, corruption is applied, and the result
                        register and the destination entry are written
===== ================= ================================================================================

The RD stage of operation ``k`` reads the state file and the result registers as they stand after edge ``k``.
It sees every write made at edge ``k`` or earlier and none made at edge ``k+1``. Consequently:

- a result is on the crossbar for the operation two steps later only (operation ``k`` reads the result of
  operation ``k-2``); operation ``k-1``'s result is not yet there and operation ``k-3``'s has been replaced,
  unless lane results were held by invalid steps;
- a destination written by operation ``k`` is read by operation ``k+2`` and later;
- the configuration used by operation ``k`` is the one standing after edge ``k``.

A step with the valid bit low changes nothing: the lane's result register keeps its value and no state entry is
written. An invalid operation word is ignored.

Tile
----

Exchange
~~~~~~~~

The cluster's broadcast bus has 32 nets. Tile ``t`` drives nets ``4t`` to ``4t+3`` as its four export slots.
Export slot ``s`` of a tile carries the result register of lane ``export_sel[s]``; a select of ``LANES`` or more
carries X. The slot is registered in the tile's export register, whose output is the tile's ``bus_out``.

The top registers all 32 nets once, at the spine centre, and returns them to every tile as ``bus_in``. Each tile
selects its 16 remote nets from ``bus_in`` by ``remote_sel[r]`` (0 to 31) and registers them in its remote-in
register. The path from a lane's result register to another tile's operand register is therefore exactly four
register steps.

===== ======================================================================
edge  for operation ``k`` of lane L in tile t, exported in slot s
===== ======================================================================
k+2   result register of lane L
k+3   export register of tile t, slot s (net ``4t+s``)
k+4   spine register of net ``4t+s``
k+5   remote-in register ``r`` of every tile whose ``remote_sel[r]`` is ``4t+s``;
      ``res_out`` net ``4t+s``
k+6   operand register of an operation at edge ``k+5`` that reads crossbar position ``r``
===== ======================================================================

A remote net is therefore the operand of the operation five steps after its producer. The export, spine, remote
and ``res_out`` registers take a value at every edge and hold no valid bit.

Memory loads
~~~~~~~~~~~~

A load writes 16 nets into one half of one lane's state file, entries ``16h`` to ``16h+15`` for half ``h``. Load
net ``i`` goes to entry ``16h+i``. The load bus reaches every tile, which takes a load whose ``ld_tile`` equals its
``tile_id`` and whose ``ld_lane`` is below ``LANES``. The tile registers the load and writes it one edge later.

When a load and the lane's destination write fall on one entry at one edge, the destination write wins. The other
15 entries of the load are written.

Configuration and ring
~~~~~~~~~~~~~~~~~~~~~~

Each tile holds a 212-bit ring segment clocked by ``clk_ring`` and a 212-bit configuration register clocked by
``clk_core``. The ring shifts only; the configuration register is what the lanes and the exchange read. Bit ``i``
of the segment is copied into bit ``i`` of the configuration.

=========== ===================== =============================================================
bits        field                 meaning
=========== ===================== =============================================================
15:0        ``corrupt``           bit ``d``: force X on every result of domain ``d``
31:16       ``rule_default``      bit 16+f: the rule of operator ``f`` (0 exact, 1 pessimistic)
47:32       ``rule_override``     bit 32+d: domain ``d`` takes the other rule
111:48      ``lut``               table ``j`` in bits ``48+16j`` to ``63+16j``, bit ``m`` of a table
                                  at ``48+16j+m``
131:112     ``export_sel``        slot ``s`` in bits ``112+5s`` to ``116+5s``
211:132     ``remote_sel``        remote net ``r`` in bits ``132+5r`` to ``136+5r``
=========== ===================== =============================================================

Every configuration bit resets to 0 with the core, so after reset every rule is exact, nothing is corrupted,
every table is 0, every export slot carries lane 0 and every remote net is bus net 0.

The ring runs through the top and the tiles in this order, as one shift register of 1698 stages::

    ring_in -> input register -> n0 -> n1 -> n2 -> n3 -> s3 -> s2 -> s1 -> s0 -> output register -> ring_out

Inside a tile the segment shifts from bit 0 to bit 211, so the tile's input enters bit 0 and bit 211 is its
output. The top registers ``ring_in``, ``ring_shift`` and ``ring_update`` at every edge of ``clk_ring``. When
``ring_shift`` was high at edge ``j``, every stage moves one place at edge ``j+1``: the input register's bit
(``ring_in`` at edge ``j``) enters n0's bit 0, and the output register takes s0's bit 211, which is ``ring_out``
after edge ``j+1``. The output register holds while the ring does not shift.

A full image is 1696 bits, presented at 1696 edges with ``ring_shift`` high. The first bit presented ends in s0's
bit 211 and the last in n0's bit 0. The bits that stood in the ring come out on ``ring_out`` in the same order,
s0's bit 211 first.
The ring segments have no reset, so their content after power-up is unknown until an image is loaded.

Configuration update
~~~~~~~~~~~~~~~~~~~~

The ring master loads an image and then raises ``ring_update``. The top synchronizes the registered
``ring_update`` into ``clk_core`` with one two-flop synchronizer, detects its rising edge, and sends a one-cycle
copy strobe through the same number of ``clk_core`` registers to every tile. Every tile therefore copies its
segment on the same ``clk_core`` edge, the edge that samples its ``ring_copy`` input high. The copy edge is the fifth ``clk_core`` edge after the ``clk_ring`` edge
that registers ``ring_update`` high, or the sixth where that ``clk_ring`` edge falls inside the synchronizer's
setup window. The first operation to use the new configuration is the one at the copy edge.

The master must keep ``ring_shift`` low at the first ``clk_ring`` edge that samples ``ring_update`` high and at
the next edge, which covers the copy at any phase (at most 7 core cycles, 8.2 ns, against 30 ns before a shift
can move the segments). ``clk_core`` must run from the ``clk_ring`` edge that registers ``ring_update`` high
until the copy edge. ``ring_update`` is then lowered, and must be low at one ``clk_ring`` edge at least before
the next update. The configuration registers form a held-data crossing: their data are stable whenever the
strobe arrives.

Top
---

Memory
~~~~~~

The four banks hold the X plane of design memories mapped to this cluster, 256 words of 64 bits each. Each bank is
one 256x64 SRAM. The value plane lives in the neighbouring memory partition, which returns the value bits of every
read quarter on ``mem_rd_value`` exactly two edges after the request.

One request is taken per edge. It names a bank, an address, a byte mask, a quarter and, for a read, the tile, lane
and half that the quarter loads.

================= ==========================================================================================
request           outcome
================= ==========================================================================================
read              bits ``16q`` to ``16q+15`` of the word (quarter ``q``) are merged with ``mem_rd_value``:
                  net ``i`` is X when X-plane bit ``16q+i`` is 1, else ``{0, mem_rd_value[i]}``. The 16 nets
                  are loaded into the named tile, lane and half
write, mask FF    the 64-bit X plane ``mem_req_wx`` replaces the word
write, other mask bytes whose mask bit is 1 take ``mem_req_wx``, the others keep their value; the bank
                  reads and then writes the word, so it is busy at the next edge
read, unknown     16 X nets are loaded; the SRAM is not read
write, unknown    nothing is written, as a four-state simulator ignores a write to an unknown address; the
                  bank is not held busy
================= ==========================================================================================

A write with mask 00 is a masked write: it rewrites the word unchanged and holds the bank busy at the next edge.

Timing of a request sampled at edge ``k``:

====== ==========================================================================================
edge   event
====== ==========================================================================================
k      the request is registered at the west edge
k+1    the SRAM reads, or writes a full-mask word, or reads for a masked write
k+2    ``mem_rd_value`` for the request is sampled; a masked write writes its word
k+3    the merged load leaves the memory unit
k+4    the load passes the spine's pipeline register
k+5    the load register of every tile takes the load
k+6    the state entries are written; an operation at edge ``k+6`` or later reads them
====== ==========================================================================================

A request of any kind to a bank at the edge after a masked write to that bank is ignored: nothing is read,
written or loaded, and its ``mem_rd_value`` is not used. A read taken after a write to the same word returns the
written X plane. Requests to other banks are taken as usual.

After every core reset the memory unit writes all ones into the 256 words of all four banks in parallel, so that
a word which the emulated design has never written reads as X. Requests are ignored until this is done (see
Resets).

Clocks
~~~~~~

================== ================ ============ ================ =====================================
clock              source port      period       modes            notes
================== ================ ============ ================ =====================================
``clk_core``       ``clk_core``     1.176 ns     func, capture    chip spine, southwest corner
``clk_ring``       ``clk_ring``     10 ns        func, capture    asynchronous to ``clk_core``
``clk_scan``       ``clk_scan``     1.25 ns      all              parked low in func and capture
``clk_scan_ph0-3`` phase gates      5 ns         shift            one ``clk_scan`` pulse in four
================== ================ ============ ================ =====================================

The scan phases come from a two-bit shift counter on ``clk_scan`` and four clock gates. Phase ``p`` passes the
pulses on which the counter holds ``p``, while ``scan_en`` is high. The counter's two flops are cleared
asynchronously while ``scan_en`` is low, so the first pulse of every shift is phase 0 whatever state the counter
powered up in. A scan clock pulse at a counter value ``p`` reaches column ``p`` only.

Column ``c`` of tiles (``u_tile_n{c}`` and ``u_tile_s{c}``) takes ``clk_scan_ph{c}`` on both its core and its
ring clock in shift. The top's own registers stand behind clock multiplexers as well: those at the west end
(memory unit, ring unit and their reset pipeline registers) take phase 0, those at the spine centre (bus, load and
copy strobe) phase 1, and the ``res_out`` registers at the east edge phase 3. Each tile's reset register
(``rst_tile_n[t]``) stands at the tile's reset pin and takes its own column's tap, so every phase also clocks
registers of the top. The multiplexers select the phase while ``scan_en`` is high.

Modes
~~~~~

======== ============ ============= ============================================================
mode     ``scan_en``  ``test_mode`` clocks
======== ============ ============= ============================================================
func     0            0             ``clk_core`` and ``clk_ring`` at their periods
shift    1            1             the four phases; ``clk_core`` and ``clk_ring`` parked
capture  0            1             ``clk_core`` and ``clk_ring`` at their periods
======== ============ ============= ============================================================

``scan_en`` changes only while ``clk_core``, ``clk_ring`` and ``clk_scan`` are parked low, so the clock
multiplexers never make an edge. In test mode both reset synchronizers are bypassed, so the reset pins act
directly and the first edges after a release come earlier (Resets). The clock gates of the design take
``scan_en`` alone as their test enable, so capture tests their enables. The SRAMs are not scanned; their clocks
are stopped and their enables low in shift.

Scan chains
~~~~~~~~~~~

Each tile has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]`` at its spine edge. The tile's ring-segment
flops form a segment of their own at the end of chain 3, entered through a lockup latch, because the core and ring
trees reach them with different insertion. The top joins chain ``j`` of ``u_tile_n{c}`` to chain ``j`` of
``u_tile_s{c}``, so no chain leaves its phase. Cluster chain ``4c+j`` (0 to 15) runs through column ``c``. Chain
``4c`` also takes the column's two reset registers between its tiles, first that of ``u_tile_n{c}`` and then that
of ``u_tile_s{c}``. The top's other flops form chains 16 (phase 0), 17 (phase 1) and 18 (phase 3).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low. Each has one reset synchronizer at the top
(two flops with asynchronous clear) in its own clock domain, bypassed in test mode. Every other flop has a
synchronous reset. The synchronized core reset passes two more registers on its way to every flop of the
cluster, so the whole cluster leaves reset on one edge.

Edges are counted from the first edge of the clock after the reset pin rises, as edge 1. The pin must rise at
least 100 ps away from an edge of its clock.

================ =================================================================================================
reset            effect
================ =================================================================================================
``rst_core_n``   lane pipelines empty; result, export, spine, remote-in and ``res_out`` registers and every state
                 entry X; configuration registers 0; any copy strobe that has not reached the tiles is dropped;
                 the memory unit's requests are dropped and the X-plane fill restarts. The ring segments keep
                 their content, and the ring port keeps shifting. ``ring_update`` is not taken until core
                 edge 5: an update registered earlier, or a level held high through the reset, makes no copy.
``rst_ring_n``   the ring's input and output registers clear, so ``ring_out`` is 0 and no shift happens. The ring
                 segments keep their content, unless the reset begins while the ring is shifting. A copy that is
                 under way completes with the held data, or does not start, so the configuration is always either
                 the old image or the new one. The core keeps running.
================ =================================================================================================

Both together do both. While a reset is active, and until the first edge given below, the ports behind it take
no transfer.

================ ============ ==========================================================================
reset            minimum low  first edge after release at which the port is taken
================ ============ ==========================================================================
``rst_core_n``   8 core       operations at edge 5; memory requests at edge 261, after the 256-word fill;
                 cycles       ``ring_update`` at edge 5 (a rise registered by a ``clk_ring`` edge after it)
``rst_ring_n``   4 ring       ``ring_in``, ``ring_shift`` and ``ring_update`` at edge 3 of ``clk_ring``
                 cycles
================ ============ ==========================================================================

In test mode each first edge comes two edges earlier (operations at edge 3, memory requests at edge 259,
ring ports at ``clk_ring`` edge 1).

An operation at edge 5 reads the reset state: every state entry and every result register is X. ``res_out``
shows X on all 32 nets from the third edge after ``rst_core_n`` falls until the first results arrive. The minimum
lengths cover the synchronizer, the two pipeline registers and the forced opening of every clock gate (core), and
the synchronizer and the ring's port registers (ring), with margin.

Floorplan and clocking
----------------------

Sizes
~~~~~

The tile's core is a 3:2 rectangle sized for 52% utilization of its placed cells, scan flops, clock gates and
repair buffers included. At the planned 24,000 cells of about 0.1 um2 average area that is about 88 x 59 um. The
figures of the first placed tile replace these estimates in the run records.

========================= ========================================================================
region                    content and size
========================= ========================================================================
tile                      3:2, about 88 x 59 um; north row R0, south row MX, spine edge towards the
                          spine
west end                  about 45 um wide: SRAMs in two columns of two (16.72 x 42 um each), the west
                          column flush with the west edge (MY, pins east), the east column R0 (pins
                          west), the memory unit in a channel of at most 10 um between the pin edges,
                          ring, reset and scan-clock logic in named regions north and south of the
                          SRAMs
tile columns 0 to 3       88 um each with 5 um gaps
spine                     10 um high, between the rows: spine registers, pipeline registers, clock
                          trunks
east margin               up to 10 um: ``res_out`` registers
cluster                   about 425 x 134 um
========================= ========================================================================

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The tile's grid has M1 and M2
rails with M5 and M6 straps, and its supply pins are on M6. The top adds M7, M8 and M9 straps, joins the tiles on
M6, reaches the SRAMs' M4 pins through M5 straps, and is denser on M8 and M9 over the SRAMs. Bumps are on a 50 um
grid over the cluster, VDD and VSS in a checkerboard from (25, 25) um. Each bump is modelled as source points on
the M9 straps under its pad.

Pins
~~~~

A tile's outer edge (north for the north row) carries ``op_valid`` and ``op_word``, with each lane's bits above
its own slice of the tile. The spine edge carries all other pins, with ``clk_core`` and ``clk_ring`` at its
centre. At the cluster, ``op_t{T}_*`` sit on the outer edge above tile ``T``, memory and ring ports on the west
edge, ``res_out`` on the east edge, and clocks and resets at the southwest corner.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the southwest corner. A balanced tree runs from the corner to the spine centre, to the
centres of the west and east column pairs, to the four column taps, and from each tap north and south to the two
tiles' clock pins. Each tap holds the two clock multiplexers of its column. The top's own registers hang on
branches of the same insertion behind the root multiplexers or a tap's multiplexers: the west end's behind the
roots, the spine centre's behind column 1's tap, the east edge's behind column 3's, and at every tap one branch
for the reset registers of its two tiles. Each branch is delayed to the mean register arrival of one column's
tiles (column 0's for the west end), their clock pins' arrival plus the mean insertion that the tile's views give.
``clk_ring`` follows the same topology with smaller buffers. The phase clocks run from their gates to the column taps and are balanced
within a column only.

Insertion is budgeted at 395 ps of top tree and 200 ps in the tile, 595 ps in all, with 100 ps of skew over every
register of the cluster.

Port budgets count from the mean clock arrival at the registers of the port, as the chip's other partitions are
clocked by the same spine with the same insertion. The 590 ps output budget of ``res_out`` and the zero hold
budget of the operation inputs are therefore held against the arrival at the ``res_out`` and operation registers,
not against the corner pin, and the insertion itself does not enter them.

Budgets
~~~~~~~

================= ================================================================================
item              derivation
================= ================================================================================
setup             1176 ps less 35 ps uncertainty; 5% OCV on cells and nets
local loop        result register, crossbar (64 inputs to each of 4 x ``LANES`` operand
                  multiplexers) and operand register in one cycle; lanes placed as vertical slices
remote path       four register steps; export and remote-in registers at the tile's spine edge,
                  the spine register at the spine centre, at most about 185 um from any tile pin
operations in     530 ps of 1176, registers within a few microns of the outer-edge pins
memory in         470 ps, registers in the memory channel about 17 um from the west edge
results out       590 ps, registers within 10 um of the east edge
ring ports        40% of 10 ns, registers at the west edge
tile spine edge   600 ps into and out of the tile, leaving about 540 ps for the top's wire between
                  the spine registers and the tile pins
hold              8 ps at the cluster; the tile closes with 14 ps, because flat timing reads a
                  block's hold 4 to 6 ps worse than the block alone
static IR drop    3% at 1.25 times the workload power is 2.4% at the workload's own power, shared
                  as 0.4% in the tile from its M6 pins and 2.0% in the top from the bumps
SLVT              at most 28% of instances; LVT is the first flavour, for flops and clock buffers
================= ================================================================================

Hand-off views
~~~~~~~~~~~~~~

Each level is timed by the next through its Liberty views at SS, TT and FF: the cluster times its eight tiles by
the tile's views, and the chip times its 48 clusters by the cluster's. At no pin may a view's setup or hold
constraint, or its clock-to-output arc, be more than 5 ps optimistic against the extracted layout, in any mode that
the view serves, over the ranges below. Both sides are measured from the block's own clock pin, with that pin
driven at the edge of the range, so that no port budget's reference enters the comparison.

=========== ===================== ================ ==================
level       input edge            clock pin edge   output load
=========== ===================== ================ ==================
tile        5 to 200 ps           5 to 40 ps       0.5 to 25 fF
cluster     5 to 200 ps           10 to 50 ps      1 to 25 fF
=========== ===================== ================ ==================

The ranges hold at every corner and for every pin class. 200 ps is the transition limit of both levels, the tile's
clock pins see 7.5 to 28.0 ps in the cluster and its outputs 0.8 to 21.5 fF (cluster-route-9), and the cluster's
clocks are driven by the chip's spine. The views carry
the upper ends as each input's ``max_transition`` and each output's ``max_capacitance``, so that the next level's
slew and capacitance checks keep every pin inside its range.

A scalar constraint is true only near the edge that it was taken at, and the first cell of many inputs is a hold
delay cell, whose delay moves steeply with its input edge. The views therefore hold tables. Every setup and hold
constraint is a table of the data edge and the clock pin's edge, and every clock-to-output arc and its transition a
table of the clock pin's edge and the load. ``scripts/view_tables.py`` measures them on the extracted netlist, the
cluster flat with each tile by its own netlist and parasitics, at seven data edges and loads and four clock edges
(five and three at the cluster), between the ends of each range in equal ratios.

The next level derates a view's delay arcs as its own cells but no check, so on-chip variation is applied in two
places. The constraints are measured with the sign-off derates (5% each way on cells and nets, 10% on the SRAM),
and every constraint and arc carries 2 ps of guard for the difference between a pin's lumped capacitance in the
view and its extracted network in place.
The arcs are written at the max path divided by 1.05, and the next level gives them 1.05 late and 0.90 early. One
table serves both path delays, and a min path through the kit's cells, which take their minimum pin capacitance
there, comes out up to 3.6% shorter than 0.95 of the max at SS, so 0.95 early would leave an arc about 10 ps
optimistic for hold. The cluster's SDC gives its tile instances these derates.

The tile's view serves func, shift and capture. In shift both of its clock pins carry the column's phase, and every
arc names the pin it is timed from. The cluster's view serves func and capture. Its shift phases are generated
inside the cluster, so shift is handed off as the final netlist, the SPEF and the shift SDC, and is timed from
them.

Sizes and margins from the runs
-------------------------------

The estimates above are replaced here by the figures of the runs.

Tile outline
~~~~~~~~~~~~

The tile's core is sized for its routed cells at 52% utilization. The first placed tile was sized from its scan
netlist alone, 93.96 x 62.64 um, and placed at 52.9% (tile-place-1). The clock tree of 646 cells, 801 hold buffers
and repair then brought the routed tile of tile-route-1 to 58.2% (tile-signoff-1). Its 25,276 cells take 3,462 um2,
0.137 um2 on average against the 0.1 um2 of the first estimate, and 3,485 um2 with the taps.

The core is a 3:2 rectangle of whole pairs of 0.27 um rows inside a 1.08 um core margin. With 124 pairs it is
100.44 x 66.96 um (6,725.5 um2), and the die 102.60 x 69.12 um (7,091.7 um2). With 125 pairs the die would be
103.41 x 69.66 um (7,203.5 um2), over the 7,100 um2 locked at RTL freeze, so 124 pairs is the largest core
within the ceiling. The routed tile of tile-route-3 holds 3,500.7 um2 of cells with the taps, which fills 52.1%
of that core (``scripts/targets.py``). At exactly 52% these cells would need 6,732 um2.

The floorplan makes the estimate before any cell is placed. It takes the scan netlist's 3,116.9 um2 with its port
buffers, adds 12% for the growth to the routed tile (``routed_growth``) and then the taps, and rounds the 3:2
rectangle at 52% to the nearest row pair, which is 124 pairs. It plans 52.4% routed, where tile-route-3 reached
52.1%.

The routed tile of tile-route-2 had filled 54.1% of a core of 123 row pairs (99.63 x 66.42 um), 3,579 um2 in
25,882 cells, and at 52% would have needed a die of about 7,250 um2. Two changes shrink the routed cells enough
for the core at the ceiling. ``scan_en``, which reaches 2,730 pins, takes a tree of its own at placement: a
BUFx4f at the centre of each of the 104 occupied bins of a 13 x 9 grid and a BUFx6f for each column. Before it,
repair had buffered the net with 233 small buffers that left 400 slew misses at global route. The repair on
routed wires aims 20% below the slew limit instead of 24%, and the ECO stage repairs the pins that extraction
still puts over it. The trials to global route of tile-route-3, on the core of 124 pairs, measured both:

======================================= ======================= =============== ========================
trial                                   over the slew limit,    repair buffers  cells at global route
                                        first repair round
======================================= ======================= =============== ========================
24% margin, no ``scan_en`` tree         723                     1,109           3,572 um2 (53.1%)
24% margin, ``scan_en`` tree            316                     1,020           3,526 um2 (52.4%)
20% margin, ``scan_en`` tree            316                     879             3,501 um2 (52.1%)
======================================= ======================= =============== ========================

The last is the flow of tile-route-3, whose routed tile holds 25,383 cells besides the taps, 3,930 of them
repair buffers (424.1 um2), against 4,347 (496.2 um2) in tile-route-2.

Cluster outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster is the tile outline repeated, with the west end, the gaps and the strips between. Macro corners lie
on a 0.432 um grid, a common multiple of the site width and the M5 track pitch, so the tiles' pins fall on the
cluster's tracks, and each width below is the set value rounded to that grid.

============================= ========== ================ ==================================================
channel                       set        as placed        content
============================= ========== ================ ==================================================
memory channel, between the   9.72 um    9.632 um         the memory unit
SRAM pin edges
between the north and south   9.72 um    9.696 um         the start of the clock trunks, on the spine axis
SRAMs of a column
spine                         9.72 um    9.72 um          spine and pipeline registers, the core trunk on
                                                          the axis, the ring trunk below it and the four
                                                          phase trunks above it
tile gaps                     5.0 um     4.914 um         a pair of M5 straps at the middle
east margin                   9.72 um    9.72 um          the ``res_out`` registers
outer strips                  2.97 um    2.97 um          the operation inputs' port and hold buffers
SRAM to tile                  1.62 um    1.856 um         the macros' halos
============================= ========== ================ ==================================================

The figures as placed are those of cluster-route-4, whose widest channel is the spine's 9.72 um against the 10 um
limit (``make targets``). The west end is 2 x 16.72 um of SRAM, the memory channel and the 1.856 um to the tiles,
44.928 um on the grid. With the tile of tile-route-3 (102.60 x 69.12 um), the column pitch is the tile and its
5.0 um gap rounded to the grid, 107.568 um, and the cluster is 44.928 + 3 x 107.568 + 102.60 + 9.72 = 479.952 um
wide and 2 x 2.97 + 2 x 69.12 + 9.72 = 153.90 um high, 73,864.6 um2 against the 74,000 um2 locked at RTL freeze
(cluster-route-6). With the tile of tile-route-2 (101.79 x 68.58 um) it had been 476.55 x 152.82 um
(cluster-route-4).

The memory channel is wide enough once its cells stay where global placement puts them. In cluster-route-2 the
legalizer had packed the memory unit into the channel's two ends, and the router left 775 of its 782 markers there.
On the larger tile the legalizer did so already at placement, so the placement regions are removed right after
global placement, and cluster-route-4 routed with no marker in four passes. The outer strips hold the hold buffers
of the operation inputs and routed clean (1,783 hold buffers in all in cluster-route-4, 8,404 in
cluster-route-6, 6,431 in cluster-route-7).

Insertion delay
~~~~~~~~~~~~~~~

The 595 ps from the corner pin are split as 395 ps for the top's tree, from the pin to the tiles' clock pins, and
200 ps for the tile's tree, from its pin to its registers. The tile's share is set by its 2,664 registers behind 67
clock gates. With LVT buffers its tree took 243 ps, and with SLVT buffers 208.8 ps (tile-route-1). The tree of
tile-route-2 took 192.3 ps, with ICGx4 gates, 372 buffers and every branch without a tree of its own delayed to the
core tree's mean. That of tile-route-3 takes 189.9 ps with 365 buffers, and a delay buffer that drives a net of
registers stands at their centre, so the worst clock pin has 31.9 ps of slew at TT and every register is clocked
within 60.2 ps of the others (sign-off). The top's share is set by the trunk from the southwest corner along the
spine to the far column taps.

=================================== ========= ================ ================ ===================================
part                                budget    SS               FF               run
=================================== ========= ================ ================ ===================================
corner pin to the tiles' pins       395 ps    341.5 to 349.9   259.1 to 267.9   release 1.1, extracted
                                              ps               ps               parasitics
tile pin to the tile's registers    200 ps    189.9 ps         123.6 ps         tile-route-3
corner pin to every register, mean  595 ps    536.8 ps         390.5 ps         release 1.1, flat timing
=================================== ========= ================ ================ ===================================

On cluster-route-4, which holds the tile of tile-route-2, whose tree took 192.3 ps at SS and 127.6 ps at FF, the
tiles' pins stood at 325.4 to 339.2 ps at SS. In that run the two parts agree with the flat figure, as the tiles' registers arrive at a mean
526.0 ps at SS in the flat timing, which less the tile's 192.3 ps leaves 333.7 ps for the top, against a mean of
332.1 ps at the tiles' pins. The top's tree thus uses about 334 of its 395 ps and the tile 192 of its 200 ps, and
69 ps of the 595 ps remain at SS. The flow's estimate of the top's tree on estimated parasitics put the tiles' pins
at a mean 408.3 ps (cluster-route-4), about 76 ps above the extracted figure.

On the tile of tile-route-3 the tiles' registers arrive at a mean 560.0 ps at SS in the flat timing of
cluster-route-6, which less the tile's 189.9 ps leaves 370.1 ps for the top. The mean over every register is
559.5 ps, so 35.5 ps of the 595 ps remain at SS, and the spread is 99.4 ps against its 100 ps.

With LVT trunk buffers the routed trunk of cluster-route-8 reached the tiles' pins at 406 to 415 ps at SS, and the
mean over every register came to 600.2 ps. The core trunk is SLVT since. In release 1.1 the mean over every
register is 536.8 ps at SS, so 58.2 ps of the 595 ps remain, and the spread is 86.6 ps.

Static IR drop
~~~~~~~~~~~~~~

The drop of a linear grid scales with the current it carries. A 3% drop at 1.25 times the workload's power is
therefore 3% / 1.25 = 2.4% at the workload's own power. It is shared as 0.4% in the tile, from its M6 pins to its
cells, and 2.0% in the cluster's grid, from the bumps to the tiles' pins, and 0.4% + 2.0% = 2.4%. At 0.63 V the
shares are 2.52 mV and 12.6 mV. The tile draws 9.19 mW at the workload (tile-route-3) and the cluster 93.0 mW
(release 1.1).

=================================== ========= ========= ========= =================================================
grid                                share     VDD       VSS       run
=================================== ========= ========= ========= =================================================
tile                                0.4%      0.334%    0.317%    tile-route-3
cluster                             2.0%      1.35%     1.12%     release 1.1
=================================== ========= ========= ========= =================================================

The tile's straps run from edge to edge, 20 M5 pairs at 5.226 um and 14 M6 pairs at 5.056 um, because with a fixed
offset the worst cells of tile-route-1 lay along the north edge, beyond the last pair of M6 straps. In tile-route-3
the worst drop on VDD, 2.10 mV, is at a ``clk_op`` delay buffer among its registers at the north edge (41.202,
66.69 um), and the worst on VSS, 1.99 mV, at (81.918, 8.64 um). The cluster's M8 and M9 straps are 2 um wide and
its M7 straps at a 5.4 um pitch, as first built in cluster-route-3. Added at each tile, the drops of the two levels
(tile-route-2, cluster-route-4) reach at most 1.301% at 1.25 times the workload, on VSS at tile n0, against 3%
(handoff-2).

Uncertainty and hold margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is timed with 35 ps of uncertainty on every clock at both levels, and 5% OCV on cell and net delays each way.
The SRAM has one Liberty view for every corner, so its cells take 10% each way. With these, setup closes at
+152.8 ps in the tile (tile-route-3) and +48.6 ps in the cluster (cluster-route-6). The flat timing of
cluster-route-6 closes setup at +75.9 ps at SS (flat-timing-2). It cuts the SI checks of scan flops whose SE is
held at 0, without which two SI pins of tile n3 read up to -11.6 ps in func and capture.

Hold is timed with 8 ps of uncertainty at the cluster and 14 ps in the tile. Flat timing, which follows the
extracted clock to every register of a block, reads the block's hold 4 to 6 ps worse than the block timed alone
(Design review, finding R5). The tile therefore closes with 8 + 6 = 14 ps. With its 14 ps it meets hold at FF at
+1.3 ps in every mode, on a scan path into ``u_exchange.remote_nets[16]`` (tile-route-3), which is +7.3 ps at the
cluster's 8 ps. The tile of tile-route-2 had missed it by 1.5 ps on one scan path. The flat timing at FF, with
8 ps, finds its worst hold at +0.1 ps on an operand-select register of lane 2 in tile s1 (cluster-route-4). The
tile alone meets that path with its 14 ps, so the path lost at least 5.9 ps of the 6 ps held back. On the tile of
tile-route-3 the flat timing's worst hold at FF is +6.1 ps, at an SRAM write data input of the top
(cluster-route-6).

The operation inputs need hold delay, because their budget lets the data change at the mean clock arrival itself.
At FF the derate of 5% on each side of about 380 ps of clock path takes about 38 ps, and the hold uncertainty 8 ps
more (cluster-route-3). Hold repair therefore added 7,991 buffers in cluster-route-2, nearly all on these inputs.
In cluster-route-4 it added 1,783 on 1,311 endpoints, as the views of tile-route-2 ask for 64 to 68 ps of hold at
the operation pins at FF instead of 70 to 71 ps, which covers most of the 6 or 7 ps by which the inputs had fallen
short. In cluster-route-6 the cluster's flow repairs hold to 6 ps, and its sessions read the SDC after the
parasitics, because ``at_mean_arrival`` takes its reference register from the arrivals present when the SDC is
read. In a first build on the tile of tile-route-3, whose sessions read the SDC first, that reference stood 11 ps
late at FF, the operation inputs got 933 hold cells, and sign-off read -7.1 ps at FF on 649 of them. Repaired after
the clock tree and again at global route, they took 8,404 buffers (cluster-route-6). The placement estimate after
the tree errs on the top's clock by column, so its cells left about as many inputs short at global route as none
would have (cluster-hold-1). Hold is now repaired at global route and then on extraction by the ECO stage up to
the 6 ps margin, with 6,431 cells and +5.9 ps at FF in sign-off (cluster-route-7).
