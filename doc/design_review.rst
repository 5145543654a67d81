Design review of bfs_tile
=========================

The plan was reviewed before any design work, by reviewers who had no part
in it and read only the statement of work and the plan. They worked concrete
cases through it and reported only faults that they could show. The plan was
fixed for every finding below. A second pass over the plan as first written
added the cases T1 to T5.

A run named ``test=NAME`` is a run of the top-level testbench with that
plusarg. ``make model`` runs the protocol models and their broken copies.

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
       grant.
     - the run record Crossbar saturation (0.778), ``test=workload``
       (``FIGURE visit_rate``)
   * - R4
     - Allocation and the switch in one cycle need about 22 gate levels
       (640 ps) against 482 ps of logic at the slow corner.
     - high
     - Grants are registered at edge 2, the switch loads the output register
       at edge 3, which writes the queue at edge 4.
     - open: placed slow-corner timing of the crossbar in a run record, and a
       run that measures four cycles from walker to queue without contention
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
     - open: the first synthesis run record, with cells per walker and the W
       chosen
   * - R9
     - About 2,000 macro inputs with 55 ps of derated hold need about 10,000
       hold buffers, plus about 1,000 clock buffers, so 80,500 synthesized
       cells place at about 92,000.
     - medium
     - The cell budget includes that allowance when W is set, and rows along
       the macro pin edges are kept clear for the buffers.
     - open: the placed-cell count of the first routed pass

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
     - port rules in every testbench run, open: port budgets in the first
       placed timing run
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
     - ``test=deep``
   * - C5
     - One March address sequence cannot cover three macro sizes at once.
     - medium
     - Each macro size runs its own address sequence.
     - ``test=mbist``
   * - C6
     - Rows under 14 um beside a macro get no taps from the stock tap step.
     - low
     - Such rows get taps by script or are blocked.
     - open: a check that every row has taps
   * - C7
     - A die side that is not a multiple of the bump pitch leaves partial
       bumps.
     - low
     - Die sides are multiples of 50 um.
     - open: the floorplan check does not test it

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
     - open: static IR drop of the first placed grid
   * - N2
     - The SLVT share can pass 25% if the crossbar closes timing by threshold
       voltage alone.
     - not shown
     - None yet. It is watched from the first placement.
     - open: the SLVT share in the first placed run record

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
     - ``test=deep``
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
     - ``test=reset_core`` with the port rules
   * - T5
     - Paths between the core and ring domains are never timed in scan
       capture.
     - medium
     - A ``capture`` mode (``scan_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0 on
       ``scan_clk``) is constrained and closed for setup and hold at both
       corners.
     - open: capture-mode setup and hold at both corners in a sign-off run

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
     - The tile barrier also waits until the egress has sent its marker of the
       level.
     - ``make model``, ``test=search`` (second search, egress held back 70%
       of cycles), open: a directed run that holds one walker's egress
       traffic until another walker ends the next level
