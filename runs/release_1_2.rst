Release 1.2: sensor channel
===========================

Release 1.1's abstract opens M1 to M4 over the sensor keep-out but blocks M1
to M8 everywhere around it, so the chip could place the thermal sensor and
not wire it. Release 1.2 is a metal-only ECO on release 1.1's routed
database (``make sensor-channel``, ``flow/sensor_channel.tcl``) that opens a
channel on M6 from a landing at the keep-out's east side to the east edge
(Plan of bfs_tile, section Floorplan, subsection Sensor channel). Releases
1.0 and 1.1 are built as before and stay unchanged.

Release run
-----------

Release 1.2 was signed off in a fresh clone at ``81a1472`` whose build
folder was empty::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It rebuilt release 1.0's layout and ran the port net ECO and the sensor
channel ECO on it, proved release 1.0's synthesized and routed netlists
equal to the RTL (``make equiv equiv-final``), ran the project's own checks
(``make checks``: the scan shift, memory BIST and four-state reset
simulations now on release 1.2's netlist, ``build/sensor-channel/final.v``,
and the port net and channel checks on its layout), and ran the whole
sign-off of ``signoff/bfs_tile_channel.toml`` with the release bars. Its
last line is::

   SIGNOFF PASS bfs_tile-channel: 31 passed; not applicable: antenna, levels, faults

It then wrote the hand-off views from release 1.2's layout and that run's
parasitics and passed ``make views-check``: the abstract, the eight view
SDCs and all 20 Liberty arcs. The whole command took 36 minutes. The clone's
``final.def`` and ``final.odb`` of releases 1.0, 1.1 and 1.2 equal those of
the working build byte for byte, and its record check found every figure
equal to the one that the recording run at ``22cb7db`` wrote. Excerpts of
its reports are in the run record "Release 1.2 report excerpts".

The earlier configurations still run: in the working build at
``ed4dca2``, ``make signoff-1.1 SIGNOFF_JOBS=12`` ran release 1.1's own
checks on its layout and netlist and ended in ``SIGNOFF PASS bfs_tile-eco:
31 passed; not applicable: antenna, levels, faults`` (24 minutes), and
``make signoff-1.0 SIGNOFF_JOBS=12`` ended in ``SIGNOFF PASS bfs_tile: 30
passed; not applicable: frozen, antenna, levels, faults`` (29 minutes).

.. image:: release_1_2_routed.png
   :width: 420

The routed layout of release 1.2 from that clone. The window below shows M5
(magenta) and M6 (cyan) with the supply straps from x 150 to 215 um and y 185
to 215 um: the channel is the band without M6 wires that runs from the
landing at the keep-out's east side to the right edge, with the tile's M5
under it, and the landing (hatched) holds neither M5 nor M6. Both pictures were drawn from the clone's DEF with
``flow/image.tcl`` of ``c467878``, which leaves the routing blockages out of
the window.

.. image:: release_1_2_channel.png
   :width: 560

Shapes found on release 1.1
---------------------------

``make check_channel CHANNEL_CHECK_DIR=build/port-eco`` runs the new
routed-layout check (``scripts/check_channel.py``) on release 1.1's DEF. It
failed with 325 shapes, at ``7f55d49`` on the working build::

   check_channel: channel M6: 310 shapes
   check_channel:   clock 150 (92 vias, 58 wires), e.g. clknet_0_u_net_port__0466_ (184.960 199.872 187.516 199.904); ...
   check_channel:   signal 160 (91 vias, 69 wires), e.g. g_bank[7].u_bank._0783_ (166.528 199.360 188.284 199.392); ...
   check_channel: landing M5: 12 shapes
   check_channel:   power 3 (3 wires), e.g. VDD (178.170 2.544 178.290 299.453); VDD (175.470 2.544 175.590 299.453); VSS (176.820 2.160 176.940 299.183)
   check_channel:   signal 9 (3 vias, 6 wires), e.g. _0922_ (176.208 192.452 176.232 198.108); ...
   check_channel: landing V4: clear
   check_channel: landing V5: 3 shapes
   check_channel:   signal 3 (3 vias), e.g. net4702 VIA56 (177.840 201.856 177.864 201.888); ...
   check_channel: keep-out M1: clear
   ...
   check_channel: FAIL 325 shapes in the sensor channel, landing or keep-out (channel M6 310, landing M5 12, landing V5 3) in build/port-eco/final.def

The keep-out itself was already clear on M1 to M4. M6 over the landing held
48 of the 310 channel shapes, all signal wires and vias. No fill and no cell
was found, since the flow places no metal fill. The same check passes on
release 1.2's layout.

The abstract check (``scripts/check_lef.py``) failed on release 1.1's
abstract, which opens neither the landing nor the channel. On release 1.2's
abstract it counts 66 usable M6 tracks on the tile's grid and 65 at the
worst offset, with the 0.072 um spacing that the technology LEF's table
gives a wide obstruction. To show the bound of 64 at work, one RECT was
added to the M6 obstruction of release 1.2's abstract, which narrows the
opening to exactly 64 pitches (y 197.816 to 201.912 um)::

   awk '{print} /LAYER M6/ && obs {print "     RECT  175.167 201.912 250.0 202.168 ;"} /^ *OBS/ {obs=1}' \
       build/views/bfs_tile.lef > narrow.lef
   python3 scripts/check_lef.py --tech $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef narrow.lef

   check_lef: M6 tracks at spacing 0.072 and 0.072 um (table): 61 at the worst offset, 62 on the tile's grid
   check_lef: M6 tracks at spacing 0.032 and 0.032 um (minimum): 62 at the worst offset, 62 on the tile's grid
   check_lef: obstructions on M6 block 19.1572 um2 of its opening (175.167 201.912 to 250.000 202.168 um)
   check_lef: 61 usable M6 tracks in the channel at the worst offset, under 64
   check_lef: FAIL 2 faults in narrow.lef

The ECO
-------

The stage found the gap between the M6 strap pairs around the keep-out's
centre at y 197.601 to 202.329 um and placed the 68-pitch channel in it at
y 197.816 to 202.168 um, 0.161 um from the nearer strap. It put routing
blockages on M6 over x 175.167 to 250.000 um and on M5 over the landing
(x 175.167 to 179.167 um), cut the three M5 straps there (VDD at x 175.470
and 178.170 um, VSS at x 176.820 um), and took the wires off every net with a
wire or via on M6 in the channel or on M5 or M6 in the landing. Those 77 nets
were routed again, globally and then in detail, with the blockages in
place::

   sensor_channel: 77 nets to route again, 22 of them clock nets
   sensor_channel: 0 router violations
   sensor_channel: 0 wiring faults
   sensor_channel: 0 rerouted nets without a wire
   sensor_channel: 0 cells added, 3 straps cut, 77 nets rerouted

The 22 clock nets are the seven root nets of the network port's clock gates
(``clknet_0_u_net_port__0465_``, ``_0466_`` and ``_0468_`` to ``_0472_``),
the eleven root nets of the crossbar's network input gates
(``clknet_0_u_xbar_g_input_4__u_input__0153_`` to ``_0155_``, ``_0157_``,
``_0161_`` to ``_0164_`` and ``_0166_`` to ``_0168_``), three nets of the
core clock tree (``clknet_6_2_0__2448_``, ``clknet_7_2__f__2448_``,
``clknet_leaf_19__2448_``) and the gated clock ``u_net_port._0471_``. Sign-off's
frozen check counts 92 nets whose wires differ from release 1.1's, since the
detailed router also moves wires of neighbouring nets.

Global-route demand
~~~~~~~~~~~~~~~~~~~

``make channel-congestion`` counts, in each 0.57 um gcell, the nets whose
route guides cover it on a layer, against the tracks that cross the gcell.
The guides before the change are those of release 1.1's routes, read when
the incremental global route starts; those after hold the new global routes
of the 77 nets. The capacity counts every track of the gcell and leaves out
the straps and blockages, and the guides include the pin-access patches, so
a gcell over 100% here is not an overflow of the router. The incremental
global route printed no overflow message and wrote no congestion report.

.. list-table:: Mean and peak use by layer, release 1.1 and 1.2
   :header-rows: 1

   * - Window
     - Layer
     - Mean 1.1
     - Mean 1.2
     - Peak 1.1
     - Peak 1.2
     - Gcells over, 1.1
     - Gcells over, 1.2
   * - east of the keep-out
     - M4
     - 13.4%
     - 14.2%
     - 92.6%
     - 92.6%
     - 0
     - 0
   * - (x 179.2 to 250, y 187.5 to 212.5)
     - M5
     - 4.9%
     - 5.1%
     - 58.9%
     - 67.4%
     - 0
     - 0
   * -
     - M6
     - 9.7%
     - 8.7%
     - 89.8%
     - 123.5%
     - 0
     - 3
   * -
     - M7
     - 5.9%
     - 5.8%
     - 44.9%
     - 56.1%
     - 0
     - 0
   * - the crossbar's cells
     - M4
     - 29.9%
     - 29.9%
     - 101.1%
     - 101.1%
     - 6
     - 5
   * - (x 68.9 to 221.4, y 186.6 to 254.3)
     - M5
     - 11.0%
     - 11.1%
     - 84.2%
     - 84.2%
     - 0
     - 0
   * -
     - M6
     - 24.3%
     - 24.1%
     - 101.1%
     - 123.5%
     - 3
     - 19
   * -
     - M7
     - 14.4%
     - 14.5%
     - 78.6%
     - 78.6%
     - 0
     - 0

M2 and M3 move by 0.1 to 0.2 points in both windows. The rerouted nets move
from M6 in the channel to M4 and M5 beside it, and crowd M6 at the channel's
edges, where the gcells that the band cuts still count their full capacity.
The detailed router completed these routes without a violation.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

Worst slack by mode and corner, in ps. Release 1.1 was rebuilt in the
working build at ``22cb7db`` and timed by ``signoff run
signoff/bfs_tile_eco.toml --only slack,ir,power``, which gave release 1.1's
release figures exactly (setup 0.008715 ns, hold 0.002178 ns, 80.364 mW).
Release 1.2 is the whole sign-off run at ``22cb7db``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, mbist
     - SS
     - 8.7
     - 10.0
     - 17.9
     - 17.9
   * - func, mbist
     - TT
     - 107.2
     - 107.3
     - 11.1
     - 11.1
   * - func, mbist
     - FF
     - 159.5
     - 158.7
     - 2.4
     - 2.4
   * - shift, capture
     - SS
     - 1,607.8
     - 1,607.8
     - 17.9
     - 17.9
   * - shift, capture
     - TT
     - 1,723.0
     - 1,723.0
     - 11.1
     - 11.1
   * - shift, capture
     - FF
     - 1,785.8
     - 1,785.8
     - 2.2
     - 2.2

Hold at FF, the margin that the rerouted clock nets could have taken, stays
at 2.2 ps. Port skew (20.1 ps) and clock slew (27.7 ps, 28.0 ps in release
1.1) stay within their limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power at the workload, TT (estimate)
     - 80.36 mW
     - 80.37 mW
   * - static drop, VDD (estimate)
     - 1.08% (7.59 mV)
     - 1.08% (7.59 mV)
   * - static drop, VSS (estimate)
     - 1.10% (7.69 mV)
     - 1.10% (7.69 mV)
   * - wire length
     - 742,081 um
     - 742,423 um

Both rest on the specification's power for the uncharacterized memory
macros.

Frozen and goals
~~~~~~~~~~~~~~~~

The frozen check compares release 1.2's DEF with release 1.1's::

   pass ports: 0 changes
   pass netlist: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass logic: 0 changes
   pass placement: 0 changes
   pass base_layers: 0 changes
   pass layer/V7: 0 changes
   pass layer/M8: 0 changes
   pass layer/V8: 0 changes
   pass layer/M9: 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 92

Views
~~~~~

``make views`` and ``make views-check`` passed in the working build at
``c7c6104`` and again in the release clone, with the same figures. The abstract opens M1 to M4 over the keep-out, M5 over the
landing and M6 over the landing and the channel, and nothing else changed in
it. All 20 Liberty arcs lie within the bar (5 ps or 5%, whichever is
larger); the largest differences are ``ring_in_data[0]`` hold, +2.70 ps at
SS and +2.00 ps at FF, and ``axi_arvalid`` late, +2.52 ps at SS.

Failed and stopped runs
-----------------------

Four runs failed or were stopped on the way, each in the working build:

- The first run of the ECO stage stopped before any edit. It measured
  congestion with the router's routability check, which refuses a routed
  design (GRT-9044). The stage now writes the route guides before and after
  the change, and ``make channel-congestion`` counts them.
- The second run stopped at the strap cut: ``a VDD via at 243.080 197.360
  lies in the channel``. The test took a via's whole outline, and an M8 to
  M9 via array on the strap pair south of the channel reaches into the band
  on M8 and M9 alone. The stage now tests each via's shapes on M5 and M6
  only. The third run gave the layout of release 1.2.
- The first whole sign-off run of ``bfs_tile-channel`` failed at once,
  ``ERROR rebuilt ... there is no file build/signoff-sources/power_sources.toml``,
  because the bump sources had not been written in the new build folder
  (``make signoff`` writes them first). It was stopped, the file was made,
  and the recording run followed.
- The first window of M5 and M6 drew the routing blockages, and the keep-out's
  M1 to M4 obstruction hid the wiring over it. ``c467878`` leaves the
  blockages out.

``scripts/guide_congestion.py`` was seen to fail on a missing guide file
and on a technology LEF without the routing layers' pitches (exit 1 each).

Not checked
-----------

- Sign-off's DRC ran on 150 of the die's 750 windows, which it draws. Whether
  they include the rerouted area was not read. The router's own rule check
  and sign-off's routing check (technology LEF rules on every net) found no
  violation on the whole die.
- The channel's fitness for the sensor rests on track counts from the
  abstract. No sensor wiring was routed into it.
- The congestion figures above are guide counts, not the router's overflow.
