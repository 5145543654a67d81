Interface of bfs_tile
=====================

This document specifies what you see at the pins of ``bfs_tile`` and in its
registers. It is written so that you can build a testbench or a host driver
from it alone.

The tile owns 16,384 vertices of a breadth-first search over a graph of up to
64 tiles. It reads the graph in CSR form over its AXI port, exchanges visit
messages with the other tiles over its network port, and is configured and
read back over the register ring.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - west
     - core clock, 1.5 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - core
     - north
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 4
     - core
     - north
     - walker number, 0 to 3
   * - ``axi_araddr``
     - out
     - 40
     - core
     - north
     - byte address, aligned to 32 bytes
   * - ``axi_arlen``
     - out
     - 8
     - core
     - north
     - 0 or 1 (one or two beats)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - core
     - north
     - AXI4 read data handshake
   * - ``axi_rid``
     - in
     - 4
     - core
     - north
     - ID of the beat
   * - ``axi_rdata``
     - in
     - 256
     - core
     - north
     - read data, byte 0 in bits 7:0
   * - ``axi_rresp``
     - in
     - 2
     - core
     - north
     - 0 is OKAY, anything else is an error
   * - ``axi_rlast``
     - in
     - 1
     - core
     - north
     - last beat of a burst
   * - ``net_in_valid``, ``net_in_ready``
     - in, out
     - 1
     - core
     - east
     - ingress flit handshake
   * - ``net_in_flit``
     - in
     - 64
     - core
     - east
     - ingress flit
   * - ``net_out_valid``, ``net_out_ready``
     - out, in
     - 1
     - core
     - east
     - egress flit handshake
   * - ``net_out_flit``
     - out
     - 64
     - core
     - east
     - egress flit
   * - ``ring_clk``
     - in
     - 1
     - (clock)
     - south
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - south
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - south
     - ring word to the next node
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - south
     - scan clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` for both domains and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan
     - south
     - 16 scan chains
   * - ``mbist_en``
     - in
     - 1
     - static
     - south
     - runs the memory BIST when core reset ends
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ring
     - south
     - sticky BIST result

Every handshake follows the AXI rule: a transfer takes place on a rising edge
of its clock at which valid and ready are both high, and a valid, once raised,
stays high with its payload unchanged until the transfer.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. Each domain has
its own active-low reset. You can assert either reset at any time, for at
least four cycles of that domain's clock, with the clock running. Assertion and
release are both synchronized inside the tile. A port can take part in a
transfer up to the third rising edge after the reset pin falls and in none
from the fourth. It then holds its pins as below until it opens again.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Held at the pins
   * - core
     - ``axi_arvalid``, ``axi_rready``, ``net_in_ready`` and ``net_out_valid`` low
   * - ring
     - ``ring_out_valid`` low, ``ring_in_valid`` ignored

A port closes one cycle before the logic behind it is reset, and opens one
cycle after that logic leaves reset. The first transfer after the reset can
take place on the fifth rising edge after the pin rises, and you can present a
flit, a beat or a ring word from that edge on.

At power-up the handshake outputs, ``ring_out_valid``, ``mbist_done`` and
``mbist_fail`` are undefined until the third rising edge of their clock with
the reset pin low. Your partners must not complete a transfer before the
fourth.

A core reset alone clears every core register: configuration, status, error
flags and the search. The memories keep their contents, but a new search clears
the state memory before it uses it. A ring request that reaches the tile while
the core is in reset is answered with the error bit set. Before a core reset
you must halt the search and wait until STATUS.READS_OUTSTANDING is 0, because
the memory fabric is not reset with the tile. A read is outstanding from its
address handshake (``axi_arvalid`` and ``axi_arready`` both high) until its
last beat. A beat for a walker with no read outstanding, including one whose
address has not yet had its handshake, is dropped and sets ERRORS.STALE_BEAT.

A ring reset alone clears only the ring node. The search goes on, and no core
register changes. A request that was crossing to the core when the ring reset
came is either completed or dropped as a whole, and it is never executed twice.
The same holds for a core reset. Every fetch after a dropped request returns
the error bit without valid, until the node takes a new request. The ring node
takes no request until both sides of its crossing have been cleared, which can
take up to three ring cycles after the port opens, and until then it passes
packets on with the busy bit set. A core reset clears the crossing in the same
way. A request that you send within eight ring cycles of the start or end of a
core reset can come back busy, or can be taken and then dropped, which the
next fetch shows with the error bit.

Graph in memory
---------------

A global vertex ID has 20 bits: tile (19:14), bank (13:11) and index (10:0).
The tile with TILE_ID t owns the IDs ``t*16384`` to ``t*16384+16383``, and its
local vertex number is the low 14 bits.

The tile reads two arrays of little-endian 32-bit words.

.. list-table::
   :header-rows: 1

   * - Array
     - Base register
     - Word i
   * - offsets
     - OFFSETS_BASE
     - index of local vertex i's first neighbour, for i = 0 to 16,384; word 16,384 is the end of the last list
   * - neighbours
     - NEIGHBORS_BASE
     - a global vertex ID in bits 19:0; bits 31:20 are ignored

The neighbours of local vertex i are words ``offsets[i]`` to
``offsets[i+1]-1`` of the neighbour array. Both bases must be multiples of 4.
Lists may repeat a vertex and may name the vertex itself.

Reads follow these rules, which the memory model of a testbench can assert:

- Every burst is one or two beats of 32 bytes, INCR, with ``axi_araddr`` a
  multiple of 32.
- No burst crosses a 4 KB boundary.
- ``axi_arid`` is the number of the walker that issued the read. A walker
  has at most eight beats of neighbour lists and two offset bursts
  outstanding, because it issues a burst only when its eight-beat buffer has
  room for all of it.
- ``axi_rready`` is high whenever the core is out of reset. Beats of different
  IDs may interleave.
- A response other than OKAY sets ERRORS.AXI_RESPONSE. The walker drops the
  rest of that vertex's neighbours, and the level still ends normally.

Network flits
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Visit
     - Marker
   * - 63
     - marker
     - 0
     - 1
   * - 62
     - parity
     - parity of the level being expanded
     - parity of the level that ends
   * - 61
     - expanded
     - 0
     - 1 if any vertex was expanded in that level
   * - 60:57
     - tag
     - SEARCH_TAG of the sending tile
     - SEARCH_TAG
   * - 56:40
     - reserved
     - 0
     - 0
   * - 39:20
     - vertex
     - global ID of the vertex visited
     - 0
   * - 19:0
     - parent
     - global ID of the vertex expanded
     - 0

The egress sends a visit for every neighbour whose tile field is not TILE_ID.
After the last visit of a level, and only once every walker's marker for that
level has been written into all eight bank queues, it sends one marker flit
whose expanded bit is the OR of the walkers' bits.

The network must deliver to each tile exactly one marker for each level, with
the OR of all other tiles' expanded bits, after every visit of that level
addressed to the tile. It may reorder visits among themselves. It can send
visits of the next level as soon as it has delivered the marker.

The ingress accepts flits while a search runs and its state clear has
finished, and while the tile is halted. At other times ``net_in_ready`` is
low, so a tile that starts later than its neighbours holds their first flits
back and loses none. A halted tile discards the flits that carry the halted
search's tag. The first flit with another tag stops it: that flit and at most
one behind it wait inside the tile, with ``net_in_ready`` low, until the next
search's state clear has finished, and are then handled as below. An accepted
flit is handled as follows:

.. list-table::
   :header-rows: 1

   * - Flit
     - Action
   * - flit with the halted search's tag, while halted
     - discarded
   * - tag differs from SEARCH_TAG
     - discarded, sets ERRORS.STALE_FLIT
   * - visit whose tile field is not TILE_ID
     - discarded, sets ERRORS.MISROUTE
   * - visit of the next level before the current level's marker, or a second marker in one level
     - discarded, sets ERRORS.ORDER
   * - visit of the current level
     - written into its bank's queue
   * - marker of the current level
     - written into all eight bank queues

The first row that matches decides, and only its flag is set.

The ingress counts the network's levels by the markers it has taken, so the
marker of the next level is taken even if it arrives before the tile has
closed the current one.

Because a flit of an aborted search carries that search's tag, you must give
each search a SEARCH_TAG different from the one before it.

Register ring
-------------

The ring carries packets of three 16-bit words on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high: a header, an address and a data word. The
tile passes every word on to ``ring_out`` exactly one ring cycle later, so a
packet stays contiguous. Packets may follow one another without a gap. A word
with ``ring_in_valid`` low ends a packet, and the next valid word is taken as a
header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 15:10
     - hops
     - the packet is for the node that receives it with hops equal to 0
   * - 9:8
     - op
     - 0 write, 1 read request, 2 fetch, 3 reserved (passed on with only hops decremented)
   * - 7
     - busy
     - set by the node: it was still working on an earlier request
   * - 6
     - error
     - set by the node on a write or read request while its core is in reset, or on a fetch after a request was lost to a reset
   * - 5
     - valid
     - set by the node on a fetch: the data word holds the result of the last read
   * - 4:0
     - reserved
     - passed on unchanged

Every node decrements hops by one, modulo 64, as it passes the header on. The
node that receives hops equal to 0 acts on the packet:

- A write or read request is taken if the node holds no earlier request and
  its core is out of reset. The request then crosses to the core, where a write
  updates the register and a read captures it. The words pass on unchanged.
- A write or read request that finds the node busy is passed on with busy set
  and is not taken. You retry it.
- A write or read request that finds the core in reset is passed on with error
  set and is not taken.
- A fetch, also while the core is in reset, replaces the data word with the
  result of the last read and sets valid, if no request is in flight. While
  one is, it sets busy and leaves the data word alone. A fetch is not a
  request, so it never makes the node busy.
- A fetch that finds no completed read since the ring reset passes on with
  neither flag set.

A request completes in the core within about eight ring cycles. A read is
therefore a read request, then a fetch that you repeat while it comes back
busy.

Registers
---------

All registers are 16 bits wide and are on the core clock. Unused bits read 0
and ignore writes. A register address is bits 7:0 of the address word, and
bits 15:8 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - CONTROL
     - W
     - 0 START, 1 HALT, 2 CLEAR_ERRORS; reads 0
   * - 0x01
     - STATUS
     - R
     - 0 RUNNING, 1 DONE, 2 HALTED, 3 READS_OUTSTANDING (a read counts from its walker's request until its last beat, so an address that waits at the pins counts too), 4 WALKERS_IDLE (no walker holds a vertex, a read or a visit), 5 EGRESS_IDLE (the egress holds no flit and no part of a level's marker), 6 MBIST_DONE, 7 MBIST_FAIL, 8 ERROR (OR of ERRORS)
   * - 0x02
     - LEVEL
     - R
     - 11:0 level being expanded, or the last level after DONE
   * - 0x03
     - ERRORS
     - R
     - sticky flags, listed below
   * - 0x04
     - TILE
     - RW
     - 5:0 TILE_ID, 11:8 SEARCH_TAG
   * - 0x05, 0x06
     - ROOT_LOW, ROOT_HIGH
     - RW
     - root vertex, bits 15:0 and 19:16
   * - 0x08 to 0x0A
     - OFFSETS_BASE
     - RW
     - bits 15:0, 31:16, 39:32
   * - 0x0C to 0x0E
     - NEIGHBORS_BASE
     - RW
     - bits 15:0, 31:16, 39:32
   * - 0x10
     - ECC_INJECT
     - RW
     - 5:0 first bit, 6 flip first bit, 13:8 second bit, 14 flip second bit
   * - 0x11
     - READ_VERTEX
     - RW
     - write 13:0 to read back a local vertex; reads 13:0 the vertex and 15 RESULT_VALID
   * - 0x12, 0x13
     - RESULT_PARENT_LOW, RESULT_PARENT_HIGH
     - R
     - parent, bits 15:0 and 19:16
   * - 0x14
     - RESULT_DEPTH
     - R
     - 11:0 depth, 13:12 state, 14 CORRECTED, 15 UNCORRECTABLE
   * - 0x18, 0x19
     - MBIST_FAIL_LOW, MBIST_FAIL_HIGH
     - R
     - fail bit 3b+k for bank b, macro k (0 parent and depth, 1 state, 2 queue)

Configuration registers (TILE to ECC_INJECT) can be written only while no
search runs. A write to them while RUNNING is dropped. All registers reset to
0, apart from STATUS.WALKERS_IDLE and EGRESS_IDLE, which read 1 while those
units are idle.

.. list-table::
   :header-rows: 1

   * - ERRORS bit
     - Name
     - Set when
   * - 0
     - PROTOCOL
     - a bank takes a visit of the next level before it has closed the current one (the visit is dropped), or a second marker from one source in one level
   * - 1
     - DEPTH_OVERFLOW
     - a first visit would give depth 4,095; the vertex is left unvisited and the search goes on
   * - 2
     - AXI_RESPONSE
     - a read response other than OKAY
   * - 3
     - STALE_BEAT
     - a beat for a walker with no read outstanding
   * - 4
     - ORDER
     - the network broke its ordering rule (see Network flits)
   * - 5
     - MISROUTE
     - a visit for another tile reached the ingress
   * - 6
     - ECC_CORRECTED
     - a readback corrected a single-bit error
   * - 7
     - ECC_UNCORRECTABLE
     - a readback found a double-bit error
   * - 8
     - STALE_FLIT
     - a flit carried another search's tag

CONTROL.CLEAR_ERRORS clears them all. A flag set in the same cycle as the clear
stays set.

Search
------

Normal operation is:

1. Write TILE, ROOT, OFFSETS_BASE and NEIGHBORS_BASE in every tile.
2. Write CONTROL.START in every tile. The order among tiles is free.
3. Poll STATUS until DONE is set.
4. Read back the results.

START while no search runs sets RUNNING and clears DONE and HALTED. The tile
then clears its state memory, which takes about 70 cycles, injects the root
with depth 0 and itself as parent if the root's tile field is TILE_ID, and
starts level 0. START while RUNNING, or while ``mbist_en`` is high, is ignored.

In each level the banks scan their state for the level's frontier and hand
its vertices to the walkers. Each walker reads its vertex's neighbours and
sends one visit for each. A bank takes the visits in order. A visit to an
unvisited vertex is its first visit, which writes the vertex's parent and its
depth, one more than the bank's level, and makes it frontier of the next
level. A later visit to the same vertex changes nothing. When several visits
to one vertex arrive in one level, which of them is first is free, so the
parent can be any of the vertex's neighbours one level up. Visits to one
word or one vertex on consecutive cycles are taken at one visit per cycle and
always see each other.

A level ends when every bank has taken the level's marker from each of the
four walkers and from the network. If no walker in any tile expanded a vertex
in that level, the search ends: RUNNING clears and DONE sets. LEVEL then holds
that last level, and a vertex that was never reached reads state 0.

HALT while RUNNING clears RUNNING and sets HALTED. Walkers stop issuing reads,
the beats of reads already issued are still taken and then dropped, and the
ingress discards the halted search's flits. The egress sends the flit already
at its pins and drops the visits it still holds. HALT while no search runs is
ignored. Halt every tile before you reset any of them or start a new search,
and wait until READS_OUTSTANDING is 0.

Readback
--------

Write READ_VERTEX with a local vertex number. The tile reads the vertex's
state, parent and depth, corrects a single-bit error in parent and depth, and
sets RESULT_VALID, within twenty core cycles. A readback during a search is
allowed. It returns the vertex either before or after a visit that the bank
takes in the same cycles, and the order between the two is free.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - 0
     - unvisited
   * - 1
     - frontier, even level
   * - 2
     - frontier, odd level
   * - 3
     - expanded

A vertex at depth d is frontier with the parity of d until its level is
expanded. After DONE every reached vertex reads 3, and the parent and depth
are valid for every vertex whose state is not 0. A vertex in state 0
reads parent 0 and depth 0 and never sets an ECC flag, because its record was
not written in this search. Before the first search after power-up or a memory
BIST, a readback returns undefined values and can set ECC_CORRECTED or
ECC_UNCORRECTABLE.

ECC_INJECT flips the named bits of the 39-bit code word in every parent and
depth write while its enables are set. Bits 31:0 of the code word are
{depth, parent}, and bits 38:32 are the check bits. A bit number above 38
flips nothing, and two enables naming the same bit flip it once. With one
flip, a readback returns the right values and sets CORRECTED. With two, it sets
UNCORRECTABLE.

Memory BIST
-----------

Change ``mbist_en`` only while the core is in reset. With it high, the BIST
starts when core reset ends and runs March C- on all 24 macros at once, each
macro size through its own address range. It takes about 21,000 core cycles.
``mbist_done`` then rises, and ``mbist_fail`` rises with it if any macro
failed. Both are sticky until the next core reset, and are driven from ring
clock flops. STATUS.MBIST_FAIL likewise reads 1 only once MBIST_DONE is set.
MBIST_FAIL_LOW and MBIST_FAIL_HIGH tell which macros failed. The memory
contents are lost.

Scan
----

With ``scan_mode`` high both domains run on ``scan_clk`` and the reset
synchronizers are bypassed, so ``core_rst_n`` and ``ring_rst_n`` act directly.
With ``scan_en`` high as well, every flop but those of the reset synchronizers
shifts from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by
placement, and their lengths are given with the layout.

Latency and throughput
----------------------

Without contention, a visit reaches its bank's queue at most four core cycles
after it leaves a walker's output register. With destinations spread
uniformly over the tile's own banks and every walker busy, the crossbar accepts
at least 0.75 visits per cycle per walker.

Each crossbar output serves its five sources in round-robin order. After a
source has been granted an output, the output's next slot goes to any other
source that requests it first. A slot that the output reserves for a source
with two or more visits for it holds off a waiting source for at most two
cycles in a row, because an output makes no reservation while its current
one holds off a request, and an input asks for none while one of its lists
waits behind a reservation. A source with a visit ready for an output (its
list for the output is not empty and the output holds a credit) therefore
waits at most 135 core cycles (3 x 5 sources x 9 outputs) before the visit
is accepted. A visit that the ingress takes enters its crossbar list two edges
later, once the flits ahead of it have gone and the ingress's crossbar input
has room, and the bound counts from then. Which of several waiting sources
goes first is free.
