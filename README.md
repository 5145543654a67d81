# clematis-bfs: bfs_tile

`bfs_tile` is one breadth-first-search tile of a 64-tile graph accelerator,
delivered as a hard macro in ASAP7 at 1.5 GHz. It owns 16,384 vertices in
eight banks, keeps their state, parent and depth in 24 SRAM macros, reads the
graph in CSR form over a 256-bit AXI4 read port, and exchanges visit messages
with the other tiles over a 64-bit network port. Four edge walkers feed a
5 x 9 crossbar that writes the banks' queues. A register ring on its own clock
configures the tile and reads back results, and a memory BIST tests all 24
macros at once.

![Placed cells by unit](runs/release_1_2_units.png)

The routed tile, 250 x 300 um, with its placed cells coloured by unit and
routing left out: walkers (blue) under the AXI pins, the crossbar (orange)
beside the sensor keep-out (hatched), the banks (green) in the channels
between the eight parent-and-depth SRAMs (Record n), the state and queue
register files of each bank, the dispatcher (red), the network port (yellow)
and the ring and test logic (pink). Grey cells are the clock tree and the
buffers that timing repair added. The teal band is the sensor channel on M6,
from its landing at the keep-out's east side to the east edge. The picture
was drawn from release 1.2's layout in the release clone at `81a1472`
(`flow/unit_image.py`); a window of M5 and M6 around the channel and the
report excerpts are in the run record "Release 1.2: sensor channel".

Release 1.2 is a metal-only ECO on release 1.1's routed layout. It opens a
channel on M6 and a landing on M5 and M6 through which the chip wires the
thermal sensor in the tile's keep-out, and routes again the 77 nets that had
wires there. Release 1.1 moved the internal loads of output port nets ahead
of the port buffers, so that the Liberty view times every output from its
own load alone. Release 1.0 is the layout as the flow builds it.

## Targets and results

Figures come from the release 1.2 sign-off run (run record "Release 1.2:
sensor channel": `make signoff SIGNOFF_ARGS=--release` in a fresh clone with
an empty build folder, commit `81a1472`), unless the row names another run.
"Release clone" names the own checks that the same `make signoff` ran first
and the views and their check that it ran after the sign-off. Power and drop
rest on the specification's figures for the uncharacterized SRAMs and are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 666.67 ps, slack >= 0 | +10.0 ps (func, mbist; 1.1: +8.7 ps) | release 1.2 sign-off slack |
| Core clock hold, FF | slack >= 0 | +2.2 ps (shift, capture; func and mbist +2.4 ps) | release 1.2 sign-off slack |
| Ring and scan clocks | 10 ns | setup +1,608 ps (capture, shift, SS) | release 1.2 sign-off slack |
| Modes | func, shift, mbist, capture | all four, at SS, TT and FF | release 1.2 sign-off slack (72 items) |
| Uncertainty and port budgets | 20/8 ps; AXI 330, network 270, ring and scan 4,000 ps | as specified | release 1.2 sign-off sdc |
| Port-register skew, clock slew | 5% of the period; 60 ps | 20.1 ps; 27.7 ps | release 1.2 sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | release 1.2 sign-off electrical |
| Sensor channel and landing | no tile shape on M6 in the channel, on M5 or M6 in the landing, on M1 to M4 in the keep-out | none (release 1.1: 325 shapes) | `make check_channel`, release clone |
| Usable M6 tracks in the channel | at least 64, counted from the abstract with the spacing rule | 65 at the worst offset, 66 on the tile's grid | `make views-check`, release clone |
| Output port nets | the port the only load | 155 of 155 | `make check_port_nets`, release clone |
| Liberty view against flat timing | within 5 ps or 5%, whichever is larger | 20 of 20 arcs, largest +2.7 ps (`ring_in_data[0]` hold, SS) | `make views-check`, release clone |
| Metal-only change from release 1.1 | no cell added, removed, moved or resized; ports, netlist, pins, outline, clock tree, logic, base layers, V7 to M9 unchanged | 0 cells changed, 13 of 13 kept; 77 nets rerouted by the ECO, 92 nets with changed wires | release 1.2 sign-off frozen, goals |
| Visits per cycle per walker | goal >= 0.75 | 0.938 | release 1.2 sign-off bench `test=workload` |
| Wait of a ready visit at a crossbar output | <= 135 cycles (interface specification) | at most 16 cycles measured | `make xbar-fairness`, release clone |
| Visit to bank queue, no contention | <= 4 cycles | 4 cycles, all 45 source and output pairs | `make xbar-latency`, release clone |
| Outline | goal <= 75,000 um2; near square, <= 1.2:1, from 56% | 250 x 300 um = 75,000 um2 (1.2:1), 57.2% at the floorplan | release 1.2 sign-off goals; `make check_floorplan`, release clone |
| Edges, keep-out | AXI N, network E, ring and test S; 25 x 25 um | as specified, keep-out empty | `make check_floorplan`, release clone |
| Signal layers | M1 to M7 | M1 to M7 | release 1.2 sign-off routing |
| SLVT share | < 25% of cells | 11.1% | `make check_vt_share`, release clone |
| Power at the workload, TT | (estimate) | 80.4 mW, of which 34.7 mW the macros at the specification's figures | release 1.2 sign-off power |
| Static drop at workload power | <= 2.4% per rail (3% at 1.25 x) | 1.08% VDD, 1.10% VSS (estimate) | release 1.2 sign-off ir |
| Placed cells | about 80,000 | 78,578; synthesized: 66,106 (`logic_cells`, buffers and ties aside), 66,213 in all (`synth_cells`) | release 1.2 sign-off placement and size |
| DRC, LVS | stock block's classes only | 0 violations on 150 of 750 windows; LVS passes | release 1.2 sign-off drc and lvs |
| Memory BIST, final netlist | passes | passes on release 1.2's netlist, and fails on an injected fault | `make netlist-bist`, release clone |
| Scan | full scan, 16 chains | 20,576 flops, 16 chains of 1,286, all shift on release 1.2's netlist | `make scan-shift`, release clone |
| Equivalence | routed netlist = RTL | proved by `make equiv-final` (release 1.0's netlist); sign-off's rtl check on release 1.2's rests 280 of 64,315 compare points on 20,000 random cycles | `make equiv-final`, release clone; release 1.2 sign-off equiv and rtl |
| Testbench | all runs pass, coverage 90%, mutants 85%/70% | 12 runs pass in 7.9 s of simulation; 99.9% lines, 99.7% branches; 28/30, 18/20 | release 1.2 sign-off bench, coverage, mutants |
| CI | about 30 minutes | 23 of 23 steps in 10 min 13 s, alone in a fresh clone | run record CI with steps side by side, `c7c6104` |

## Releases

Release 1.2 is **signed off** (run record "Release 1.2: sensor channel").
The release run, `make signoff SIGNOFF_ARGS=--release` in a fresh clone with
an empty build folder at `81a1472`, rebuilt releases 1.0 and 1.1, ran the
sensor channel ECO on release 1.1's layout, passed the project's own checks
(`make checks`, now on release 1.2's layout and netlist), ended in
`SIGNOFF PASS bfs_tile-channel: 31 passed; not applicable: antenna, levels, faults`
on the configuration `signoff/bfs_tile_channel.toml`, and then wrote the
hand-off views and passed their checks (`make views-check`: the abstract
with 65 usable channel tracks at the worst offset, the eight view SDCs and
all 20 Liberty arcs). `signoff/pending` holds no sign-off item. It lists the project's own
misses below, a row each.

Release 1.1 (run record "Release 1.1: port net ECO", `f277514`) was signed
off as `bfs_tile-eco` and stays buildable: `make port-eco` rebuilds its
layout, whose slack, power and drop came out equal to the release's at
`22cb7db`, and `make signoff-1.1` runs its configuration,
`signoff/bfs_tile_eco.toml`. Release 1.0 (run record "Release 1.0 sign-off",
flow of `526a023`, RTL of `d042574`) is rebuilt by `make finish` and signed
off by `make signoff-1.0` (`signoff/bfs_tile.toml`). Its Liberty view timed
`net_out_valid` 294 ps late, which release 1.1 mends.

Closed: the specification and its reviews, the protocol models, the RTL (the
crossbar's wait bound added after the freeze, Design review of bfs_tile,
section Review of the crossbar reservation), the testbench and its coverage
and mutant bars, synthesis and its equivalence, constraints for all four
modes, the floorplan and power grid, scan, the clock tree, routing with no
router violation, timing at three corners in every mode, clocks, slew and
capacitance, power and static drop, DRC, LVS, the memory BIST and scan shift
on the released netlist, output port nets that feed their port alone, the
sensor channel and landing in the layout and the abstract, and the hand-off
views with the checks of their abstract, SDC and Liberty.

Open, estimated or not checked:

- Power and drop are estimates. The memory macros are uncharacterized, and
  sign-off takes them at the specification's 2.5, 1.0 and 0.8 mW each from
  the limits. The views that sign-off reads carry no power of their own
  (`make macro-views`), so that the macros are counted once.
- Sign-off's DRC ran on 150 of the die's 750 windows, which it draws; the
  other 600 were not checked. The macros entered DRC and LVS as their
  abstracts.
- Four mutants survive the testbench in sign-off's mutant runs (28 of 30
  and 18 of 20 are caught, above the bars). Assertions in the RTL catch 12
  and 103, but sign-off builds its mutants
  without them, and neither fault reaches a pin; 20 and 90 cannot be seen at
  the pins either. Each reason is in Design review of bfs_tile, section
  Surviving mutants.
- The crossbar's wait bound of 135 cycles is derived from the allocation
  rules, not proved; the longest wait measured is 16 cycles.
- The sensor channel's fitness rests on track counts from the abstract; no
  sensor wiring was routed into it. The chip must keep the channel's M6 band
  open beside the east edge (Integration notes for bfs_tile, section Sensor
  keep-out).
- Global-route demand beside the crossbar before and after the channel is a
  count of route guides against full gcell capacity (M6 over the crossbar's
  cells 24.3% and 24.1% mean use, run record "Release 1.2: sensor
  channel"), not the router's overflow.
- The Liberty views cover the functional mode at SS and FF only.
- The mbist_en port net's slew repair is in the routed ECO stage only, and
  the clock tree and routing stages' repair still pass that net by.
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
| `make checks` | the project's own checks of what sign-off does not measure, on release 1.2's layout and netlist |
| `make check_port_nets` | every output port's net has the port as its only load (`PORT_CHECK_DIR=build/pnr` checks release 1.0, which fails) |
| `make check_channel` | no tile shape in the sensor channel, the landing or the keep-out (`CHANNEL_CHECK_DIR=build/port-eco` checks release 1.1, which fails) |
| `make channel-congestion` | global-route demand beside the crossbar before and after the sensor channel ECO |
| `make frozen` | sign-off's frozen check of release 1.2's layout against release 1.1's |
| `make macro-views` | the memory views for sign-off, without power of their own |
| `make signoff` | every stage from a clean checkout, the whole sign-off of release 1.2 (`SIGNOFF_ARGS=--release` for the release bars), then the views and their checks |
| `make signoff-1.1`, `make signoff-1.0` | the checks of that release's layout and the whole sign-off of its configuration |
| `make views` | the hand-off views, from release 1.2's database and its last sign-off run |
| `make views-check` | the checks of the abstract, the view SDC and the Liberty against flat timing |
| `make unit_image`, `make channel_image` | the layout picture by unit, and a window of M5 and M6 around the sensor channel |

`make ci` runs the lock comparison, the testbench with coverage and mutants,
synthesis and its equivalence proof, the layout flow through detailed
routing, the equivalence proof of the routed netlist, the early sign-off on
the placed layout, the floorplan, SLVT, bump and routed-layout checks, the
port net ECO, the sensor channel ECO with its routed-layout and abstract
checks, the port net and frozen checks of release 1.2's layout, and the scan
shift, memory BIST and four-state reset simulations of its netlist.
Independent steps run side by side, four at a time. It prints
`N passed, N failed` as its last line.

## Hand-off views

`make views` writes them into `build/views/` from release 1.2's layout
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
