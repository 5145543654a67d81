Release 2.2: the memories' clock and the balance overshoot
==========================================================

Release 2.2 is release 2.1's netlist, floorplan, placement, clock tree and
routing with a longer ECO stage. The stage gives the 24 memory clock buffers
their SLVT flavour and takes one balance buffer out of each fan-out tree
that the clock tree stage padded past its aim, before its usual setup and
hold repair and the routing of the nets that changed. Release 2.1's layout
gave a late clock tree path of 401.78 ps for ``core_clk`` in the slow
Liberty view, over the clock tree's 400 ps target (Plan of bfs_tile,
section Core clock tree), where release 2.0 gave 387.18 ps. Everything
below was run on this machine from the commits it names.

Where the 14.6 ps came from
---------------------------

The late path ends at a memory, not at a register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty view is written from the routed database with sign-off's SS
parasitics and the functional constraints without driving cells. Read the
same way in one session, ``report_clock_latency`` gives::

   rise -> rise
      min     max
     0.00    0.00 source latency
   296.18         network latency u_xbar.g_input[3].u_input.g_entry[13].stored[45]$_DFF_P_/CLK
           421.87 network latency g_bank[6].u_bank.u_state.u_macro/rclk

The timer's arrivals carry the 5% late and early derates of the
constraints, and the view's clock tree paths leave them out:
421.87 / 1.05 = 401.78 ps and 296.18 / 0.95 = 311.77 ps, the view's late
and early figures. Timed with the port's driving cell, as ``make
clock-tree-report`` times the tree, the memory pin reads 426.41 ps, and the
23 latest clock pins of the tile are memory clock pins (426.41 down to
387.16 ps), ahead of the latest register at 385.96 ps.

The clock tree stage gives each memory a clock buffer of its own, an LVT
``BUFx8``, hung from the net one level above the nearest register leaf, so
that it stands in for a leaf buffer. The path to the latest memory pin::

   pin                                       cell                  arrival  slew
   clock_fanout13380/Y                       BUFx12f_ASAP7_75t_SL   234.49
   clock_balance13420 ... 13500 (5 buffers)  BUFx12f_ASAP7_75t_L    333.56
   macro_clock_buffer13526/A                 BUFx8_ASAP7_75t_L      342.04  58.9
   macro_clock_buffer13526/Y                                        408.65
   g_bank[6].u_bank.u_state.u_macro/rclk     fakeregfile_64x64      421.87  75.3

A register file has two clock pins of 25 fF each. Its buffer took 58 to
70 ps from input to output in that session, with a slew of 67 to 75 ps at
the pins, and a memory with one clock pin took 46 to 53 ps, where a
register leaf buffer takes about 30 ps. The memories were clocked after the registers of their
tree, against the plan's aim that they be clocked with them.

The whole tree ends later than release 2.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read the same way on both layouts (placement estimate with the trunk's
annotation, the view's constraints at SS), release 2.0 against release 2.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - registers, mean late arrival
     - 349.6 ps
     - 364.5 ps
   * - latest register
     - 368.5 ps
     - 386.0 ps
   * - memory clock pins, mean
     - 381.9 ps
     - 398.8 ps
   * - latest memory clock pin
     - 404.9 ps (``g_bank[0].u_bank.u_queue``)
     - 424.5 ps (``g_bank[6].u_bank.u_state``)

The latest memory pin set the view's late path in both releases, and the
whole tree moved by about 15 ps. The clock tree stage's log shows why. Its
balance rounds pad every fan-out tree towards the latest one, and before
the first round the trees ended at 411.5 to 496.0 ps in release 2.0 and at
413.3 to 515.2 ps in release 2.1 (the stage's own estimate). In release 2.1
the tree below ``clock_fanout13395``, the top group of the north band's
third column (y 258 to 299 um, 635 sinks and 2,745 registers behind them),
got four levels from the tree builder and ended 19 ps later than release
2.0's latest tree. It got no balance buffer, every other tree was padded up
to it, and the stage put 96 balance buffers where release 2.0 had 66.

The rounds also overshoot. A balance buffer is about 16 ps at SS, and a
tree is padded while it lacks more than half of one. With release 2.1's
sign-off parasitics at SS, the mean late arrival of each tree's registers
against the unpadded tree (``clock_fanout13395``, 371.6 ps):

.. list-table::
   :header-rows: 1

   * - Fan-out tree
     - Balance buffers
     - Registers
     - Mean, latest
     - After the unpadded tree
   * - ``clock_fanout13379`` (channel 3, south)
     - 3
     - 250
     - 383.8, 386.0 ps
     - 12.2 ps
   * - ``clock_fanout13372`` (channel 0, north)
     - 6
     - 149
     - 382.6, 383.8 ps
     - 11.0 ps
   * - ``clock_fanout13380`` (channel 3, middle)
     - 5
     - 187
     - 382.1, 383.6 ps
     - 10.5 ps
   * - ``clock_fanout13370`` (channel 0, south)
     - 3
     - 246
     - 380.6, 384.6 ps
     - 9.0 ps
   * - ``clock_fanout13397`` (north band, column 4)
     - 3
     - 1,203
     - 380.6, 382.7 ps
     - 9.0 ps
   * - ``clock_fanout13373`` (channel 1, south)
     - 3
     - 336
     - 380.4, 383.5 ps
     - 8.8 ps

The other 22 trees end between 359.9 and 379.5 ps. ``clock_fanout13380``
drives the net of the memory buffers of ``g_bank[6]`` and ``g_bank[7]``'s
state files, and ``clock_fanout13372`` that of ``g_bank[0]``'s state file and
``g_bank[1]``'s queue file: the first, second, third and fifth latest
memory pins.

Attempts
--------

Each attempt ran the ECO stage on release 2.1's routed database (the stages
before it rebuilt byte for byte) and a whole recording sign-off, with the
views and their checks. ``runs/runs.csv`` holds a row for each.

1. Memory clock buffers in SLVT (``054df91``). The SLVT ``BUFx8`` has the
   LVT cell's footprint and pins, so no cell moves and no wire changes.
   Before it was taken, each flavour and size was tried on release 2.1's
   routed database with its sign-off parasitics, all 24 buffers at once,
   without repair (latest memory pin with the driving cell at the port,
   and the worst setup slack of paths into and out of the memories, SS):

   .. list-table::
      :header-rows: 1

      * - Buffer
        - Latest memory pin
        - Setup into, out of the memories
        - Hold into the memories, FF
      * - ``BUFx8``, LVT (release 2.1)
        - 428.6 ps
        - +10.8, +4.2 ps
        - +5.6 ps
      * - ``BUFx8``, SLVT
        - 415.7 ps
        - +7.5, +9.3 ps
        - +9.1 ps
      * - ``BUFx12f``, LVT
        - 408.8 ps
        - +4.3, +10.5 ps
        - +12.3 ps
      * - ``BUFx16f``, LVT
        - 408.0 ps
        - +5.3, +11.7 ps
        - +10.7 ps
      * - ``BUFx12f``, SLVT
        - 399.7 ps
        - -1.9, +9.0 ps
        - +14.7 ps

   The larger cells need new places and wires and draw more power, so the
   SLVT ``BUFx8`` was taken. The recording run ended ``SIGNOFF OPEN
   bfs_tile-clock (not signed off): 29 passed; open: goals``, with setup
   +3.9 ps at SS and hold +3.3 ps at FF, and ``make check_clock_targets``
   read 389.45 ps, met. The clock tree power rose from 25.063 to 25.092 mW,
   about 1.2 uW for each swapped buffer, and release 2.1's figure was not
   to rise. In that run's power report a balance buffer drew about 15 uW.
2. Balance buffers taken back as well (``c1378f3``). The ECO stage removes
   the first balance buffer of each fan-out tree whose registers' mean
   arrival lies more than half a balance buffer's delay after that of the
   latest unpadded tree, and routes the fan-out net again. With its own
   extraction it measured a balance buffer at 16.8 ps and chose four trees:
   ``clock_fanout13370`` (9.6 ps after), ``13372`` (9.1 ps), ``13379``
   (11.5 ps) and ``13380`` (9.2 ps). Taking the first balance buffer out of
   all six trees of the table above on attempt 1's database, with that
   run's sign-off parasitics and without repair, had left two ends 5.4 ps
   short of setup at SS and one 0.3 ps short of hold at FF; the stage's
   repair mends such ends. The stage added 772 cells in its repair (769 in
   attempt 1, 887 in release 2.1) and left no router violation. The
   recording run ended ``SIGNOFF OPEN bfs_tile-clock (not signed off): 29
   passed; open: goals``, and ``make check_clock_targets`` read 383.80 ps
   for the late path and 25.051 mW for the clock tree power, 41 uW under
   attempt 1.

Release 2.2
-----------

Release 2.2 is the layout of attempt 2, ``make clock-finish`` at
``c1378f3``: ``final.def`` sha256 ``3cd8355c727e4b4f``. Its recording run,
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working build,
took 46 minutes with the views and their checks. The own checks passed
before the sign-off run, which ended::

   SIGNOFF OPEN bfs_tile-clock (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``d09a201``)
     - Attempt 1 (``054df91``)
     - Release 2.2 (``c1378f3``)
   * - late clock tree path, slow Liberty view
     - 401.78 ps
     - 389.45 ps
     - 383.80 ps
   * - early clock tree path, slow Liberty view
     - 311.77 ps
     - 311.77 ps
     - 311.77 ps
   * - late clock tree path, fast Liberty view
     - 270.27 ps
     - not read
     - 258.06 ps
   * - clock tree power, TT
     - 25.063 mW
     - 25.092 mW
     - 25.051 mW
   * - mean core clock arrival, SS and FF
     - 341.7, 233.2 ps
     - 341.7, 233.2 ps
     - 341.0, 232.8 ps
   * - latest register, SS (``make clock-tree-report``)
     - 386.0 ps
     - 386.0 ps
     - 384.7 ps
   * - setup, func at SS
     - +4.6 ps
     - +3.9 ps
     - +3.8 ps
   * - hold at FF, every mode
     - +4.8 ps
     - +3.3 ps
     - +3.3 ps
   * - port-register skew of ``core_clk``, SS
     - 10.8 ps
     - 10.8 ps
     - 11.4 ps
   * - clock slew, worst register pin, TT
     - 25.5 ps
     - 25.5 ps
     - 25.5 ps
   * - SLVT share
     - 18.8%
     - 18.9%
     - 18.9%
   * - power at the workload, TT
     - 93.24 mW
     - 93.26 mW
     - 93.22 mW
   * - static drop, VDD and VSS
     - 1.24%, 1.17%
     - 1.24%, 1.18%
     - 1.15%, 1.18%
   * - placed cells
     - 81,676
     - 81,558
     - 81,561
   * - wire
     - 768,184 um
     - 768,005 um
     - 768,001 um

The latest register, ``g_walker[2].u_walker.g_slot[0].data[131]``, now
ends the tree of ``clock_fanout13390`` in the north band. The latest clock
pins are still memories': with the sign-off parasitics at SS and the port's
driving cell, 18 memory clock pins arrive after that register (407.50 ps at
``g_bank[2].u_bank.u_state`` down to 387.56 ps, against 384.70 ps). The
Liberty view's late path now ends at ``g_bank[2].u_bank.u_state``, whose
buffer hangs from the tree of ``clock_fanout13375``, which kept its six
balance buffers. Every figure that release 2.1 met is met: the frozen check against
release 2.0's DEF (ports, pins, pin order and outline), setup and hold in
every mode at every corner (72 of 72 items), the clocks and electrical
checks, the sensor channel and landing (``make check_channel``), the
abstract against release 2.0's (``make check_abstract``), DRC on 150 of 750
windows and LVS. Hold at FF is 1.5 ps lower than release 2.1's, and the
same in every mode; the ECO stage's own timing gave +10.1 ps at FF in
release 2.1 and in release 2.2. Gate-level runs passed 24
of 24 and mutants stay at 28 of 30 and 18 of 20. runs/signoff.csv holds the
run's record figures. Excerpts of its reports are in
runs/release_2_2_reports.rst.

After it, ``make views`` wrote the hand-off views from the layout and the
run's parasitics, and the view checks passed: 20 of 20 Liberty arcs within
5 ps or 5% of flat timing (the largest difference 4.66 ps,
``net_in_flit[0]`` hold at FF), the eight view SDCs, the abstract's check
and its comparison with release 2.0's. ``make check_clock_targets``::

   check_clock_targets: core_clk max_clock_tree_path cell_rise at 0 ps input transition: 383.80 ps, limit 400 ps, met (build/views/bfs_tile_slow.lib)
   check_clock_targets: clock tree power 25.051 mW, limit 12.9 mW, MISSED (build/signoff/bfs_tile-clock/report.json)
   check_clock_targets: FAIL 1 of 2 targets missed

It fails on the clock tree power alone, which stays open against 12.9 mW
with the cause of release 2.0's run record (every clock gate is a leaf), so
the recipe's last line was ``signoff: failed: view-checks``.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a fresh clone at
``8e2a963`` with an empty build folder and an empty HOME, 78 minutes, while
the working build ran one rebuild of the ECO stage and one timing session
beside it. It built release 2.2's layout, equal byte for byte to the
working build's (``final.def`` sha256 ``3cd8355c727e4b4f``, ``final.odb``
``928931954ff45ce2``, ``final.v`` ``b90d1fd07170fd53``), and, through ``make
previous-release``,
release 2.0's from commit ``cc1d844`` (``final.def`` ``890e9edeaa202cab``).
The own checks passed, and the sign-off ended::

   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bfs_tile-clock (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The release bars admit no open item, so the clock power goal, open in the
recording run, fails here. Every figure of ``report.json`` equals the
recording run's apart from the simulation time. The views and view checks
gave the recording call's results, 383.80 ps for the late path and the
clock power missed, and the recipe's last line was ``signoff: failed:
signoff view-checks``.

CI
--

``bash .ci/run`` with an empty HOME in a fresh clone at ``fc2ebd6`` with an
empty build folder, alone on the machine::

   ci: ci-early passed in 480 s
   ci: ci-function passed in 677 s
   ci: ci-layout passed in 78 s
   ci: clock-finish passed in 749 s
   ci: equiv-final passed in 27 s
   ci: all steps in 846 s
   19 passed, 0 failed

The clone's ``final.odb``, ``final.def`` and ``final.v`` equal the working
build's byte for byte.

Not run
-------

The bench in the four-state simulator, and the trees' power at the placement
stage: the balance buffers' power was read from sign-off's instance report
(``build/signoff/bfs_tile-clock/power/instances.tsv``), not estimated
before the run. No rebuild of the clock tree stage was tried: the tree
below ``clock_fanout13395``, whose four levels moved the whole tree's aim,
is release 2.1's, since a new clock tree stage would have clocked, routed
and repaired the whole tile again.
