# clematis-bfs: bfs_tile

`bfs_tile` is one breadth-first-search tile of a 64-tile graph accelerator,
delivered as a hard macro in ASAP7 at 1.5 GHz. It owns 16,384 vertices in
eight banks, keeps their state, parent and depth in 24 SRAM macros, reads the
graph in CSR form over a 256-bit AXI4 read port, and exchanges visit messages
with the other tiles over a 64-bit network port. Four edge walkers feed a
5 x 9 crossbar that writes the banks' queues. A register ring on its own clock
configures the tile and reads back results, and a memory BIST tests all 24
macros at once.

![Placed cells by unit, with the core clock trunk](runs/release_2_2_units.png)

The routed tile of release 2.2, 250 x 300 um, with its placed cells coloured
by unit and routing left out: walkers (blue) under the AXI pins, the
crossbar (orange) beside the sensor keep-out (hatched), the banks (green) in
the channels between the eight parent-and-depth SRAMs (Record n), the state
and queue register files of each bank, the dispatcher (red), the network port
(yellow) and the ring and test logic (pink). Grey cells are the clock tree
and the buffers that timing repair added. The teal band is the sensor channel
on M6. The black lines are the designed core clock trunk, from the root
buffer beside the west clock pin to the spine above the macro row and the
branches into each bank channel and column of the north band, with the
fan-out nets below them. The picture was drawn (`flow/unit_image.py`,
`make unit_image`) from the layout of the recording run at `c1378f3`.

Release 2.1 mends four faults of the RTL at the pins: the egress's marker of
a level that the banks closed while its last visit waited at the pins, a
halted tile that discarded the next search's first flits, a beat taken
before its read's address handshake, and bit 7 of ECC_INJECT. Each has a
check in the testbench that fails on the RTL before the mend. The mended RTL
is laid out once with release 2.0's flow (Plan of bfs_tile, section Core
clock tree) on release 2.0's floorplan, pins and outline, and CI builds and
judges its successor, release 2.2. Releases 1.0 to 2.0 were laid out from the RTL before
the mends, and their stages and ECO scripts run at commit `cc1d844`
(run record "Release 2.1: four RTL faults mended, one new layout").

Release 2.2 is release 2.1's layout with a longer ECO stage on its routed
database. Release 2.1's late clock tree path in the slow Liberty view,
401.78 ps against the 400 ps target (recording run at `d09a201`), ended at a memory's clock pin: each
memory's LVT `BUFx8` took 58 to 70 ps into a register file's two clock
pins, and the whole tree ended about 15 ps later than release 2.0's. The
ECO stage now gives the 24 memory clock buffers their SLVT flavour, which
has the same footprint, and takes one balance buffer out of each of the
four fan-out trees that the clock tree stage had padded more than half a
buffer past its aim, which brings the clock tree power back under release 2.1's
(run record "Release 2.2: the memories' clock and the balance overshoot").

## Targets and results

Release 2.2 is **not signed off**: its clock tree power misses its target.
Figures come from the recording sign-off run of release 2.2 (`make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` in the working build at `c1378f3`,
which ended `SIGNOFF OPEN bfs_tile-clock (not signed off): 29 passed; open:
goals; not applicable: antenna, levels, faults, record`), and "recording
call" names the own checks, views and view checks that the same `make
signoff` ran, unless the row names another run.
Power and drop rest on the specification's figures for the uncharacterized
SRAMs and are estimates. The figures of earlier releases are in their run
records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Mean core clock arrival at the registers, SS | <= 350 ps | 341.0 ps (release 2.1: 341.7 ps); FF 232.8 ps | recording run goals and clocks, `c1378f3` |
| Late clock tree path of `core_clk` in the slow Liberty view | <= 400 ps | 383.80 ps (release 2.1: 401.78 ps) | `make check_clock_targets`, recording call, `c1378f3` |
| Clock tree power at the workload, TT | <= 12.9 mW (estimate) | 25.05 mW, **missed** (release 2.1: 25.06 mW) | recording run goals, `c1378f3` |
| Port-register skew, clock slew | 5% of the period; 60 ps | 11.4 ps; 25.5 ps | recording run clocks, `c1378f3` |
| Core clock setup, SS 0.63 V 100 C | 666.67 ps, slack >= 0 | +3.8 ps (func, mbist) | recording run slack, `c1378f3` |
| Core clock hold, FF | slack >= 0 | +3.3 ps in every mode | recording run slack, `c1378f3` |
| Ring and scan clocks | 10 ns | setup +1,557.5 ps (capture, shift, SS) | recording run slack, `c1378f3` |
| Modes | func, shift, mbist, capture | all four, at SS, TT and FF | recording run slack (72 items), `c1378f3` |
| Uncertainty and port budgets | 20/8 ps; AXI 330, network 270, ring and scan 4,000 ps | as specified | recording run sdc, `c1378f3` |
| Slew, capacitance | Liberty and SDC limits | met | recording run electrical, `c1378f3` |
| Sensor channel and landing | no tile shape on M6 in the channel, on M5 or M6 in the landing, on M1 to M4 in the keep-out | none | `make check_channel`, recording call, `c1378f3` |
| Abstract against release 2.0's | pins, outline and obstructions equal | equal | `make check_abstract`, recording call, `c1378f3` |
| Ports, pins, pin order and outline against release 2.0's layout | unchanged | 4 of 4 kept | recording run frozen, `c1378f3` |
| Output port nets | the port the only load | 155 of 155 | `make check_port_nets`, recording call, `c1378f3` |
| Liberty view against flat timing | within 5 ps or 5%, whichever is larger | 20 of 20 arcs, largest +4.66 ps (`net_in_flit[0]` hold, FF) | `make views-check`, recording call, `c1378f3` |
| Visits per cycle per walker | goal >= 0.75 | 0.938 | recording run bench `test=workload`, `c1378f3` |
| Wait of a ready visit at a crossbar output | <= 135 cycles (interface specification) | at most 16 cycles measured | `make xbar-fairness`, recording call, `c1378f3` |
| Visit to bank queue, no contention | <= 4 cycles | 4 cycles, all 45 source and output pairs | `make xbar-latency`, recording call, `c1378f3` |
| Outline | goal <= 75,000 um2; near square, <= 1.2:1, from 56% | 250 x 300 um = 75,000 um2 (1.2:1), 57.2% at the floorplan | recording run goals; `make check_floorplan`, recording call, `c1378f3` |
| Edges, keep-out | AXI N, network E, ring and test S; 25 x 25 um | as specified, keep-out empty | `make check_floorplan`, recording call, `c1378f3` |
| Signal layers | M1 to M7 | M1 to M7 | recording run routing, `c1378f3` |
| SLVT share | < 25% of cells | 18.9% | `make check_vt_share`, recording call, `c1378f3` |
| Power at the workload, TT | (estimate) | 93.2 mW, of which 34.7 mW the macros at the specification's figures | recording run power, `c1378f3` |
| Static drop at workload power | <= 2.4% per rail (3% at 1.25 x) | 1.15% VDD, 1.18% VSS (estimate) | recording run ir, `c1378f3` |
| Placed cells | about 80,000 | 81,561; synthesized: 66,033 (`logic_cells`, buffers and ties aside), 66,144 in all (`synth_cells`) | recording run placement and size, `c1378f3` |
| DRC, LVS | stock block's classes only | 0 violations on 150 of 750 windows; LVS passes | recording run drc and lvs, `c1378f3` |
| Memory BIST, final netlist | passes | passes on release 2.2's netlist, and fails on an injected fault | `make netlist-bist`, recording call, `c1378f3` |
| Scan | full scan, 16 chains | 20,583 flops, 16 chains of 1,286 or 1,287, all shift on release 2.2's netlist | `make scan-shift`, recording call, `c1378f3` |
| Equivalence | routed netlist = RTL | synthesized netlist proved by `make equiv`; routed netlist proved by `make equiv-final` in two steps (placed netlist against the RTL with `scan_en` at 0, routed against placed register by register with the scan chains); sign-off's equiv and rtl checks pass | `make equiv` at `d09a201` (synthesized netlist unchanged since); `make equiv-final`, recording call; recording run equiv and rtl, `c1378f3` |
| Testbench | all runs pass, coverage 90%, mutants 85%/70% | 12 runs pass; gate-level runs 24 of 24; lines 99.9%, branches 99.7%; mutants 28/30, 18/20 | recording run bench, gatesim, coverage, mutants, `c1378f3` |
| CI | about 30 minutes | 19 of 19 steps pass in 846 s (14 min), alone, in a fresh clone with an empty build folder and an empty HOME (`bash .ci/run`); its layout database, DEF and netlist equal the working build's byte for byte | run record of release 2.2, section CI, `fc2ebd6` |

## Releases

Release 2.2's release run (`make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12` in a fresh clone at `8e2a963` with an empty build folder
and an empty HOME, run record of release 2.2, section Release run, 78
minutes) rebuilt the layout byte for byte (`final.def` sha256
`3cd8355c727e4b4f`, `final.odb` and `final.v` equal too), and release 2.0's
from `cc1d844` for the comparisons, and ended
`SIGNOFF FAIL bfs_tile-clock (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults`.
The release bars admit no open item, so the clock power goal fails there;
the record check passed 18 of 18 figures, and every figure of its report
equals the recording run's but the simulation time. In both calls the own
checks passed, the views were written and every view check passed apart
from `make check_clock_targets`, which met the Liberty view's late clock
tree path (383.80 ps) and missed the clock power. Commits after `8e2a963`
change documents and a comment of the ECO stage; `make clock-finish` at
`2dc0045` gave the same `final.def`.

Release 2.1 (run record "Release 2.1: four RTL faults mended, one new
layout") is built by `make clock-finish` at commit `c0b61f0`. Its release
run in a fresh clone at `155e158` rebuilt its layout byte for byte and
ended `SIGNOFF FAIL bfs_tile-clock (not signed off): 30 passed; failed:
goals`, on the clock tree power, and its `make check_clock_targets` missed
the Liberty view's late clock tree path as well.

Release 1.2 (run record "Release 1.2: sensor channel", `81a1472`) stays the
last signed-off release, with `SIGNOFF PASS bfs_tile-channel: 31 passed;
not applicable: antenna, levels, faults`. Release 2.0 (run record "Release
2.0: designed core clock tree") was not signed off, on the same clock power
goal. Releases 1.0 to 2.0, their configurations (`signoff/bfs_tile.toml`,
`bfs_tile_eco.toml`, `bfs_tile_channel.toml` and release 2.0's
`bfs_tile_clock.toml`) and `make signoff-1.0`, `signoff-1.1` and
`signoff-1.2` are at commit `cc1d844`, whose `make clock-finish` rebuilt
release 2.0's layout byte for byte on this machine. The port net and
sensor channel ECO scripts stay in `flow/` (`port_eco.tcl`,
`sensor_channel.tcl`), as does release 1.0's clock tree stage (`cts.tcl`),
outside the build and CI.

Closed: the specification and its reviews, the protocol models, the RTL
with the four mends and their tests, the testbench and its coverage and
mutant bars, synthesis and its equivalence, the routed netlist's
equivalence, constraints for all four modes, the floorplan and power grid,
scan, routing with no router violation, setup and hold in every mode at
every corner, clocks, slew and capacitance, static drop, DRC, LVS, the
memory BIST and scan shift on release 2.2's netlist, the testbench models'
power-up hold (run record of release 2.1), output port nets, the
sensor channel and landing, the mean arrival target, the late clock tree
path of the slow Liberty view (383.80 ps against 400 ps), and the ports,
pins, outline and abstract equal to release 2.0's.

Open (each a row in `signoff/pending`):

- The clock tree power, 25.05 mW against 12.9 mW: every clock gate is a
  leaf, so every buffer above the gates toggles on every cycle. A trial with
  smaller tree buffers at the clock tree stage cut the clock group's power
  by 15% on the placement's estimate, for 14 ps of arrival; it was not taken
  (run record of release 2.0, Open items). `make check_clock_targets` fails
  on it.
- Sign-off's parasitics give the 0.16 um trunk the resistance of a
  default-width wire, five times what its width gives; which is right was
  not settled, and the flow follows sign-off.
- `make clock-tree-report` reads low without sign-off's parasitics, so only
  its runs with them are quoted.
- Power and drop are estimates. The memory macros are uncharacterized, and
  sign-off takes them at the specification's 2.5, 1.0 and 0.8 mW each from
  the limits. The views that sign-off reads carry no power of their own
  (`make macro-views`), so that the macros are counted once.
- Sign-off's DRC ran on 150 of the die's 750 windows, which it draws; the
  other 600 were not checked. The macros entered DRC and LVS as their
  abstracts.
- Four mutants survive the testbench in sign-off's mutant runs (28 of 30
  and 18 of 20 are caught, above the bars). Assertions in the RTL catch 12
  and 103, but sign-off builds its mutants without them, and neither fault
  reaches a pin; 20 and 90 cannot be seen at the pins either. Each reason is
  in Design review of bfs_tile, section Surviving mutants.
- The crossbar's wait bound of 135 cycles is derived from the allocation
  rules, not proved; the longest wait measured is 16 cycles.
- The sensor channel's fitness rests on track counts from the abstract; no
  sensor wiring was routed into it.
- The Liberty views cover the functional mode at SS and FF only.
- The mbist_en port net's slew repair is in the routed ECO stage only.
- `make xbar-fairness` runs only in the four-state simulator; Verilator
  stops it at cycle 6 with an order error whose cause was not found.

Weaknesses found that no target binds, so not pending rows: the memories'
clock pins arrive up to 23 ps after the latest register at SS, and the
latest of them ends the Liberty view's late clock tree path (run record of
release 2.2, section Release 2.2); the tree below `clock_fanout13395` keeps
the four levels that raised the whole tree's aim.

## Building

You need the installed sign-off command `signoff` (version 1.6d), which is
the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst),
which holds every tool-specific command and lists which tool runs each step.
The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` in place.
Link `build/` to a folder with room for about 10 GB before you start.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then runs `make ci` |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models and their broken copies (outside CI) |
| `make synth` | synthesis at the slow corner |
| `make clock-finish` | the layout in `build/clock/`: floorplan with the sensor channel, placement, the designed core clock tree, routing, ECO and the GDS |
| `make clock-tree-report` | the core clock tree stage by stage at SS and FF, from the last sign-off run's parasitics |
| `make clock-budget` | the stage budget of the core clock tree from the kit's Liberty, written into `doc/clock_budget.rst` |
| `make checks` | the project's own checks of what sign-off does not measure, on the layout and its netlist |
| `make check_port_nets` | every output port's net has the port as its only load |
| `make check_channel` | no tile shape in the sensor channel, the landing or the keep-out |
| `make previous-release` | release 2.0's layout and abstract, built from commit `cc1d844` of the repository's history in `build/release-2.0/` (outside CI) |
| `make frozen` | sign-off's frozen check of the layout against release 2.0's |
| `make check_abstract` | the abstract against release 2.0's: pins, outline and obstructions |
| `make check_clock_targets` | the late clock tree path of the slow Liberty view and the clock power against the clock tree's targets |
| `make macro-views` | the memory views for sign-off, without power of their own |
| `make signoff` | every stage from a clean checkout with release 2.0's layout for the comparisons, the own checks, the whole sign-off (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write the record), then the views and their checks |
| `make views` | the hand-off views, from the layout's database and its last sign-off run |
| `make views-check` | the checks of the abstract, the view SDC and the Liberty against flat timing |
| `make unit_image`, `make channel_image` | the layout picture by unit, and a window of M5 and M6 around the sensor channel |

`make ci` runs the lock comparison, the testbench with coverage and mutants,
synthesis and its equivalence proof, and the layout flow through detailed
routing to the GDS. On the placed layout it runs the early sign-off and
sign-off's macro and supply checks with the layout's own configuration. On
the routed layout it runs the floorplan, SLVT, bump, routed-layout, port net
and channel checks, the two-step proof of the routed netlist, the scan
shift, memory BIST and four-state reset simulations of that netlist, and
the abstract's check. Independent steps run side by side, four at a time.
It prints `N passed, N failed` as its last line.

## Hand-off views

`make views` writes them into `build/views/` from release 2.2's layout
(Integration notes for bfs_tile, section Views):

| View | File |
|---|---|
| GDS, merged with the cells | `bfs_tile.gds` |
| Netlist for LVS, with fill, decap and taps | `bfs_tile.lvs.v` |
| Netlist for simulation | `bfs_tile.v` |
| Abstract: pins on their edges, supply pins on M9, M1 to M8 blocked, keep-out open on M1 to M4, landing on M5 and M6, channel on M6 | `bfs_tile.lef` |
| Liberty, functional mode, SS 0.63 V 100 C and FF | `bfs_tile_slow.lib`, `bfs_tile_fast.lib` |
| SPEF at SS, TT and FF | `bfs_tile.SS.spef`, `bfs_tile.TT.spef`, `bfs_tile.FF.spef` |
| Standalone SDC per mode and corner | `bfs_tile.{func,shift,mbist,capture}.{slow,fast}.sdc` |
| Bump map: net, x, y, layer | `bfs_tile.bumps.csv` |
| Sign-off timing and drop reports | `reports/` |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, units, protocol, clocks, floorplan, power grid, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | pins, registers, packet formats and the outcome of every conflict |
| [doc/integration.rst](doc/integration.rst) | what the top level must provide around each copy, the views and the timing model |
| [doc/design_review.rst](doc/design_review.rst) | the reviews of the plan and of the crossbar, and the tests that cover each finding |
| [runs/](runs/) | run table (`runs.csv`) and a record of each run that decided something |
| [model/README.rst](model/README.rst) | the protocol models and what they found |
