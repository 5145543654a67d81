Plan of bfs_tile
================

``bfs_tile`` is one tile of a 64-tile breadth-first-search accelerator, built
as a hard macro in ASAP7 at 1.5 GHz with about 80,000 placed cells and 24
SRAM macros. It owns 16,384 vertices. Four walkers take the vertices of the
current frontier, read their neighbour lists in CSR form over a 256-bit AXI4
read port and turn every neighbour into a visit. A 5 x 9 crossbar carries the
visits from the walkers and the network ingress to the eight bank queues and
the network egress. Each bank keeps the state, parent and depth of its 2,048
vertices, takes one visit per cycle and scans its state for the next
frontier. Level-end markers tell every bank when a level is complete in all
tiles. A 16-bit register ring on its own clock configures the tile and reads
back its results.

The tile is implemented flat, as one level named ``bfs_tile``. What you see
at its pins and registers is specified in the interface specification
(Interface of bfs_tile). This plan gives the structure behind it and derives
the sizes and margins.

Vertex numbering
----------------

A global vertex ID has 20 bits: tile (19:14), bank (13:11) and index (10:0).
Bank b of a tile owns indices ``b*2048`` to ``b*2048+2047`` of the tile's
range, so the owner of a vertex is a bit slice and needs no table. Depth has
12 bits, so levels 0 to 4,094 can be written.

Units
-----

The walker count W (``NUM_WALKERS``) is the sizing parameter and is set to 4.
The crossbar, the dispatcher and the marker counters are written for any W
from 4 to 10. The planned counts below are the estimates made for W = 8. The
synthesized counts come from the first synthesis at W = 4 (run record "First
synthesis and the walker count").

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
     - Cells planned
     - Cells synthesized
   * - ``walker``
     - W
     - holds up to two frontier vertices, fetches offsets and neighbour lists
       into an 8-beat buffer, emits visits
     - 4,500 each
     - 4,930 each
   * - ``frontier_dispatch``
     - 1
     - collects frontier masks from the bank scans and hands single vertices
       to idle walkers
     - 1,500
     - 2,024
   * - ``axi_reader``
     - 1
     - arbitrates the walkers' reads onto AR and routes R beats by RID
     - 3,000
     - 1,247
   * - ``xbar``
     - 1
     - (W+1) x 9 crossbar with 16-entry input buffers, iSLIP allocation with
       a reservation for the following cycle, and 32 credits per bank queue
     - 15,000
     - 17,085
   * - ``bank``
     - 8
     - queue control, own level count, read-merge-write pipeline, parent and
       depth write with SEC-DED, frontier scan, readback, BIST collar
     - 2,000 each
     - 2,921 each
   * - ``net_port``
     - 1
     - ingress and egress flit adapters, network marker handling
     - 1,500
     - 1,359
   * - ``level_control``
     - 1
     - tile barrier, level counter, start and termination
     - 500
     - 208
   * - ``mbist``
     - 1
     - March C- on all 24 macros at once
     - 4,000 with the collars
     - 388
   * - ``ring_node``, ``tile_regs``
     - 1
     - ring interface on the ring clock, registers on the core clock
     - 2,000
     - 1,491

The planned counts sum to about 80,000 cells at W = 8. Placement adds about
10,000 hold buffers on the macros' 2,000 driven inputs (55 ps of derated hold
each) and about 1,000 clock buffers. W is the largest value up to 8 whose
synthesized count plus that allowance comes nearest 80,000 placed cells,
because the AXI port cannot feed more (see Throughput). If W = 8 still falls
short, the planned size is corrected rather than the design padded.

The first synthesis gave 104,844 cells at W = 8 and 67,948 at W = 4, macros
included. A walker with its crossbar input costs 6,600 to 13,200 cells,
against the 6,000 planned, mostly because the crossbar grows with the square
of its inputs. Four walkers come nearest 80,000 placed cells (78,948 with the
allowance), so W is 4. The frozen RTL synthesizes to 65,969 cells with 20,584
registers. The throughput target is per walker, so the AXI port runs at less
than half its capacity.

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated
only through their wrappers: ``sram_2048x39``, ``regfile_64x64``,
``regfile_32x46``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Per bank
     - Contents
     - Size (um)
   * - ``fakeregfile_32x46``
     - 1
     - input queue of 32 visits or markers
     - 6.08 x 16.80
   * - ``fakeregfile_64x64``
     - 1
     - state, 2 bits for each of 2,048 vertices, 32 vertices a word
     - 8.36 x 28.00
   * - ``fakeram7_2048x39``
     - 1
     - parent (20 bits) and depth (12 bits) with a (39,32) SEC-DED code
     - 20.33 x 166.60

The 24 macros cover 29,786 um2. All three have their pins on one long edge on
M4 and block M1 to M4. The kit's regfile models have the wrong ports, so the
project keeps its own behavioural models written from their Liberty pins.
The SRAM Liberty views are single-corner and are derated by 10% at sign-off,
so every timing figure that rests on them is an estimate.

The state codes are 0 unvisited, 1 frontier at an even level, 2 frontier at
an odd level and 3 expanded. A vertex reached at depth d is marked frontier
with the parity of d.

Visit path
----------

A visit takes four cycles from a walker's output register to its bank queue
when nothing contends for the path. ``make xbar-latency`` checks this for
every source and output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the visit leaves the walker's output register
   * - 1
     - it is written into the crossbar input buffer
   * - 2
     - allocation, which reads the entry in the cycle it arrives, registers
       its grant
   * - 3
     - the entry crosses the switch into the crossbar output register
   * - 4
     - the output register writes the queue macro directly (about 93 ps
       clock to output, 50 ps of wire and 55 ps of derated setup)

Each input buffer keeps a list of entries for every output and picks, for a
granted output, its oldest entry for that output. Visits to different outputs
can therefore pass one another, which keeps the crossbar above the
head-of-line limit, but nothing passes within one input and output pair.

Allocation is one pass of iSLIP whose pointers move only on an accepted grant,
followed by a reservation step in the same cycle. The single pass alone
accepted 0.73 visits per cycle per input in the RTL with nine inputs under
uniform bank traffic, under the specification's 0.75 and the 0.8 aimed at.
The cycle model, with the walkers alone, had given 0.778. The reservation
works as a second iSLIP iteration without lengthening the allocation stage:

- A second allocator, with its own round-robin pointers, matches inputs and
  outputs for the following cycle.
- It considers only an input whose list for the output holds at least two
  entries and an output with at least two credits. The cycle in progress
  takes at most one of each, so a reservation never needs checking again.
- In the following cycle a reserved input and output take no part in normal
  allocation, which fills the inputs and outputs left free.
- An output whose reservation holds off a normal request makes no
  reservation for the next cycle, and an input with a list that waits behind
  a reservation, its own or its output's, asks for none. Without this rule a
  source fed one visit a cycle kept an output, or an input, reserved for as
  long as its traffic lasted, and a single visit waited behind it (Design
  review of bfs_tile, X10 and X11).

With the reservation the RTL accepted 0.82 visits per cycle per input with
nine inputs (W = 8) and 0.996 with five (W = 4) before the rule above was
added (run record Crossbar saturation). With the rule, the workload's visit
rate at W = 4 fell from 0.973 to 0.938 per walker (``test=workload``), and
the latency without contention stays at four cycles.

A marker is sent as nine entries, one in each output's list. A reservation
counts a list's entries after the grants already made in the cycle. The
input's ready is registered: it is set after an edge that leaves a slot free
or that accepts an entry, because the slot of an accepted entry can be
written in the cycle in which the entry is sent. The egress output holds 8
credits. A core reset clears every reservation.

Each bank queue has 32 credits, held at the crossbar output. A credit is
spent at the grant edge and can be spent again about seven cycles later: the
output register, the queue write, the pop, the bank's credit flop, the
crossbar's counter and the next allocation take a cycle each. A bank output
takes at most one entry per cycle, so seven credits keep it at full rate and
the other 25 absorb the cycles in which the bank serves a scan or its queue
backs up.

Bank pipeline
-------------

The bank issues one operation per cycle: a visit or marker from its queue,
a scan, a root injection, a clear or a readback. The pipeline has four
stages:

1. The queue entry is read, and its state word is addressed straight from
   the queue output.
2. The state word is read.
3. The visit is merged and decided: a first visit to an unvisited vertex
   writes the next level's frontier code into the word.
4. The whole state word is written and, on a first visit, the parent and
   depth record.

The state word is read at the end of stage 1 and used in stage 3, so the
words held in stages 4, 5 and 6 can be newer than the memory. Stage 3 takes
the youngest of them that matches, so visits to one word or one vertex on
consecutive cycles never stall and the second always sees the first. Within a
level the first visit processed sets the parent, and which of several
same-level parents wins is free.

A scan reads a state word, reports the mask of vertices that are frontier in
the current level to the dispatcher and writes them back as expanded. A bank
issues a scan only while it holds a mask credit (two per bank) and only in a
slot that no queue entry takes, so a scan never waits inside the pipeline and
a mask is never dropped. A scan whose mask is empty gives its credit back.
Each bank works through its 64 words this way during the level and reports
its last word.

A readback of a vertex in state 0 returns zeros and sets no ECC flag. Its
record was never written in this search, so the code word holds whatever the
SRAM held, which could raise a false ECC flag and reads as unknown in
four-state simulation.

Level protocol
--------------

Sources are the W walkers and the ingress. Outputs are the eight bank queues
and the egress. The protocol follows level-end markers:

1. A walker sends a marker on all nine outputs after its last visit of the
   level. The marker carries one bit, set if the walker expanded a vertex in
   that level.
2. The ingress passes the network's one marker of a level to the eight bank
   outputs only. The egress never waits for it, because every other tile's
   marker waits for this tile's.
3. A bank closes level L when it has taken markers from all W walkers and
   the ingress, in queue order, so every visit ahead of them has been
   written. Each bank keeps its own level count, advanced when it closes,
   and gives a first visit the depth of that count plus one.
4. The egress sends the tile's one marker flit, with the OR of the walkers'
   bits, only once every walker marker of the level has been written into
   all eight bank queues. It keeps each bank's ``walkers_queued`` from the
   level start, because a bank clears it when it closes. Any visit of level
   L+1 from another tile therefore reaches a bank queue behind all of this
   tile's level-L traffic.
5. The walkers start level L+1 when all eight banks have closed level L and
   the egress has counted every walker marker of level L.
6. The search ends at the close of a level in which no walker of any tile
   expanded a vertex.

Every flit carries the search tag, and the host gives each search a tag
different from the one before. The ingress discards a flit with another tag
and sets STALE_FLIT. A halted tile discards the flits that carry the halted
search's tag and holds the first flit with another tag, and one behind it,
until the next search's state clear has finished. Otherwise flits are
accepted only while a search runs and its state clear has finished, so a
tile that starts later than its neighbours holds their first flits back.
The ingress follows the network's levels by their markers. It discards a
visit of the next level that arrives before the current level's marker, and
a second marker in one level, and sets ORDER. A
bank that meets a visit of the next level before it has closed the current
one, or a second marker from one source, drops it and sets PROTOCOL.

A first visit that would give depth 4,095 leaves the vertex unvisited and
sets DEPTH_OVERFLOW, and the search goes on. The tile still sends all its
markers, so no other tile waits on it, and the search ends once a level
expands nothing.

Two Murphi models check this protocol and the bank pipeline (Protocol
models). The message model, with two walkers, two banks, the ingress, the
egress and a reordering network over four levels, found that rule 5 must
wait for the egress. With the barrier on the banks alone, a walker marker
held in the crossbar (the network holding the egress back) lets another
walker end the next level first. The egress, which counts markers without
their source, then sends the next level's parity, and the other tiles never
close the level. The models also show that each of rules 3 and 4, the search
tag, all three bypass copies and the scan credit is needed: without any one
of them a broken copy fails.

Throughput
----------

Four walkers at 0.75 visits per cycle make three visits per cycle, 0.375 per
bank. The AXI port carries eight neighbours a beat, so the sustained workload
is a high-degree graph. At degree 128 a vertex costs about 16.9 list beats
and 1.1 offset beats, 0.14 beats a visit, so four walkers need

   4 x 0.75 x 0.14 = 0.42 beats per cycle

of the port's one. Eight walkers would need 0.84, nine 0.95 and ten 1.06,
which is why W stops at 8.

Each walker needs 0.75 x 0.14 = 0.105 beats per cycle. Its read loop is
about 42 cycles (32 in memory, the rest in port registers, arbitration and
queueing). A walker issues a burst of at most two beats only when its buffer
has room for it, so the buffer must hold the burst plus what is consumed
over the loop:

   2 + 0.105 x 42 = 6.4 beats

which is rounded up to 8. ``axi_rready`` then stays high.

A walker adds the neighbour base to the list's first beat a cycle before it
hands the list to its issue stage, so every vertex costs one cycle more than
first planned. Placement had missed by 42.7 ps on that 35-bit add when it
shared a cycle with the handoff.

The testbench's sustained workload expands level 1 of a random degree-128
graph over the tile's own vertices (about 16,000 visits, which reach the
vertices at depth 2) with every walker and bank busy. It prints
``FIGURE visit_rate``, the visits per cycle per walker that the crossbar
accepted over that window, whose goal is 0.75, and the window's edges as
``FIGURE busy_start_ns`` and ``FIGURE busy_end_ns``, which also bound the
power analysis. The frozen RTL gives a visit rate of 0.973 at W = 4 (0.975
before the walker's extra cycle per vertex).

Logic per stage
---------------

Every stage is pipelined for the core clock at the slow corner (SS, 0.63 V,
100 C). The logic a stage can hold is

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 666.67
   * - setup uncertainty
     - -20
   * - flop setup (DFFHQNx1, slow Liberty, about)
     - -26
   * - data path left, including clock to output
     - 620.67
   * - same, less 5% late derate
     - 591.1
   * - clock to output (40 ps clock slew, 4 fF load)
     - -109
   * - logic
     - 482

which is about 20 gate levels. A macro output arrives about 240 ps after the
clock, and a macro input needs about 55 ps of derated setup, so the stage
after a read and the stage before a write hold correspondingly less.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 666.67 ps
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - ring node and the BIST status outputs
   * - ``scan_clk``
     - 10 ns
     - both domains in the scan modes

The core and ring clocks are asynchronous. A ring request crosses to the core
by a request and acknowledge handshake, with toggles through ``sync_2ff`` and
the data held stable behind them. The handshake flops on each side take both
domains' resets, each synchronized into the domain that uses it. A side that
leaves reset takes the other side's toggle as seen, and stays cleared until
it sees the other side cleared through its synchronizer, so a reset of
either domain alone, however short, never creates or replays a request. The
core's reset state and the sticky BIST results also cross through
``sync_2ff``. A ``clock_mux`` at each domain root selects ``scan_clk`` while
``scan_mode`` is high.

Each domain's active-low asynchronous reset enters a ``reset_sync``, which
synchronizes both assertion and release and drives a synchronous reset
everywhere else, because ASAP7 scan flops have no asynchronous reset. In scan
mode the synchronizer is bypassed. The bypass selects are instantiated kit
cells (``AO22x1`` and ``INVx1``), because synthesis built them as an OA222
whose redundant consensus term let the raw reset past a held ``scan_mode`` in
the netlist structure. A port-enable flop gates each domain's handshake
outputs: it falls a cycle before the logic behind the port is reset and rises
a cycle after that logic leaves reset, so no transfer completes on the edge
that resets the port and no reset assertion reaches a live neighbour.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``core_clk``, ``ring_clk``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``scan_clk``

Each mode's constraints define only its own clocks. In ``capture`` both
domains run on ``scan_clk`` with every flop taking its functional input, so
the paths between the core and ring domains are timed for setup and hold at
both corners. Scan pins are false paths in ``func`` and ``mbist``, with a
written reason. ``mbist_en`` changes only under core reset. With it high, the
BIST starts when core reset ends and drives all 24 macros through the
wrappers' test ports, each macro size through its own March C- address
sequence.

Scan is full: every flop but those of the reset synchronizers is a scan flop,
in 16 chains stitched by placement. Every clock gate is an ICG behind
``clock_gate``, with its test enable tied to ``scan_en``.

Core clock tree
~~~~~~~~~~~~~~~

Release 2.0 replaces the core clock tree with a designed one and lays the
tile out again from the same synthesized netlist, floorplan, pins and
outline. In release 1.2 the tree builder grew the whole core tree from a root
buffer at the west pin. The clock reached the registers 478 ps after the pin
at SS on average, 72% of the period (run record "Release 1.2 report
excerpts"), and the tile's Liberty view gave 439 ps early and 514 ps late at
the pin (Integration notes for bfs_tile, section Timing model). Your chip
must deliver the clock that much earlier at every tile than at its own
registers. No common path takes back the 5% derates on that part of every
AXI and network path, so they cost about 24 ps on each side of the path.

.. list-table::
   :header-rows: 1

   * - Target of release 2.0
     - Limit
   * - mean core clock arrival at the registers, SS
     - at most 350 ps
   * - late clock tree path of ``core_clk`` in the Liberty view, SS
     - at most 400 ps
   * - clock tree power at the workload, TT (estimate)
     - at most 12.9 mW
   * - port-register skew
     - within 5% of the period (33.3 ps)
   * - clock slew
     - at most 60 ps

The power limit is that of release 1.2's tree, whose cells are those of
release 1.1 (run record "Release 1.1: port net ECO"). Every other target of
the specification stays met in every mode and at every corner. Sign-off
holds the mean arrival (``clock_arrival_core_clk_func_SS_ns``) and the clock
power to their limits as goals of ``signoff/bfs_tile_clock.toml``, and
checks the port skew and the slew. ``make check_clock_targets`` reads the
late path from the slow Liberty view.

The ``clock_mux`` at the domain root is moved beside the west pin (x about
1, y 233.4 um) and takes its SLVT flavour. An SLVT port buffer (``BUFx6f``)
stands between the pin and the mux, as on every other port. One SLVT root
buffer (``BUFx24``) stands beside the mux. It drives a 0.16 um wire on M6
and M7 down to just above the macro row, 4 um above its top at 168.76 um,
and east along the row to an SLVT spine buffer (``BUFx24``) at the middle
of the bank channels (x 125 um), which drives the spine along the row to
the branch buffers on both sides.

The bank channels are found by query from the facing parent-and-depth
memories. At each channel's x two SLVT branch buffers (``BUFx16f``) stand on
the spine, one for the channel below and one for the column of the north
band above it. The columns are split halfway between channels, and a sink
below the top of the macro row belongs to the nearest channel.

Each branch drives SLVT fan-out buffers (``BUFx12f``), each placed at the
centre of a group of sinks, which are register clock pins and clock gates.
A region is split along y into groups of equal count. The number of groups
is the larger of the region's sinks divided by 600 and its height divided by
60 um, so a group holds about 600 sinks where the region is short and fewer
where it is tall.

Every clock gate takes the place of a leaf buffer. A gate is copied until
each copy drives at most 10 registers within 15 um. The registers are split
in halves along the wider side of their spread, and each half again along
its own wider side, until every group is small enough. Each copy takes a
group and stands at its centre, with the same clock, enable and test
enable. A split along one side alone can put registers from opposite ends
of a bank channel into one narrow group. A walker read slot's gate clocks 160 data registers
that follow their read data pins along the whole north edge. A tree behind
one such gate took four levels and 200 ps, and the tree builder delayed the
ungated registers to match. Every gate is an SLVT ``ICGx4``, because the
clock of every gated register passes one, and no tree is built behind it.

Next, the tree builder builds the ring and scan clock trees and then a tree
below every fan-out buffer, with the LVT buffers ``BUFx4`` to ``BUFx16f``,
a skew bound of 25 ps, a register slew aim of 50 ps and the wire estimate of
M4 and M5. Its leaves are leaf buffers and clock gates. The tree builder balances each tree alone, so
a tree of few levels ends early. Balance buffers (LVT ``BUFx12f``) are put
between a fan-out buffer and its tree where that tree ends more than half a
buffer's delay before the latest tree, one buffer a round for up to six
rounds. The rounds work on the placement's estimate, and the routed layout
can end a padded tree past the tree it was padded to. The ECO stage on the
routed layout therefore takes the first balance buffer out of every tree
whose registers' mean arrival lies more than half a balance buffer's delay
after that of the latest tree without balance buffers.

Each memory has a clock buffer of its own (``BUFx8``), driven from the
net one level above the nearest ungated register leaf. The buffer then
stands in for a leaf buffer, so that the memory is clocked about when the
registers are. Hung from the leaf net itself, it would arrive one buffer late (Design
review of bfs_tile, section Review of the core clock tree, C3). A register
file has two clock pins of 25 fF each, and an LVT ``BUFx8`` took 58 to
70 ps into them at SS, where a leaf buffer takes about 30 ps, so the
memories' pins were the latest of the tree and set the late clock tree path
of the Liberty view. The ECO stage gives the 24 buffers their SLVT flavour,
which has the same footprint. The memories' clock pins still arrive after
the registers, up to 23 ps after the latest register at SS in release 2.2,
and the latest of them ends the Liberty view's late clock tree path (run
record "Release 2.2: the memories' clock and the balance overshoot").

From the pin to the registers the tree has the following levels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Placed by
     - Count
   * - port buffer
     - ``BUFx6f``, SLVT
     - flow, beside ``core_clk``
     - 1
   * - clock mux
     - ``OA222x2``, SLVT
     - flow, beside ``core_clk``
     - 1
   * - root buffer
     - ``BUFx24``, SLVT
     - flow, beside the mux
     - 1
   * - spine buffer
     - ``BUFx24``, SLVT
     - flow, on the macro row at the channels' middle
     - 1
   * - branch buffers
     - ``BUFx16f``, SLVT
     - flow, on the spine at each bank channel's x
     - 8
   * - fan-out buffers
     - ``BUFx12f``, SLVT
     - flow, at the centre of each group of sinks
     - 29
   * - balance buffers
     - ``BUFx12f``, LVT
     - flow, after a fan-out buffer; four taken back by the ECO stage
     - 92
   * - trees below the fan-out buffers
     - ``BUFx4`` to ``BUFx16f``, LVT
     - tree builder
     - 1,055, the ring and scan clock trees included
   * - clock gates, as leaves
     - ``ICGx4``, SLVT
     - placer, copies by the flow at the centre of their registers
     - 165 gates and 1,652 copies
   * - memory clock buffers
     - ``BUFx8``, SLVT (LVT until the ECO stage)
     - flow, from the net above the nearest register leaf
     - 24

The counts are those of release 2.2's routed layout (``build/clock/final.def``
at ``c1378f3``).

The SLVT cells of the tree are the port buffer, the mux, the root, spine,
branch and fan-out buffers, the clock gates and the memory clock buffers.
With them and the timing repair's cells release 2.2's layout has 18.9%
SLVT cells, under the specification's limit of 25% (``make
check_vt_share``, recording run at ``c1378f3``).

The spine and the branches are routed on M6 and M7 with a non-default rule
of 0.16 um width and 0.072 um spacing. Every other clock net is routed at
default width on M4 to M7. Only the widths 0.032, 0.16, 0.288, 0.416 and
0.544 um are legal on M6 and M7, and any wire wider than 0.033 um needs
0.072 um spacing, so a double-width rule of 0.064 um is illegal. A 0.16 um
wire has about a fifth of the default wire's resistance. The M6 strap pairs
leave 4.7 um between them and the M7 straps 10.3 um, so the wide wires fit
between the straps.

The estimates made before extraction take every wire at its layer's default
width, which would put about five times the wide wire's resistance on the
spine and the branches. Until the layout is extracted, the flow therefore
annotates those nets with the wide wire's resistance (0.0025 kOhm/um) and
capacitance (0.25 fF/um) along a rectilinear spanning tree over their pins.
Sign-off's parasitics of the routed trunk, however, carry the resistance of
the default width (4,205 ohm and 40.8 fF over about 300 um of spine, run
record "Release 2.0: designed core clock tree"), so sign-off times the spine
and branches about five times as resistive as the router's extraction does.
The ECO stage, which makes the last hold and setup repair on the routed
layout, therefore times the trunk at sign-off's 0.014 kOhm/um and
0.135 fF/um.

The mux's select inputs are held by case analysis in every mode, so repair
passes them by. Once the tree is built, the flow lifts ``scan_mode``'s case
analysis and repairs their nets, since the mux now stands far from the test
logic that drives them.

The spine stays south of the sensor channel (y 197.8 to 202.2 um), and no
clock wire enters the channel or the landing. The floorplan of release 2.0
carries their routing blockages, so placement and every route see them. A
north branch that climbs past the channel's band crosses it on M7, which the
tile keeps over the channel.

On release 2.2's routed layout the mean core clock arrival at the registers
is the following.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival
   * - SS
     - 341.0 ps (recording run at ``c1378f3``)
   * - FF
     - 232.8 ps (recording run at ``c1378f3``)

In the same run the late clock tree path of ``core_clk`` in the slow Liberty
view is 383.80 ps, within its 400 ps target, and the clock tree power is
25.05 mW, over its 12.9 mW target.

The budget below was derived before layout from the kit's Liberty at each
stage's real load and the platform's layer RC, for the far-corner path and
a north-band path. ``scripts/clock_budget.py`` generates it (``make
clock-budget``).

.. include:: clock_budget.rst

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Budget outside the tile
   * - AXI4 read master
     - ``axi_``
     - north
     - 330 ps
   * - network flits
     - ``net_``
     - east
     - 270 ps
   * - register ring
     - ``ring_``
     - south
     - 4 ns
   * - scan
     - ``scan_``
     - south
     - 4 ns in shift
   * - memory BIST
     - ``mbist_``
     - south
     - 4 ns (ring clock)
   * - core clock and reset
     - ``core_``
     - west
     - (clock)

Every output is driven from a register next to its pin, through at most the
port-enable gating. Every input meets a register next to its pin after at
most its handshake's own logic, such as a ready that enables its output
register, because a registered ready would let the sender repeat a transfer.
ARSIZE is always 32 bytes and ARBURST always INCR, so they are not ports.
Ring packets are addressed by hop count, so the tile needs no ID straps.

Floorplan
---------

The outline follows from the cell area (with scan flops) plus the 29,786 um2
of macros at 56% utilization, both counted as the placer counts them. The die
sides are multiples of the 50 um bump pitch, so every tile carries whole
bumps, and the aspect ratio is at most 1.2:1. The core margin is 2.16 um on
the south side, which keeps the macros on the row and M4 track grid, and
1.08 or 0.54 um on the other sides.

The width comes from the macro row. Four facing pairs of parent-and-depth
macros take 8 x 20.33 = 162.6 um, their backs 3 x 1.08 um, and each pair's
shared channel about 20 um, so the core is about 246 um wide and the die
250 um. The height comes from the keep-out, whose centre lies a third of the
way in from the north edge and whose lower edge must stay at least 5 um above
the macro row (2.16 + 166.6 = 168.8 um):

   2H/3 - 12.5 >= 173.8, so H >= 279.4 um

which rounds up to 300 um. With the planned 12,000 to 14,000 um2 of cells
the core needs 75,000 to 78,000 um2, which a 250 x 300 um die (core
73,665 um2) about meets. At eight walkers the first synthesis gave about
17,500 um2 of cells with scan flops and taps, which needed a 300 x 300 um
die. At four walkers the netlist fits the 250 x 300 um die with 20.5 um
channels between facing macros, and that outline is now fixed (see RTL
freeze).

- South: the eight parent-and-depth macros stand upright in four facing
  pairs, with their pin edges toward the pair's shared channel. The channel
  holds both banks' queue and state macros at its north end and their update
  logic along its length. The backs of neighbouring pairs abut, with only a
  halo and a power gap.
- North band, above the macro row: the walkers in a row under the AXI pins,
  the AXI reader at the middle of the north edge, the crossbar between the
  walkers and the channel mouths beside the keep-out, and the dispatcher and
  level control beside the crossbar.
- East: the network adapters at the height of the north band, north of the
  keep-out.
- South edge: the ring node and test logic at the south end of a middle
  channel.
- Keep-out: 25 x 25 um with its centre a third of the way in from the north
  and east edges (at 166.7, 200 um on the 250 x 300 um die). It has a hard
  placement blockage and routing blockages on M1 to M4, and the lower grid
  layers are cut around it. M5 to M7 cross it, apart from M5 and M6 over
  the landing at its east side, which release 1.2 opens (see Sensor
  channel).

Rows beside a macro narrower than 14 um get no taps from the stock tap step,
so they are given taps by script or blocked. Rows along the macros' pin edges
are kept clear enough for their hold buffers.

The core clock trunk lies along the top of the macro row, under the
keep-out and the crossbar. Its spine runs there from the root beside
``core_clk``, and its branches leave the spine at the channel mouths, down
into each bank channel and up into the north band (see Core clock tree).

Sensor channel
~~~~~~~~~~~~~~

The keep-out is x 154.167 to 179.167 um and y 187.500 to 212.500 um. The
abstract of release 1.1 blocks M1 to M8 all around it, so the wires of the
sensor cannot leave. Release 1.2 gives them a way out: a landing inside the
east side of the keep-out, open on M5 and M6, and a channel on M6 from the
landing straight east to the east edge of the tile.

The channel is on M6 because M4 cannot hold one. Every M1 and M2 rail is
joined to each M5 strap of its own net by a via stack with M3 and M4 pads, so
a band on M4 east of the keep-out would be crossed by power pads every 2.7 um
on every rail, and removing the pads would leave those rows without supply.
Clock routing starts at M4, so a clock pin under an M4 band
could not be reached either. On M6 the grid has shapes only at its own
straps, 0.288 um wide, in pairs 0.096 um apart with a pair every 5.4 um, and
every cell under the channel keeps M1 to M5 for its pins.

The channel lies in the gap between the two M6 strap pairs nearest the
keep-out's centre. The south pair ends at y 197.601 um and the north pair
starts at 202.329 um, which leaves 4.728 um. The opening is 68 M6 pitches
(4.352 um), y 197.816 to 202.168 um. It keeps 0.215 um from the south pair
and 0.161 um from the north pair, more than the 0.072 um that wide metal
needs.

The router of the chip counts the tracks of the channel from the abstract,
where both edges of the opening are obstructions. It keeps the centre of a
wire half the wire width plus the spacing rule from an obstruction edge, and
an obstruction is a wide shape, so the rule is 0.072 um and not the minimum
of 0.032 um. For a 0.032 um wire the usable span is

   4.352 - 2 x (0.016 + 0.072) = 4.176 um, or 65.25 pitches

which holds 66 tracks on the tile's own M6 grid (y = 0.016 + 0.064k um, from
197.904 to 202.064 um) and 65 at the worst offset of another grid. An opening
of exactly 64 pitches would hold 61 or 62 tracks (62 or 63 with the minimum
spacing), and 67 pitches is the narrowest opening that holds 64 at every
offset. The channel guarantees at least 64 usable tracks, and ``make
views-check-lef`` counts them from the abstract with the spacing rule.

The tile is laid out for a sensor that needs no more than the following
tracks in the channel. The integration notes give this as the tile's
assumption about the sensor (Integration notes for bfs_tile, section Sensor
keep-out).

.. list-table::
   :header-rows: 1

   * - Wires
     - Tracks
   * - up to 16 signal wires at minimum width, with a free track between
       neighbours
     - 32
   * - one VDD and one VSS wire, 0.288 um wide and 0.072 um apart
     - 13
   * - guard tracks, two at each edge of the channel
     - 4
   * - total, of the 64 guaranteed
     - 49

The supply pair is 0.648 um across, and a signal wire's centre must stay
0.088 um from its outer edges, so it takes 0.824 um, or 12.9 pitches. That
costs 12 or 13 tracks depending on the offset, and 13 are budgeted. That
leaves 15 tracks spare.

The landing is where the wires of the sensor climb from M4 to M6. It spans
x 175.167 to 179.167 um (4.0 um, against the east side of the keep-out) and
the band of the channel, y 197.816 to 202.168 um, and it is open on M5, M6
and the vias V4 and V5. Each of the 16 signal wires and the two supply wires
climbs through an M5 segment in a column of its own, with a free M5 column
between neighbours. The signal segments take 32 columns at the 0.048 um M5
pitch (1.54 um), and the supply segments, as wide as their M6 wires, about
1 um more, so the climb needs about 2.5 um. The landing is rounded up to
4.0 um. The M5 straps of the tile are cut over the landing (see Power grid),
and elsewhere over the keep-out the tile keeps M5 to M7 as in release 1.1.

The channel leaves the tile on M6 at the east edge (x 250 um), 12.3 um south
of the lowest network pin (y 214.5 um), so it crosses no pin. East of the
keep-out it is 70.833 um long, and the M6 opening runs without a break from
the west edge of the landing (x 175.167 um) to the east edge. The tile
keeps M1 to M5 under the channel and M7 to M9 over it. The network router
adjoins the east edge, so the integration notes make the band a condition of
integration.

The tile has no shape on M6 in the channel, none on M5 or M6 in the landing
and none on M1 to M4 in the keep-out, and ``make check_channel`` fails on a
routed layout that has one.

Release 1.2 is a metal-only change on the routed layout of release 1.1
(``make sensor-channel`` at commit ``cc1d844``). It places routing blockages on M6 over the channel
and on M5 and M6 over the landing, cuts the three M5 straps at the landing,
removes the wires of every net that has a shape in those regions and routes
those nets again incrementally with the blockages in place. Cells, fill,
pins, the outline, the cells of the clock tree, M8, M9 and their vias stay
as in release 1.1. Hold at the fast corner had about 2 ps of margin in
release 1.1 and no cell can be added, so every clock net that loses wires is
timed again at both corners. The sign-off run of ``bfs_tile-channel``
(``signoff/bfs_tile_channel.toml``) checks the routing, the grid, the drop
and the slack of every mode and corner again, and its frozen check holds the
cells to those of release 1.1.

Power grid
----------

Rails on M1 and M2 follow the rows. Straps run on M5 (vertical), M6, M7, M8
and M9. M8 and M9 carry power only and are as dense as their spacing rules
allow. M5 to M7 straps stay under a fifth of their tracks, so that the
crossbar can route. Macro supply pins (M4 stripes) are joined by M5 straps
over each macro. Bumps sit on M9 at a 50 um pitch, alternating VDD and VSS
over the whole outline (30 bumps on the 250 x 300 um die), and the sign-off
sources are points on the M9 straps under each bump. The bump map is a
hand-off view.

Inside the keep-out the rows and their rails are cut, so no rail via stack
stands there. Release 1.2 cuts the three M5 straps that cross the landing
over the band of the landing (y 197.816 to 202.168 um).

.. list-table::
   :header-rows: 1

   * - Strap
     - Layer
     - Net
     - Position (um)
   * - cut at the landing
     - M5, 0.12 um wide
     - VDD
     - x 175.470 to 175.590
   * - cut at the landing
     - M5, 0.12 um wide
     - VSS
     - x 176.820 to 176.940
   * - cut at the landing
     - M5, 0.12 um wide
     - VDD
     - x 178.170 to 178.290
   * - south pair
     - M6, 0.288 um wide
     - VSS, VDD
     - y 196.929 to 197.217, 197.313 to 197.601
   * - north pair
     - M6, 0.288 um wide
     - VSS, VDD
     - y 202.329 to 202.617, 202.713 to 203.001

The south piece of each cut strap stays joined to the south pair and its
north piece to the north pair, so both pieces keep their supply through the
M6 straps. The channel lies in the gap between the two pairs and holds no
strap, and M7 to M9 keep their straps over it.

The specification allows a static drop of 3% per rail at 1.25 times the
workload's power. Static drop scales with power, so at the workload's own
power the limit is

   3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V

The SRAM power is uncharacterized. The specification takes the macros at
2.5 mW per ``fakeram7_2048x39``, 1.0 mW per ``fakeregfile_64x64`` and 0.8 mW
per ``fakeregfile_32x46`` at full activity, 34.4 mW for the tile, and the
sign-off limits add those figures to every macro instance. The power and
every drop figure that rests on it are therefore estimates. The kit's views
carry placeholder figures of their own (1.345 pJ for each edge of a clock
pin, so that a register file clocked every cycle draws 8.2 mW and an SRAM
4.2 mW), which would count the macros a second time. ``make macro-views``
writes copies of the three views for sign-off with every internal power
table and the leakage set to zero, so that each macro is counted once, at
the specification's figure. Their timing is the kit's.

The tile takes its supply straight from the bumps over it and is one level,
so the drop limit is not shared with another level, and flat timing across a
hierarchy does not apply.

RTL freeze
----------

The RTL was frozen at commit ``b2c490f``. The changes made to it after the
review are listed with their failing cases in the Design review of bfs_tile,
section Changes after the review. After the freeze it changed once, for the
crossbar lock-outs X10 and X11 that the review of the reservation step found
(commit ``77310c2``, section Review of the crossbar reservation). Commit
``d042574`` moved an assertion and left the netlist unchanged. Release 1.0
is built from the RTL of ``d042574``.

The outline is fixed at 250 x 300 um (die area 75,000 um2) from the frozen
netlist, which fills the core to 57.2% at the floorplan (42,107 um2 of cells
and macros over a core of 73,665 um2, as ``make check_floorplan`` reports
it), and the netlist of release 1.0 fills it to 57.2% as well (42,128 um2,
CI at ``d042574``). The limits hold the die area to 75,000 um2 as a goal. The next legal outline, 300 x 300 um, would run at about 48.5%, as
measured with the first four-walker netlist, well under the floorplan
check's band of 56 +/- 2%. An outline of 250 x 350 um breaks the 1.2 aspect
limit.

After the freeze you change the RTL only for a reason that a report, a review
or a failing test gives, and you name that reason in the commit message.
