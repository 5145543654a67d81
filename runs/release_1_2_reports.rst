Release 1.2 report excerpts
===========================

Excerpts of the reports of the release 1.2 run (run record "Release 1.2:
sensor channel"), in the clone at ``81a1472``: the sign-off run's
``report.json``, the reports that ``make views`` copied into
``build/views/reports/`` and the log of ``make signoff``. The full reports
are hand-off views and are not committed.

Verdict
-------

::

   SIGNOFF PASS bfs_tile-channel: 31 passed; not applicable: antenna, levels, faults

Slack summary
-------------

``reports/slack_summary.csv``, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1785.8,2.2
   capture,SS,1607.8,17.9
   capture,TT,1723.0,11.1
   func,FF,158.7,2.4
   func,SS,10.0,17.9
   func,TT,107.3,11.1
   mbist,FF,158.7,2.4
   mbist,SS,10.0,17.9
   mbist,TT,107.3,11.1
   shift,FF,1785.8,2.2
   shift,SS,1607.8,17.9
   shift,TT,1723.0,11.1

Static drop
-----------

``reports/ir_summary.csv``, in mV and percent of the supply::

   rail,supply_v,worst_drop_mv,average_drop_mv,worst_drop_pct
   VDD,0.700,7.59,2.48,1.08
   VSS,0.000,7.69,2.71,1.10

Frozen and goals
----------------

The frozen check against release 1.1's routed DEF, and the goals::

   pass ports: 0 changes
   pass netlist: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass logic: 0 changes
   pass placement: 0 changes
   pass base_layers: 0 changes
   pass layer/V7: 0 changes
   pass layer/M8: 0 changes
   pass layer/V8: 0 changes
   pass layer/M9: 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 92
   pass bench_visit_rate: 0.9383 (at least 0.75)
   pass die_area_um2: 75000 (at most 75000)
   pass cells_added: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass cells_resized: 0 (at most 0)

Routing and clocks, excerpt
---------------------------

::

   pass opens: 0 of 80608 signal nets open
   pass rules: 0 violations
   pass shorts: 0 shorts
   pass top_layer: 0 nets above M7
   pass tree/func: 20608 clock pins
   pass port_skew/func/SS/core_clk: 0.0076586 ns (at most 0.033334), u_net_port.net_out_flit[62]$_SDFFE_PP0P_/CLK at 0.4708, mean 0.4785; 0 of 528 port registers over
   pass slew/func/TT: 27.676 ps (at most 60), g_bank[5].u_bank.stage3_position[19]$_DFF_P_/CLK; 0 of 20584 pins over
   pass slew/func/SS: 0 pins over; worst u_mbist._179_/B 0.259 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_tile_regs._1698_/Y 11.83 fF (at most 23.04)

Own checks, abstract and Liberty
--------------------------------

From the log of ``make signoff``::

   scan shift: PASS, 16 chains
   netlist bist: PASS, mbist_fail 0 after 20607 core cycles
   netlist bist: PASS, mbist_fail 1 after 20607 core cycles
   netlist reset x: PASS, 678 core and 39 ring samples
   check_port_nets: PASS 155 output ports, each the only load of its net
   check_channel: channel M6: clear
   check_channel: landing M5: clear
   check_channel: landing V4: clear
   check_channel: landing V5: clear
   check_channel: keep-out M1: clear
   check_channel: keep-out M2: clear
   check_channel: keep-out M3: clear
   check_channel: keep-out M4: clear
   check_channel: PASS channel, landing and keep-out clear in build/sensor-channel/final.def
   check_lef: landing 175.167 197.816 to 179.167 202.168 um open on M5
   check_lef: channel 175.167 197.816 to 250.000 202.168 um open on M6
   check_lef: M6 channel between obstruction edges at y 197.816 and 202.168 um (4.352 um, pitch 0.064, wire width 0.032)
   check_lef: M6 tracks at spacing 0.072 and 0.072 um (table): 65 at the worst offset, 66 on the tile's grid
   check_lef: M6 tracks at spacing 0.032 and 0.032 um (minimum): 66 at the worst offset, 66 on the tile's grid
   check_lef: PASS 527 signal pins and both supply pins in build/views/bfs_tile.lef
   check_views_timing: corner arc                                        flat ps  model ps  diff ps  diff %
   check_views_timing: slow   axi_rdata[0] setup                         -210.45   -210.71    -0.26    0.12 ok
   check_views_timing: slow   axi_rdata[0] hold                           348.06    350.42     2.36    0.68 ok
   check_views_timing: slow   axi_arvalid clock to output, late           735.82    738.34     2.52    0.34 ok
   check_views_timing: slow   axi_arvalid clock to output, early          577.92    578.18     0.26    0.05 ok
   check_views_timing: slow   net_out_valid clock to output, late         731.37    733.63     2.25    0.31 ok
   check_views_timing: slow   net_out_valid clock to output, early        612.45    612.72     0.27    0.04 ok
   check_views_timing: slow   net_in_flit[0] setup                       -195.69   -195.98    -0.29    0.15 ok
   check_views_timing: slow   net_in_flit[0] hold                         348.38    350.82     2.44    0.70 ok
   check_views_timing: slow   ring_in_data[0] setup                       188.59    188.51    -0.08    0.05 ok
   check_views_timing: slow   ring_in_data[0] hold                        -45.78    -43.08     2.70    5.91 ok
   check_views_timing: fast   axi_rdata[0] setup                         -171.25   -171.32    -0.07    0.04 ok
   check_views_timing: fast   axi_rdata[0] hold                           240.90    242.74     1.84    0.76 ok
   check_views_timing: fast   axi_arvalid clock to output, late           448.88    450.79     1.91    0.43 ok
   check_views_timing: fast   axi_arvalid clock to output, early          349.55    349.56     0.00    0.00 ok
   check_views_timing: fast   net_out_valid clock to output, late         447.76    449.87     2.12    0.47 ok
   check_views_timing: fast   net_out_valid clock to output, early        371.47    371.54     0.07    0.02 ok
   check_views_timing: fast   net_in_flit[0] setup                       -156.66   -156.71    -0.05    0.03 ok
   check_views_timing: fast   net_in_flit[0] hold                         243.69    245.72     2.03    0.83 ok
   check_views_timing: fast   ring_in_data[0] setup                        54.39     54.25    -0.14    0.26 ok
   check_views_timing: fast   ring_in_data[0] hold                         20.80     22.80     2.00    9.64 ok
   check_views_timing: PASS 20 arcs within 5.0 ps or 5.0%, whichever is larger
