# clematis-bfs: bfs_tile

`bfs_tile` is one breadth-first-search tile of a 64-tile graph accelerator,
delivered as a hard macro in ASAP7 at 1.5 GHz. It owns 16,384 vertices in
eight banks, keeps their state, parent and depth in 24 SRAM macros, reads the
graph in CSR form over a 256-bit AXI4 read port, and exchanges visit messages
with the other tiles over a 64-bit network port. Four edge walkers feed a
5 x 9 crossbar that writes the banks' queues. A register ring on its own clock
configures the tile and reads back results, and a memory BIST tests all 24
macros at once.

![Placed cells by unit](runs/release_units.png)

The routed tile of release 1.0, 250 x 300 um, with its placed cells coloured
by unit and routing left out: walkers (blue) under the AXI pins, the crossbar
(orange) beside the sensor keep-out (hatched), the banks (green) in the
channels between the eight parent-and-depth SRAMs (Record n), the state and
queue register files of each bank, the dispatcher (red), the network port
(yellow) and the ring and test logic (pink). Grey cells are the clock tree and
the buffers that timing repair added. The routed picture is in the run record
"Release 1.0 sign-off".

## Targets and results

Figures come from the release sign-off run (run record "Release 1.0
sign-off": `make signoff SIGNOFF_ARGS=--release` in a fresh clone with an
empty build folder, flow and configuration of `526a023`, RTL of `d042574`),
unless the row names another run. "Release clone" names the own checks that
the same `make signoff` ran first. Power and drop rest on the specification's figures for the
uncharacterized SRAMs and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 666.67 ps, slack >= 0 | +8.7 ps (func, mbist) | release sign-off slack, `526a023` |
| Core clock hold, FF | slack >= 0 | +2.2 ps (every mode) | release sign-off slack, `526a023` |
| Ring and scan clocks | 10 ns | setup +1,546 ps (capture, shift, SS) | release sign-off slack, `526a023` |
| Modes | func, shift, mbist, capture | all four, at SS, TT and FF | release sign-off slack (72 items) |
| Uncertainty and port budgets | 20/8 ps; AXI 330, network 270, ring and scan 4,000 ps | as specified | release sign-off sdc |
| Port-register skew, clock slew | 5% of the period; 60 ps | 20.1 ps; 28.0 ps | release sign-off clocks, `526a023` |
| Slew, capacitance | Liberty and SDC limits | met (after the ECO of `526a023`) | release sign-off electrical, `526a023` |
| Visits per cycle per walker | goal >= 0.75 | 0.938 | release sign-off bench `test=workload`, `d042574` |
| Wait of a ready visit at a crossbar output | <= 135 cycles (interface specification) | at most 16 cycles measured | `make xbar-fairness`, `d042574` |
| Visit to bank queue, no contention | <= 4 cycles | 4 cycles, all 45 source and output pairs | `make xbar-latency`, `d042574` |
| Outline | goal <= 75,000 um2; near square, <= 1.2:1, from 56% | 250 x 300 um = 75,000 um2 (1.2:1), 57.2% at the floorplan | release sign-off goals; `make check_floorplan`, CI at `d042574` |
| Edges, keep-out | AXI N, network E, ring and test S; 25 x 25 um | as specified, keep-out empty | `make check_floorplan`, CI at `d042574` |
| Signal layers | M1 to M7 | M1 to M7 | release sign-off routing |
| SLVT share | < 25% of cells | 11.1% | `make check_vt_share`, CI at `d042574` |
| Power at the workload, TT | (estimate) | 80.4 mW, of which 34.4 mW the macros at the specification's figures | release sign-off power, `526a023` |
| Static drop at workload power | <= 2.4% per rail (3% at 1.25 x) | 1.08% VDD, 1.10% VSS (estimate) | release sign-off ir, `526a023` |
| Placed cells | about 80,000 | 78,578 (66,106 synthesized) | release sign-off placement, `526a023` |
| DRC, LVS | stock block's classes only | 0 violations on 150 of 750 windows; LVS passes | release sign-off drc and lvs, `526a023` |
| Memory BIST, final netlist | passes | passes, and fails on an injected fault | `make netlist-bist`, release clone at `526a023` |
| Scan | full scan, 16 chains | 20,576 flops, 16 chains of 1,286, all shift | `make scan-shift`, release clone at `526a023` |
| Equivalence | routed netlist = RTL | proved by `make equiv-final`; sign-off's rtl check rests 314 of 64,315 compare points on 20,000 random cycles | `make equiv-final`, release clone; release sign-off equiv and rtl |
| Testbench | all runs pass, coverage 90%, mutants 85%/70% | 12 runs pass in 27 s; 99.9% lines, 99.7% branches; 28/30, 17/20 | release sign-off bench, coverage, mutants, `526a023` |
| CI | about 30 minutes | 17 of 17 steps in 24 min (1,457 s beside a sign-off run; 1,470 s alone) | run record CI with steps side by side, `d042574` and `0ae7606` |

## Release 1.0

Release 1.0 is **signed off**, by the run record "Release 1.0 sign-off" with
the flow, constraints and sign-off configuration of `526a023`, the RTL of
`d042574` and the recorded figures of `fee4d74`. The commits after `fee4d74`
change documents, run records, the project's own rows of `signoff/pending`
and the view scripts only. The
release sign-off run, `make signoff SIGNOFF_ARGS=--release` in a fresh clone
with an empty build folder, ends in `SIGNOFF PASS bfs_tile: 30 passed; not applicable: frozen, antenna, levels,
faults`, and `signoff/pending` holds no sign-off item. It lists the
project's own misses below, a row each with its figure. The project's own checks (`make
checks`) passed in the same clone, and `bash .ci/run` passed all 17 steps
there before it.

Closed: the specification and its reviews, the protocol models, the RTL (the
crossbar's wait bound added after the freeze, Design review of bfs_tile,
section Review of the crossbar reservation), the testbench and its coverage
and mutant bars, synthesis and its equivalence, constraints for all four
modes, the floorplan and power grid, scan, the clock tree, routing with no
router violation, timing at three corners in every mode, clocks, slew and
capacitance, power and static drop, DRC, LVS, the memory BIST and scan shift
on the final netlist, and the hand-off views with the checks of their
abstract and SDC.

Open, estimated or not checked:

- Power and drop are estimates. The memory macros are uncharacterized, and
  sign-off takes them at the specification's 2.5, 1.0 and 0.8 mW each from
  the limits. The views that sign-off reads carry no power of their own
  (`make macro-views`), so that the macros are counted once.
- Sign-off's DRC ran on 150 of the die's 750 windows, which it draws; the
  other 600 were not checked. The macros entered DRC and LVS as their
  abstracts.
- Five mutants survive the testbench (28 of 30 and 17 of 20 are caught,
  above the bars). Assertions catch 12 and 103, and `make xbar-fairness`
  catches 96, but sign-off's mutant runs use neither; 20 and 90 cannot be
  seen at the pins. Each reason is in Design review of bfs_tile, section
  Surviving mutants.
- The crossbar's wait bound of 135 cycles is derived from the allocation
  rules, not proved; the longest wait measured is 16 cycles.
- The abstract opens M1 to M4 over the sensor keep-out, but the tile keeps no
  tracks for the sensor's wiring to leave it (Integration notes for bfs_tile,
  section Sensor keep-out).
- The Liberty views cover the functional mode at SS and FF only, and `make
  views-check` fails on four of their 20 arcs: the late clock-to-output arc
  of `net_out_valid` is 294 ps (SS) and 133 ps (FF) later than flat timing
  (its gate reads the port-enable through the `axi_rready` output pin; why
  the model times that path later was not established), and the hold arcs of a ring input ask 2 to 3 ps
  more than flat timing, over 5% of those small values (Integration notes
  for bfs_tile, section Timing model).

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
| `make finish` | floorplan, placement, clock tree, routing, ECO and the GDS |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make macro-views` | the memory views for sign-off, without power of their own |
| `make signoff` | every stage from a clean checkout, then the whole sign-off (`SIGNOFF_ARGS=--release` for the release bars) |
| `make views` | the hand-off views, from the final database and the last sign-off run |
| `make views-check` | the checks of the abstract, the view SDC and the Liberty against flat timing |
| `make unit_image` | the layout picture by unit |

`make ci` runs the lock comparison, the testbench with coverage and mutants,
synthesis and its equivalence proof, the layout flow through detailed
routing, the equivalence proof of the routed netlist, the early sign-off on
the placed layout, the floorplan, SLVT, bump and routed-layout checks, and
the scan shift, memory BIST and four-state reset simulations of the final
netlist. Independent steps run side by side, four at a time. It prints
`N passed, N failed` as its last line.

## Hand-off views

`make views` writes them into `build/views/` (Integration notes for
bfs_tile, section Views):

| View | File |
|---|---|
| GDS, merged with the cells | `bfs_tile.gds` |
| Netlist for LVS, with fill, decap and taps | `bfs_tile.lvs.v` |
| Netlist for simulation | `bfs_tile.v` |
| Abstract: pins on their edges, supply pins on M9, M1 to M8 blocked, keep-out open on M1 to M4 | `bfs_tile.lef` |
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
