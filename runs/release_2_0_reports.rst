Release 2.0 report excerpts
===========================

Excerpts of the reports of the release 2.0 run (run record "Release 2.0:
designed core clock tree"), in the clone at ``2bc09ee``: the sign-off run's
``report.json``, the reports that ``make views`` copied into
``build/views/reports/``, and the logs of ``make signoff`` and of the view
checks. The full reports are hand-off views and are not committed.

Verdict
-------

::

   SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, goals, record; not applicable: antenna, levels, faults

Slack summary
-------------

``reports/slack_summary.csv``, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1767.0,-4.0
   capture,SS,1557.9,19.7
   capture,TT,1692.6,4.0
   func,FF,163.8,2.9
   func,SS,5.1,19.7
   func,TT,108.1,13.8
   mbist,FF,163.8,2.9
   mbist,SS,5.1,19.7
   mbist,TT,108.1,13.8
   shift,FF,1767.0,-4.0
   shift,SS,1557.9,19.7
   shift,TT,1692.6,4.0

Static drop
-----------

``reports/ir_summary.csv``, in mV and percent of the supply::

   rail,supply_v,worst_drop_mv,average_drop_mv,worst_drop_pct
   VDD,0.700,8.71,3.04,1.24
   VSS,0.000,8.02,3.30,1.15

Frozen and goals
----------------

The frozen check against release 1.2's routed DEF, and the goals::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass bench_visit_rate: 0.9383 (at least 0.75)
   pass die_area_um2: 75000 (at most 75000)
   pass clock_arrival_core_clk_func_SS_ns: 0.3279 (at most 0.35)
   fail clock_power_mw: 25.258 (at most 12.9)

Routing, clocks and electrical, excerpt
---------------------------------------

::

   pass opens: 0 of 84221 signal nets open
   pass rules: 0 violations
   pass shorts: 0 shorts
   pass top_layer: 0 nets above M7
   pass tree/func: 20608 clock pins
   pass port_skew/func/SS/core_clk: 0.013716 ns (at most 0.033334), u_axi_reader.capture_data[27]$_DFF_P_/CLK at 0.3416, mean 0.3279; 0 of 528 port registers over
   pass slew/func/TT: 24.314 ps (at most 60), u_xbar.g_input[4].u_input.occupied[8]$_SDFF_PP0_/CLK; 0 of 20584 pins over
   pass slew/func/SS: 0 pins over; worst u_mbist._179_/B 0.2611 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_tile_regs._1453_/Y 11.55 fF (at most 23.04)

Own checks
----------

From the log of ``make signoff`` in the clone::

   scan shift: PASS, 16 chains
   netlist bist: PASS, mbist_fail 0 after 20607 core cycles
   netlist bist: PASS, mbist_fail 1 after 20607 core cycles
   netlist reset x: PASS, 678 core and 39 ring samples
   check_vt_share: ok   SLVT share 18.1% is under 25.0%
   check_port_nets: PASS 155 output ports, each the only load of its net
   check_channel: PASS channel, landing and keep-out clear in build/clock/final.def
   check_routed: FAIL shift_fast hold wns -3.2 ps
   check_routed: FAIL capture_fast hold wns -3.2 ps
   compare_abstract: PASS the abstracts agree

The proof of the synthesized netlist (``make equiv``) passed, and that of
release 2.0's routed netlist (``make equiv-final``) ended inconclusive with
exit 2. Its verdict lines are in tools/README.rst, section Equivalence.

Views and their checks
----------------------

From the log of ``make views`` and ``make views-check check_abstract
check_clock_targets clock-tree-report`` in the clone::

   check_lef: M6 tracks at spacing 0.072 and 0.072 um (table): 65 at the worst offset, 66 on the tile's grid
   check_lef: M6 tracks at spacing 0.032 and 0.032 um (minimum): 66 at the worst offset, 66 on the tile's grid
   check_lef: PASS 527 signal pins and both supply pins in build/views/bfs_tile.lef
   check_view_sdc: PASS bfs_tile.func.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.func.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.capture.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.capture.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.shift.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.shift.fast.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.mbist.slow.sdc, 14 port slacks within 0.01 ps
   check_view_sdc: PASS bfs_tile.mbist.fast.sdc, 14 port slacks within 0.01 ps
   check_views_timing: corner arc                                        flat ps  model ps  diff ps  diff %
   check_views_timing: slow   axi_rdata[0] setup                          -46.96    -47.18    -0.22    0.47 ok
   check_views_timing: slow   axi_rdata[0] hold                           183.11    185.46     2.35    1.28 ok
   check_views_timing: slow   axi_arvalid clock to output, late           613.94    616.01     2.08    0.34 ok
   check_views_timing: slow   axi_arvalid clock to output, early          466.94    467.14     0.20    0.04 ok
   check_views_timing: slow   net_out_valid clock to output, late         608.90    611.28     2.38    0.39 ok
   check_views_timing: slow   net_out_valid clock to output, early        501.37    501.52     0.15    0.03 ok
   check_views_timing: slow   net_in_flit[0] setup                        -26.42    -26.58    -0.16    0.62 ok
   check_views_timing: slow   net_in_flit[0] hold                         181.51    183.99     2.48    1.37 ok
   check_views_timing: slow   ring_in_data[0] setup                        74.64     74.40    -0.24    0.32 ok
   check_views_timing: slow   ring_in_data[0] hold                         45.82     49.81     3.99    8.70 ok
   check_views_timing: fast   axi_rdata[0] setup                          -96.56    -96.63    -0.07    0.07 ok
   check_views_timing: fast   axi_rdata[0] hold                           161.35    163.03     1.68    1.04 ok
   check_views_timing: fast   axi_arvalid clock to output, late           389.91    392.24     2.33    0.60 ok
   check_views_timing: fast   axi_arvalid clock to output, early          293.54    293.63     0.08    0.03 ok
   check_views_timing: fast   net_out_valid clock to output, late         391.67    393.88     2.21    0.56 ok
   check_views_timing: fast   net_out_valid clock to output, early        315.65    315.69     0.04    0.01 ok
   check_views_timing: fast   net_in_flit[0] setup                        -80.09    -80.17    -0.08    0.10 ok
   check_views_timing: fast   net_in_flit[0] hold                         162.93    164.91     1.98    1.21 ok
   check_views_timing: fast   ring_in_data[0] setup                        18.47     18.36    -0.11    0.58 ok
   check_views_timing: fast   ring_in_data[0] hold                         43.73     45.82     2.09    4.77 ok
   check_views_timing: PASS 20 arcs within 5.0 ps or 5.0%, whichever is larger
   compare_abstract: PASS the abstracts agree
   check_clock_targets: core_clk max_clock_tree_path cell_rise at 0 ps input transition: 387.20 ps, limit 400 ps, met (build/views/bfs_tile_slow.lib)
   check_clock_targets: clock tree power 25.258 mW, limit 12.9 mW, MISSED (build/signoff/bfs_tile-clock/report.json)
   check_clock_targets: FAIL 1 of 2 targets missed
   clock_tree_report: registers 20500: mean arrival 327.9 ps (early 300.7, late 355.1), earliest 281.6 ps, latest 372.0 ps
   clock_tree_report: registers 20500: mean arrival 225.4 ps (early 207.8, late 243.0), earliest 191.4 ps, latest 260.7 ps

Recording run, after the scan clock fix
---------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working build
at ``c83c372`` (run record of release 2.0, section After the release run).
Verdict, and the two items that failed, both on pending rows that had
nothing left under them (removed since)::

   SIGNOFF FAIL bfs_tile-clock (not signed off): 28 passed; failed: slack, record; open: goals; not applicable: antenna, levels, faults
   slack   pending/*: nothing fails under the pending row bfs_tile-clock:slack: remove the row
   record  pending/*: nothing fails under the pending row bfs_tile-clock:record: remove the row
   goals   clock_power_mw: 25.258 (at most 12.9) [open]

``reports/slack_summary.csv``, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1767.0,2.9
   capture,SS,1557.9,19.7
   capture,TT,1692.6,13.8
   func,FF,150.9,2.9
   func,SS,8.8,19.7
   func,TT,103.1,13.8
   mbist,FF,150.9,2.9
   mbist,SS,8.8,19.7
   mbist,TT,103.1,13.8
   shift,FF,1767.0,2.9
   shift,SS,1557.9,19.7
   shift,TT,1692.6,13.8

Slack items at FF in shift, from ``report.json``::

   hold/shift/FF     pass 0.0029 ns (at least 0), u_xbar.g_input[2].u_input.g_entry[2].stored[30]$_DFF_P_/QN to u_xbar.g_input[2].u_input.g_entry[4].stored[28]$_DFF_P_/SI
   output_hold/shift/FF pass 0.049407 ns (at least 0), u_ring_node.ring_out_data[4]$_SDFF_PP0_/QN to ring_out_data[4]

Own checks and views, from the log of the same call::

   check_routed: ok   shift_fast hold wns 9.7 ps
   check_routed: ok   capture_fast hold wns 9.7 ps
   check_routed: all checks passed
   scan shift: PASS, 16 chains
   netlist bist: PASS, mbist_fail 1 after 20607 core cycles
   netlist reset x: PASS, 678 core and 39 ring samples
   check_views_timing: PASS 20 arcs within 5.0 ps or 5.0%, whichever is larger
   compare_abstract: PASS the abstracts agree
   check_clock_targets: core_clk max_clock_tree_path cell_rise at 0 ps input transition: 387.18 ps, limit 400 ps, met (build/views/bfs_tile_slow.lib)
   check_clock_targets: clock tree power 25.258 mW, limit 12.9 mW, MISSED (build/signoff/bfs_tile-clock/report.json)

Both steps of ``make equiv-final`` passed on this layout (their verdict
lines are in tools/README.rst, Equivalence).
