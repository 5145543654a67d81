First synthesis and the walker count
====================================

The integrated RTL was synthesized at commit ``c2a91f8`` for every walker
count from four to eight, to set ``NUM_WALKERS``. The plan takes the largest
count up to eight whose synthesized cells, plus about 11,000 hold and clock
buffers, come nearest 80,000 placed cells. Each run used the committed
synthesis script with only the package copy changed, at the slow corner
against the functional constraints. You can repeat one count with ``make
synth`` after setting ``NUM_WALKERS`` in ``rtl/bfs_pkg.sv``.

Results
-------

Cells include the 24 macros. Area is the synthesis figure in um2, macros
(29,786 um2) included. The slack is the synthesis estimate with placement
wires and an estimated clock tree.

.. list-table::
   :header-rows: 1

   * - Walkers
     - Cells
     - Registers
     - Area
     - Cells plus 11,000
     - SLVT share
     - Estimated slack (ps)
   * - 4
     - 67,948
     - 20,440
     - 40,084
     - 78,948
     - 9.6%
     - -9
   * - 5
     - 74,542
     - 23,223
     - 41,360
     - 85,542
     - 9.9%
     - -17
   * - 6
     - 83,705
     - 25,975
     - 42,807
     - 94,705
     - 11.4%
     - -6
   * - 7
     - 91,619
     - 28,745
     - 44,204
     - 102,619
     - 11.4%
     - -22
   * - 8
     - 104,844
     - 31,480
     - 46,036
     - 115,844
     - 15.5%
     - -23

Four walkers come nearest 80,000 placed cells, so ``NUM_WALKERS`` was set to
4 in commit ``a84c0aa``. A walker with its crossbar input costs 6,600 to
13,200 cells, well above the plan's 6,000, because the crossbar grows with
the square of its inputs and every register is kept under its RTL name for
sign-off. The first placement of the eight-walker netlist had already added
9,600 cells before the clock tree and hold repair, so the 11,000 allowance is
optimistic, and four walkers stay the nearest under a larger one too.

Cells by unit at four and eight walkers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells (4 walkers)
     - Cells (8 walkers)
   * - ``walker``
     - 4 or 8
     - 19,719
     - 40,007
   * - ``xbar``
     - 1
     - 17,085
     - 30,774
   * - ``bank``
     - 8
     - 23,371
     - 25,442
   * - ``frontier_dispatch``
     - 1
     - 2,024
     - 2,279
   * - ``axi_reader``
     - 1
     - 1,247
     - 1,470
   * - ``net_port``
     - 1
     - 1,359
     - 1,375
   * - ``tile_regs``
     - 1
     - 1,187
     - 1,177
   * - ``mbist``
     - 1
     - 388
     - 405
   * - ``ring_node``
     - 1
     - 304
     - 295
   * - ``level_control``
     - 1
     - 208
     - 212
   * - reset synchronizers
     - 2
     - 13
     - 13
   * - top level (inverters and port buffers)
     - 1
     - 1,043
     - 1,395
   * - total
     -
     - 67,948
     - 104,844

Timing
------

The estimate misses the clock by 9 ps at four walkers. The latest path runs
from ``u_core_reset_sync.port_enable_q`` through the port gating to
``axi_arvalid`` against the 330 ps output budget::

   Path from u_core_reset_sync/port_enable_q$_DFF_P_/QN to axi_arvalid: ... slack -19.281
       52.639  DFFHQNx1_ASAP7_75t_SL
       82.282  AO21x2_ASAP7_75t_SL
       97.193  INVx6_ASAP7_75t_SL
      120.763  AND2x4_ASAP7_75t_SL

The enable flop drives four port gates, so a copy of ``port_enable_q`` next
to each interface, or the gate moved into the output register, would close
it. The next path at eight walkers ran from ``u_mbist.active`` (126 loads)
into the state macros' write address, and missed by 15 ps.

Checks at four walkers
----------------------

At four walkers ``make equiv`` proves the netlist equal to the RTL (the
equivalence checker exits with 0 in 25 seconds), and every bench run passes
in sign-off's bench check, with a visit rate of 0.975 per walker. The bench
counts the walkers by the read IDs that it sees.

Not checked
-----------

The interface specification still gives ARID as 0 to 7 and speaks of the
markers of eight walkers. It must follow the new count.
