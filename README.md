# clematis-bfs: bfs_tile

`bfs_tile` is one breadth-first-search tile of a 64-tile graph accelerator,
delivered as a hard macro in ASAP7 at 1.5 GHz. It owns 16,384 vertices in
eight banks, keeps their state, parent and depth in 24 SRAM macros, reads the
graph in CSR form over a 256-bit AXI4 read port, and exchanges visit messages
with the other tiles over a 64-bit network port. Four edge walkers feed a
5 x 9 crossbar that writes the banks' queues. A register ring on its own clock
configures the tile and reads back results, and a memory BIST tests all 24
macros at once.

![Routed layout](runs/signoff_second.png)

The routed tile, 250 x 300 um, with the eight parent-and-depth SRAMs in four
facing pairs along the south edge and the walkers and crossbar in the north
band (run record "Sign-off with the specification's macro power").

## Targets and results

Figures come from the second whole sign-off run (run record "Sign-off with
the specification's macro power": RTL frozen at `b2c490f`, layout rebuilt by
the flow at `9cfe713`, whose layout scripts are those of `b986e13`, sign-off
configuration at `6f4d985`), unless the row names another run. Power and drop
rest on the specification's figures for the uncharacterized SRAMs and are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 666.67 ps, slack >= 0 | +3.3 ps (func, mbist) | sign-off slack, `6f4d985` |
| Core clock hold, FF | slack >= 0 | +1.7 ps (every mode) | sign-off slack, `6f4d985` |
| Ring and scan clocks | 10 ns | setup +1,591 ps (capture, shift, SS) | sign-off slack, `6f4d985` |
| Modes | func, shift, mbist | all three, plus capture | sign-off slack (72 items) |
| Uncertainty and port budgets | 20/8 ps; AXI 330, network 270, ring 4,000 ps | as specified | sign-off sdc |
| Port-register skew, clock slew | 5% of the period; 60 ps | 7.9 ps on `core_clk`; 27.5 ps | sign-off clocks, `6f4d985` |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical, `6f4d985` |
| Visits per cycle per walker | >= 0.75 | 0.973 | bench `test=workload`, `b2c490f` |
| Visit to bank queue, no contention | <= 4 cycles | 4 cycles, all 45 source and output pairs | `make xbar-latency`, `b2c490f` |
| Outline | near square, <= 1.2:1, from 56% | 250 x 300 um (1.2:1), 57.2% at the floorplan | `make check_floorplan`, `b2c490f` |
| Edges, keep-out | AXI N, network E, ring and test S; 25 x 25 um | as specified, keep-out empty | `make check_floorplan`, `b2c490f` |
| Signal layers | M1 to M7 | M1 to M7 | sign-off routing |
| SLVT share | < 25% of cells | 11.1% | routed layout record, `b986e13` |
| Power at the workload, TT | (estimate) | 112.6 mW | sign-off power, `6f4d985` |
| Static drop at workload power | <= 2.4% per rail (3% at 1.25 x) | 1.34% VDD, 1.33% VSS (estimate) | sign-off ir, `6f4d985` |
| Placed cells | about 80,000 | 78,642 (65,969 synthesized) | sign-off placement, `6f4d985` |
| DRC, LVS | stock block's classes only | 0 violations; passes | sign-off drc and lvs, `6f4d985` |
| Memory BIST, final netlist | passes | passes, and fails on an injected fault | `make netlist-bist`, CI at `9cfe713` |
| Scan | full scan, 16 chains | 20,576 flops, 16 chains of 1,286, all shift | `make scan-shift`, CI at `9cfe713` |
| Equivalence | routed netlist = RTL | proved by `make equiv-final`; sign-off's rtl check rests 305 of 64,315 compare points on 20,000 random cycles | `make equiv-final`, CI at `9cfe713`; sign-off equiv and rtl, `6f4d985` |
| Testbench | all runs pass, coverage 90%, mutants 85%/70% | 12 runs pass; 99.9% lines, 99.7% branches; 28/30, 18/20 | sign-off bench, coverage, mutants, `6f4d985` |

## Status

The tile is **signed off**: the second whole sign-off run ends in
`SIGNOFF PASS`, and `signoff/pending` is empty. CI (`bash .ci/run` in a fresh
clone with an empty HOME) passed all 17 steps at `9cfe713` and again at
`29630e6`, in about an hour each.

Closed: the specification, the protocol models, the RTL (frozen), the
testbench and its coverage and mutant bars, synthesis and its equivalence,
constraints for all four modes, the floorplan and power grid, scan, the clock
tree, routing with no router violation, timing at both corners in every mode,
clocks, slew and capacitance, power and static drop, DRC, LVS, the memory BIST
and scan shift on the final netlist, and the hand-off views.

Open, and what stands in for it:

- Power and drop are estimates. The kit's memory views carry placeholder
  power (8.2 mW a register file); sign-off reads copies scaled to the
  specification's per-macro figures (`make macro-power`, Plan of bfs_tile,
  section Power grid). With the kit's figures the drop was 5.1% (run record
  "First sign-off run").
- Sign-off's DRC ran on 150 of the die's 750 windows, which it draws; the
  rest of the die was not checked by DRC in that run.
- Four mutants survive the testbench (28 of 30 and 18 of 20 are caught, above
  the bars). The run record "First sign-off run" gives each one's reason.
- The protocol model's case P1 has no directed testbench run yet (Design
  review of bfs_tile, section Found by the protocol model).
- CI takes about an hour, against the half hour it aims at; the early
  sign-off on the placed layout and the layout flow take most of it.

## Building

You need the installed sign-off command `signoff` (version 1.6d), which is
the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst),
which holds every tool-specific command and lists which tool runs each step.
The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` in place.
Link `build/` to a folder with room for about 5 GB before you start.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then runs `make ci` |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models and their broken copies (outside CI) |
| `make synth` | synthesis at the slow corner |
| `make finish` | floorplan, placement, clock tree, routing, ECO and the GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SDC, bump map |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make macro-power` | the memory views for sign-off with the specification's macro power |
| `make signoff` | every stage from a clean checkout, then the full sign-off |

`make ci` runs the lock comparison, the testbench with coverage and mutants,
synthesis and its equivalence proof, the layout flow through detailed
routing, the equivalence proof of the routed netlist, the early sign-off on
the placed layout, the floorplan, SLVT, bump and routed-layout checks, and
the scan shift, memory BIST and four-state reset simulations of the final
netlist. It prints `N passed, N failed` as its last line.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, units, protocol, clocks, floorplan, power grid, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | pins, registers, packet formats and the outcome of every conflict |
| [doc/integration.rst](doc/integration.rst) | what the top level must provide around each copy |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and the tests that cover each finding |
| [runs/](runs/) | run table (`runs.csv`) and a record of each run that decided something |
| [model/README.rst](model/README.rst) | the protocol models and what they found |
