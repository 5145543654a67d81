Release 2.0: designed core clock tree
=====================================

Release 2.0 lays the tile out again from release 1.0's synthesized netlist
on release 1.2's floorplan, pins and outline, with a designed core clock tree
in place of the tree builder's own (Plan of bfs_tile, section Core clock
tree). ``make clock-finish`` builds it in ``build/clock``: the floorplan with
the sensor channel's blockages and cut M5 straps, placement,
``flow/clock_tree.tcl``, routing, the ECO stage and the GDS. Releases 1.0,
1.1 and 1.2 are built as before.

Where release 1.2's 478 ps went
-------------------------------

``scripts/clock_tree_report.tcl`` read release 1.2's routed layout with the
parasitics of its sign-off run. Its mean at SS, 478.5 ps, equals sign-off's
figure (478.48 ps); at FF it gives 297.3 ps. The path to the latest register
at SS::

   stage        master                instance                  x,y     wire   cell  arrival
   buffer       BUFx16f_ASAP7_75t_L   clkbuf_0_core_clk         1,208   10.8   27.1     10.8
   buffer       BUFx4_ASAP7_75t_L     clkbuf_1_0__f_core_clk   94,174   14.2   37.8     52.1
   buffer       BUFx4_ASAP7_75t_L     clkbuf_leaf_0_core_clk   94,175    0.1   27.0     90.0
   clock mux    OA222x2_ASAP7_75t_SL  _3469_                   94,174    0.1   39.1    117.1
   buffer       BUFx16f_ASAP7_75t_L   clkbuf_0__2448_          98,180    0.9   28.7    157.1
   ...          nine more buffer levels, 30 to 36 ps each                            412.6
   clock gate   ICGx2_ASAP7_75t_R     ..._entry[0].u_clock_gate 167,179  0.2   27.5    433.8
   buffer       BUFx12f_ASAP7_75t_L   (two leaf levels)        167,178   2.5   60.5    490.1
   register     SDFHx1_ASAP7_75t_R    ...g_entry[0].data[4]     178,174   0.3            524.6
   13 buffers, wire 68.4 ps, cells 456.2 ps, arrival 524.6 ps

The time is in the cells, not the wire: 456 of 525 ps. The tree builder
treated the clock mux, which the placer had put at x 94 um between the core
and scan clock pins, as a sink of a tree of its own, so the clock reached the
mux's output 117 ps after the pin. Below the mux it built ten levels to the
clock gates, several of them pairs of buffers at one place, and two leaf
levels behind each gate. The north band's median register took 12 buffers
and 516 ps the same way. The run on the placed layout, which has no tree,
fails as it should (``no clock buffer between core_clk and the latest
register``).

Attempts
--------

Every attempt was judged at the clock tree stage with
``scripts/clock_tree_report.tcl`` on the placement's estimate, and the ones
that went on at global route and after routing. ``runs/runs.csv`` holds a
row for each run.

1. The designed trunk with one call of the tree builder on 17 fan-out nets
   gave a mean of 508.7 ps and a latest register at 726.5 ps. The stage
   report showed 228 ps of wire from the root to the far branch: the
   estimate took the 0.16 um spine at its layer's default width. The mux
   had kept its RVT flavour (61 ps), and one fan-out buffer for each
   170 um-tall bank channel built three-level trees. Fix: the trunk is
   annotated with the wide wire's resistance and capacitance until
   extraction (``flow/trunk_parasitics.tcl``), the mux takes its SLVT
   flavour, and no fan-out group is taller than 60 um.
2. Mean 287.9 ps, latest 385.5 ps, but setup -118.8 ps on 983 ends after
   repair. The tree builder balances each listed net alone: the trees below
   the 27 fan-out buffers ended up to 200 ps apart, and the trees behind a
   walker read slot's gate spanned the whole north edge and took 145 to
   210 ps. Fix: gates whose registers spread over 40 um are copied, every
   gate takes its SLVT flavour, and balance buffers even out the fan-out
   trees, one a round, with the delay of one buffer measured in the first
   round. Three runs failed or were stopped on the way (a dont_touch fan-out
   buffer refused the balance buffer; BUFx4 balance buffers took 59 ps where
   25 were assumed, and the rounds chased the overshoot).
3. With BUFx12f balance buffers the fan-out trees ended within 16 ps of each
   other, the mean was 292.0 ps and the latest register 339.7 ps, and the
   routed layout had no router violation, setup +4.2 ps at SS and hold
   +5.1 ps at FF in the router's timer. Sign-off of that layout (``9473d51``)
   gave a mean of 339.6 ps at SS and 246.9 ps at FF, setup +3.9 ps, and
   failed on hold (-37.1 ps at FF in shift, 842 ends; -20.0 ps in func, 522
   ends), on the slew at the moved mux's select input (322.5 ps against
   320), on ``core_clk`` meeting the mux without a port buffer, and on the
   clock power goal (17.51 mW). Its parasitics gave the spine 4,205 ohm and
   40.8 fF for about 300 um: the resistance of the default width, where the
   router's extraction and the annotation took a fifth of it, so the flow's
   hold repair missed the skew that sign-off saw.
4. The layout of ``284e5b9`` added a port buffer on ``core_clk``, repair of
   the moved mux's select nets with their case analysis lifted, and the
   trunk at sign-off's resistance and capacitance in the ECO stage, so that
   its last repair saw sign-off's skew. Sign-off (run 11) passed the
   electrical checks but gave a mean of 358.5 ps at SS, setup -6.2 ps on two
   AXI inputs, hold -7.3 ps at FF on 45 to 50 ends, port skew 0.4 ps over
   its limit, a 326.7 ps slew at the far branch buffers' inputs and
   17.53 mW of clock power. The power was in the trees below the fan-out
   buffers (908 buffers, 12.66 mW of sign-off's per-instance power), where
   the tree builder had delayed every ungated register to meet the trees
   behind the gates. Fix: every clock gate is copied until it drives its
   registers as a leaf buffer would, with no tree behind it, a spine buffer
   at the channels' middle splits the spine, and the trees below the
   fan-out buffers aim at a 50 ps register slew. A variant that timed the
   trunk at sign-off's resistance from the clock tree stage on (run 13) kept
   43 ps of setup misses that no repair removed, and was dropped.
5. With gates driving 20 registers within 20 um (run 15, ``f65c18e``),
   sign-off gave a mean of 319.4 ps at SS and 218.8 ps at FF and setup
   +0.8 ps, and failed on hold (-0.2 ps at one memory input at FF), on the
   clock slew (73.9 ps at TT on 102 register pins, against 60) and on the
   clock power (17.34 mW). Fix: a gate drives at most 10 registers within
   15 um, and the ECO stage keeps a 10 ps hold margin on a layout with a
   designed trunk.

6. Run 19 (``98e3317``, rebuilt from an empty build folder on a new
   machine) routed the spine and branch nets of the last router fault again
   from scratch in the ECO stage, which left no router violation. Sign-off
   gave a mean of 339.1 ps at SS and 231.5 ps at FF, so the arrival goal was
   met, hold +4.4 ps at FF and port skew 12.3 ps. It failed on setup
   (-0.09 ps at ``axi_rdata[175]``, whose path carries three hold cells), on
   the clock slew (84.6 ps at TT on 11 register pins), on the clock power
   (21.04 mW) and in the gate-level runs of the routed netlist (see Open
   items). The ECO had that input at +0.3 ps before its hold cells were
   placed and routed. The slow pins hung on a copy of a bank's result gate
   whose three registers lay 166 um apart: the copies were split along the
   wider side of the gate's spread alone, so a group narrow in x could span
   the whole channel in y. The per-instance power of the clock group was
   16.3 mW in the 954 buffers that the tree builder put below the fan-out
   buffers (470 ``BUFx12f`` and 286 ``BUFx16f``), 1.6 mW in the 1,196
   gates, 1.3 mW in the 83 balance buffers and 0.9 mW in the memory clock
   buffers. Fix: the hold repair of a layout with a designed trunk keeps
   3 ps of setup in hand (run 20 on run 19's routed layout: +0.3 ps in every
   scene, hold +4.1 ps or more), and the gate's registers are split in
   halves along the wider side of each group until every group holds at
   most 10 registers within 15 um.

7. Run 21 (``2bc09ee``) split the gates' registers in two dimensions
   (1,730 copies of 165 gates, 66 balance buffers, 29 fan-out buffers) and
   kept the setup margin. The router left two spacing faults on trunk nets,
   which the ECO routed again, and the ECO ended at +2.5 ps of setup and
   -3.2 ps of hold at FF in shift and capture on 11 ends, where the setup
   margin stopped the hold repair. This is the layout of the release run.

Release run
-----------

The release run was made in a fresh clone at ``2bc09ee`` whose build folder
was empty::

   make -j3 signoff SIGNOFF_ARGS="--release --record" SIGNOFF_JOBS=12

It built releases 1.0 to 1.2 and release 2.0, and ran the project's own
checks on release 2.0 (results below) in 53 minutes. Its sign-off step was
refused at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), because ``--release`` and
``--record`` cannot be given together, and the views were then refused for
want of the sign-off report. The sign-off was run again in the same clone
with the release bars alone::

   signoff run signoff/bfs_tile_clock.toml -j 12 --release

Its last line::

   SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, goals, record; not applicable: antenna, levels, faults

It took 72 minutes, of which about 50 were the timing audits of shift and
capture at SS. The failures, from its report::

   FAIL  slack        70 of 72 items passed, 1274 s
           fail hold/shift/FF: -0.004022 ns (at least 0), axi_arready to u_axi_reader.skid_request[3]$_DFFE_PP_/D; 6 of 44558 endpoints miss, by 0.01932 ns in all
           fail hold/capture/FF: -0.004022 ns (at least 0), axi_arready to u_axi_reader.skid_request[3]$_DFFE_PP_/D; 6 of 44558 endpoints miss, by 0.01932 ns in all
   FAIL  goals        3 of 4 items passed, 0 s
           fail clock_power_mw: 25.258 (at most 12.9)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bfs_tile-clock: run once with --record, and commit it

The goals it met::

   clock_arrival_core_clk_func_SS_ns pass 0.3279 (at most 0.35)
   die_area_um2 pass 75000 (at most 75000)
   bench_visit_rate pass 0.9383 (at least 0.75)

and from its clocks check::

   port_skew/func/SS/core_clk pass 0.013716 ns (at most 0.033334), u_axi_reader.capture_data[27]$_DFF_P_/CLK at 0.3416, mean 0.3279; 0 of 528 port registers over
   slew/func/TT pass 24.314 ps (at most 60), u_xbar.g_input[4].u_input.occupied[8]$_SDFF_PP0_/CLK; 0 of 20584 pins over

The own checks of the same clone, before the sign-off: ``make equiv``
proved the synthesized netlist, ``make equiv-final`` ended inconclusive
(exit 2) on release 2.0's routed netlist, and ``make checks`` passed the
floorplan checks, the SLVT share (18.1%), the bump map, the output port nets
(155 of 155), the channel, landing and keep-out, the scan shift through all
16 chains, the memory BIST with and without its injected fault, the
four-state reset checks and the crossbar benches, and failed the routed
check on the router's hold figure (-3.2 ps at FF in shift and capture).


After it, ``make -j4 views`` and ``make views-check check_abstract
check_clock_targets clock-tree-report`` ran in the clone (results below).

The clone's layouts of releases 1.0, 1.1 and 1.2 equal byte for byte those
that a clone at ``c908b99``, the last commit before release 2.0's work,
built on the same machine, and its release 2.0 layout equals that of run 21
in the working build:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` (SHA-256, first 16)
     - ``final.odb`` (SHA-256, first 16)
   * - release 1.0, ``build/pnr``
     - ``3652d85d88967df3``
     - ``77072fe550c8eda4``
   * - release 1.1, ``build/port-eco``
     - ``969e438d92957538``
     - ``bcec22a43a1ed0a8``
   * - release 1.2, ``build/sensor-channel``
     - ``14c64071c18122e5``
     - ``9930207576786758``
   * - release 2.0, ``build/clock``
     - ``47d19f83180d2a17``
     - ``5e6cc7f5c0152d10``

Before and after
----------------

Release 1.2 is the sign-off run of its release (``81a1472``) and, for the
arrival spread, ``make clock-tree-report`` on its layout with parasitics
from ``signoff run signoff/bfs_tile_channel.toml --only parasitics`` in the
working build at ``2bc09ee``. Release 2.0 is the release run above, and the
clone's ``make clock-tree-report`` and ``make check_clock_targets`` after
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - mean core clock arrival at the registers, SS
     - 478.5 ps
     - 327.9 ps
   * - mean arrival, FF
     - 297.3 ps
     - 225.4 ps
   * - earliest and latest register, SS
     - 430.2 and 524.6 ps
     - 281.6 and 372.0 ps
   * - earliest and latest register, FF
     - 268.7 and 328.3 ps
     - 191.4 and 260.7 ps
   * - Liberty clock tree path of ``core_clk``, early and late, SS
     - 439 and 514 ps
     - 291.0 and 387.2 ps
   * - the same at FF
     - 277 and 322 ps
     - 198.9 and 257.8 ps
   * - port-register skew of ``core_clk``, SS
     - 7.7 ps
     - 13.7 ps
   * - clock slew, worst register pin, TT
     - 27.7 ps
     - 24.3 ps
   * - setup func and mbist, SS / TT / FF
     - 10.0 / 107.3 / 158.7 ps
     - 5.1 / 108.1 / 163.8 ps
   * - hold func and mbist, SS / TT / FF
     - 17.9 / 11.1 / 2.4 ps
     - 19.7 / 13.8 / 2.9 ps
   * - setup shift and capture, SS / TT / FF
     - 1607.8 / 1723.0 / 1785.8 ps
     - 1557.9 / 1692.6 / 1767.0 ps
   * - hold shift and capture, SS / TT / FF
     - 17.9 / 11.1 / 2.2 ps
     - 19.7 / 4.0 / -4.0 ps
   * - hold cells
     - 2,330
     - 3,337
   * - clock cells
     - 1,737 LVT tree buffers, 165 RVT ``ICGx2`` gates
     - 40 SLVT trunk cells, 66 LVT balance buffers, 1,111 LVT tree buffers,
       24 LVT memory clock buffers, 1,895 SLVT ``ICGx4`` gates
   * - clock power, TT
     - 12.9 mW
     - 25.3 mW
   * - total power, TT (macros 34.7 mW)
     - 80.4 mW
     - 93.3 mW
   * - static drop, VDD and VSS
     - 1.08% and 1.10%
     - 1.24% and 1.15%
   * - wire length
     - 742,423 um
     - 753,890 um
   * - placed cells
     - 78,578
     - 82,193
   * - SLVT share
     - 11.1%
     - 18.1%

The clock cells and hold cells are counted by name and master in each
``final.def``. The 1.2 clock cells include its ring and scan clock trees, as
do release 2.0's tree buffers.

Where the power went
--------------------

Sign-off's per-instance power of release 2.0's clock group, summed by kind
(``power/instances.tsv`` of the release run):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - tree buffers ``BUFx12f``
     - 685
     - 11.68
   * - tree buffers ``BUFx16f``
     - 304
     - 6.48
   * - clock gates ``ICGx4``
     - 1,895
     - 2.43
   * - tree buffers ``BUFx8``
     - 96
     - 1.58
   * - balance buffers
     - 66
     - 1.16
   * - memory clock buffers
     - 24
     - 0.88
   * - fan-out buffers
     - 29
     - 0.52
   * - trunk (port, root, spine and branch buffers)
     - 11
     - 0.42
   * - tree buffers ``BUFx4``
     - 20
     - 0.09

Release 1.2 had more tree buffers (1,737) and drew less, because its clock
gates stood high in the tree and each shut a subtree off while its enable
was low. In release 2.0 every gate is a leaf, so all the tree buffers above
the gates toggle on every cycle. The copies (540 in run 15, 1,031 in run 17
for the slew, 1,730 in run 21 for the spread) added sinks and so tree
buffers, and the clock power rose from 17.3 to 21.0 and 25.3 mW. The power goal and the arrival target pull the structure
opposite ways: a gate high in the tree puts a whole subtree behind one gate
delay and builds a tree after it, which is what made release 1.2's tree
deep. The one trial at the power goal, smaller tree buffers at the clock
tree stage, is under Open items.

After the release run: hold in shift and capture
-----------------------------------------------

The release run's hold misses (6 ends at FF in shift and capture, -4.0 ps,
from ``axi_arready`` to ``u_axi_reader.skid_request[3]`` and its neighbours)
were read from its hold report of shift at FF. The port's input delay counts
from a register's clock, so the path has no common clock path to credit.
Its launch clock arrived at 291.1 ps, its capture clock at 354.2 ps:

- 19.7 ps of the 63.1 ps came before the core clock mux. The scan clock
  reaches the mux (``_3469_``, an OA222 cell: select term and consensus
  term) at two pins, ``A2`` from ``clkbuf_leaf_0_scan_clk`` (a ``BUFx4``) and
  ``C1`` from ``clkbuf_leaf_2_scan_clk`` (a ``BUFx12f``). The launch took
  the early one (93.7 ps at the mux input), the capture the late one
  (113.4 ps). The ring clock mux has both pins on one net.
- The rest was the 5% derate on the common trunk, which a port path is not
  credited, and the two registers' own branches.
- The pin ``skid_request[3]/D`` had 87 ps of setup at SS in func, so a delay
  cell was affordable, but the ECO's hold repair stopped with its warning
  that not every hold check could be repaired within margin.

Two ECO trials from release 2.0's routed database, each judged on the ECO
stage's own timing report before any sign-off run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to ``flow/eco.tcl``
     - Result (the router's timer, sign-off's trunk parasitics)
   * - 1, ``build/clock-try``
     - after the hold repair, up to three rounds of one ``HB1xp67`` delay
       cell ahead of each data pin still under the 10 ps hold margin, where
       the pin keeps 40 ps of setup beyond the 3 ps margin in every scene
     - 87 delay cells (85 and 2). Hold at FF in shift and capture -0.5 ps
       on 1 end; 13 ends stayed under the margin, their setup slack 16 to
       43 ps (``capture_data``, ``address_request``, ``address_valid``,
       ``skid_request[41]``). Not taken alone.
   * - 2, ``build/clock-try2``
     - trial 1, and before the repairs the mux's scan clock pins move onto
       the stronger leaf's net; the leaf buffer left without loads goes
     - ``_3469_/A2`` moved to ``clknet_leaf_2_scan_clk``,
       ``clkbuf_leaf_0_scan_clk`` removed. The hold repair then mended
       every end, and the delay-cell pass added none. Hold +9.7 ps at FF in
       every mode, setup +3.6 ps at SS in func and mbist, 1,313 cells added
       by the repair (1,432 in the release run), 0 router violations.
       Taken (``c83c372``).

Both steps act only on a layout with a designed trunk, as the ECO stage's
hold margins already did.

The recording run
~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working build
at ``c83c372`` (the layout of trial 2, its stage outputs copied into
``build/clock``); the sign-off took 66 minutes. Its last line::

   SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, record; open: goals; not applicable: antenna, levels, faults

Every timing item passed. Slack and record failed only on their pending
rows, which had nothing left under them (``nothing fails under the pending
row bfs_tile-clock:slack: remove the row``, the same for record, where 16
figures were written to ``runs/signoff.csv``). Both rows are removed. A
later ``signoff run signoff/bfs_tile_clock.toml --only slack,goals,record
--out build/signoff-confirm -j 12`` at ``d1da4f0`` passed slack (72 of 72
items, no pending row left) and record (4 of 4 figures within 2% of the
record). Its goals ended as errors, because their figures come from checks
that ``--only`` left out, so that run's verdict was ``SIGNOFF FAIL ...
2 passed; failed: goals``; it says nothing of the goals, and the clock
power goal stays open as in the recording run. From its
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (``2bc09ee``)
     - Recording run (``c83c372``)
   * - setup, SS, func and mbist
     - +5.1 ps
     - +8.8 ps (``axi_rdata[42]`` to ``capture_data[42]``)
   * - hold, FF, func and mbist
     - +2.9 ps
     - +2.9 ps (a crossbar entry's scan input)
   * - hold, FF, shift and capture
     - -4.0 ps on 6 ends
     - +2.9 ps (the same scan input)
   * - mean core clock arrival, SS; FF
     - 327.9 ps; 225.4 ps
     - 327.9 ps; 225.4 ps
   * - port skew (func, SS); clock slew (TT)
     - 13.7 ps; 24.3 ps
     - 13.7 ps; 24.3 ps
   * - clock power; total power (TT, workload)
     - 25.26 mW; 93.3 mW
     - 25.26 mW; 93.3 mW
   * - drop, VDD; VSS
     - 1.24%; 1.15%
     - 1.24%; 1.14%
   * - placed cells; wire length
     - 82,193; 753,890 um
     - 82,074; 753,823 um
   * - hold cells (``hold*`` instances in ``final.v``)
     - 3,337
     - 3,219
   * - SLVT share
     - 18.1%
     - 18.1%

The own checks of the same call passed, ``make equiv-final`` included
(below); ``make check_routed`` passed every scene. The views were written
again from this layout and its parasitics: the abstract check, all eight
view SDCs, all 20 Liberty arcs (largest difference 3.98 ps,
``ring_in_data[0]`` hold, SS) and the abstract comparison with
release 1.2 passed; ``make check_clock_targets`` found the late clock tree
path met (387.18 ps against 400 ps) and the clock power missed.

Proof of the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-final`` now proves the routed netlist in two steps that chain
into one claim (tools/README.rst, Equivalence): the placed netlist of the
same flow against the RTL, then the routed netlist against the placed one,
register by register, with the scan chains and the copied clock gates. On
the release layout (``2bc09ee``) and on the recording run's layout both
steps passed in about a minute. Two damaged copies of the routed netlist
(an AND2 made an OR2; two scan inputs swapped) failed the second step. A
direct proof with clock gates read as enables passed on the routed netlist
of an earlier run but ended inconclusive on the release layout's after 15
minutes, and was not taken.

CI alone
~~~~~~~~

``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``1cc3903`` with
an empty build folder, nothing else running on the machine, ended
``26 passed, 0 failed`` with ``ci: all steps in 2066 s`` (34 minutes). The
project's CI had run the same steps on ``d0d634e`` in 2,489 s and failed on
the routed check and on the old proof of the routed netlist (903 s,
inconclusive); the two-step proof took 43 s. The longest steps were release
2.0's layout (1,549 s), release 1.0's (1,203 s, beside it) and the early
sign-off (985 s). The clone's four layouts equal the working build's byte
for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` (SHA-256, first 16)
     - ``final.odb`` (SHA-256, first 16)
   * - release 1.0, ``build/pnr``
     - ``3652d85d88967df3``
     - ``77072fe550c8eda4``
   * - release 1.1, ``build/port-eco``
     - ``969e438d92957538``
     - ``bcec22a43a1ed0a8``
   * - release 1.2, ``build/sensor-channel``
     - ``14c64071c18122e5``
     - ``9930207576786758``
   * - release 2.0 after the scan clock fix, ``build/clock``
     - ``890e9edeaa202cab``
     - ``362056466df3f215``

Releases 1.0 to 1.2 thus still equal the layouts built before release 2.0's
work began (the release run's table above): the two new ECO steps do not
act on them.

Open items
----------

These are the items left after the recording run (``c83c372``). The hold
misses of the release run, the proof of the routed netlist, the routed
check and the missing record are closed above.

- The clock power goal: 25.26 mW against 12.9 mW, as above. Release 2.0 is
  not signed off while it stands; a run of this layout ends in
  ``SIGNOFF OPEN`` with it, and a release run fails on it. One trial was
  made, at the clock tree stage only. Sign-off's per-instance power puts
  19.7 of the 25.26 mW in the tree buffers below the fan-out level, 994 of
  them ``BUFx12f`` and ``BUFx16f`` with 8.6 to 11.1 uW of internal power
  each while they drive about 12 fF; the Liberty gives a ``BUFx6f`` about
  half the internal energy and half the input load of a ``BUFx12f``, for
  about 5 ps more delay a level at that load. The trial built the trees
  below the fan-out buffers and behind the gates from ``BUFx4f`` and
  ``BUFx6f`` and took ``BUFx6f`` for the balance buffers
  (``/var/cache`` scratch copy of the flow, release 2.0's placement). On
  the placement's estimate at SS, with the default activities, the clock
  group's power fell from 14.6 to 12.4 mW (15%), with 3,469 clock cells
  against 3,112; the fan-out trees ended 487.7 to 518.6 ps against 486.7
  to 504.7 ps, and func setup at the stage fell from -25.8 to -41.2 ps.
  Scaled to sign-off's figure, that is about 21 mW, far from 12.9 mW, for
  about 14 ps of the 22 ps left under the arrival target and more than the
  13 ps left under the Liberty target. It was not taken. The goal needs
  gates higher in the tree, which the arrival target pulls against
  (section Where the power went).
- No release run of this layout: ``make signoff SIGNOFF_ARGS=--release`` in
  a fresh clone was not made after the recording run, so the README's
  figures come from the recording run in the working build. The clone of
  ``bash .ci/run`` rebuilt that layout byte for byte.
- ``make signoff-1.0`` was not run on this code. ``make signoff-1.1`` at
  ``32196a7`` passed its own checks and ended in ``SIGNOFF PASS
  bfs_tile-eco: 31 passed; not applicable: antenna, levels, faults``, its
  record check 18 of 18 (76 minutes; its own checks found the old common
  proof stamp of release 2.0 and skipped ``make equiv-final``, whose two
  steps passed on release 1.0's routed netlist in a run of their own
  beside it). ``make signoff-1.2`` ended in ``SIGNOFF PASS bfs_tile-channel: 31 passed;
  not applicable: antenna, levels, faults`` at ``2bc09ee`` (76 minutes),
  after a first run was killed by the kernel for want of memory beside run
  21 and an equivalence trial.
- Sign-off's parasitics give the trunk the resistance of a default-width
  wire (Design review of bfs_tile, C6). ``make clock-tree-report`` without
  them reads far lower (221.3 ps mean at SS on release 2.0's layout), so only
  its runs with sign-off's parasitics are quoted.
- The gate-level runs of run 19's netlist stopped from one random start
  state in the bench's memory model, which takes an AR handshake in the
  first core cycles after power-up, before the tile's reset synchronizer
  has closed the port (Interface of bfs_tile, section Clocks and resets,
  allows it), and then finds no graph. The release netlist and the
  recording run's passed all 24 runs. The bench is locked for this release.

.. image:: release_2_0_routed.png
   :width: 420

The routed layout of release 2.0 (``flow/image.tcl``), and below it the
placed cells by unit with the designed trunk and the fan-out nets drawn over
them (``flow/unit_image.py``). Both were drawn again at ``3c134fb`` from
the recording run's layout (release 2.0 after the scan clock fix, the one
that ``bash .ci/run`` rebuilt byte for byte); the release run's layout
differed from it only in the cells and wires of the ECO stage.

.. image:: release_2_0_units.png
   :width: 420

