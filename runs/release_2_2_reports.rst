Release 2.2 report excerpts
===========================

Excerpts of the reports of release 2.2's recording run (run record "Release
2.2: the memories' clock and the balance overshoot"): make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 in the working build at c1378f3.
They come from the sign-off run's report.json, the reports that make
views copied into build/views/reports/, the ECO stage's log and the log of
make signoff. The full reports are hand-off views and are not committed.

Verdict
-------

::

   SIGNOFF OPEN bfs_tile-clock (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

ECO stage
---------

build/clock/eco.log::

   eco: 24 memory clock buffers take BUFx8_ASAP7_75t_SL
   eco: clock_fanout13370 ends 9.6 ps after the latest unpadded tree, one of its 3 balance buffers goes
   eco: clock_fanout13372 ends 9.1 ps after the latest unpadded tree, one of its 6 balance buffers goes
   eco: clock_fanout13379 ends 11.5 ps after the latest unpadded tree, one of its 3 balance buffers goes
   eco: clock_fanout13380 ends 9.2 ps after the latest unpadded tree, one of its 5 balance buffers goes
   eco: 4 of 29 fan-out trees lose a balance buffer, one buffer 16.8 ps
   eco: 772 cells added by the repair
   eco: 0 router violations

Slack summary
-------------

reports/slack_summary.csv, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1756.6,3.3
   capture,SS,1557.5,23.8
   capture,TT,1685.4,14.8
   func,FF,146.9,3.3
   func,SS,3.8,23.8
   func,TT,100.1,14.8
   mbist,FF,146.9,3.3
   mbist,SS,3.8,23.8
   mbist,TT,100.1,14.8
   shift,FF,1756.6,3.3
   shift,SS,1557.5,23.8
   shift,TT,1685.4,14.8

Static drop
-----------

reports/ir_summary.csv, in mV and percent of the supply::

   rail,supply_v,worst_drop_mv,average_drop_mv,worst_drop_pct
   VDD,0.700,8.02,3.04,1.15
   VSS,0.000,8.24,3.28,1.18

Frozen and goals
----------------

The frozen check against release 2.0's routed DEF, rebuilt at cc1d844,
and the goals::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass bench_visit_rate: 0.9381 (at least 0.75)
   pass die_area_um2: 75000 (at most 75000)
   pass clock_arrival_core_clk_func_SS_ns: 0.34103 (at most 0.35)
   fail clock_power_mw: 25.051 (at most 12.9)

Routing, clocks and electrical, excerpt
---------------------------------------

::

   pass inside: 0 signal nets have a wire or pin wholly outside the die
   pass opens: 0 of 83621 signal nets open
   pass rules: 0 violations
   pass shorts: 0 shorts
   pass top_layer: 0 nets above M7
   pass tree/func: 20615 clock pins
   pass port_skew/func/SS/core_clk: 0.011385 ns (at most 0.033334), u_net_port.in_ready$_SDFF_PP0_/CLK at 0.3524, mean 0.341; 0 of 530 port registers over
   pass port_skew/func/SS/ring_clk: 0.0020302 ns (at most 0.5), u_ring_reset_sync.port_enable_q$_DFF_P_/CLK at 0.2487, mean 0.2467; 0 of 70 port registers over
   pass slew/func/TT: 25.482 ps (at most 60), u_xbar.g_input[3].u_input.head[8]$_DFFE_PP_/CLK; 0 of 20591 pins over
   pass slew/func/SS: 0 pins over; worst u_ring_node.result_data[1]$_SDFFE_PP0P_/SE 0.2577 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_tile_regs._1511_/Y 10.22 fF (at most 23.04)

Equivalence
-----------

``make equiv`` and both steps of ``make equiv-final`` (the placed netlist
against the RTL, then the routed netlist against the placed one) ended with
exit 0, which is the only pass. Their verdict lines are kept with the
equivalence notes in tools/README.rst.

Own checks
----------

From the log of ``make signoff``::

   check_floorplan: ok   placed utilization 58.0% (42721 um2 of cells and macros, 29786 um2 of macros, core 73665 um2)
   check_vt_share: ok   SLVT share 18.9% is under 25.0%
   check_bumps: PASS, 30 bumps on a 5 x 6 checkerboard, each over its own strap
   check_routed: all checks passed
   reset x check: PASS, 679 core and 39 ring samples
   xbar latency: PASS, 45 paths at four cycles
   xbar fairness: PASS, 17076 visits in 5 scenarios, longest wait 16 cycles against a bound of 135
   scan shift: PASS, 16 chains
   netlist bist: PASS, mbist_fail 0 after 20607 core cycles
   netlist bist: PASS, mbist_fail 1 after 20607 core cycles
   netlist reset x: PASS, 678 core and 39 ring samples
   check_port_nets: PASS 155 output ports, each the only load of its net
   check_channel: PASS channel, landing and keep-out clear in build/clock/final.def

Views and view checks
---------------------

From the same log::

   check_lef: PASS 527 signal pins and both supply pins in build/views/bfs_tile.lef
   check_view_sdc: PASS bfs_tile.func.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.func.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.capture.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.capture.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.shift.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.shift.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.mbist.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.mbist.fast.sdc, 14 port slacks within 0.01 ps
   check_views_timing: PASS 20 arcs within 5.0 ps or 5.0%, whichever is larger
   compare_abstract: PASS the abstracts agree
   check_views_timing: slow   ring_in_data[0] setup                        85.02     84.43    -0.59    0.69 ok
   check_views_timing: slow   ring_in_data[0] hold                         33.45     37.72     4.27   12.76 ok
   check_views_timing: fast   net_in_flit[0] hold                         165.34    170.00     4.66    2.82 ok
   check_views_timing: fast   ring_in_data[0] setup                        34.93     34.72    -0.21    0.59 ok
   check_views_timing: fast   ring_in_data[0] hold                         27.03     29.03     2.00    7.40 ok
   check_clock_targets: core_clk max_clock_tree_path cell_rise index (ps): 0.00, 5.00, 10.00, 20.00, 40.00, 80.00, 160.00, 319.67
   check_clock_targets: core_clk max_clock_tree_path cell_rise row (ps): 383.80, 385.00, 386.20, 388.39, 391.30, 394.92, 398.95, 402.81
   check_clock_targets: core_clk max_clock_tree_path cell_rise at 0 ps input transition: 383.80 ps, limit 400 ps, met (build/views/bfs_tile_slow.lib)
   check_clock_targets: clock tree power 25.051 mW, limit 12.9 mW, MISSED (build/signoff/bfs_tile-clock/report.json)
   check_clock_targets: FAIL 1 of 2 targets missed

Clock tree report
-----------------

``make clock-tree-report`` with the run's parasitics, registers only::

   clock_tree_report: registers 20507: mean arrival 341.0 ps (early 313.0, late 369.1), earliest 301.4 ps, latest 384.7 ps
   clock_tree_report: registers 20507: mean arrival 232.8 ps (early 214.8, late 250.7), earliest 204.2 ps, latest 264.0 ps
