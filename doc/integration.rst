Integration notes for bfs_tile
==============================

``bfs_tile`` is delivered as a hard macro of 250 x 300 um. The accelerator
places 64 copies, joins their AXI ports to the memory fabric and their network
ports to the router, chains their register rings, and takes their supply from
the package bumps over each copy. This note tells you what the top level must
provide around each copy and what it must check, because the tile could not
check it alone. The pins, registers and protocols are specified in the
interface specification (Interface of bfs_tile), and the floorplan and budgets
are derived in the plan (Plan of bfs_tile).

Figures from the layout and from sign-off come from release 2.2's layout
and its recording sign-off run in the working build at ``c1378f3`` (run
record "Release 2.2: the memories' clock and the balance overshoot"),
unless a figure names another source. Release 2.2 is a layout of the RTL of
this commit, made with release 2.0's flow on release 2.0's floorplan, pins
and outline, so it has the same designed core clock tree (Plan of
bfs_tile, section Core clock tree). Its ECO stage gives the memory clock
buffers their SLVT flavour and takes four balance buffers out. Release 2.2
is not signed off: its clock tree power of 25.05 mW misses the 12.9 mW
target. The late clock tree path of ``core_clk`` in the slow Liberty view,
383.80 ps, meets the 400 ps target.

Releases 1.0 to 2.0 are built at commit ``cc1d844``. Release 2.2's ports,
pins, pin order, outline and abstract equal release 2.0's (the recording
run's frozen check against release 2.0's DEF, and ``make check_abstract``),
so a top level built for release 2.0 keeps its floorplan and wiring, and
keeps its clock balance only once you have rechecked the tile's clock
latency. The core clock now reaches the registers 341.0 ps after the pin on
average at SS, against 327.9 ps in release 2.0, and the late clock tree path
of the slow Liberty view is 383.80 ps, against 387.2 ps (see Clock latency
at the pins).

Views
-----

``make views`` writes every hand-off view of the tile into one folder,
``build/views/`` unless you set ``VIEWS_DIR``. Everything comes from the
release 2.2 layout's routed database (``build/clock/final.odb``), its
netlist and bump map. The parasitics and the reports come from the last
whole sign-off run of its configuration in ``build/signoff/bfs_tile-clock/``
(``SIGNOFF_DIR``), which extracted that same layout. Each timing session
reads one corner alone. ``make signoff`` writes and checks the views after
its sign-off run. The make rules do not rebuild the layout when you give them
``-o build/clock/final.odb -o build/clock/final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``bfs_tile.gds``
     - copy of ``build/clock/final.gds``, which the flow has
       already merged with the cells' layouts
   * - Abstract
     - ``bfs_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. The M1 to M8 and
       threshold-voltage layers are blocked over the whole die, apart from
       the openings for the sensor (see Sensor keep-out). The M9
       blockage is taken out again, because the supply pins ``VDD`` and
       ``VSS`` are the M9 straps under the bumps
   * - Netlist for LVS
     - ``bfs_tile.lvs.v``
     - ``write_verilog -include_pwr_gnd``, with fill, decap and tap cells
   * - Netlist for simulation
     - ``bfs_tile.v``
     - ``write_verilog`` without fill, decap and tap cells, scan stitched
   * - Timing
     - ``bfs_tile_slow.lib``, ``bfs_tile_fast.lib``
     - ``write_timing_model``, one session per corner (SS at 0.63 V and
       100 C, FF at 0.77 V and 0 C) with the sign-off parasitics of that
       corner and the functional view constraints without
       ``set_driving_cell``
   * - Parasitics
     - ``bfs_tile.SS.spef``, ``bfs_tile.TT.spef``, ``bfs_tile.FF.spef``
     - copies of the sign-off run's extraction at each corner it timed
   * - Constraints
     - ``bfs_tile.MODE.slow.sdc`` and ``bfs_tile.MODE.fast.sdc`` for
       ``func``, ``shift``, ``mbist`` and ``capture``
     - the committed constraints with the port budgets resolved to plain
       delays (see Timing model), in ps and fF
   * - Bump map
     - ``bfs_tile.bumps.csv``
     - one row per bump: net, x and y in um from the die's lower left
       corner, and the layer it lands on (M9)
   * - Sign-off reports
     - ``reports/``
     - copied from the sign-off run by ``scripts/copy_signoff_reports.py``
       (see below)

The abstract keeps every signal pin on its planned edge and layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - north
     - M5
     - ``axi_*``
     - 319
   * - east
     - M4
     - ``net_*``
     - 132
   * - south
     - M5
     - ``ring_*``, ``scan_*``, ``mbist_*`` (``ring_clk``, ``ring_rst_n``
       and ``scan_clk`` among them)
     - 74
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``
     - 2

``VDD`` has 47 and ``VSS`` 48 straps on M9. M1 to M4 and the
threshold-voltage layers are open over the sensor keep-out, where you place
the sensor, M5 and M6 over a landing in the keep-out, and M6 over a channel
from there to the east edge (see Sensor keep-out). M1 to M8 are blocked
everywhere else.

The folder ``reports/`` holds the sign-off run's worst setup and hold paths
for each mode and corner (``timing/MODE.CORNER.setup.rpt`` and
``.hold.rpt``), the slack summary (``slack_summary.csv``), the drop map of
each rail (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) with the
analysis log (``ir/RAIL.log``), the drop figures (``ir_summary.csv``), and
the run's verdict and layout checksums (``signoff_run.txt``). The rule
reads the run folder again whenever its ``report.json`` changes, so it
follows a repeated sign-off run. From the recording sign-off run at
``c1378f3`` (every timing item passed, the clock power goal open):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack SS
     - Hold slack SS
     - Setup slack FF
     - Hold slack FF
   * - ``func``, ``mbist``
     - 3.8 ps
     - 23.8 ps
     - 146.9 ps
     - 3.3 ps
   * - ``shift``, ``capture``
     - 1557.5 ps
     - 23.8 ps
     - 1756.6 ps
     - 3.3 ps

Every mode meets hold. As in release 2.0, the ECO stage drives both scan
clock pins of the core clock mux from one leaf net (Design review of
bfs_tile, C7). The worst static drop is 8.02 mV (1.15%) on ``VDD`` and
8.24 mV (1.18%) on ``VSS``.

Three checks cover the views:

* ``make views-check-lef`` runs ``scripts/check_lef.py``, which fails when
  a signal pin is off its planned edge or layer, a supply pin is missing or
  not on M9 alone, M1 to M8 are not blocked over the die outside the
  openings for the sensor, those openings differ from the keep-out on M1 to
  M4, the landing on M5 and M6 and the channel on M6 (see Sensor keep-out),
  the channel holds fewer than 64 usable M6 tracks counted with the spacing
  rule, or M9 is blocked.
* ``make views-check-sdc`` reads each view SDC in a fresh openroad session
  without the sign-off command's SDC procedure, and compares the worst slack through seven
  ports (``axi_rdata[0]``, ``axi_arvalid``, ``net_in_flit[0]``,
  ``net_out_valid``, ``ring_in_data[0]``, ``ring_out_data[0]``,
  ``mbist_done``), for setup and hold, with the slacks that the committed
  SDC gave in the session that wrote the view (``scripts/check_view_sdc.tcl``).
  It fails on a difference over 0.01 ps, on a port without a slack, and on
  a file that still names that procedure or a reference pin.
* ``make views-check`` runs both and then
  ``scripts/check_views_timing.py`` (see Timing model).

Outline and pins
----------------

The tile routes its signals on M1 to M7 and keeps M8 and M9 for its power
straps. It takes the whole outline on every layer from M1 to M8, apart from
the openings for the sensor (the keep-out on M1 to M4 and, from release 1.2,
the landing on M5 and M6 and the channel on M6, see Sensor keep-out), so
your router must not cross it, and M9 outside its supply straps. Pins are on
M5 on the north and south edges and on M4 on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Count and spacing
   * - north
     - ``axi_*``
     - x 5.0 to 245.0
     - 319, 0.75 um apart
   * - east
     - ``net_*``
     - y 214.5 to 295.0, north of the keep-out
     - 132, 0.61 um apart
   * - south
     - ``ring_*``, ``scan_*``, ``mbist_*``
     - x 84.6 to 103.1, at the mouth of the channel between banks 2 and 3
     - 74, 0.25 um apart
   * - west
     - ``core_clk``, ``core_rst_n``
     - y 232.4 to 236.4
     - 2, 2.0 um apart

The spans are those that ``flow/pins.tcl`` reported for release 2.1's
layout (``make clock-finish`` at ``5977189``), whose floorplan release 2.2
keeps, and the frozen check of the recording run at ``c1378f3`` found no
pin changed from release 2.0. You can
place a copy in any orientation, but the bump pattern depends on it (see
Supply and bumps).

Clocks
------

The tile has three clock pins. The core and ring clocks are asynchronous to
each other, and every path between them inside the tile ends in a
synchronizer or in data held stable behind one. A clock multiplexer at the
root of each domain selects ``scan_clk`` while ``scan_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Pin
     - Location (um)
     - Period
     - Modes
     - Drives
   * - ``core_clk``
     - west, y 233.39, M4
     - 666.67 ps (1.5 GHz)
     - func, mbist
     - everything but the ring node
   * - ``ring_clk``
     - south, x 85.50, M5
     - 10 ns
     - func, mbist
     - the ring node and the BIST result pins
   * - ``scan_clk``
     - south, x 94.48, M5
     - 10 ns
     - shift, capture
     - both domains

The tile was timed with 20 ps of setup and 8 ps of hold uncertainty on every
clock (``constraints/*.sdc``). Each clock must be held low while it is not
selected. ``scan_clk`` stays low in func and mbist, and ``core_clk`` and
``ring_clk`` stay low in shift and capture, because each mode was timed with
the unused clocks held at 0. On the layout, the port-register skew of
``core_clk`` is at most 11.4 ps, against the 33.3 ps allowed, and the clock
slew at most 25.5 ps (recording run at ``c1378f3``, check clocks). The core
clock reaches the registers 341.0 ps after the pin on average at SS and
232.8 ps at FF.

Resets
------

``core_rst_n`` (west, y 235.40 um, M4) and ``ring_rst_n`` (south, x 94.24 um,
M5) are active low and asynchronous. Each enters a synchronizer that
synchronizes assertion and release, so you need not time them to any clock.
Hold each one low for at least four cycles of its own clock, with that clock
running. A port can take part in a transfer up to the third rising edge
after the pin falls and in none from the fourth, and the first transfer after
the reset can take place on the fifth rising edge after the pin rises
(Interface of bfs_tile, section Clocks and resets).

At power-up, use this order:

1. Drive both resets low before or as ``core_clk`` and ``ring_clk`` start,
   with ``scan_mode``, ``scan_en`` and ``scan_clk`` low, and set ``mbist_en``
   to the value you want (see Memory BIST).
2. Keep ``axi_arready``, ``axi_rvalid``, ``net_out_ready`` and
   ``net_in_valid`` low until the fourth rising edge of ``core_clk``, for
   example by holding the memory fabric and the router in reset that long,
   and ignore ``ring_out_valid`` until the fourth rising edge of
   ``ring_clk``. The tile's outputs are undefined until the low reset has
   passed its synchronizer.
3. Release the resets, in either order.
4. Send the first ring request no sooner than eight ring cycles after
   ``core_rst_n`` rises and no sooner than the fifth ring edge after
   ``ring_rst_n`` rises. An earlier request can come back busy, or be taken
   and then dropped.

The two domains can also be reset one at a time.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What goes on
     - Pins while in reset
   * - core alone
     - every core register: configuration, status, errors, the search and
       the BIST result
     - the ring node, which answers a request with the error bit set; the
       memories keep their contents
     - ``axi_arvalid``, ``axi_rready``, ``net_in_ready`` and
       ``net_out_valid`` low; ``mbist_done`` and ``mbist_fail`` fall within
       three ring cycles
   * - ring alone
     - the ring node
     - the search, and every core register
     - ``ring_out_valid`` low and ``ring_in_valid`` ignored, so the ring is
       cut at this tile

Before a core reset, halt the search and wait until STATUS.READS_OUTSTANDING
is 0, because the memory fabric is not reset with the tile. A request that
was crossing between the domains when either reset came is completed or
dropped as a whole, and never executed twice.

Port budgets
------------

The tile's port timing is closed against these outside delays. Each is
measured from the mean clock arrival at the tile's own registers of that
clock, and the constraints take as their reference the register whose
arrival is nearest that mean. The minimum delay is 0 ps for every port, and every input
was timed as driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``axi_*``
     - ``core_clk``
     - 330 ps
     - 330 ps
     - 10 fF
   * - ``net_*``
     - ``core_clk``
     - 270 ps
     - 270 ps
     - 5 fF
   * - ``ring_*``, ``mbist_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - 5 fF
   * - every port in shift and capture
     - ``scan_clk``
     - 4 ns
     - 4 ns
     - 5 fF

The budgets are set in ``signoff/bfs_tile.limits.toml`` and applied in
``constraints/func.sdc`` (``mbist.sdc`` alike) and ``shift.sdc``
(``capture.sdc`` alike). In func and mbist the scan pins are false paths.
Every output comes from a register next to its pin, through at most the
port-enable gating, and every input meets a register next to its pin after at
most its handshake's own logic.

Timing model
------------

Port budgets
~~~~~~~~~~~~

The committed constraints give each port's delay from the mean clock
arrival at the tile's registers. They ask the sign-off command's SDC procedure for a
reference register (``at_mean_arrival``), whose clock pin arrival the timer
adds to each delay. You do not have that procedure, so the view SDC carries
the result as numbers. Each mode and corner has a session in the sign-off
timer (openroad) on the routed netlist with the sign-off parasitics,
propagated clocks and on-chip variation. The session reads the committed
SDC, asks for the reference register, and reads the early and late rising
arrival at its clock pin. The view SDC then has plain delays on the same
clock:

* ``set_input_delay -max`` is the budget plus the late arrival, and
  ``-min`` the budget plus the early arrival.
* ``set_output_delay -max`` is the budget minus the late arrival, and
  ``-min`` the budget minus the early arrival.

This is how the sign-off timer reads a delay with a reference pin. It takes
no common clock path back between the reference register and the path's
own registers. The router's timer reads the same SDC differently for
outputs: it takes the early arrival for ``-max``, the late one for
``-min``, and takes the common path back. In a trial in the router's timer,
the committed SDC gave output slacks 11 to 41 ps apart from plain delays
resolved this way, so judge port timing with the sign-off timer.

The reference registers and their arrivals at the functional mode in the
recording run at ``c1378f3`` are the following (the other modes are listed
in the head of each view SDC).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Early
     - Late
   * - slow
     - ``core_clk``
     - ``u_xbar.g_input[1].u_input.g_entry[13].stored[5]$_DFF_P_``
     - 311.61 ps
     - 370.45 ps
   * - slow
     - ``ring_clk``
     - ``u_ring_node.request_address[0]$_SDFFE_PP0P_``
     - 227.82 ps
     - 265.56 ps
   * - fast
     - ``core_clk``
     - ``u_xbar.g_input[2].u_input.g_entry[8].stored[3]$_DFF_P_``
     - 214.69 ps
     - 250.87 ps
   * - fast
     - ``ring_clk``
     - ``u_ring_node.request_data[5]$_SDFFE_PP0P_``
     - 131.57 ps
     - 152.55 ps

At the slow corner, for example, the AXI inputs get 700.45 ps (330 + 370.45)
for setup and 311.61 ps for hold, and the AXI outputs -40.45 ps and
-311.61 ps. The midpoint of the slow ``core_clk`` pair, 341.03 ps, is the
mean arrival that the recording run reports
(``clock_arrival_core_clk_func_SS_ns``). In release 2.0 the slow pair was
302.01 and 353.79 ps.

Clock latency at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are written from the functional view SDC without
``set_driving_cell``, since a driving cell on the clock port would be added
into every arc. Each clock pin carries its insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, without the
derates: the sign-off timer's arrivals, which carry them, are 5% later and
earlier. With an ideal transition at the pin, ``core_clk`` gives 311.77 ps
early and 383.80 ps late (rise) at the slow corner, and 212.47 and
258.06 ps at the fast corner (views of the recording run at ``c1378f3``).
The late path ends at a memory's clock pin, which the clock reaches after
the registers; the latest register is at 384.7 ps with the timer's derates
(``make clock-tree-report``). The late path at the slow corner meets the
400 ps target of the core clock tree (Plan of bfs_tile, section Core clock
tree). ``make check_clock_targets`` fails on the clock tree power alone, so
that run's ``make signoff`` ended with its view checks failed. Your clock
tree must arrive that much earlier at the tile's clock pins than at the
top's own registers on the same ports.

Release 2.2's core clock tree comes from release 2.0's flow, but it reaches
the registers later. In release 2.0 the Liberty view gave 291.0 ps early and
387.2 ps late at the slow corner (198.9 and 257.8 ps at the fast corner),
and the mean arrival at SS was 327.9 ps, against 341.0 ps now. If your
clock tree was balanced to release 2.0, recheck your core clock taps against
the figures above when you take release 2.2. If you do not, every tile's
registers take the clock about 13 ps later than your own registers at the
slow corner. Paths from the tile to your registers (the AXI and network
outputs) then lose that much setup, and paths from your registers into the
tile lose that much hold. Paths between two tiles, such as the network
links, keep their timing, since both ends move together. The ring clock
tree moved the other way (``ring_clk`` 246.7 ps mean arrival at SS, against
266.8 ps in release 2.0, and 214.68 ps early and 233.62 ps late in the slow
Liberty view), so take the ring and scan clock figures from the new views
too. The setup and hold arcs hold the tile's
derates (0.95 early and 1.05 late, 0.90 and 1.10 on the memories). The
clock-to-output arcs are underated, so apply the design's
``set_timing_derate -cell_delay`` to the tile as to any cell, but no extra
derate for the memories inside it.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views_timing.py`` (``make views-check``) times a small
wrapper that holds the tile as one Liberty cell, and the flat routed netlist
(``build/clock/final.v``) with the sign-off parasitics of the same
corner, both in OpenSTA (``sta``). Both read the functional view SDC with every port
delay at 0 ps from the clock at the port, no uncertainty and no driving
cell. The wrapper keeps the design's derates and drops those on the
memories. For an input the table gives the setup value (period minus slack)
and the hold value (minus the hold slack), and for an output the arrival
after the clock edge at the pin. An arc passes when the two lie within 5 ps
or within 5% of the flat value, whichever is larger.

The table below comes from ``make views`` and ``make views-check``, run by
``make signoff`` in the working build at ``c1378f3`` after the recording
sign-off run, on release 2.2's layout and that run's parasitics. All 20 arcs
pass, the largest difference 4.66 ps (``net_in_flit[0]`` hold at the fast
corner). In the same views ``make views-check-sdc`` passed all eight view
SDCs, ``make views-check-lef`` passed the abstract and ``make
check_abstract`` found it equal to release 2.0's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Flat (ps)
     - Liberty (ps)
     - Difference (ps)
   * - slow
     - ``axi_rdata[0]`` setup
     - -81.48
     - -81.69
     - -0.21
   * - slow
     - ``axi_rdata[0]`` hold
     - 211.27
     - 213.38
     - 2.11
   * - slow
     - ``axi_arvalid`` clock to output, late
     - 592.99
     - 594.59
     - 1.60
   * - slow
     - ``axi_arvalid`` clock to output, early
     - 477.44
     - 477.43
     - -0.01
   * - slow
     - ``net_out_valid`` clock to output, late
     - 634.47
     - 636.51
     - 2.04
   * - slow
     - ``net_out_valid`` clock to output, early
     - 510.42
     - 510.51
     - 0.08
   * - slow
     - ``net_in_flit[0]`` setup
     - -31.55
     - -31.79
     - -0.24
   * - slow
     - ``net_in_flit[0]`` hold
     - 187.13
     - 189.51
     - 2.38
   * - slow
     - ``ring_in_data[0]`` setup
     - 85.02
     - 84.43
     - -0.59
   * - slow
     - ``ring_in_data[0]`` hold
     - 33.45
     - 37.72
     - 4.27
   * - fast
     - ``axi_rdata[0]`` setup
     - -113.17
     - -113.25
     - -0.08
   * - fast
     - ``axi_rdata[0]`` hold
     - 176.51
     - 178.21
     - 1.70
   * - fast
     - ``axi_arvalid`` clock to output, late
     - 381.72
     - 383.84
     - 2.12
   * - fast
     - ``axi_arvalid`` clock to output, early
     - 301.38
     - 301.42
     - 0.04
   * - fast
     - ``net_out_valid`` clock to output, late
     - 404.40
     - 406.71
     - 2.31
   * - fast
     - ``net_out_valid`` clock to output, early
     - 320.99
     - 321.06
     - 0.07
   * - fast
     - ``net_in_flit[0]`` setup
     - -84.92
     - -85.02
     - -0.10
   * - fast
     - ``net_in_flit[0]`` hold
     - 165.34
     - 170.00
     - 4.66
   * - fast
     - ``ring_in_data[0]`` setup
     - 34.93
     - 34.72
     - -0.21
   * - fast
     - ``ring_in_data[0]`` hold
     - 27.03
     - 29.03
     - 2.00

The Liberty asks 1.7 to 4.7 ps more hold than flat timing on every input,
which is on the safe side.

In release 1.0 the late arc of ``net_out_valid`` was 294 ps (slow) and
133 ps (fast) later in the Liberty than in flat timing. The AND gate that
drives ``net_out_valid`` read the port-enable from the ``axi_rready`` port
net, after that port's buffer. A Liberty arc is indexed by the load on its
own pin only, and the timing model took the path through ``axi_rready`` at
that port's largest load. The release 1.0 tables show it: the second arc of
``net_out_valid`` started at 1,012.6 ps (slow, smallest slew and load), where
that of release 1.1, like that of release 1.2, starts at 677.1 ps, and
``axi_rready``'s own arc grew by 318.9 ps from its smallest load (1.26 fF) to
its largest (184.32 fF, its ``max_capacitance``). Flat timing saw the 10 fF of the constraints on
``axi_rready``. Release 1.1 moves that input, and ten address-increment
inputs that read ``axi_araddr`` bits the same way, ahead of the port buffers,
and every output port's net now holds its buffer and the port alone
(``make check_port_nets``). The load that you put on an output therefore
changes the timing of that output only.

Hold inside a copy at the top can still come out a few ps worse than alone,
so keep that margin in the budgets. An earlier run of the check, with the
derates left off the wrapper, failed on every clock-to-output arc by 17 to
32 ps (the underated arcs above), which is how the derate rule above was
found.

Tile number and the ring
------------------------

The tile has no ID straps, and you tie nothing for its number. Its TILE_ID is
bits 5:0 of register TILE (0x04), which the host writes over the ring before
a search, together with SEARCH_TAG in bits 11:8. The ring addresses a tile by
its hop count, so the order in which you chain ``ring_out_*`` of one copy to
``ring_in_*`` of the next sets the ring addresses. The first tile after the
host takes hops 0, the next hops 1, and so on up to 63.

TILE_ID decides which vertices a copy owns (IDs ``TILE_ID*16384`` to
``TILE_ID*16384+16383``), and the network must deliver a visit to the copy
whose TILE_ID equals bits 39:34 of the flit. A visit delivered elsewhere is
dropped and sets ERRORS.MISROUTE. The router's port numbering and the host's
TILE_ID table must therefore agree, while the ring order only tells the host
which hop count reaches which copy.

Supply and bumps
----------------

The tile takes VDD and VSS from 30 package bumps on M9, at a 50 um pitch over
the whole outline, in five columns and six rows. Its supply pins are the M9
straps under them, 1.6 um wide and running the full height, 47 of VDD and 48
of VSS interleaved, each net on a 5.2 um pitch (``bfs_tile.lef`` of the
layout). Every bump
lies over the straps of its own net, which ``make check_bumps`` holds.

.. list-table::
   :header-rows: 1

   * - Bump
     - Centre (um, from the lower left corner)
     - Net
   * - column c = 0 to 4, row r = 0 to 5
     - x = 25 + 50c, y = 25 + 50r
     - VDD where c + r is even (15 bumps), VSS where it is odd (15 bumps)

The bump map is ``build/clock/bumps.csv``, written by ``flow/bumps.tcl``,
and is handed off as ``bfs_tile.bumps.csv`` with the layer of each bump (M9)
added. Mirroring a copy
about its vertical axis keeps the pattern. Mirroring it about its horizontal
axis, or turning it by 180 degrees, swaps the VDD and VSS positions. The tile
is six pitches tall, so copies stacked in one orientation continue one
checkerboard, but it is five pitches wide, so copies side by side in one
orientation do not. Your package bump map must follow each copy's own pattern
and orientation.

.. list-table::
   :header-rows: 1

   * - Supply figure
     - Value
     - Source
   * - supply
     - 0.70 V typical; corners SS 0.63 V 100 C, FF 0.77 V 0 C
     - Plan of bfs_tile, section Power grid; ``flow/settings.tcl``
   * - macro power at full activity
     - 2.5 mW per ``fakeram7_2048x39``, 1.0 mW per ``fakeregfile_64x64``,
       0.8 mW per ``fakeregfile_32x46``; 34.4 mW for the 24 macros
     - the specification, in ``signoff/bfs_tile.limits.toml``
   * - tile power at the workload, TT
     - 93.2 mW, of which 34.7 mW the macros and 25.1 mW the clock tree
     - recording run at ``c1378f3``, check power
   * - static drop inside the tile, workload power
     - 1.15% (8.02 mV) on VDD, 1.18% (8.24 mV) on VSS, against 2.4%
     - recording run at ``c1378f3``, check ir
   * - drop allowed inside the tile
     - 2.4% (16.8 mV) at the workload's power, the specification's 3% at
       1.25 times that power
     - Plan of bfs_tile, section Power grid

Every power and drop figure is an estimate, because the SRAM and register
file macros are uncharacterized and are taken at the specification's figures
above. Sign-off adds those figures to each macro instance, and the memory
views that it reads carry no power of their own, so each macro is counted
once (Plan of bfs_tile, section Power grid). The supply current of one copy is that power over 0.70 V, shared by 15 bumps of
each net. The 2.4% is the tile's share from the bumps in. The package and bump
resistance come on top, and you must keep them within what remains of the
chip's budget.

Sensor keep-out
---------------

The chip's thermal sensor sits in a 25 x 25 um keep-out whose centre is a
third of the way in from the north and east edges: x 154.167 to 179.167 um,
y 187.500 to 212.500 um, 18.74 um above the macro row (``flow/keepout.tcl``
on the layout). The keep-out carries a hard placement blockage and routing
blockages on M1 to M4, and the rows, with their M1 and M2 rails, are cut
around it.

From release 1.2 the wires of the sensor leave the keep-out through a
landing at its east side and a channel on M6 to the east edge (Plan of
bfs_tile, section Floorplan). The abstract opens the three regions below to
you, each on its own layers, and blocks M1 to M8 everywhere else. Boxes are
in the tile's own coordinates, from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Open to you
     - What the tile keeps
   * - keep-out
     - x 154.167 to 179.167, y 187.500 to 212.500
     - cells, M1 to M4 and the threshold-voltage layers
     - signal wires and straps on M5 to M7 and straps on M8 and M9 above
       it, apart from M5 and M6 over the landing
   * - landing, inside the keep-out at its east side
     - x 175.167 to 179.167, y 197.816 to 202.168
     - as the keep-out, and M5, M6, V4 and V5
     - straps and wires on M7 to M9 above it
   * - channel, east of the keep-out
     - x 179.167 to 250.000, y 197.816 to 202.168
     - M6
     - cells, wires and the grid on M1 to M5 below it, and M7 to M9 above
       it

The M6 opening runs without a break from the west edge of the landing to
the east edge. Your wires cross the channel on M6 alone, because the tile
uses M5 under it and M7 over it. Counted from the abstract, with the centre
of a 0.032 um wire kept half its width plus the 0.072 um spacing of wide
metal from each edge of the opening, the channel holds 66 usable tracks on
the tile's own M6 grid (y = 0.016 + 0.064k um, from 197.904 to 202.064 um)
and 65 at the worst offset of another grid. The tile guarantees 64.

The tile assumes that the sensor needs no more than 49 of those tracks: up
to 16 signal wires at minimum width with a free track between neighbours
(32 tracks), one VDD and one VSS wire, each 0.288 um wide and 0.072 um apart
(13 tracks), and two free guard tracks at each edge of the channel (4
tracks). Your sensor's wiring must stay within this. A sensor that needs
more does not fit the channel of this release, so raise it with the
designers of the tile before you integrate it.

As a condition of integration, your floorplan must keep M6 free beside the
east edge of the tile in the band y 197.816 to 202.168 um at x = 250 um,
12.3 um south of the lowest network pin (y 214.5 um). The network router
adjoins that edge, so neither its outline nor its blockages may close M6 in
that band where the sensor's wires leave the tile. Without that band the
sensor can be neither wired nor powered. Move the band with the copy when
you mirror or turn it.

``make check_channel`` fails when the routed layout has a shape of the tile
on M6 in the channel, on M5 or M6 in the landing, or on M1 to M4 in the
keep-out. ``make views-check-lef`` holds the abstract to exactly the
openings above, counts the usable M6 tracks of the channel with the spacing
rule and fails below 64.

Release 1.1 has neither the landing nor the channel. Its abstract opens only
the keep-out, on M1 to M4 and the threshold-voltage layers, so the sensor's
wiring cannot leave the keep-out inside that release. The figures elsewhere
in these notes are those of release 2.2.

Memory BIST
-----------

The BIST runs March C- on all 24 macros at once, each through its own address
range, and destroys their contents.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Location
     - Use
   * - ``mbist_en``
     - in
     - south
     - static; change it only while ``core_rst_n`` is low
   * - ``mbist_done``
     - out
     - south
     - rises when the test ends, sticky until the next core reset
   * - ``mbist_fail``
     - out
     - south
     - rises with ``mbist_done`` if any macro failed

Both outputs come from ring clock flops, so the ring clock must run and the
ring must be out of reset for them to show the result. Run the test as
follows:

1. Hold ``core_rst_n`` low with ``core_clk`` running, and set ``mbist_en``
   high.
2. Release ``core_rst_n``. The test starts at once.
3. Wait for ``mbist_done``. Release 2.2's routed netlist raised the pin
   20,547 core cycles (13.7 us at 1.5 GHz) after both resets were released
   (``make netlist-bist`` in the recording run's ``make signoff`` at
   ``c1378f3``).
4. Read ``mbist_fail``. If it is high, read MBIST_FAIL_LOW (0x18) and
   MBIST_FAIL_HIGH (0x19) over the ring. Bit 3b+k names bank b and macro k
   (0 parent and depth, 1 state, 2 queue).
5. Drive ``core_rst_n`` low, set ``mbist_en`` low and release the reset
   for normal operation. A START while ``mbist_en`` is high is ignored.

Scan
----

Scan is full. Every flop but the eight of the two reset synchronizers is a
scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains
were stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Inverting
     - Notes
   * - 0, 3, 5, 7, 8, 10, 12, 14
     - 1,286 each
     - no
     - core domain only
   * - 1
     - 1,286
     - no
     - the 80 flops of the ring domain at positions 616 to 695
   * - 2, 4, 6, 9, 11, 13, 15
     - 1,287 each
     - yes
     - core domain only
   * - all
     - 20,583
     - 
     - position 0 is next to ``scan_in``

The lengths and parity are those of ``build/clock/scan_chains_parity.csv``
for release 2.2, and the order of every chain is in
``build/clock/scan_chains.csv``. The kit's
scan flop has only an inverted output, so the bit that reaches the flop at
position p has been inverted p times, and a chain inverts as a whole when its
length is odd. ``make scan-shift`` shifted a pattern through all 16 chains
of the routed netlist in 2,871 shift cycles and saw every chain's length
and parity (the recording run's ``make signoff`` at ``c1378f3``).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock
   * - shift
     - 1
     - 1
     - ``scan_clk``, 10 ns
   * - capture
     - 1
     - 0
     - ``scan_clk``, 10 ns

With ``scan_mode`` high, both domains run on ``scan_clk`` and the reset
synchronizers are bypassed, so ``core_rst_n`` and ``ring_rst_n`` act directly
and are timed as scan clock inputs. ``scan_mode`` is static, and every clock
gate takes ``scan_en`` as its test enable.

System rules
------------

The network must deliver to each tile one level-end marker per level, after
every visit of that level addressed to the tile, and may reorder visits
among themselves. It must not reorder a visit past the marker that follows
it. The host gives every tile the same SEARCH_TAG and changes the tag for
each new search. Before a core reset, or a new search after a halt, it halts
every tile and waits until each reports no reads outstanding.

What the top level must check
-----------------------------

The tile's sign-off covers what lies inside its outline. The items below
depend on the chip and are left to you.

.. list-table::
   :header-rows: 1

   * - Item
     - What you must show
   * - port paths
     - your side of every ``axi_*`` and ``net_*`` path takes between 0 ps and
       its budget, measured from the mean clock arrival at the tile's
       registers, so your clock tree must allow for the tile's own insertion
       delay
   * - ring chain
     - every ``ring_out_*`` to ``ring_in_*`` link between copies, and the
       host's ends, meets 4 ns on ``ring_clk`` with the skew of your ring
       clock tree between the copies
   * - scan ports
     - ``scan_in``, ``scan_out``, ``scan_en`` and the reset pins meet 4 ns on
       ``scan_clk`` in shift and capture, with ``scan_en`` reaching all 64
       copies
   * - static pins
     - ``scan_mode`` and ``mbist_en`` are held constant and free of glitches
       in operation, and ``mbist_en`` changes only in core reset
   * - clocks held low
     - ``scan_clk`` is low outside the scan modes, and ``core_clk`` and
       ``ring_clk`` are low in them
   * - resets
     - each reset is low when its clock starts and is held low for four
       cycles of its own clock, with the clock running
   * - tile numbers
     - the router's port numbering matches the TILE_ID that the host writes
       into each copy
   * - supply
     - the package and bump drop stays within what remains after the tile's
       2.4%, and the bump map follows each copy's orientation
   * - sensor
     - the sensor stays inside the keep-out on M1 to M4, its wiring leaves
       through the landing and the channel within the tile's offer, and your
       floorplan keeps M6 free in the channel's band beside the east edge
       (see Sensor keep-out)
   * - DRC and LVS
     - the whole die is checked, because the tile's sign-off DRC ran on 150
       of its 750 windows (recording run at ``c1378f3``, check drc), and the
       macros entered DRC and LVS
       only as their LEF abstracts
