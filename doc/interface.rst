Motmot-XEC interface
====================

The cluster ``xec_cluster`` is clocked by ``clk_core`` at 1.176 ns except where a port is marked otherwise. Every
net is two bits ``{x, v}`` as the specification defines, net ``n`` of a bus in bits ``[2n+1:2n]``. ``LANES`` is
16. All inputs are sampled at the rising edge of their clock, and all outputs change after it.

Cluster ports
-------------

========================== ====== ======== =========== ==================================================================
port                       dir    width    clock       meaning
========================== ====== ======== =========== ==================================================================
``clk_core``               in     1        ...         core clock, southwest corner
``clk_ring``               in     1        ...         ring clock, 10 ns, asynchronous to ``clk_core``
``clk_scan``               in     1        ...         scan shift clock, 1.25 ns, parked low outside shift
``rst_core_n``             in     1        async       core reset, active low
``rst_ring_n``             in     1        async       ring reset, active low
``op_t{T}_valid``          in     LANES    core        T = 0 to 7: bit L validates lane L of tile T
``op_t{T}_word``           in     32 LANES core        bits ``[32L+31:32L]``: the operation word of lane L
``mem_req_valid``          in     1        core        a memory request
``mem_req_write``          in     1        core        1 write, 0 read
``mem_req_unknown``        in     1        core        the emulated address or enable is X
``mem_req_bank``           in     2        core        bank
``mem_req_addr``           in     8        core        word address
``mem_req_wmask``          in     8        core        write: bit b writes bits ``[8b+7:8b]`` of the word
``mem_req_quarter``        in     2        core        read: quarter q, bits ``[16q+15:16q]``
``mem_req_tile``           in     3        core        read: tile number to load
``mem_req_lane``           in     4        core        read: lane to load
``mem_req_half``           in     1        core        read: entries 0 to 15 (0) or 16 to 31 (1)
``mem_req_wx``             in     64       core        write: X plane of the word
``mem_rd_value``           in     16       core        value plane of the quarter read two edges before
``res_out``                out    64       core        the 32 bus nets, one edge after the spine register
``ring_in``                in     1        ring        ring data
``ring_shift``             in     1        ring        shift the ring one place
``ring_update``            in     1        ring        copy the ring into the configuration (rising edge)
``ring_out``               out    1        ring        ring data out
``scan_en``                in     1        static      shift mode; changes only with all clocks parked low
``test_mode``              in     1        static      test mode: reset synchronizers bypassed
``scan_in``                in     19       scan phase  chain ``4c+j`` on phase c; 16, 17, 18 on phases 0, 1, 3
``scan_out``               out    19       scan phase  as ``scan_in``
========================== ====== ======== =========== ==================================================================

Tile number T is 0 to 3 for ``u_tile_n0`` to ``u_tile_n3`` and 4 to 7 for ``u_tile_s0`` to ``u_tile_s3``. Tile T
drives bus nets ``4T`` to ``4T+3``, so ``res_out`` bits ``[8T+7:8T]`` are tile T's four export slots.

Tile ports
----------

========================== ====== ======== =========== ==================================================================
port                       dir    width    clock       meaning
========================== ====== ======== =========== ==================================================================
``clk_core``               in     1        ...         core clock; the column's scan phase in shift
``clk_ring``               in     1        ...         ring clock; the column's scan phase in shift
``rst_core_n``             in     1        core        synchronous reset, active low, from the top's reset pipeline
``tile_id``                in     3        static      tile number, tied at the top
``op_valid``               in     LANES    core        as ``op_t{T}_valid``
``op_word``                in     32 LANES core        as ``op_t{T}_word``
``bus_in``                 in     64       core        the 32 bus nets from the spine register
``bus_out``                out    8        core        the four export slots, from the export register
``ld_valid``               in     1        core        a load
``ld_tile``                in     3        core        the tile that takes it
``ld_lane``                in     4        core        the lane
``ld_half``                in     1        core        the half of the state file
``ld_nets``                in     32       core        16 nets, net i to entry ``16 ld_half + i``
``ring_copy``              in     1        core        copy strobe: the configuration takes the ring segment
``ring_in``                in     1        ring        ring data in, into bit 0
``ring_shift``             in     1        ring        registered shift enable from the top
``ring_out``               out    1        ring        bit 211 of the segment
``scan_en``                in     1        static      shift
``scan_in``                in     4        scan phase  chains 0 to 3
``scan_out``               out    4        scan phase  chains 0 to 3
========================== ====== ======== =========== ==================================================================

Configuration registers
-----------------------

Each tile has 212 configuration bits, loaded from its ring segment by the copy strobe and reset to 0 with the
core. The ring image of the cluster is 1696 bits: the first bit shifted in lands in bit 211 of ``u_tile_s0`` and the
last in bit 0 of ``u_tile_n0``. In the order shifted in, the image is s0, s1, s2, s3, n3, n2, n1, n0, each segment
from bit 211 down to bit 0.

=========== ===================== ======= =====================================================================
bits        field                 reset   meaning
=========== ===================== ======= =====================================================================
15:0        ``corrupt``           0       bit d: every result of domain d is X
31:16       ``rule_default``      0       bit 16+f: rule of operator f, 0 exact, 1 pessimistic
47:32       ``rule_override``     0       bit 32+d: domain d uses the other rule
63:48       ``lut0``              0       bit 48+m: LUT0 at minterm m = 8d + 4c + 2b + a
79:64       ``lut1``              0       bit 64+m
95:80       ``lut2``              0       bit 80+m
111:96      ``lut3``              0       bit 96+m
131:112     ``export_sel``        0       slot s in bits ``[116+5s:112+5s]``: lane of bus net 4T+s; LANES or
                                          more drives X
211:132     ``remote_sel``        0       remote net r in bits ``[136+5r:132+5r]``: the bus net it takes
=========== ===================== ======= =====================================================================

Where requests meet
-------------------

================================================= ==================================================================
case                                              outcome
================================================= ==================================================================
destination write and load on one entry, one edge the destination write wins; the load's other entries are written
state read and write of one entry, one edge       the read sees the value before the write
two destination writes to one entry               impossible: one lane makes one write per edge
crossbar read of a lane result                    the result of the operation two steps earlier, or the last valid
                                                  one if that step was invalid
a request to a bank at the edge after a masked    ignored entirely, no load and no write
write to that bank
two requests to one bank at consecutive edges,    both taken; the second sees the first's write
the first a read or a full-mask write
a read after a write of the same word             returns the written X plane
read and write of one word at one edge            impossible: one request per edge
two loads to one lane at one edge                 impossible: one request per edge
a load to a lane of ``LANES`` or more             dropped
configuration update during traffic               every tile changes on one edge; the operation at the copy edge is
                                                  the first to use the new configuration
ring shift during an update                       not allowed: ``ring_shift`` must be low at the first edge that
                                                  samples ``ring_update`` high and the next; the testbench asserts it
an operation or request while the core is in      ignored, up to the first edge that the specification gives
reset
a ring transfer while the ring is in reset        ignored, up to the third ``clk_ring`` edge after release (the first
                                                  in test mode)
a request in the first cycle after the fill       taken (edge 261)
core reset during an update                       the configuration is 0 after the reset, whatever the update's phase.
                                                  An update registered before core edge 5, or a level held high
                                                  through the reset, makes no copy, so the master raises
                                                  ``ring_update`` again after core edge 5
ring reset during an update                       the configuration is the old image or the new one, never a mix
================================================= ==================================================================
