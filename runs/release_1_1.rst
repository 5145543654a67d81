Release 1.1: port net ECO
=========================

Release 1.0's Liberty view timed the late clock-to-output arc of
``net_out_valid`` 294 ps (SS) and 133 ps (FF) later than flat routed timing.
The gate that drives ``net_out_valid`` read the port-enable from the
``axi_rready`` port net, after that port's buffer, so the view had to carry
``axi_rready``'s load into another pin's arc. Release 1.1 is a metal-only ECO
on release 1.0's routed database that takes every such load off the output
port nets.

Release run
-----------

Release 1.1 was signed off in a fresh clone at ``f277514`` whose build
folder was empty::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It rebuilt release 1.0's layout, byte for byte the one that the release 1.0
run judged (``final.def`` and ``final.odb``), ran the port net ECO on it (its
DEF equal to the working one), proved release 1.0's synthesized and routed
netlists equal to the RTL (``make equiv equiv-final``), ran the
project's own checks, and ran the whole sign-off of
``signoff/bfs_tile_eco.toml`` with the release bars. Its last line is::

   SIGNOFF PASS bfs_tile-eco: 31 passed; not applicable: antenna, levels, faults

.. image:: release_1_1_routed.png
   :width: 420

The picture is the routed layout of release 1.1 from that clone, drawn by
``flow/image.tcl``. Excerpts of the run's reports are in the run record
"Release 1.1 report excerpts".

It then wrote the hand-off views from the ECO's layout and that run's
parasitics and passed ``make views-check``: the abstract, the eight view
SDCs and all 20 Liberty arcs. The whole command took about 2 hours 15 minutes:
about 30 minutes for the layout flow, the ECO and their equivalence proofs,
a few for the own checks, about 70 for the sign-off at twelve jobs, and about
30 for the views and their checks.

The own checks of ``make checks`` simulate the netlist of release 1.0
(``build/pnr/final.v``) for scan shift, the memory BIST and the four-state
reset. The same three passed on the ECO's netlist at ``f277514`` in the
working tree (``make scan-shift netlist-bist netlist-reset-x
ROUTED_NETLIST=build/port-eco/final.v`` with the chain lists of
``build/pnr``), and sign-off's gate simulation and equivalence checks ran on
the ECO's netlist.

Port nets found
---------------

``make check_port_nets PORT_CHECK_DIR=build/pnr`` runs the new check
(``scripts/check_port_nets.tcl``) on release 1.0's final DEF. It failed on 11
of 155 output ports, at ``ab323b3``::

   check_port_nets: FAIL axi_araddr[0] net axi_araddr[0] driven by port_buffer12434/Y has other loads: u_axi_reader._1522_/B1
   ...
   check_port_nets: FAIL axi_rready net axi_rready driven by port_buffer12728/Y has other loads: _3467_/A
   check_port_nets: FAIL 11 of 155 output ports

.. list-table::
   :header-rows: 1

   * - Output port
     - Cell input on the port net
     - Function
   * - ``axi_rready``
     - ``_3467_/A``
     - the AND gate that drives ``net_out_valid`` (port-enable)
   * - ``axi_araddr[0]`` to ``[4]``
     - ``u_axi_reader._1522_/B1`` to ``_1526_/B1``
     - the AXI reader's address increment
   * - ``axi_araddr[22]``, ``[23]``, ``[26]``, ``[29]``, ``[32]``
     - ``u_axi_reader._1418_/A2``, ``_1419_/A2``, ``_1422_/A2``,
       ``_1425_/A2``, ``_1428_/A2``
     - the AXI reader's address increment

Each of these ports' registers also feeds logic inside the tile, and the
flow's port buffering left that logic on the buffered side. The flow has no
step that would have caught it. The same check passes on release 1.1's
layout and runs in ``make checks`` and CI.

The change
----------

``make port-eco`` (``flow/port_eco.tcl``) reads ``build/pnr/final.odb``,
moves each of the 11 inputs to the net on its port buffer's input, destroys
the wires of the 22 touched nets and routes them again incrementally, with
the fill in place. It writes ``build/port-eco``: database, DEF, netlist and
GDS. The stage took 3 minutes on eight threads and the GDS merge one more,
and the router left no violation.

The frozen check of the ECO's configuration (``signoff/bfs_tile_eco.toml``)
compares the ECO's DEF with release 1.0's and holds ports, pin shapes, pin
order, outline, clock tree, logic, placement, base layers (cells and fill)
and the layers V7, M8, V8 and M9. It counted the change as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0 (goals of at most 0)
   * - ``nets_rerouted``
     - 22, the 11 port nets and the 11 nets ahead of their buffers
   * - layers changed
     - M1 to M7 on those nets (the rerouted port nets had used up to M7)

The rebuilt release 1.0 layout in the CI clone at ``54ceea0`` was byte for
byte the one that the release 1.0 run judged (``final.def`` and
``final.odb``), and that clone's ECO DEF equalled the working one.

Timing, power and drop
----------------------

Before is the release 1.0 sign-off run (``526a023``), after is a whole
sign-off run of the ECO's configuration with ``--record`` at ``54ceea0``.
Slacks are the worst of each kind in ps, before / after. Setup and hold
inside the tile are unchanged in every mode and corner. The output slacks
move by up to 61.6 ps in the scan modes (where the worst scan-mode setup
slack rises from 1,546.2 to 1,607.8 ps at SS) and by at most 2.5 ps in func
and mbist. There the worst output setup slack at SS rises from 77.6 ps, on
``net_out_valid``, to 80.1 ps, now on ``axi_arvalid``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func``
     - SS
     - 8.7 / 8.7
     - 17.9 / 17.9
     - 77.6 / 80.1
     - 122.8 / 122.1
   * - ``func``
     - TT
     - 107.2 / 107.2
     - 11.1 / 11.1
     - 143.7 / 143.7
     - 86.7 / 86.0
   * - ``func``
     - FF
     - 159.5 / 159.5
     - 2.4 / 2.4
     - 179.1 / 179.1
     - 65.3 / 64.9
   * - ``mbist``
     - SS
     - 8.7 / 8.7
     - 17.9 / 17.9
     - 77.6 / 80.1
     - 122.8 / 122.1
   * - ``mbist``
     - TT
     - 107.2 / 107.2
     - 11.1 / 11.1
     - 143.7 / 143.7
     - 86.7 / 86.0
   * - ``mbist``
     - FF
     - 159.5 / 159.5
     - 2.4 / 2.4
     - 179.1 / 179.1
     - 65.3 / 64.9
   * - ``shift``
     - SS
     - 5,118.4 / 5,118.9
     - 17.9 / 17.9
     - 1,546.2 / 1,607.8
     - 121.8 / 120.6
   * - ``shift``
     - TT
     - 5,394.1 / 5,394.1
     - 11.1 / 11.1
     - 1,682.3 / 1,723.0
     - 85.5 / 84.8
   * - ``shift``
     - FF
     - 5,544.3 / 5,544.3
     - 2.2 / 2.2
     - 1,756.4 / 1,785.8
     - 66.0 / 65.5
   * - ``capture``
     - SS
     - 5,118.4 / 5,118.9
     - 17.9 / 17.9
     - 1,546.2 / 1,607.8
     - 121.8 / 120.6
   * - ``capture``
     - TT
     - 5,394.1 / 5,394.1
     - 11.1 / 11.1
     - 1,682.3 / 1,723.0
     - 85.5 / 84.8
   * - ``capture``
     - FF
     - 5,544.3 / 5,544.3
     - 2.2 / 2.2
     - 1,756.4 / 1,785.8
     - 66.0 / 65.5

.. list-table::
   :header-rows: 1

   * - Figure (estimate at TT, workload)
     - Release 1.0
     - Release 1.1
   * - total power
     - 80.4 mW
     - 80.4 mW
   * - macros
     - 34.7 mW
     - 34.7 mW
   * - clock network
     - 12.94 mW
     - 12.94 mW
   * - switching
     - 15.01 mW
     - 15.01 mW
   * - static drop on VDD
     - 1.08% (7.59 mV)
     - 1.08% (7.59 mV)
   * - static drop on VSS
     - 1.10% (7.69 mV)
     - 1.10% (7.69 mV)

Liberty arcs
------------

``make views-check`` compares the Liberty view with flat routed timing, both
with the sign-off parasitics of their layout. Release 1.0's figures are from
its release clone; release 1.1's from the release run above (the same
figures came from a first run of the check at ``56ca02a``). The bar is 5 ps or 5% of the flat value,
whichever is larger (the check asked for both before ``14d1243``).

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - 1.0 flat / Liberty (ps)
     - 1.1 flat / Liberty (ps)
   * - ``net_out_valid`` clock to output, late
     - SS
     - 798.44 / 1,092.89 (fails, +294.46)
     - 731.45 / 733.70 (+2.25)
   * - ``net_out_valid`` clock to output, late
     - FF
     - 478.24 / 610.89 (fails, +132.65)
     - 447.80 / 449.92 (+2.12)
   * - ``net_out_valid`` clock to output, early
     - SS
     - 611.49 / 611.74
     - 611.22 / 611.49
   * - ``ring_in_data[0]`` hold
     - SS
     - -45.78 / -43.08 (+2.70)
     - -45.78 / -43.08 (+2.70)
   * - ``ring_in_data[0]`` hold
     - FF
     - 20.80 / 22.80 (+2.00)
     - 20.80 / 22.80 (+2.00)

All 20 arcs pass on release 1.1, and the eight view SDCs and the abstract
pass their checks. The late ``net_out_valid`` arc also fell by 67 ps in flat
timing (798.44 to 731.45 ps at SS), since the port-enable no longer passes
the ``axi_rready`` buffer and its load.

Release 1.0's Liberty shows the cause. Its second ``net_out_valid`` arc
started at 1,012.6 ps (SS, smallest slew and load), where release 1.1's
starts at 677.1 ps, 335.5 ps less. ``axi_rready``'s own arc grows by 318.9 ps
from its smallest load (1.26 fF) to its largest (184.32 fF, its
``max_capacitance``). The timing model therefore took the path through the
``axi_rready`` port net at that port's largest load, which the
``net_out_valid`` table cannot index, while flat timing had the 10 fF of the
constraints there.

Sign-off summary
----------------

The check lines of the release run, in the order they ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 116 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  frozen       12 of 12 items passed, 646 s
   PASS  equiv        6 of 6 items passed, 802 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  grid         7 of 7 items passed, 841 s
   PASS  bench        17 of 17 items passed, 846 s
   PASS  lvs          7 of 7 items passed, 944 s
   PASS  crossings    14 of 14 items passed, 984 s
   PASS  parasitics   3 of 3 items passed, 1266 s
   PASS  macros       15 of 15 items passed, 1266 s
   PASS  electrical   25 of 25 items passed, 1267 s
   PASS  slack        72 of 72 items passed, 1285 s
   PASS  corners      17 of 17 items passed, 1286 s
   PASS  rtl          7 of 7 items passed, 1473 s
   PASS  power        4 of 4 items passed, 1610 s
   PASS  gatesim      24 of 24 items passed, 1655 s
   PASS  ir           2 of 2 items passed, 2533 s
   PASS  drc          3 of 3 items passed, 3153 s
   PASS  routing      6 of 6 items passed, 3186 s
   PASS  mutants      2 of 2 items passed, 3220 s
   PASS  exceptions   3 of 3 items passed, 4254 s
   PASS  constrained  33 of 33 items passed, 4255 s
   PASS  clocks       26 of 26 items passed, 4256 s
   PASS  sdc          40 of 40 items passed, 4257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfs_tile-eco: 31 passed; not applicable: antenna, levels, faults

Not checked
-----------

- Power and drop stay estimates on the specification's macro figures.
- Sign-off's DRC checks 150 of the 750 windows that it draws, and whether
  those hold the 22 rerouted nets was not looked at. The router's own check
  of the whole layout found no violation.
- The flat timing check covers the ten arcs of its list at two corners, not
  every pin of the view.
