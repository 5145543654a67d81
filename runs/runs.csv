stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth (8 walkers),-23,,,,,46036,c2a91f8
synth (4 walkers),-9,,,,,40084,a84c0aa
place (4 walkers),11,0,,5,,42837,00f2321
cts (4 walkers),2,0,5,,,43226,b986e13
route (4 walkers),1,0,-4,1,0,43267,b986e13
eco (4 walkers),0,0,5,1,0,43284,b986e13
signoff --only slack electrical (4 walkers),3,0,2,,,,b986e13
"signoff (whole run; clocks, drc and mutants unfinished)",3,0,2,,0,43284,b986e13
"signoff (whole run, specification macro power)",3,0,2,,0,,6f4d985
signoff --only power ir (macro power once),,,,,,,6b218bf
eco (crossbar fix),4,0,5,,0,,a1588ab
"ci (first side by side, failed place and finish: stamp race)",,,,,,,2973b1f
ci (steps side by side),,,,,,,d042574
signoff --only record figures (crossbar fix; bench size placement routing sdc slack power),9,0,2,,,13309,d042574
"signoff --release (first, failed electrical: mbist_en slew 329 ps against 320)",9,0,2,,,13309,d042574
"signoff --release (whole run, release 1.0)",9,0,2,,0,13309,526a023
ci (steps side by side; alone),,,,,,,0ae7606
views-check (release layout; fails 4 of 20 Liberty arcs),,,,,,,56e37a2
check_port_nets (release 1.0 layout; fails 11 of 155 output ports),,,,,,,ab323b3
port-eco (11 loads moved ahead of their port buffers; 22 nets rerouted; router timing),2,0,3,,0,,3f2d30a
signoff --only lock frozen (port net ECO; 12 of 12; 22 nets rerouted),,,,,,,46f20d4
signoff --only mutants (testbench with the egress backlog; 28 of 30 and 18 of 20),,,,,,,1252118
views-check (port net ECO layout; 20 of 20 Liberty arcs pass),,,,,,,14d1243
ci (20 steps side by side beside a whole sign-off run; 2646 s),,,,,,,54ceea0
"signoff --record (whole run, port net ECO configuration; PASS 30 of 30)",9,0,2,,0,13309,54ceea0
"signoff --release (whole run, release 1.1, port net ECO; make signoff in a fresh clone)",9,0,2,,0,13309,f277514
"views-check (release 1.1 clone; 20 of 20 Liberty arcs, 8 view SDCs, abstract)",,,,,,,f277514
signoff --only parasitics slack electrical clocks (port net ECO; configuration as committed in 46f20d4; stopped after parasitics slack and electrical passed; its parasitics fed the first views),,,,,,,46f20d4
views (port net ECO layout with the stopped run's parasitics; abstract and eight view SDCs pass),,,,,,,3300b09
gatesim own (scan-shift netlist-bist netlist-reset-x on the ECO netlist; pass),,,,,,,f277514
check_port_nets (release 1.1 clone; 155 of 155 pass),,,,,,,f277514
check_channel (release 1.1 layout; fails with 325 shapes in the channel and landing),,,,,,,7f55d49
check_lef (release 1.1 abstract fails; 64-pitch M6 opening fails with 61 tracks; release 1.2 abstract 65 tracks at the worst offset),,,,,,,7f55d49
"sensor-channel (77 nets rerouted, 22 of them clock nets; 3 M5 straps cut; router timing)",2,0,3,,0,,f365ff9
signoff --only lock frozen routing grid structure (sensor channel ECO; 13 of 13 kept),,,,,0,,7345247
"signoff --record (whole run, sensor channel configuration; PASS 30)",10,0,2,,0,13309,22cb7db
signoff --only slack ir power (release 1.1 rebuilt; equal to its release figures),9,0,2,,,,22cb7db
views-check (sensor channel layout; 20 of 20 Liberty arcs; abstract with 65 usable M6 tracks),,,,,,,c7c6104
ci (23 steps alone in a fresh clone; 613 s),,,,,,,c7c6104
"signoff --release (whole run, release 1.2, sensor channel; make signoff in a fresh clone; 36 min)",10,0,2,,0,13309,81a1472
"views-check (release 1.2 clone; 20 of 20 Liberty arcs, 8 view SDCs, abstract with 65 usable channel tracks)",,,,,,,81a1472
make signoff-1.1 (working build; release 1.1's checks on its layout and netlist; SIGNOFF PASS bfs_tile-eco 31),9,0,2,,0,13309,ed4dca2
make signoff-1.0 (working build; release 1.0's checks on its layout and netlist; SIGNOFF PASS bfs_tile 30),9,0,2,,0,13309,ed4dca2
sensor-channel (first run; stopped: the routability check refuses a routed design),,,,,,,40c6633
sensor-channel (second run; stopped: an M8 to M9 via outline reached into the channel band),,,,,,,40c6633
"signoff (whole run, sensor channel; failed at once: rebuilt found no bump sources in the new build; stopped)",,,,,,,22cb7db
channel_image (first window; the keep-out obstruction hid the M6 wiring; blockages left out after),,,,,,,a1e168d
"clock-cts 1 (designed trunk, one tree-builder call; trunk estimated at default width; mean 508.7 ps latest 726.5 ps at SS from the placement estimate)",-176,-21336,-174,,,,09b71e6 + working tree
"clock-cts 2 (trunk annotated, SLVT mux, channel groups of at most 60 um; mean 287.9 ps latest 385.5 ps; fan-out trees 200 ps apart)",-119,-39289,13,,,,09b71e6 + working tree
clock-cts 3 (gate copies and balance buffers; failed: a balance buffer cannot follow a dont_touch fan-out buffer),,,,,,,09b71e6 + working tree
clock-cts 4 (balance buffers after the fan-out net's loads; stopped: BUFx4 balance buffers took 59 ps where 25 were assumed and the rounds chased the overshoot),,,,,,,09b71e6 + working tree
clock-cts 5 (SLVT clock gates; stopped: same overshoot),,,,,,,09b71e6 + working tree
clock-cts 6 (one balance buffer a round with its delay measured; mean 306.2 ps latest 382.5 ps; a BUFx4 balance buffer took 89 ps at 162 ps slew),-69,-9471,6,,,,09b71e6 + working tree
clock-finish 7 (BUFx12f balance buffers; clock tree stage mean 292.0 ps latest 339.7 ps),4,0,5,0,0,,9473d51
signoff bfs_tile-clock 7 (whole run; SIGNOFF FAIL: hold -37.1 ps at FF; slew 322.5 ps at the mux select; core_clk without a port buffer; clock power 17.51 mW; no record row; arrival 339.6 ps SS 246.9 ps FF),4,,-37,,,,9473d51
"clock-cts 8 (spine buffer, port buffer, trunk at sign-off's extracted resistance; failed: dont_touch on the fan-out nets kept the tree builder off them)",,,,,,,de47d2f + working tree
clock-finish 9 (as 8 without dont_touch nets; clock tree stage mean 352.1 ps; ECO left setup -41.9 ps at SS on 509 ends and 1 router violation; abandoned),-42,-7830,12,2,1,,de47d2f + working tree
clock-cts 10 (run 7's trunk with the port buffer and the mux select repair; failed: a procedure missed the trunk resistance),,,,,,,de47d2f + working tree
clock-finish 11 (run 7's trunk with the core_clk port buffer and the mux select repair; trunk at sign-off's resistance in the ECO stage),-2,-4,2,,0,,284e5b9
signoff bfs_tile-clock 11 (whole run with --record; SIGNOFF FAIL: setup -6.2 ps on 2 ends at SS; hold -7.3 ps on 45 to 50 ends at FF; 326.7 ps slew at the far branch inputs; port skew 33.7 ps at FF; arrival 358.5 ps SS 260.9 ps FF; clock power 17.53 mW; record row not kept),-6,-8,-7,,,,284e5b9
equiv-final 11 (undecided after 1800 s: 152 copied clock gates without a partner),,,,,,,284e5b9
clock-finish 12 (build/clock-try: gates copied to at most 24 registers within 20 um and left without a tree; clock tree stage mean 281.7 ps on the wide-wire estimate),,,,,,,284e5b9 + working tree
clock-finish 13 (build/clock-try: spine buffer; trunk at sign-off's resistance in every stage; mean 325.1 ps at the clock tree stage; setup -43.4 ps at SS on 462 ends after the ECO; dropped),-43,-7175,13,,0,,284e5b9 + working tree
clock-finish 14 (build/clock-try: as 13 with the wide-wire estimate before the ECO; 540 gate copies; 55 balance buffers; mean 323.5 ps at the clock tree stage),-1,-1,5,,0,,f65c18e
clock-finish 15 (build/clock by make equiv-final; the same as run 14 in every figure),-1,-1,5,,0,,f65c18e
signoff bfs_tile-clock 15 (whole run with --record; SIGNOFF FAIL: hold -0.2 ps on 1 memory input at FF; clock slew 73.9 ps at TT on 102 register pins behind gates driving 20; clock power 17.34 mW; arrival 319.4 ps SS 218.8 ps FF; setup +0.8 ps; port skew within 5%; record row not kept),1,,0,,,,f65c18e
clock-finish 16 (build/clock-try: ECO hold margin 10 ps on a designed trunk; stopped for run 17),,,,,,,f65c18e + working tree
clock-finish 17 (build/clock-try: gates drive at most 10 registers within 15 um; 1031 gate copies; 83 balance buffers; ECO hold margin 10 ps; one M6 spacing fault between the spine and a branch wire at 95 173 um),-0.2,,10.0,,1,,f65c18e + working tree
clock-finish 18 (build/clock-try: run 17's ECO stage with a second detailed route; the spacing fault stayed),-0.2,,10.0,,1,,f65c18e + working tree
clock-finish 19 (build/clock on a new machine from an empty build folder: as run 17; the ECO's reroute of the faulted nets stopped on a dont_touch branch buffer and was mended; then 0 router violations; 1391 hold cells; setup -0.2 ps at SS on one AXI input in the router's timer),-0.2,-0.2,8.0,0,0,,98e3317
signoff bfs_tile-clock 19 (whole run with --record on run 19's layout; SIGNOFF FAIL: setup -0.09 ps at axi_rdata[175]; clock slew 84.6 ps at TT on 11 register pins behind a gate copy with registers 166 um apart; clock power 21.04 mW; gate-level runs of the routed netlist stop with seed 1; arrival 339.1 ps SS 231.5 ps FF; hold +4.4 ps; record rows not kept),-0.09,-0.09,4.4,,,,98e3317
clock-finish 20 (build/clock-try: run 19's routed layout through the ECO again with 3 ps of setup kept in hand by the hold repair; 1371 hold cells; setup +0.3 ps; hold +4.1 ps),0.3,0,4.1,0,0,,c9b9f54
"signoff bfs_tile-channel (make signoff-1.2 in the working build; its own checks passed; the sign-off run was killed by the kernel for want of memory after its equiv check, beside run 21 and an equivalence trial)",,,,,,,f79a663
clock-finish 21 (build/clock-try from run 19's placement: gate registers split in two dimensions; 1730 gate copies; 66 balance buffers; 29 fan-out buffers; 2 router faults on trunk nets routed again in the ECO; 1432 hold cells; setup +2.5 ps; hold -3.2 ps at FF in shift and capture on 11 ends within the 3 ps setup margin),2.5,0,-3.2,1,0,,2bc09ee
"release 2.0 (fresh clone at 2bc09ee; make -j3 signoff built releases 1.0 to 1.2 byte for byte and run 21's layout byte for byte, own checks: equiv-final inconclusive and check_routed failed on hold -3.2 ps, the rest passed; the sign-off step refused --release with --record)",5.1,0,-4.0,,0,,2bc09ee
signoff bfs_tile-clock release (signoff run --release in the release clone; SIGNOFF FAIL: hold -4.0 ps at FF in shift and capture on 6 ends; clock power 25.26 mW; no record row; arrival 327.9 ps SS 225.4 ps FF; clock slew 24.3 ps; port skew 13.7 ps; 72 minutes),5.1,0,-4.0,,0,,2bc09ee
"signoff bfs_tile-channel (make signoff-1.2's own checks, then signoff run signoff/bfs_tile_channel.toml in the working build; SIGNOFF PASS: 31 passed; 76 minutes)",10.0,0,2.2,,0,,2bc09ee
"build c908b99 (a clone at the last commit before release 2.0's work, on this machine: make finish port-eco sensor-channel; its final.def and final.odb of releases 1.0 to 1.2 are the reference of the byte comparison)",,,,,,,c908b99
equiv-final 2.0 job 1 (the routed netlist of run 20; mode replace with cloned_gates allow; INCONCLUSIVE exit 2: no relation between the registers found),,,,,,,c9b9f54
"equiv-final 2.0 job 2 (as job 1 with registers paired: refused with golden_x dont_care, exit 4; with golden_x free INCONCLUSIVE exit 2: 34388 registers without a partner)",,,,,,,c9b9f54
equiv-final 2.0 job 3 (mode settled; INCONCLUSIVE exit 2),,,,,,,c9b9f54
equiv-final 2.0 job 4 (mode replace with core_rst_n and ring_rst_n held 0 for 6 cycles; INCONCLUSIVE exit 2),,,,,,,2bc09ee
signoff bfs_tile-channel parasitics (signoff run --only parasitics in the working build for release 1.2's sign-off parasitics; stopped once the SPEFs were written; make clock-tree-report on release 1.2 then gave mean 478.5 ps SS 297.3 ps FF),,,,,,,2bc09ee
equiv-final trial (mode replace with clock_gates as_enables; routed netlist of an earlier run left in the working build; EQUIVALENT exit 0 in about a minute),,,,,,,d0d634e
equiv-final trial (mode replace with clock_gates as_enables; release layout's routed netlist; INCONCLUSIVE exit 2 after 15 minutes; not taken),,,,,,,d0d634e
"equiv-final trial (placed against routed netlist of two different runs, registers paired, scan_en free; NOT-EQUIVALENT exit 1 on 19432 points: chains stitched in other orders)",,,,,,,d0d634e
equiv-final step 1 (release layout's placed netlist against the RTL; EQUIVALENT exit 0 in 36 s),,,,,,,d0d634e
"equiv-final step 2 (release layout's routed netlist against its placed netlist, mode strict, registers paired, scan chains in; EQUIVALENT exit 0 in about a minute)",,,,,,,d0d634e
equiv-final step 2 on damaged netlists (one AND2 made OR2; two scan inputs swapped; both INCONCLUSIVE exit 2 after about 1100 s: fails),,,,,,,54b9b57
eco trial 1 (delay-cell pass after the hold repair; 87 cells; router hold -0.5 ps at FF in shift and capture on 1 end),2.5,0,-0.5,,0,,54b9b57
eco trial 2 (scan clock pins of the core clock mux on one leaf and the delay-cell pass; 0 delay cells; 1313 cells added; router hold +9.7 ps at FF in every mode; taken),3.6,0,9.7,,0,,c83c372
signoff --record (whole run in the working build via make signoff; FAIL only on the stale slack and record pending rows; clock power goal open; 66 min),8.8,0,2.9,,0,13929,c83c372
"views and view checks (recording run's layout and parasitics; 20 of 20 Liberty arcs, 8 view SDCs, abstract, abstract comparison pass; clock power target missed)",,,,,,,c83c372
ci (bash .ci/run alone in a fresh clone with an empty build folder and HOME; 26 passed 0 failed; 2066 s; four layouts equal the working build's),,,,,,,1cc3903
clock tree power trial (trees below the fan-out buffers and balance buffers from BUFx4f and BUFx6f; clock tree stage only; clock group 12.4 mW against 14.6 mW on the placement estimate at SS; trees end up to 518.6 ps against 504.7; not taken),-41.2,-11616.7,16.7,,,,1cc3903
"equiv-final (two steps on release 1.0's routed netlist, build/equiv-final/pnr; both pass)",,,,,,,12837c5
signoff-1.1 (make signoff-1.1 in the working build; own checks pass; SIGNOFF PASS bfs_tile-eco 31 passed; record 18 of 18),9,0,2,,0,13309,32196a7
signoff --only slack goals record (release 2.0 after the scan clock fix; slack 72 of 72 with no pending row; record 4 of 4; goals unjudged as errors since their figures come from checks left out),8.8,0,2.9,,,,d1da4f0
ci (the project's CI on the previous submission; failed check_routed: router hold -3.2 ps at FF in shift and capture; failed equiv-final: inconclusive after 903 s; 24 passed 2 failed; 2489 s for the steps),,,,,,,d0d634e
images (routed and unit pictures of release 2.0 after the scan clock fix: make unit_image and the routed picture from build/clock/final.odb),,,,,,,3c134fb
clock-finish at cc1d844 (release 2.0 rebuilt on this machine with an empty build folder for make previous-release; final.def equals release 2.0's byte for byte),3.6,0,9.7,,,,cc1d844
bench (testbench of d09a201 on the RTL of cc1d844; search congested reset_core restart fail in their new checks; the other eight pass),,,,,,,d09a201
bench (testbench of d09a201 on the mended RTL; 12 of 12 pass; 19.9 s),,,,,,,d09a201
synth (release 2.1; mended RTL; 66168 cells),,,,,,39839,5977189
place (release 2.1),3.0,0,,,,42721,5977189
cts (release 2.1; designed trunk; repaired),-16.1,-1526.7,5.2,,,,5977189
global route (release 2.1; repaired),0.1,0,4.8,0,,,5977189
detailed route (release 2.1),-8.7,-75.8,-9.2,,0,,5977189
eco (release 2.1; 887 repair cells; router's timer),1.2,0,10.1,,0,44131,5977189
signoff --record (first attempt; design failed: 16 bench runs against at most 12; stopped after it),,,,,,,059cd9d
signoff --record (release 2.1; SIGNOFF OPEN bfs_tile-clock 29 passed; open: goals clock power 25.06 mW; own checks pass),4.6,0,4.8,,0,13898,d09a201
views and view checks (release 2.1; 20 of 20 Liberty arcs; 8 view SDCs; abstract equals release 2.0's; Liberty late clock tree path 401.78 ps against 400 missed; clock power missed),,,,,,,d09a201
ci (bash .ci/run alone in a fresh clone with an empty build folder and HOME; 19 passed 0 failed; 801 s; layout equals the working build's),,,,,,,74a5fbb
probe (release 2.1 routed netlist with the testbench of cc1d844 from start states 1 to 28: 5 stop on the power-up AR handshake; start state 6 stops all 12 runs and passes all 12 with the current testbench),,,,,,,367a15a
signoff --release (release 2.1; fresh clone with an empty build folder and HOME; SIGNOFF FAIL bfs_tile-clock 30 passed; failed: goals clock power; record 18 of 18; own checks pass; layouts of 2.1 and 2.0 rebuilt byte for byte; 76 min),4.6,0,4.8,,0,13898,155e158
bench (first version of the four checks as runs of their own on the mended RTL; 15 of 16 pass; halted_ingress fails on a next-search flit taken while halted; check corrected to allow the two held flits),,,,,,,417f048
images (routed and unit pictures of release 2.1: make unit_image and route_image from build/clock/final.odb),,,,,,,383af4a
analysis (release 2.1's late Liberty clock tree path ends at g_bank[6].u_bank.u_state rclk: 421.87 ps derated / 1.05 = 401.78; memory clock BUFx8 LVT 65 to 70 ps into a register file's two clock pins; tree aim 19 ps later than release 2.0's from the four-level tree below clock_fanout13395; six trees 8.8 to 12.2 ps past the unpadded one),,,,,,,c0b61f0
eco (memory clock buffers to SLVT BUFx8; ECO's own timing setup +1.2 ps SS hold +10.1 ps FF; 769 repair cells; 0 router violations),1.2,0,10.1,,0,,054df91
signoff --record (attempt 1; SIGNOFF OPEN bfs_tile-clock 29 passed; open: goals; Liberty late clock tree path 389.45 ps met; clock power 25.092 mW above release 2.1's 25.063),3.9,0,3.3,,0,13890,054df91
eco (attempt 2: memory clock buffers SLVT and the first balance buffer of clock_fanout13370 13372 13379 13380 taken out; ECO's own timing setup +1.2 ps SS hold +10.1 ps FF; 772 repair cells; 0 router violations),1.2,0,10.1,,0,,c1378f3
signoff --record (release 2.2; SIGNOFF OPEN bfs_tile-clock 29 passed; open: goals clock power 25.051 mW; Liberty late clock tree path 383.80 ps met; own checks and view checks pass but check_clock_targets on the power; 46 min),3.8,0,3.3,,0,13890,c1378f3
images (routed and unit pictures of release 2.2: make unit_image and route_image from build/clock/final.odb),,,,,,,c1378f3
signoff --release (release 2.2; fresh clone with an empty build folder and HOME; SIGNOFF FAIL bfs_tile-clock 30 passed; failed: goals clock power; record 18 of 18; own checks pass; layouts of 2.2 and 2.0 rebuilt byte for byte; 78 min),3.8,0,3.3,,0,13890,8e2a963
ci (bash .ci/run alone in a fresh clone with an empty build folder and HOME; 19 passed 0 failed; 846 s; layout of release 2.2 equals the working build's byte for byte),,,,,,,fc2ebd6
what-if (release 2.1's routed database with its sign-off parasitics; all 24 memory clock buffers as BUFx8 SLVT / BUFx10 / BUFx12f / BUFx16f / BUFx24 LVT / BUFx12f and BUFx16f SLVT without repair; latest memory pin 428.6 ps LVT to 399.7 ps; BUFx12f SLVT leaves setup into a memory at -1.9 ps; BUFx8 SLVT taken),,,,,,,c0b61f0
what-if (attempt 1's database with its sign-off parasitics; first balance buffer of six trees taken out without repair; two ends 5.4 ps short of setup at SS and one 0.3 ps short of hold at FF; latest memory pin 409.7 ps),-5.4,-6.1,-0.3,,,,054df91
clock-finish (comment-only change of the ECO stage; final.def equals c1378f3's byte for byte),,,,,,,2dc0045
