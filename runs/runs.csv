stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth (8 walkers),-23,,,,,46036,c2a91f8
synth (4 walkers),-9,,,,,40084,a84c0aa
place (4 walkers),11,0,,5,,42837,00f2321
cts (4 walkers),2,0,5,,,43226,b986e13
route (4 walkers),1,0,-4,1,0,43267,b986e13
eco (4 walkers),0,0,5,1,0,43284,b986e13
signoff --only slack electrical (4 walkers),3,0,2,,,,b986e13
signoff (whole run; clocks, drc and mutants unfinished),3,0,2,,0,43284,b986e13
signoff (whole run, specification macro power),3,0,2,,0,,6f4d985
signoff --only power ir (macro power once),,,,,,,6b218bf
eco (crossbar fix),4,0,5,,0,,a1588ab
ci (first side by side, failed place and finish: stamp race),,,,,,,2973b1f
ci (steps side by side),,,,,,,d042574
signoff --only record figures (crossbar fix; bench size placement routing sdc slack power),9,0,2,,,13309,d042574
signoff --release (first, failed electrical: mbist_en slew 329 ps against 320),9,0,2,,,13309,d042574
signoff --release (whole run, release 1.0),9,0,2,,0,13309,526a023
ci (steps side by side; alone),,,,,,,0ae7606
views-check (release layout; fails 4 of 20 Liberty arcs),,,,,,,56e37a2
check_port_nets (release 1.0 layout; fails 11 of 155 output ports),,,,,,,ab323b3
port-eco (11 loads moved ahead of their port buffers; 22 nets rerouted; router timing),2,0,3,,0,,3f2d30a
signoff --only lock frozen (port net ECO; 12 of 12; 22 nets rerouted),,,,,,,46f20d4
signoff --only mutants (testbench with the egress backlog; 28 of 30 and 18 of 20),,,,,,,1252118
views-check (port net ECO layout; 20 of 20 Liberty arcs pass),,,,,,,14d1243
ci (20 steps side by side beside a whole sign-off run; 2646 s),,,,,,,54ceea0
signoff --record (whole run, port net ECO configuration; PASS 30 of 30),9,0,2,,0,13309,54ceea0
signoff --release (whole run, release 1.1, port net ECO; make signoff in a fresh clone),9,0,2,,0,13309,f277514
views-check (release 1.1 clone; 20 of 20 Liberty arcs, 8 view SDCs, abstract),,,,,,,f277514
signoff --only parasitics slack electrical clocks (port net ECO; configuration as committed in 46f20d4; stopped after parasitics slack and electrical passed; its parasitics fed the first views),,,,,,,46f20d4
views (port net ECO layout with the stopped run's parasitics; abstract and eight view SDCs pass),,,,,,,3300b09
gatesim own (scan-shift netlist-bist netlist-reset-x on the ECO netlist; pass),,,,,,,f277514
check_port_nets (release 1.1 clone; 155 of 155 pass),,,,,,,f277514
check_channel (release 1.1 layout; fails with 325 shapes in the channel and landing),,,,,,,7f55d49
check_lef (release 1.1 abstract fails; 64-pitch M6 opening fails with 61 tracks; release 1.2 abstract 65 tracks at the worst offset),,,,,,,7f55d49
sensor-channel (77 nets rerouted, 22 of them clock nets; 3 M5 straps cut; router timing),2,0,3,,0,,f365ff9
signoff --only lock frozen routing grid structure (sensor channel ECO; 13 of 13 kept),,,,,0,,7345247
signoff --record (whole run, sensor channel configuration; PASS 30),10,0,2,,0,13309,22cb7db
signoff --only slack ir power (release 1.1 rebuilt; equal to its release figures),9,0,2,,,,22cb7db
views-check (sensor channel layout; 20 of 20 Liberty arcs; abstract with 65 usable M6 tracks),,,,,,,c7c6104
ci (23 steps alone in a fresh clone; 613 s),,,,,,,c7c6104
signoff --release (whole run, release 1.2, sensor channel; make signoff in a fresh clone; 36 min),10,0,2,,0,13309,81a1472
views-check (release 1.2 clone; 20 of 20 Liberty arcs, 8 view SDCs, abstract with 65 usable channel tracks),,,,,,,81a1472
make signoff-1.1 (working build; release 1.1's checks on its layout and netlist; SIGNOFF PASS bfs_tile-eco 31),9,0,2,,0,13309,ed4dca2
make signoff-1.0 (working build; release 1.0's checks on its layout and netlist; SIGNOFF PASS bfs_tile 30),9,0,2,,0,13309,ed4dca2
sensor-channel (first run; stopped: the routability check refuses a routed design),,,,,,,40c6633
sensor-channel (second run; stopped: an M8 to M9 via outline reached into the channel band),,,,,,,40c6633
signoff (whole run, sensor channel; failed at once: rebuilt found no bump sources in the new build; stopped),,,,,,,22cb7db
channel_image (first window; the keep-out obstruction hid the M6 wiring; blockages left out after),,,,,,,a1e168d
