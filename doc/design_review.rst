Design review of bfs_tile
=========================

The plan was reviewed before any design work, by reviewers who had no part
in it and read only the statement of work and the plan. They worked concrete
cases through it and reported only faults that they could show. The plan was
fixed for every finding of the reviews. A second pass over the plan as first
written added the cases T1 to T5. Faults found later, by the protocol model
and during implementation, are listed in the last two tables.

A run named ``test=NAME`` is a run of the top-level testbench with that
plusarg. ``make model`` runs the protocol models and their broken copies.
``make xbar-latency``, ``make xbar-fairness``, ``make reset-x-check`` and
``make bench-deep`` are simulations outside the testbench's runs. ``make bench-deep`` takes about
20 s, too long for the bench's time budget.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dense level puts frontier in almost every state word. Scanning all
       words at level start makes more masks than the dispatcher holds, and a
       dropped mask loses vertices already marked expanded, while a stalled
       scan backs up the queue, the crossbar and the walkers into a deadlock.
     - high
     - A bank scans one word at a time through the level, only with a mask
       credit and only into a slot no visit uses, and reports its last word.
     - ``test=dense``, ``make model``
   * - R2
     - A degree-64 list is one legal 16-beat burst, but a walker issues only
       with room for the whole burst in a 6-beat buffer, so level 0 never
       ends. Capping bursts at the buffer size gives 0.60 visits per cycle.
     - high
     - Every burst is at most 2 beats and never crosses 4 KB. The buffer
       holds 8 beats.
     - ``test=workload`` (visit rate), ``test=errors`` (lists and offset
       pairs that straddle 4 KB, with the memory model failing any burst that
       crosses one)
   * - R3
     - 8-entry input buffers with one-pass round-robin allocation saturate
       near 0.73 visits per cycle per walker, under the 0.75 target.
     - high
     - 16-entry input buffers, iSLIP pointers that move only on an accepted
       grant. This still fell short in the RTL and was extended by L1.
     - the run record Crossbar saturation, ``test=workload``
       (``FIGURE visit_rate``)
   * - R4
     - Allocation and the switch in one cycle need about 22 gate levels
       (640 ps) against 482 ps of logic at the slow corner.
     - high
     - Grants are registered at edge 2, the switch loads the output register
       at edge 3, which writes the queue at edge 4.
     - ``make xbar-latency`` (four cycles from walker to queue for every
       source and output), the run record First placement (crossbar paths
       met at the slow corner, closest +17.6 ps)
   * - R5
     - One bank has closed level 2 and another has not. A remote level-3
       visit to the first bank takes its depth from the tile's level counter
       (3 instead of 4) and the wrong parity.
     - high
     - Each bank keeps its own level count, advanced when it closes, and
       gives depths from it.
     - ``test=congested``, ``make model``
   * - R6
     - After an odd number of requests both toggles are 1. A ring reset alone
       makes the core execute a write of zeros, and a core reset alone
       replays the last request.
     - high
     - The handshake flops on each side take both resets, synchronized into
       their own domain, and a side leaving reset takes the other's toggle as
       seen.
     - ``test=reset_ring``, ``test=reset_core``
   * - R7
     - A handshake output is still high in the cycle that the synchronized
       reset asserts, so a flit or an AR transfer is lost, and beats of reads
       outstanding at reset return to no walker.
     - high
     - Handshake outputs close from the synchronizer's asserted state, the
       host halts and waits for no reads outstanding before a core reset, and
       a beat with no read outstanding is dropped and flagged.
     - ``test=reset_core``
   * - R8
     - At 0.14 beats a visit, W = 10 needs 1.06 beats per cycle and W = 9
       needs 0.96, yet a rule on cell count alone picks 10 if a walker
       synthesizes small.
     - medium
     - W is the largest value up to 8 that comes nearest 80,000 placed cells.
       If W = 8 falls short, the planned size is corrected.
     - the run record First synthesis and the walker count (W = 4)
   * - R9
     - About 2,000 macro inputs with 55 ps of derated hold need about 10,000
       hold buffers, plus about 1,000 clock buffers, so 80,500 synthesized
       cells place at about 92,000.
     - medium
     - The cell budget includes that allowance when W is set, and rows along
       the macro pin edges are kept clear for the buffers.
     - the run record First routed layout (78,642 placed cells after the
       clock tree and hold repair, of which 2,715 hold cells)

Smaller changes
---------------

These were shown by reasoning during the review and fixed in the plan at the
same time.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A registered ready lets the sender repeat a transfer.
     - medium
     - Every port input meets a register after at most its handshake's logic.
     - port rules in every testbench run, port budgets in the run record
       First placement (``func`` mode)
   * - C2
     - A ring packet that reaches a node still working on a request is lost.
     - medium
     - The node holds one request and passes a later packet on with busy
       set, and the host retries it.
     - the ring host's retries in every testbench run, ``test=reset_ring``
   * - C3
     - A tile started later over the ring drops its neighbours' first visits.
     - medium
     - The ingress accepts nothing until its search has started and the state
       clear has finished.
     - ``test=reset_core`` (last search, root in another tile)
   * - C4
     - A depth overflow inside a level stops the tile while others wait on it.
     - medium
     - Replaced by T2.
     - ``make bench-deep``
   * - C5
     - One March address sequence cannot cover three macro sizes at once.
     - medium
     - Each macro size runs its own address sequence.
     - ``test=mbist`` without a fault, with a fault in one macro and with a
       fault in every macro
   * - C6
     - Rows under 14 um beside a macro get no taps from the stock tap step.
     - low
     - Such rows get taps by script or are blocked.
     - the taps check of the early sign-off run (run record First
       placement)
   * - C7
     - A die side that is not a multiple of the bump pitch leaves partial
       bumps.
     - low
     - Die sides are multiples of 50 um.
     - ``make check_bumps``

Suspected and not shown
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Action
     - Covered by
   * - N1
     - A rough 80 mW (about 1.1 W/mm2) scales to 1.8 to 2% of static IR
       drop against the 2.4% allowed at the workload's power.
     - not shown
     - None yet, because no drop was shown. It is watched from the first
       placement.
     - the run record First sign-off run showed 5.1% on VDD and 5.3% on VSS
       at 243 mW, worst at the channel regfiles, with the macros at the kit's
       placeholder power (165 mW). With the specification's macro figures,
       counted once, the run record Macro power counted once reads 1.07% and
       1.03% at 78.2 mW on the same layout; closed
   * - N2
     - The SLVT share can pass 25% if the crossbar closes timing by threshold
       voltage alone.
     - not shown
     - None yet. It is watched from the first placement.
     - ``make check_vt_share``, the run record First placement (10%)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A visit left in the network by an aborted search has parity 0 and is
       accepted in level 0 of the next search.
     - high
     - Every flit carries a search tag, each search gets a new tag, stale
       tags are discarded and flagged, and a halted tile discards every flit.
     - ``test=restart``, ``test=errors``, ``make model``
   * - T2
     - A tile whose depth overflows stops while the other tiles still need
       its marker, so all of them hang.
     - high
     - The tile sets the sticky flag, leaves the vertex unvisited and keeps
       running. The next level expands nothing and the search ends everywhere.
     - ``make bench-deep`` (depth overflow on a path of 4,095 levels)
   * - T3
     - A core reset shorter than a ring cycle makes a false ring request.
     - high
     - Each side of the handshake stays cleared until it sees the other side
       cleared through a synchronizer.
     - ``test=reset_core`` (four-cycle reset after an odd number of requests)
   * - T4
     - The assertion of an asynchronous reset reaches live neighbours through
       the handshake outputs.
     - high
     - Assertion is synchronized too. A port-enable flop gates the handshake
       outputs, falling a cycle before the logic resets and rising a cycle
       after it leaves reset.
     - ``test=reset_core`` with the port rules, ``make reset-x-check``
   * - T5
     - Paths between the core and ring domains are never timed in scan
       capture.
     - medium
     - A ``capture`` mode (``scan_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0 on
       ``scan_clk``) is constrained and closed for setup and hold at both
       corners.
     - the run records First sign-off run and Sign-off with the
       specification's macro power (``capture`` setup +1,591 ps at SS, hold
       +1.7 ps at FF, with extracted parasitics)

Found by the protocol model
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The network holds the egress back, so one walker's level-L marker waits
       in the crossbar. The banks close level L, another walker ends level
       L+1, and the egress, which counts markers without their source, sends
       its marker with the parity of L+1. The other tiles discard it and never
       close level L.
     - high
     - The tile barrier also waits until the egress has counted every walker
       marker of the level. Fixed in the RTL in commit ``c2a91f8``.
     - ``make model``, and the third search of ``test=search``, which holds
       the network's egress ready low for 1,500 cycles from the tile's level-6
       marker, across a level with 21 remote visits and one with a single
       visit, while the network model sends its own markers without waiting.
       With the barrier's egress condition removed from a copy of the RTL,
       the run fails (``egress: flit ... has parity 0 in level 7``).

Changes after the review
------------------------

These faults were found during implementation and fixed in the RTL before
the freeze. L1 changes the architecture of the crossbar. The others change
one unit each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With one pass of iSLIP and 16-entry buffers the crossbar RTL accepted
       0.73 visits per cycle per input under uniform bank traffic at W = 8
       with nine inputs, under the 0.75 required. The cycle model, with the
       walkers alone, had given 0.778.
     - high
     - A second allocator in the same cycle reserves inputs and outputs for
       the following cycle, using only lists that hold at least two entries
       and outputs with at least two credits, so a reservation never needs
       checking again. The normal allocator fills what stays free (commit
       ``2a959a6``). The RTL then accepts 0.82 per input at W = 8 and 0.996
       at W = 4.
     - the run record Crossbar saturation, ``test=workload`` (visit rate
       0.973 at W = 4, 0.938 after the fix of X10 and X11), ``make
       xbar-latency``, and the review below
   * - L2
     - A readback of a vertex whose record was never written decodes
       whatever the SRAM holds. It can set ECC_CORRECTED or
       ECC_UNCORRECTABLE, and it returns unknown data in four-state
       simulation, where the testbench found it.
     - medium
     - A vertex in state 0 reads back as zeros with no ECC flag (commit
       ``e5d016e``). The interface specification says so.
     - the readbacks of ``test=search``, ``test=congested`` and
       ``test=heavy``, which read unvisited vertices after the error flags
       are judged
   * - L3
     - Synthesis built the scan bypass of the reset synchronizer as an OA222
       whose consensus term reads the raw reset again. In the netlist
       structure the raw reset then reaches about 2,500 registers past a
       held ``scan_mode``, which the reset crossing check of sign-off
       reports.
     - medium
     - The bypass selects are instantiated kit cells (``AO22x1`` and
       ``INVx1``), commit ``79ffcd8``.
     - every testbench run, which resets through the new selects, and the
       reset crossing check in the run record First sign-off run
   * - L4
     - Placement missed by 42.7 ps on the walker path from the rebased offset
       through the 35-bit neighbour-base add into ``issue_beat``.
     - medium
     - The sum is registered a cycle before the list handoff, which costs
       one cycle per vertex (commit ``b2c490f``). The visit rate went from
       0.975 to 0.973.
     - every testbench run, ``test=workload``, and the routed timing of the
       frozen netlist in the run records First routed layout and First
       sign-off run

Review of the crossbar reservation
----------------------------------

Because L1 changes the architecture of the crossbar, it was reviewed like the
plan. The review read only the statement of work, the plan's sections Visit
path and Level protocol, the interface specification's section Latency and
throughput and row L1, and worked thirteen concrete cases through them cycle
by cycle. Cases that it could not settle from the documents, and the two
faults that it found, were then traced in the RTL and run in a unit
simulation of the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 5 45 20

   * - ID
     - Case
     - Outcome
   * - X1
     - Two inputs send one visit each to one output.
     - holds
   * - X2
     - One input sends visits to two outputs.
     - holds
   * - X3
     - A full 16-entry input buffer holds its walker off.
     - holds in the RTL; the plan now says when a slot is freed
   * - X4
     - An output holds 0, 1 or 2 credits while a reservation is made.
     - holds; a credit count never goes below zero
   * - X5
     - A reservation counts the two entries after the grants already made.
     - holds in the RTL; the plan now says so
   * - X6
     - A walker's marker and its visits to one output, reserved and normal
       transfers mixed.
     - holds; every transfer takes the oldest entry of its list
   * - X7
     - A marker to all nine outputs.
     - holds in the RTL, as nine entries; the plan now says so
   * - X8
     - The egress output under a reservation.
     - holds in the RTL, with 8 credits; the plan now says so
   * - X9
     - A core reset while a reservation is held.
     - holds in the RTL; every reservation flag is reset
   * - X10
     - An output stays reserved while a source with one visit waits for it.
     - fault, fixed (below)
   * - X11
     - An input stays reserved while one of its other lists waits for an
       idle output.
     - fault, fixed (below)
   * - X12
     - Latency without contention.
     - holds; a lone visit is never reserved and takes four cycles
   * - X13
     - Throughput figures of the run record Crossbar saturation.
     - consistent; measured again after the fix (below)

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X10
     - A source keeps two or more entries queued for one output and feeds it
       a visit every cycle. The output is then reserved for that source in
       every cycle, a reserved output takes no normal request, and a source
       with a single visit for it is never eligible for a reservation. The
       single visit waits for as long as the other source's traffic lasts,
       and so does that source's level marker and the bank's level close. In
       a unit simulation the visit was still waiting after 2,000 cycles, with
       the output reserved in 1,989 of them.
     - high
     - An output makes no reservation in a cycle in which its current
       reservation holds off a normal request.
     - ``make xbar-fairness``, the assertion in ``xbar_output``, every
       testbench run
   * - X11
     - A source reserved for one output in every cycle makes no normal
       request, so its single visit for another, idle output waits for as
       long as the first list stays crowded.
     - high
     - An input asks for no reservation while one of its lists waits behind a
       reservation, its own or its output's. The waiting pair is then free
       of reservations at most two cycles later.
     - ``make xbar-fairness``, every testbench run

Review of the sensor channel
----------------------------

Release 1.2 adds a channel that takes the sensor's wires from the keep-out
to the east edge (Plan of bfs_tile, section Floorplan). The first draft of
the plan put the channel on M4, 64 tracks wide. Concrete cases worked
through that draft showed the four faults below, and the plan was changed
for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grid joins every M2 rail to each M5 strap of its net by a via
       stack with M3 and M4 pads. A band of 64 M4 tracks (3.07 um) east of
       the keep-out crosses about 11 rails, each with an M4 pad every
       2.7 um, so the band is never empty. Taking the pads out would leave
       about ten rows, 71 um long, without supply.
     - high
     - The channel moves to M6, into the 4.728 um gap between two M6 strap
       pairs, where the grid has no shape. A landing at the east side of
       the keep-out is opened on M5 and M6 so that the wires climb from M4.
       Its three M5 straps are cut and stay joined to the M6 pairs north
       and south of it.
     - ``make check_channel``, whose failing case is the layout of release
       1.1, and the grid, LVS and drop checks of the ``bfs_tile-channel``
       sign-off run
   * - S2
     - Clock routing starts at M4. A flop whose clock pin lies 1.5 um inside
       an M4 band can be reached neither on M4 nor through a via stack with
       an M4 pad, and M3 lies below the clock layers, so the incremental
       route leaves the net open. Rerouted clock nets also move arrivals,
       where hold at FF had about 2 ps of margin in release 1.1.
     - high
     - On M6 every pin under the channel keeps M1 to M5. Every clock net
       that loses wires is timed again at both corners. No cell may be
       added, so a violation that only a cell can fix means the change is
       no longer metal-only, and its run record says so.
     - the router's violation and open-net counts of ``make
       sensor-channel``, setup at SS and hold at FF in the
       ``bfs_tile-channel`` sign-off run, and the rerouted clock nets listed
       in the run record of release 1.2
   * - S3
     - The router of the chip keeps the centre of a wire half its width
       plus the spacing rule from an obstruction edge, and an obstruction is
       a wide shape (0.072 um). An opening exactly 64 pitches wide then
       holds 61 or 62 usable tracks, depending on the offset (62 or 63 with
       the minimum spacing), fewer than the 64 offered.
     - low
     - The opening is 68 pitches (4.352 um), which holds 66 tracks on the
       tile's grid and 65 at the worst offset. The abstract check counts
       the usable tracks with the spacing rule and requires 64.
     - ``make views-check-lef``, whose failing case is an abstract with an
       opening exactly 64 pitches wide
   * - S4
     - The sensor's wires cross the east edge on one layer in one band,
       12.3 um south of the lowest network pin. If the outline of the
       network router covers that height and blocks the layer, the sensor
       can be neither wired nor powered, and the tile's own sign-off cannot
       see it.
     - medium
     - The integration notes give the layer and band (M6, y 197.816 to
       202.168 um at x = 250 um) that the chip's floorplan must keep open
       beside the east edge, as a condition of integration.
     - the Integration notes for bfs_tile, section Sensor keep-out, and
       ``make views-check-lef``

Review of the core clock tree
-----------------------------

Release 2.0 replaces the core clock tree with a designed one (Plan of
bfs_tile, section Core clock tree). The first draft of that plan took each
branch straight to the clock gates and gave the trunk a double-width rule.
The review read the specification and the draft and, as the plan's review
did, reported only faults that it could show with concrete cases. It
recomputed the draft's budget from the platform's layer RC, the Liberty
tables and the technology LEF. It showed the four faults C1 to C4, and the
plan was changed for each. It found no fault in the sensor channel, the
straps beside the wider trunk wires, congestion beside the crossbar, clock
power or the test modes. C5 to C7 were found during implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The draft gave the trunk 0.064 um wires at 0.064 um spacing. Only
       the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um are legal on M6
       and M7, and any wire wider than 0.033 um needs 0.072 um spacing, so
       every trunk wire would break the design rules.
     - high
     - The trunk rule is 0.16 um wide with 0.072 um spacing, which also
       cuts the trunk's resistance to about a fifth of the default wire's.
     - the router's violation count and sign-off's drc and routing checks
       on release 2.0's layout (run record of release 2.0)
   * - C2
     - The draft went from each branch straight to the clock gates. The
       north band holds about 72% of the cells, so about 70 gate and buffer
       inputs, about 150 fF with their wire, hang on its branch, more than
       a ``BUFx24`` drives within the 60 ps slew limit. With the missing
       level added and the Liberty delays taken at the real loads, the
       far-corner path came to about 414 ps with LVT cells and 356 ps with
       SLVT on every stage, on default-width wire, against 350 ps.
     - high
     - A fan-out level between each branch and its sinks, 0.16 um wire on
       the trunk, and SLVT cells on the root, branch and fan-out buffers.
       Each stage is confirmed from the Liberty at its real load for the
       far-corner path and a north-band path before layout, and if either
       does not close under 350 ps with margin, the structure changes and
       not the target.
     - the budget (Plan of bfs_tile, section Core clock tree), the stage
       report of ``scripts/clock_tree_report.tcl`` at both corners (``make
       clock-tree-report``), and sign-off's figure
       ``clock_arrival_core_clk_func_SS_ns`` against its goal in
       ``signoff/bfs_tile_clock.toml``
   * - C3
     - A memory's clock buffer hung below a register leaf net delays the
       memory clock by about 16 ps at FF and 28 ps at SS. Hold at each of
       the 2,000 driven memory inputs rises from about 55 to 71 ps, which
       takes about 2,900 more hold cells in rows kept for 10,000, and the
       memory read paths lose 28 ps of setup. A nearest leaf taken from
       another group of registers could also put the memory behind that
       group's clock gate.
     - medium
     - Each memory's buffer is driven from the net one level above the
       nearest ungated register leaf, so that it stands in for a leaf
       buffer.
     - the driver of the memory clock buffers in ``flow/clock_tree.tcl``,
       the hold cell count and the memory paths in the run record of
       release 2.0, and sign-off's rtl check of the routed netlist (its
       clocks item proves every register's clock and edge), and ``make
       equiv-final`` (the routed netlist against the placed one, register
       by register, after the placed one against the RTL)
   * - C4
     - A chip whose clock tree is balanced to release 1.2's 478 ps and
       that takes only release 2.0's new views delivers the clock early to
       the tile's registers, by 128 ps at the 350 ps target and by
       151 ps at release 2.0's measured 327.9 ps. The AXI
       inputs (330 ps budget) and network inputs (270 ps) lose that much
       setup at SS, and the outputs that much hold.
     - medium
     - The integration notes state that you must rebalance your clock taps
       to release 2.0's clock tree paths in the Liberty view, and give
       those figures.
     - the Integration notes for bfs_tile, sections Clocks and Port
       budgets, and the check of the Liberty view against flat timing
       (``make views-check``)
   * - C5
     - The tree builder balances each net that it is given alone, so the
       trees below fan-out buffers that need few levels ended up to 114 ps
       before the others (clock tree stage of the layout at ``9473d51``,
       trees ending 373.8 to 488.2 ps on the estimate). The clock gate of a walker read slot clocks 160
       data registers that follow their read data pins along the whole
       north edge, so the tree behind it spans the die.
     - high
     - Balance buffers go between a fan-out buffer and its tree where that
       tree ends early. Every clock gate is copied until each copy drives
       at most 10 registers within 15 um, split in two dimensions, and
       stands at the centre of its registers with no tree behind it.
     - for the balance, the stage report of ``make clock-tree-report`` and
       sign-off's port skew; for the copies, sign-off's clock slew, its
       equiv and rtl checks, and ``make equiv-final``, whose second step
       pairs every register of the routed netlist with the placed one's and
       takes each copy of a clock gate as its original.
   * - C6
     - Sign-off's parasitics of the first routed layout gave the 0.16 um
       spine 4,205 ohm for about 300 um, the resistance of the default
       width, where the router's extraction and the flow's estimate took a
       fifth. The flow's last hold repair saw too little skew, and sign-off
       found hold 37.1 ps short at FF.
     - high
     - The ECO stage times the trunk at sign-off's resistance and
       capacitance per micron. Whether the wide wire's resistance or
       sign-off's is the true one was not settled (signoff/pending).
     - sign-off's slack on release 2.0's layout (run record of release
       2.0)
   * - C7
     - The scan clock reaches the core clock mux (an OA222 cell) at two
       pins, its select term and its consensus term. The tree builder gave
       each pin a leaf of its own, a ``BUFx4`` and a ``BUFx12f``, 20 ps
       apart at SS. A port's input delay counts from a register's clock, and
       such a path has no common clock path to credit: in shift and capture
       its launch took the early leaf and its capture the late one, and the
       release run missed hold by 4.0 ps at FF on 6 ends from
       ``axi_arready``. The flow's hold repair stopped there, to keep its
       setup margin.
     - medium
     - The ECO stage moves the mux's scan clock pins onto the stronger
       leaf's net and removes the leaf buffer left without loads (the
       design's only such cell; the ring clock mux had both pins on one
       net already).
     - sign-off's slack in shift and capture at FF, and the ECO log's lines
       ``moved from`` (run record of release 2.0, section Hold in shift and
       capture)

Surviving mutants
-----------------

Sign-off's release draw left five survivors (run record Release 1.0 sign-off).
With the testbench of this revision, sign-off's mutant check also catches 96,
in ``test=congested``. It catches 28 of the 30 mutants over all modules and 18
of the 20 in control logic, and 12, 20, 90 and 103 survive. Sign-off builds
each mutant into a flattened netlist without the RTL's assertions and runs the
testbench on it. That netlist keeps the instance names of the macros and
clock-gate cells but no name of an RTL signal, and sign-off's bench rules keep
the testbench out of ``dut`` in any case. A mutant therefore counts as caught
only when the tile's pins show it, and the two that an assertion catches in
the RTL still survive there.

Mutant 96 inverts the tail match that links a new entry into walker 2's egress
list in its crossbar input, for entry 7. A remote visit appended while entry 7
is the list's tail is then never linked, and one appended behind any other
tail overwrites the link of entry 7. Entries are taken lowest first, so entry
7 holds a visit only while eight or more wait in that input. In
``test=workload`` that input fills to 16 entries, but every visit is local. In
the runs with remote visits the egress drained fast enough that the input held
at most eight entries, and entry 7 was in use at a remote append only once
(``test=congested``), without effect. ``test=congested`` now holds the egress
for 1,000 cycles through a level with 252 remote visits, which fills walker
2's input to all 16 entries. On the mutant, built as sign-off builds it from
the release draw, ``test=congested`` fails with 18 errors, the first an
unexpected egress visit at 14,183 ns. On the clean RTL the run passes in about
2 s (1.8 s to 2.4 s in three runs of the testbench), and all 12 runs take 26 s
to 32 s of the 40 s budget.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30

   * - Mutant
     - Change
     - Why the testbench's pins cannot show it
   * - 12
     - A vertex bit of the bank field inverted in one crossbar output, in the
       visits that walker 3 sends to bank 3.
     - Bank 3 stores the bit in its queue, but a bank reads only the index
       bits (10 to 0) of a queued vertex, with the parent, source, parity and
       marker bits. No input changes a pin. The assertion in ``bfs_tile``
       that a visit in bank queue b names a vertex of bank b fails on it in
       ``test=search``.
   * - 20
     - The clock of one egress entry's clock gate inverted.
     - The entry then captures the same value half a cycle early, and no
       read falls in that half cycle. It is a timing hazard, not a logic one.
   * - 90
     - A bank's slot-free term stuck at functional.
     - It matters only while the memory BIST runs with traffic queued, which
       the specification forbids, and no legal input reaches it.
   * - 103
     - One output arbiter that never advances, so bank 5's output always
       serves the lowest-numbered waiting source.
     - The order of waiting sources is free, and the bound of 135 cycles
       holds only for a visit whose list is not empty and whose output holds
       a credit, which the pins do not show. A wait counter added to a copy
       of the RTL with the mutant measured at most 27 cycles at that output
       in ``test=workload`` (37 without the mutant), and under 20 in the
       other runs. The assertion in ``xbar_output`` that an accepted grant
       moves the output on to another requesting source fails on it in
       ``test=workload`` and ``test=heavy``.
