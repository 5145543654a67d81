First routed layout
===================

The clock tree, routing, ECO and final stages were run on the current
four-walker netlist (20,576 scan flops after the swap), which the placement
stage leaves at WNS -17.9 ps at the slow corner, with::

   make finish views

The whole flow takes 11 to 14 minutes, from the floorplan to the views. The
picture beside this record (``route_first.png``) shows the routed tile
without its supply wires.

.. image:: route_first.png
   :width: 420

Results by stage
----------------

From the clock tree on, every stage times the four modes at the SS and FF
corners in one session, with the port budgets read again from the mean clock
arrival of the built tree. The figures below are the worst of the four modes
on the router's own estimates (placement and global routes) or its extraction
(routed stages). Hold cells are the buffers and HB delay cells that hold
repair added.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Cells
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold cells
   * - Placement
     - 0.5 min
     - 73,441
     - -17.9
     -
     -
     -
     - 0
   * - Clock tree
     - 3.5 min
     - 77,715
     - +1.9
     - +138.1
     - +16.3
     - +5.3
     - 1,790
   * - Global route, repaired
     - 4.5 min
     - 78,366
     - +2.0
     - +152.6
     - +17.4
     - +2.3
     - 2,439
   * - Detailed route
     -
     - 78,366
     - +1.0
     - +159.1
     - +7.5
     - -3.7
     - 2,439
   * - ECO
     - 3.5 min
     - 78,642
     - +0.2
     - +145.7
     - +17.2
     - +5.1
     - 2,715

TNS is 0 in every scene after the ECO. Before it, hold at FF missed at 31
ends by up to 3.7 ps, under the 5 ps that the repair aims for, and the ECO
stage added 276 hold cells. Cells exclude the 11,072 taps, the 150,399 fill
and decap cells and the 24 macros, and include 1,874 clock buffers and 405
port buffers. The cell area is 13,175 um2, and the utilization with the
macros is 59%. The SLVT share is 11.1%. The GDS merge takes 1.5 minutes and
the views half a minute.

.. list-table::
   :header-rows: 1

   * - Routing figure
     - Value
   * - Global route, gcell edges over the adjusted capacity (0.2 on M2 to M7)
     - 1, with free tracks, tightest 104% at (112.9, 290.7) um under the AXI
       pins
   * - Router violations
     - 0 from the sixth iteration on (6,936 after the first), and 0 after
       the ECO
   * - Antenna violations
     - 0 (ASAP7 has no antenna rules, so the check cannot find any)

.. list-table::
   :header-rows: 1

   * - Clock figure (routed, register clock pins)
     - SS
     - FF
   * - ``core_clk`` mean latency
     - 402.7 ps
     - 247.9 ps
   * - ``core_clk`` spread, 5% to 95% of registers
     - 396.5 to 409.0 ps
     - 243.4 to 252.5 ps
   * - ``core_clk`` spread, all registers
     - 390.0 to 445.7 ps
     - 238.7 to 272.2 ps
   * - ``ring_clk`` mean latency and spread
     - 286.7 ps, 2.5 ps
     - 172.4 ps, 2.0 ps

The latest core clock pins are the regfile clocks (up to 43 ps after the
mean at SS). The tree builder reports a skew of 22.6 ps for the core tree
against its bound of 25 ps. The clock gates are reached about 140 ps before
the registers, which is the balance of the gated branches.

Hold buffers
------------

A trial tree on the placement had needed 11,626 hold buffers. That trial
built the tree with no skew bound, held the port budgets at the ideal clock
edge and repaired at the FF corner alone. Its hold misses, counted again by
kind at both corners, were these:

.. list-table::
   :header-rows: 1

   * - Failing hold ends, by start and end
     - Count
   * - Ports to registers
     - 583
   * - Register to scan input of the next flop in a chain
     - 1,054
   * - Registers to macro inputs
     - 181
   * - Register to register, functional
     - 2

Register to register paths were not the cause. There were four:

- The tree builder spends skew on setup unless a bound is given. The core
  registers spread from 265 to 632 ps at SS (derates included). A scan chain links neighbouring
  flops with no logic between them, so every link between two branches of
  different latency missed hold. With a bound of 25 ps and LVT buffers, the
  middle 90% of the registers lie within 7 ps of the mean at SS, and the
  failing chain links fell from 1,054 to 463 (before repair).
- The port budgets count from the mean clock arrival only after the
  constraints are read again with the tree built. Until then an input path
  was compared against a clock 500 ps late (worst -609 ps). Read again, the
  ports missed by 98 ps at worst. That remainder is the 5% derate on either
  side of a 490 ps clock, which no common path takes back for a port, and
  it is paid with hold cells on about 400 AXI and network inputs.
- The macro clock pins were on a tree of their own, and after that hung
  straight on a net of the register tree. There the SRAM clock pins saw a
  slew of 290 ps and a clock 138 ps after the registers that drive them. The
  macros now have a clock buffer each, driven from the net above the nearest
  register leaf, and hold repair after the tree fell from 3,175 to 1,774
  cells.
- Hold repair also kept slack in hand at ends that already met the margin.
  After global routing it added 4,507 buffers for 34 failing ends. With
  ``-hold_missed_only`` it pads only the ends below the margin.

Every change was run through to routing. The table follows the hold cells.

.. list-table::
   :header-rows: 1

   * - Flow
     - After the tree
     - After routing
     - Commit
   * - Trial, no skew bound, FF only
     - 11,626
     - 
     -
   * - Skew bound, LVT tree, macros on the register tree, constraints read
       again, HB cells allowed, margin 2 ps
     - 5,601
     - 9,933
     - ``7f276bb``
   * - As above, port buffers, margin 5 ps, slew and load margins 10%
     - 5,394
     - 9,968
     - ``32b0e35``
   * - As above, only the failing ends padded
     - 3,175
     - 3,834
     -
   * - As above, a clock buffer for each macro
     - 1,774
     - 2,674 with the ECO
     - ``c1454da``
   * - As above, scan enable tree repaired, port buffers kept
     - 1,790
     - 2,715 with the ECO
     - ``b986e13``

The clock muxes take each clock on two pins, and the tree builder gave each
pin its own leaf. Joining the pins on one net was tried, to give launch and
capture a common path. It made shift and capture hold worse (-50 ps at 126
ends after repair), because the tree builder delays the scan clock's branch
to each mux to balance the ring tree against the core tree. The pins were
left as the tree builder drives them.

Sign-off
--------

Each layout below was judged with::

   signoff run signoff/bfs_tile.toml --only slack,electrical,clocks,parasitics

.. list-table::
   :header-rows: 1

   * - Layout
     - slack
     - electrical
     - parasitics
   * - First routed layout, margin 2 ps
     - 4 hold ends at FF, -1.9 ps
     - 9 slew pins at SS, 16 ports without a buffer
     - pass
   * - Margin 5 ps, slew margin 10%, port buffers, macro clock buffers
       (``c1454da``)
     - pass (72 items)
     - 10 slew pins at SS, ``ring_in_valid`` without a buffer
     - pass
   * - Scan enable tree repaired, port buffers kept (``b986e13``)
     - pass (72 items)
     - pass (25 items)
     - pass

The first layout failed these items:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer12549/A 0.3402 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: axi_arvalid, net_in_flit[20], ...
   fail hold/func/FF: -0.001946 ns (at least 0), u_mbist.u_state_sequencer.command[5]$_DFF_P_/QN
        to g_bank[1].u_bank.u_collar.state_q[5]$_DFF_P_/D; 4 of 42513 endpoints miss

Repair on global routes and in the ECO stage now keeps 10% of the slew and
load limits in hand, hold repair works to 5 ps, and the clock tree stage puts
a buffer between every port and the logic behind it. The second layout kept
these:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer1162/A 0.3227 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

All ten pins lie on one net of the ``scan_en`` buffer tree, an ``INVx1``
driving nine inverters over 35 um. Every mode holds ``scan_en`` constant, so
the router times that net with no slew at all and repair passed it by. Repair of
slew and load now lifts that case analysis while it runs. Setup repair after
the tree had taken the buffer off ``ring_in_valid``, so the port buffers are
now kept from repair. An ECO round timed with the sign-off parasitics of the
second layout (``make eco ECO_SPEF=...``) did not see the slew either, for
the same reason, and only added 318 hold cells.

On the last layout sign-off reads these worst slacks, the same in every mode
for hold and in the two functional modes for setup:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +3.3
     - +16.6
   * - TT
     - +101.8
     - +9.7
   * - FF
     - +149.3
     - +1.7

The hold slack at FF is 3.4 ps below the router's own figure (+5.1 ps), so the
5 ps margin is about what the two extractions differ by. The worst slew at
SS has 52 ps in hand.

The clocks check finished on none of the three layouts. Its audit of the
port paths takes about 30 minutes for each mode at SS, two modes at a time.
On the first two layouts it was stopped to make room for the next one. On the
last it had finished the functional and shift modes and was still auditing
the memory test and capture modes after 55 minutes, when the run was stopped.

Not checked
-----------

The clocks check has no result, so clock slew at the register pins and the
port-path window of 30 ps around the mean arrival are judged here only by
the router's figures above. The DRC, LVS, power and drop checks of sign-off were
not run on this layout.

The routed netlist was not simulated here. Hold repair adds buffers and delay
cells on scan chain links, which keep their polarity, but shift through the
routed chains is for the netlist simulation to show. The ECO stage found
checks under the hold margin on this layout and repaired them. It was also
run once on a copy of the routed design with 103 cells on the worst paths
shrunk to their smallest RVT size (WNS -564.8 ps), where one round took setup
to -198.7 ps and routed clean, so a badly broken layout needs more than the
ECO stage.
