# clematis-bfs: bfs_tile

`bfs_tile` is one breadth-first-search tile of a 64-tile graph accelerator,
delivered as a hard macro in ASAP7 at 1.5 GHz. It owns 16,384 vertices in
eight banks, keeps their state, parent and depth in 24 SRAM macros, reads the
graph in CSR form over a 256-bit AXI4 read port, and exchanges visit messages
with the other tiles over a 64-bit network port. Four edge walkers feed a
5 x 9 crossbar that writes the banks' queues. A register ring on its own clock
configures the tile and reads back results, and a memory BIST tests all 24
macros at once.

![Placed cells by unit, with the core clock trunk](runs/release_2_0_units.png)

The routed tile of release 2.0, 250 x 300 um, with its placed cells coloured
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
`make unit_image`) at `3c134fb` from release 2.0's current layout, that of
the recording run at `c83c372`, which a fresh clone's `bash .ci/run` at
`1cc3903` rebuilt byte for byte.

Release 2.0 lays the tile out again from the same synthesized netlist, on
release 1.2's floorplan, pins and outline, with a designed core clock tree
(Plan of bfs_tile, section Core clock tree): a root buffer at the west pin,
a spine on 0.16 um M6 and M7 wires above the macro row, a branch into each
bank channel and each column of the north band, fan-out buffers at the
centres of groups of sinks, every clock gate copied to stand in for a leaf
buffer, and the tree builder only below the fan-out buffers. Releases 1.0 to
1.2 stay buildable and unchanged.

## Targets and results

Release 2.0 is **not signed off**: its clock tree power misses its target.
Figures come from the recording sign-off run of release 2.0's current layout
(run record "Release 2.0: designed core clock tree", section After the
release run: `make signoff SIGNOFF_ARGS=--record` in the working build at
`c83c372`), and "recording call" names the own checks, views and view checks
that the same `make signoff` ran, unless the row names another run. That
layout is release 2.0's release-run layout (`2bc09ee`) with the ECO's scan
clock fix. Power and drop rest on the specification's figures for the
uncharacterized SRAMs and are estimates. Release 1.2's figures are in its
run record.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Mean core clock arrival at the registers, SS | <= 350 ps | 327.9 ps (release 1.2: 478.5 ps); FF 225.4 ps | recording run goals and clocks, `c83c372` |
| Late clock tree path of `core_clk` in the slow Liberty view | <= 400 ps | 387.2 ps (release 1.2: 514.2 ps) | `make check_clock_targets`, recording call, `c83c372` |
| Clock tree power at the workload, TT | <= 12.9 mW (estimate) | 25.26 mW, **missed** (release 1.2: 12.9 mW) | recording run goals, `c83c372` |
| Port-register skew, clock slew | 5% of the period; 60 ps | 13.7 ps; 24.3 ps | recording run clocks, `c83c372` |
| Core clock setup, SS 0.63 V 100 C | 666.67 ps, slack >= 0 | +8.8 ps (func, mbist) | recording run slack, `c83c372` |
| Core clock hold, FF | slack >= 0 | +2.9 ps in every mode (release run at `2bc09ee`: -4.0 ps in shift and capture) | recording run slack, `c83c372` |
| Ring and scan clocks | 10 ns | setup +1,557.9 ps (capture, shift, SS) | recording run slack, `c83c372` |
| Modes | func, shift, mbist, capture | all four, at SS, TT and FF | recording run slack (72 items), `c83c372` |
| Uncertainty and port budgets | 20/8 ps; AXI 330, network 270, ring and scan 4,000 ps | as specified | recording run sdc, `c83c372` |
| Slew, capacitance | Liberty and SDC limits | met | recording run electrical, `c83c372` |
| Sensor channel and landing | no tile shape on M6 in the channel, on M5 or M6 in the landing, on M1 to M4 in the keep-out | none | `make check_channel`, recording call, `c83c372` |
| Usable M6 tracks in the channel | at least 64, counted from the abstract with the spacing rule | 65 at the worst offset, 66 on the tile's grid | `make views-check-lef`, recording call, `c83c372` |
| Abstract against release 1.2's | pins, outline and obstructions equal | equal | `make check_abstract`, recording call, `c83c372` |
| Output port nets | the port the only load | 155 of 155 | `make check_port_nets`, recording call, `c83c372` |
| Liberty view against flat timing | within 5 ps or 5%, whichever is larger | 20 of 20 arcs, largest +3.98 ps (`ring_in_data[0]` hold, SS) | `make views-check`, recording call, `c83c372` |
| New layout of release 1.2's netlist and floorplan | ports, pins, pin order and outline unchanged | 4 of 4 kept | recording run frozen, `c83c372` |
| Visits per cycle per walker | goal >= 0.75 | 0.938 | recording run bench `test=workload`, `c83c372` |
| Wait of a ready visit at a crossbar output | <= 135 cycles (interface specification) | at most 16 cycles measured | `make xbar-fairness`, recording call, `c83c372` |
| Visit to bank queue, no contention | <= 4 cycles | 4 cycles, all 45 source and output pairs | `make xbar-latency`, recording call, `c83c372` |
| Outline | goal <= 75,000 um2; near square, <= 1.2:1, from 56% | 250 x 300 um = 75,000 um2 (1.2:1), 57.2% at the floorplan | recording run goals; `make check_floorplan`, recording call, `c83c372` |
| Edges, keep-out | AXI N, network E, ring and test S; 25 x 25 um | as specified, keep-out empty | `make check_floorplan`, recording call, `c83c372` |
| Signal layers | M1 to M7 | M1 to M7 | recording run routing, `c83c372` |
| SLVT share | < 25% of cells | 18.1% (release 1.2: 11.1%) | `make check_vt_share`, recording call, `c83c372` |
| Power at the workload, TT | (estimate) | 93.3 mW, of which 34.7 mW the macros at the specification's figures | recording run power, `c83c372` |
| Static drop at workload power | <= 2.4% per rail (3% at 1.25 x) | 1.24% VDD, 1.14% VSS (estimate) | recording run ir, `c83c372` |
| Placed cells | about 80,000 | 82,074; synthesized: 66,106 (`logic_cells`, buffers and ties aside), 66,213 in all (`synth_cells`) | recording run placement and size, `c83c372` |
| DRC, LVS | stock block's classes only | 0 violations on 150 of 750 windows; LVS passes | recording run drc and lvs, `c83c372` |
| Memory BIST, final netlist | passes | passes on release 2.0's netlist, and fails on an injected fault | `make netlist-bist`, recording call, `c83c372` |
| Scan | full scan, 16 chains | 20,576 flops, 16 chains of 1,286, all shift on release 2.0's netlist | `make scan-shift`, recording call, `c83c372` |
| Equivalence | routed netlist = RTL | synthesized netlist proved by `make equiv`; routed netlist proved by `make equiv-final` in two steps (placed netlist against the RTL with `scan_en` at 0, routed against placed register by register with the scan chains); sign-off's equiv and rtl checks pass | `make equiv`, `make equiv-final`, recording call; recording run equiv and rtl, `c83c372` |
| Testbench | all runs pass, coverage 90%, mutants 85%/70% | 12 runs pass; gate-level runs 24 of 24; mutants 28/30, 18/20 | recording run bench, gatesim, coverage, mutants, `c83c372` |
| CI | about 30 minutes | 26 of 26 steps pass in 2,066 s (34 min), alone, in a fresh clone with an empty build folder and an empty HOME (`bash .ci/run`); the four layouts it built equal the working build's byte for byte | run record of release 2.0, section After the release run, `1cc3903` |

## Releases

Release 2.0's release run (run record "Release 2.0: designed core clock
tree") built releases 1.0 to 1.2 and release 2.0 in a fresh clone at
`2bc09ee` with an empty build folder and signed release 2.0 off with the
release bars:
`SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, goals, record; not applicable: antenna, levels, faults`.
It met the arrival target (327.9 ps against 350 ps, from 478.5 ps) and
failed on hold in shift and capture (-4.0 ps), the clock power goal and the
missing record.

Since then the ECO stage drives both scan clock pins of the core clock mux
from one leaf (Design review of bfs_tile, C7), and `make equiv-final`
proves the routed netlist in two steps. The recording run of that layout
(`c83c372`) passed every timing item and wrote the record:
`SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, record; open: goals; not applicable: antenna, levels, faults`,
where slack and record failed only on pending rows with nothing left under
them, since removed; a later run of slack and record alone (`d1da4f0`)
passed 72 of 72 slack items and 4 of 4 record figures. The clock power goal
stays open, and a release run would fail on it. No release run was made of
this layout.

Release 1.2 (run record "Release 1.2: sensor channel", `81a1472`) stays the
last signed-off release, with `SIGNOFF PASS bfs_tile-channel: 31 passed;
not applicable: antenna, levels, faults`. `make sensor-channel` rebuilds its
layout unchanged. On `2bc09ee` (working build) `make signoff-1.2`'s own
checks passed and its configuration ended in `SIGNOFF PASS bfs_tile-channel:
31 passed; not applicable: antenna, levels, faults` (76 minutes). On
`32196a7` (working build) `make signoff-1.1`'s own checks passed and its
configuration (`signoff/bfs_tile_eco.toml`) ended in `SIGNOFF PASS
bfs_tile-eco: 31 passed; not applicable: antenna, levels, faults`. Release
1.0 (`signoff/bfs_tile.toml`, `make signoff-1.0`) is rebuilt unchanged too,
but its sign-off was not run again on this code.

Closed: the specification and its reviews, the protocol models, the RTL,
the testbench and its coverage and mutant bars, synthesis and its
equivalence, the routed netlist's equivalence, constraints for all four
modes, the floorplan and power grid, scan, routing with no router
violation, setup and hold in every mode at every corner, clocks, slew and
capacitance, static drop, DRC, LVS, the memory BIST and scan shift on
release 2.0's netlist, output port nets, the sensor channel and landing,
release 2.0's arrival targets and its abstract equal to release 1.2's.

Open (each a row in `signoff/pending`):

- Release 2.0's clock tree power, 25.26 mW against 12.9 mW: every clock gate
  is a leaf, so every buffer above the 1,895 gates toggles on every cycle.
  A trial with smaller tree buffers at the clock tree stage cut the clock
  group's power by 15% on the placement's estimate, about 21 mW at
  sign-off's scale, for 14 ps of arrival; it was not taken (run record,
  Open items).
- CI took 34 minutes alone in a fresh clone against about 30 asked; the two
  layout flows, run side by side, set its length.
- No release run of the current layout (`make signoff SIGNOFF_ARGS=--release`
  in a fresh clone); its figures come from the recording run in the working
  build, and a fresh clone's `bash .ci/run` rebuilt the same layout byte for
  byte.
- `make signoff-1.0` was not run on this code; `make signoff-1.1` and `make signoff-1.2` passed.
- Sign-off's parasitics give the 0.16 um trunk the resistance of a
  default-width wire, five times what its width gives; which is right was
  not settled, and the flow follows sign-off.
- The bench's memory model stops on an AR handshake in the first core
  cycles after power-up, before the reset synchronizer has closed the port;
  one random start state of run 19's netlist hit it. The bench is locked.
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
| `make finish` | release 1.0's layout: floorplan, placement, clock tree, routing, ECO and the GDS |
| `make port-eco` | release 1.1: the port net ECO on release 1.0's routed layout, and its GDS |
| `make sensor-channel` | release 1.2: the sensor channel ECO on release 1.1's routed layout, and its GDS |
| `make clock-finish` | release 2.0: the same netlist laid out again with the designed core clock tree, in `build/clock/` |
| `make clock-tree-report` | the core clock tree stage by stage at SS and FF, from the last sign-off run's parasitics |
| `make clock-budget` | the stage budget of the core clock tree from the kit's Liberty, written into `doc/clock_budget.rst` |
| `make checks` | the project's own checks of what sign-off does not measure, on release 2.0's layout and netlist |
| `make check_port_nets` | every output port's net has the port as its only load (`PORT_CHECK_DIR=build/pnr` checks release 1.0, which fails) |
| `make check_channel` | no tile shape in the sensor channel, the landing or the keep-out (`CHANNEL_CHECK_DIR=build/port-eco` checks release 1.1, which fails) |
| `make channel-congestion` | global-route demand beside the crossbar before and after the sensor channel ECO |
| `make frozen` | sign-off's frozen check of release 2.0's layout against release 1.2's |
| `make check_abstract` | release 2.0's abstract against release 1.2's: pins, outline and obstructions |
| `make check_clock_targets` | the late clock tree path of the slow Liberty view and the clock power against release 2.0's targets |
| `make macro-views` | the memory views for sign-off, without power of their own |
| `make signoff` | every stage from a clean checkout, the own checks, the whole sign-off of release 2.0 (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write the record), then the views and their checks |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the checks of that release's layout and the whole sign-off of its configuration |
| `make views` | the hand-off views, from release 2.0's database and its last sign-off run |
| `make views-check` | the checks of the abstract, the view SDC and the Liberty against flat timing |
| `make unit_image`, `make channel_image` | the layout picture by unit, and a window of M5 and M6 around the sensor channel |

`make ci` runs the lock comparison, the testbench with coverage and mutants,
synthesis and its equivalence proof, release 1.0's layout flow through
detailed routing with the proof of its placed netlist, the early sign-off on
the placed layout, the port net and sensor channel ECOs with release 1.2's
layout checks, and release 2.0's layout flow through detailed routing with
its floorplan, SLVT, bump, routed-layout, port net, channel, abstract and
frozen checks, the two-step proof of its routed netlist, and the scan shift, memory
BIST and four-state reset simulations of that netlist. Independent steps run
side by side, four at a time. It prints `N passed, N failed` as its last
line.

## Hand-off views

`make views` writes them into `build/views/` from release 2.0's layout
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
