Release 2.1: four RTL faults mended, one new layout
===================================================

Release 2.1 mends four faults of the RTL that broke the interface
specification at the pins, two of them by hanging every tile of a search,
and lays the mended RTL out once with release 2.0's flow, on release 2.0's
floorplan, pins and outline. CI now judges this layout. Releases 1.0 to 2.0
were laid out from the RTL before the mends; their stages and ECO scripts
run at commit ``cc1d844``.

Faults and their tests
----------------------

Each fault has a check in the testbench that fails on the RTL of
``cc1d844`` and passes on the mended RTL of ``5977189``. Sign-off takes at
most twelve bench runs, so each check follows the older checks of an
existing run: ``early_beat`` in ``search``, ``egress_marker`` in
``congested``, ``register_bits`` in ``reset_core`` and ``halted_ingress`` in
``restart``. ``make bench`` with the testbench of ``d09a201`` on both::

   RTL of cc1d844
   FAIL test=search,seed=1,ring_ns=1.37,ecc_random      BENCH FAIL 31549.767 ns: egress: marker of level 2 came before 1 of its visits
   FAIL test=congested,seed=2,ring_ns=1.37,ecc_random   BENCH FAIL 33985.651 ns: egress: no marker of level 3 in 32 ready cycles after its last visit and the level's end
   FAIL test=reset_core,seed=5,ring_ns=1.37,ecc_random  BENCH FAIL 17649.135 ns: register 00000010 (ECC_INJECT after writing 8080) reads 00000080, expected 00000000
   FAIL test=restart,seed=7,ring_ns=1.37,ecc_random     BENCH FAIL 9245.287 ns: ingress: the halted tile took flit aa00000000000000, its flit 3 of the next search, before its START
   bench: 19.2 s in all runs, 4 failed (the other eight pass)

   RTL of 5977189
   bench: 19.9 s in all runs, 0 failed (12 runs)

The search run's first failure comes after its three older searches had
passed (the last at 19,907 ns), in the early beats' search, and the other
three fail in their new checks. Run alone (``+test=early_beat +seed=15``
and so on) each check also fails on the RTL of ``cc1d844``.

Egress marker. The egress sends its marker of a level once every bank has
queued all walker markers of the level, which it kept in ``queued_seen`` from
the level start. With ``net_out_ready`` low and the last visit in the flit
register, the egress could count the last walker marker while every bank had
already closed the level, because the network's marker had come early. The
next ``level_start`` then cleared ``queued_seen`` before the marker was
loaded, nothing set it again, and the marker was never sent. The condition
now travels with the pending marker (``marker_queued`` in ``net_port.sv``)
until the marker is loaded. The marker's parity and expanded bit were
already captured at the count, and the other level state that a level start
or a bank close clears is not read by the egress after the count.
``egress_marker`` holds the egress for 400 cycles from each marker of the
tile and then the last visit of each level for 1 to 12 cycles, with the
network's markers early, and runs two more searches with the egress ready
one cycle in ten. It fails when a marker does not follow within 32 ready
cycles of the last visit and the level's end. The workload's visit rate
moved from 0.9383 to 0.9381.

Halted ingress. ``level_control.sv`` set ``ingress_enable`` on a HALT and
kept it set while halted, and ``net_port.sv`` discarded every head flit
while halted, so a tile that was still halted took and dropped the next
search's first flits when a neighbour started first. It lost the network's
level-0 marker and the search hung. The net port now keeps the halted
search's tag (``halted_tag``) and drops only flits that carry it. The first
flit with another tag stays in the head register, one more can enter the
skid register, ``net_in_ready`` then falls, and both are handled once the
next search's state clear has ended. ``halted_ingress`` offers flits of the
halted search before and after TILE is written again, then the next
search's level-0 visits and marker for 300 cycles before START, and checks
that the halted flits are taken without a flag, that at most two flits of
the next search are taken before START, and that the next search's results
are right with no error flag.

The run's first version failed on any flit of the next search taken before
START, and so failed on the mended RTL too: a tile sees a flit's tag only
after it has taken it, so it takes two flits into its head and skid
registers before it can hold the rest back. The interface said that a
halted tile accepts only the halted search's flits, which no registered
ready can do. The interface and the plan now state the two held flits, and
the run fails on a third.

Early beats. ``axi_reader.sv`` counted a burst outstanding from the grant of
the address port, before the address reached the pins, so a beat taken for
a walker before its read's address handshake was used as that read's data.
The counters now count from the registered address handshake, so
``axi_arready`` reaches one flop, and a beat taken before or with the
handshake is dropped and sets STALE_BEAT. READS_OUTSTANDING also counts an
address that waits in the address or skid register. ``early_beat`` gives the
memory model a mode that sends random-data beats to a walker whose read has
had no address handshake, both with no address at the pins and with the
address waiting while ``axi_arready`` is held low, and checks the search's
results and STALE_BEAT.

ECC_INJECT bit 7. ``tile_regs.sv`` stored bits 14:0 and read them back, so
bit 7 was kept. The register is now two 7-bit fields. ``register_bits``
writes ECC_INJECT with 0x8080 and 0xFFFF (read back 0x0000 and 0x7F7F),
every other register and the unmapped addresses, and checks that only the
table's bits are kept. No other register kept an unused bit.

The testbench's memory and network models now hold ``axi_arready``,
``axi_rvalid``, ``net_out_ready`` and ``net_in_valid`` low for the first
three core edges of a run, which is the partners' duty at power-up
(Interface of bfs_tile, section Clocks and resets). The older runs' random
sequences are unchanged.

The models of ``cc1d844`` offered ``axi_arready`` from the first core edge,
so on some random start states the tile's undefined ``axi_arvalid`` made an
AR handshake before its reset synchronizer had closed the port, and the
memory model then stopped on an empty graph. Sign-off's gate-level build of
release 2.1's routed netlist was compiled a second time with the testbench
of ``cc1d844`` and run from the start states of ``+verilator+seed`` 1 to 28
(``+verilator+rand+reset+2``, as sign-off's gate-level runs do) on
``test=workload``. Seeds 6, 11, 15, 22 and 24 stopped::

   %Error: .../axi_memory_model.sv:125: Null pointer dereferenced

With seed 6 the old testbench stopped so in all twelve runs, and sign-off's
own build with the current testbench passed all twelve (``BENCH PASS``), as
it did on seeds 11, 15, 22 and 24 for ``test=workload``. These runs were
made by hand from the command lines beside sign-off's logs and are not part
of any make target.

Weaknesses found while mending and testing, none of them changed:

- A flit of the halted search that enters the skid register behind a held
  flit of the next search is judged in the new search, and sets STALE_FLIT
  there, as in a tile that was idle.
- If the host writes TILE in a tile that is DONE while that tile's last
  marker still waits at ``net_out_*``, the marker leaves with the new tag.
  The other tiles cannot be DONE before that marker has reached them, so a
  host that waits until every tile is DONE never does this.
- ``egress_marker`` sees a fault in other level state only where it shows at
  the pins (a marker's expanded bit or parity, a lost visit, a late marker or
  wrong results). ``early_beat`` tells a count from the address register
  apart from a count from the handshake only in its case with the address
  waiting at the pins.

Layout
------

``make clock-finish`` at ``5977189`` in the working build, with an empty
layout folder, 13 minutes on this machine. Figures from the router's own
timer (the layout's logs)::

   stage                      func SS setup   func FF hold    shift FF hold
   placement                  +3.0 ps
   clock tree, repaired       -16.1 ps        +5.2 ps         +5.2 ps
   global route, repaired     +0.1 ps        +4.8 ps         +4.8 ps
   detailed route             -8.7 ps (13)    -1.5 ps (3)     -9.2 ps (7)
   ECO stage                  +1.2 ps         +10.1 ps        +10.1 ps

Synthesis gave 66,168 cells (66,237 at ``cc1d844``). Global routing left no
gcell edge over capacity, and detailed routing no violation. The ECO stage
added 887 repair cells and moved one scan clock pin of the core clock mux to
the other pin's leaf net, as on release 2.0; its delay-cell pass added
none.

The same ``make clock-finish`` at ``cc1d844`` on this machine, with an empty
build folder, rebuilt release 2.0's layout byte for byte (``final.def``
sha256 ``890e9edeaa202cab``), and that build is the start of the frozen
check and of ``make check_abstract``.

Sign-off
--------

The first recording run, at ``059cd9d``, stopped at the design check::

   FAIL  design       13 of 14 items passed, 116 s
           fail bench/runs: 16 runs (at most 12)

Sign-off takes at most twelve bench runs, and the four checks had been added
as runs of their own. They were moved into existing runs (``d09a201``) and
the run was started again: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` in the working build, 57 minutes with the views and their
checks. The own checks passed before the sign-off run, which ended::

   SIGNOFF OPEN bfs_tile-clock (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``c83c372``)
     - Release 2.1 (``d09a201``)
   * - Setup, func at SS
     - +8.8 ps
     - +4.6 ps
   * - Hold at FF, every mode
     - +2.9 ps
     - +4.8 ps
   * - Mean core clock arrival, SS and FF
     - 327.9 ps, 225.4 ps
     - 341.7 ps, 233.2 ps
   * - Port-register skew, SS
     - 13.7 ps
     - 10.8 ps
   * - Clock tree power, TT
     - 25.26 mW
     - 25.06 mW
   * - Power at the workload, TT
     - 93.27 mW
     - 93.24 mW
   * - Static drop, VDD and VSS
     - 1.24%, 1.14%
     - 1.24%, 1.17%
   * - Placed cells
     - 82,074
     - 81,676
   * - Wire
     - 753,823 um
     - 768,184 um
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (the same four survivors)

The frozen check passed against release 2.0's DEF rebuilt at ``cc1d844``
(ports, pins, pin order and outline unchanged), gate-level runs passed 24
of 24 (the twelve runs on the synthesized and on the routed netlist, each
from three random starts and from all ones), and coverage reached 99.9% of
the lines and 99.7% of the branches. runs/signoff.csv holds the run's
record figures. Excerpts of its reports are in runs/release_2_1_reports.rst.

After it, ``make views`` wrote the hand-off views from the layout and the
run's parasitics, and every view check passed: the Liberty views against
flat timing (20 of 20 arcs, the largest difference 4.66 ps, ``net_in_flit[0]``
hold at FF), the eight view SDCs, the abstract's check and its comparison
with release 2.0's abstract. ``make check_clock_targets`` failed::

   check_clock_targets: core_clk max_clock_tree_path cell_rise at 0 ps input transition: 401.78 ps, limit 400 ps, MISSED (build/views/bfs_tile_slow.lib)
   check_clock_targets: clock tree power 25.063 mW, limit 12.9 mW, MISSED (build/signoff/bfs_tile-clock/report.json)

CI
--

``bash .ci/run`` with an empty HOME in a fresh clone at ``74a5fbb`` with an
empty build folder, alone on the machine::

   ci: ci-early passed in 461 s
   ci: ci-function passed in 629 s
   ci: ci-layout passed in 72 s
   ci: clock-finish passed in 713 s
   ci: equiv-final passed in 24 s
   ci: all steps in 801 s
   19 passed, 0 failed

The early sign-off and sign-off's macro and supply checks now read the
placed database of ``build/clock`` with ``signoff/bfs_tile_clock.toml``.
CI builds one layout, where it built four, and took 13 minutes against 34
at ``1cc3903``. The clone's ``final.odb``, ``final.def`` and ``final.v``
equal the working build's byte for byte; the GDS differs only in the dates
that the merge writes into its headers.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a fresh clone at
``155e158`` with an empty build folder and an empty HOME, alone on the
machine, 76 minutes. It built release 2.1's layout, equal byte for byte to
the working build's (``final.def``, ``final.odb``), and, through ``make
previous-release``, release 2.0's from commit ``cc1d844``, equal to release
2.0's (``final.def`` sha256 ``890e9edeaa202cab``). The own checks passed,
and the sign-off ended::

   FAIL  goals        3 of 4 items passed, 0 s
           fail clock_power_mw: 25.063 (at most 12.9) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bfs_tile-clock (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The release bars admit no open item, so the clock power goal, open in the
recording run, fails here. Every other check passed, and every figure of
``report.json`` equals the recording run's apart from the simulation time.
After it the views were written and the view checks gave the recording
call's results: 20 of 20 Liberty arcs, 8 view SDCs, the abstract equal to
release 2.0's, and ``make check_clock_targets`` failing on both targets.
The recipe's last line was ``signoff: failed: signoff view-checks``.

Open items
----------

The clock tree power stays at the figure that release 2.0 left, with its
cause (run record of release 2.0, Open items): every clock gate is a leaf,
so every buffer above the gates toggles on every cycle. It is a pending row
of sign-off's goals.

The late clock tree path of the slow Liberty view moved from 387.18 ps to
401.78 ps, 1.78 ps over the clock tree's target, and the mean arrival from
327.9 ps to 341.7 ps, still 8.3 ps inside its target. The tree's structure
is release 2.0's, and the netlist and the placement are new. With sign-off's
parasitics, ``make clock-tree-report`` gives the latest register at 386.0 ps
at the end of a far branch, and one near the root reached through five
balance buffers that bring it to the far branches' arrival::

   clock_tree_report: registers 20507: mean arrival 341.7 ps (early 313.5, late 369.8), earliest 301.4 ps, latest 386.0 ps

No ECO was tried on it, since the mends add no work on the layout. It stands
as a pending row of the project's own check.

Not run: the bench in the four-state simulator.
