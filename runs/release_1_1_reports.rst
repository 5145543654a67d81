Release 1.1 report excerpts
===========================

Excerpts of the reports of the release 1.1 run (run record "Release 1.1:
port net ECO"), in the clone at ``f277514``: the sign-off run's
``report.json``, the reports that ``make views`` copied into
``build/views/reports/`` and the log of ``make signoff``. The full reports
are hand-off views and are not committed.

Slack summary
-------------

``reports/slack_summary.csv``, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1785.8,2.2
   capture,SS,1607.8,17.9
   capture,TT,1723.0,11.1
   func,FF,159.5,2.4
   func,SS,8.7,17.9
   func,TT,107.2,11.1
   mbist,FF,159.5,2.4
   mbist,SS,8.7,17.9
   mbist,TT,107.2,11.1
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

The frozen check against release 1.0's routed DEF, and the goals::

   pass ports: 0 changes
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
   pass bench_visit_rate: 0.9383 (at least 0.75)
   pass die_area_um2: 75000 (at most 75000)
   pass cells_added: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass cells_resized: 0 (at most 0)

Clocks and electrical, excerpt
------------------------------

::

   pass tree/func: 20608 clock pins
   pass port_skew/func/SS/core_clk: 0.0079142 ns (at most 0.033334), u_net_port.net_out_flit[62]$_SDFFE_PP0P_/CLK at 0.4706, mean 0.4785; 0 of 528 port registers over
   pass port_skew/func/SS/ring_clk: 0.0011504 ns (at most 0.5), u_ring_reset_sync.port_enable_q$_DFF_P_/CLK at 0.2895, mean 0.2883; 0 of 70 port registers over
   pass slew/func/TT: 28.04 ps (at most 60), u_net_port.g_entry[4].stored[17]$_DFF_P_/CLK; 0 of 20584 pins over
   pass port_skew/func/TT/core_clk: 0.0045655 ns (at most 0.033334), u_net_port.net_out_flit[62]$_SDFFE_PP0P_/CLK at 0.358, mean 0.3626; 0 of 528 port registers over
   pass port_skew/func/TT/ring_clk: 0.00078426 ns (at most 0.5), u_ring_node.mbist_done$_SDFF_PP0_/CLK at 0.2139, mean 0.2131; 0 of 70 port registers over
   pass slew/func/SS: 0 pins over; worst u_mbist._179_/B 0.259 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_tile_regs._1698_/Y 11.83 fF (at most 23.04)
   pass slew/func/TT: 0 pins over; worst u_mbist._179_/B 0.1965 ns (at most 0.32)
   pass capacitance/func/TT: 0 pins over; worst u_tile_regs._1698_/Y 12.44 fF (at most 23.04)

Port nets and Liberty
---------------------

From the log of ``make signoff``::

   check_port_nets: layout /var/cache/clematis-bfs/release11/build/port-eco/final.def
   check_port_nets: PASS 155 output ports, each the only load of its net
   check_views_timing: corner arc                                        flat ps  model ps  diff ps  diff %
   check_views_timing: slow   net_out_valid clock to output, late         731.45    733.70     2.25    0.31 ok
   check_views_timing: slow   net_out_valid clock to output, early        611.22    611.49     0.27    0.04 ok
   check_views_timing: fast   net_out_valid clock to output, late         447.80    449.92     2.12    0.47 ok
   check_views_timing: fast   net_out_valid clock to output, early        370.55    370.62     0.07    0.02 ok
   check_views_timing: PASS 20 arcs within 5.0 ps or 5.0%, whichever is larger
