Integration notes for bfs_tile
==============================

``bfs_tile`` is delivered as a hard macro. The accelerator places 64 copies,
joins their AXI ports to the memory fabric, their network ports to the
router, and their register rings into one chain. This note tells you what the
top level must provide around each copy. The pins, registers and protocols
are specified in the interface specification, and the floorplan and budgets
are derived in the plan.

Views
-----

``make views`` writes the hand-off views from the committed sources into
``build/views/``. The layout itself is ``build/pnr/final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/pnr/final.gds``
     - macros as instances of the kit's abstracts
   * - Abstract
     - ``bfs_tile.lef``
     - pins on their edges, obstructions on M1 to M7
   * - Timing
     - ``bfs_tile_slow.lib``, ``bfs_tile_fast.lib``
     - one file per corner, each written in a session with that corner alone
   * - Netlist
     - ``bfs_tile.v``
     - the routed netlist, scan stitched
   * - Parasitics
     - ``bfs_tile.spef``
     - extracted from the routed layout
   * - Constraints
     - ``bfs_tile.func.sdc``, ``bfs_tile.shift.sdc``, ``bfs_tile.mbist.sdc``, ``bfs_tile.capture.sdc``
     - one file per mode, in ps and fF
   * - Bump map
     - ``bfs_tile.bumps.csv``
     - net, x and y in um, origin at the die's lower left corner

The SRAM views of the kit are typical-only and uncharacterized for power, so
every timing and power figure that rests on them is an estimate.

Outline and placement
---------------------

The die is 250 um wide and 300 um tall. The top level may place a copy in any
orientation that keeps the AXI pins toward the memory fabric. The tile routes
its signals on M1 to M7, so the top level can cross it on M8 and M9 only with
the power mesh, and must leave those layers to the tile's bumps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``axi_*``
   * - east
     - ``net_*``, in the upper part of the edge, north of the keep-out
   * - south
     - ``ring_*``, ``scan_*``, ``mbist_*``
   * - west
     - ``core_clk``, ``core_rst_n``

The chip's thermal sensor sits in a 25 x 25 um keep-out whose centre is a
third of the way in from the north and east edges (x 154.17 to 179.17 um,
y 187.5 to 212.5 um). The tile has no cells and no M1 to M4 routing there.
The sensor's own wiring may use M1 to M4 inside the keep-out and must cross
the tile on M5 to M7 tracks left free by the tile's router, or leave the tile
through the keep-out's edges on M1 to M4.

Power
-----

Supply enters from package bumps on M9 at a 50 um pitch, alternating VDD and
VSS over the whole outline (30 bumps). The tile has no supply pins on its
edges. The static drop inside the tile is held to 2.4% of the supply at the
workload's power, which is the specification's 3% at 1.25 times that power.
The package and bump resistance come on top, and the top level must keep its
own share within what remains of the chip's budget.

Clocks and resets
-----------------

The core clock runs at 1.5 GHz and the ring and scan clocks at 100 MHz. The
three are asynchronous to each other. Each clock enters through a clock
multiplexer that selects ``scan_clk`` while ``scan_mode`` is high. The
timing views give each clock pin's latency, and the top level's clock tree
must allow for it when it times the ports.

Each reset must be held low for at least four cycles of its own clock, with
that clock running. Assertion and release are both synchronized inside the
tile, and every handshake output is low while the logic behind it is in
reset.

Port budgets
------------

The tile's port timing is closed against these outside delays, measured from
the mean clock arrival at the tile's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Load
   * - ``axi_*``
     - 330 ps
     - 330 ps
     - 10 fF
   * - ``net_*``
     - 270 ps
     - 270 ps
     - 5 fF
   * - ``ring_*``, ``mbist_*``
     - 4 ns
     - 4 ns
     - 5 fF
   * - every port in scan shift and capture
     - 4 ns
     - 4 ns
     - 5 fF

Every output comes from a register next to its pin, through at most the
reset gating, and every input meets a register next to its pin.

System rules
------------

The network must deliver to each tile one level-end marker per level, after
every visit of that level addressed to the tile, and may reorder visits
among themselves. It must not reorder a visit past the marker that follows
it. The host gives every tile a TILE_ID equal to its place in the vertex
numbering and the same SEARCH_TAG, and changes the tag for each new search.
Before a core reset or a new search after a halt, it halts every tile and
waits until each reports no reads outstanding. The memory fabric is not
reset with the tiles.

The register ring addresses a tile by its hop count from the host, so the
order of the chain sets the addressing and the tiles need no straps.

Test
----

``mbist_en`` and ``scan_mode`` are static. Change ``mbist_en`` only while
``core_rst_n`` is low. For scan, hold ``scan_mode`` high, shift with
``scan_en`` high on ``scan_clk``, and capture with ``scan_en`` low. Every scan
flop inverts, because the kit's scan flop has only an inverted output, so a
chain inverts when its length is odd. The placement stage writes the chain
order to ``build/pnr/scan_chains.csv`` and each chain's length and parity to
``build/pnr/scan_chains_parity.csv``.
