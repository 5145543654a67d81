Release 1.0 report excerpts
===========================

Excerpts of the reports of the release sign-off run (run record "Release
1.0 sign-off"), as ``make views`` copies them into ``build/views/reports/``
of that clone. The full reports are hand-off views and are not committed.

Slack summary
-------------

``reports/slack_summary.csv``, in ps::

   mode,corner,setup_slack_ps,hold_slack_ps
   capture,FF,1756.4,2.2
   capture,SS,1546.2,17.9
   capture,TT,1682.3,11.1
   func,FF,159.5,2.4
   func,SS,8.7,17.9
   func,TT,107.2,11.1
   mbist,FF,159.5,2.4
   mbist,SS,8.7,17.9
   mbist,TT,107.2,11.1
   shift,FF,1756.4,2.2
   shift,SS,1546.2,17.9
   shift,TT,1682.3,11.1

Static drop
-----------

``reports/ir_summary.csv``, in mV and percent of the supply::

   rail,supply_v,worst_drop_mv,average_drop_mv,worst_drop_pct
   VDD,0.700,7.59,2.48,1.08
   VSS,0.000,7.69,2.71,1.10

Worst setup path, func at SS
----------------------------

From ``reports/timing/func.SS.setup.rpt``, the head and the tail of the
path that sets the worst slack (an AXI input against the mean clock
arrival)::

   Startpoint: axi_arready (input port clocked by core_clk)
   Endpoint: u_axi_reader.skid_request[41]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    4.5087    0.0275    0.0108    0.0108 ^ core_clk (in)
        1   16.6997    0.0218    0.0271    0.0379 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2    1.7150    0.0153    0.0520    0.0899 ^ clkbuf_1_0__f_core_clk/Y (BUFx4_ASAP7_75t_L)
        1    0.7193    0.0115    0.0271    0.1170 ^ clkbuf_leaf_0_core_clk/Y (BUFx4_ASAP7_75t_L)
      ...
        5    7.5990    0.0146    0.0224    1.0780 ^ clkbuf_10_11__f__2448_/Y (BUFx12f_ASAP7_75t_L)
       24   10.0000    0.0242    0.0316    1.1096 ^ clkbuf_leaf_366__2448_/Y (BUFx8_ASAP7_75t_L)
                       0.0242    0.0004    1.1100 ^ u_axi_reader.skid_request[41]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_R)
                                -0.0200    1.0900   clock uncertainty
                                 0.0000    1.0900   clock reconvergence pessimism
                                -0.0311    1.0589   library setup time
                                           1.0589   data required time
   -------------------------------------------------------------------------------------
                                           1.0589   data required time
                                          -1.0502   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0087   slack (MET)

Worst hold path, func at FF
---------------------------

From ``reports/timing/func.FF.hold.rpt``, the path that sets the worst
hold slack::

   Startpoint: g_bank[5].u_bank.stage4_word[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_bank[5].u_bank.u_state.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    4.3439    0.0126    0.0046    0.0046 ^ core_clk (in)
        1   16.6451    0.0081    0.0128    0.0175 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2    1.6188    0.0085    0.0327    0.0501 ^ clkbuf_1_0__f_core_clk/Y (BUFx4_ASAP7_75t_L)
      ...
        7   16.3852    0.0138    0.0244    0.2964 ^ clkbuf_9_49__f__2448_/Y (BUFx12f_ASAP7_75t_L)
        2   50.6991    0.0458    0.0323    0.3287 ^ macro_clock_buffer12858/Y (BUFx8_ASAP7_75t_L)
                       0.0385    0.0087    0.3374 ^ g_bank[5].u_bank.u_state.u_macro/wclk (fakeregfile_64x64)
                                 0.0080    0.3454   clock uncertainty
                                -0.0235    0.3219   clock reconvergence pessimism
                                 0.0500    0.3719   library hold time
                                           0.3719   data required time
   -------------------------------------------------------------------------------------
                                           0.3719   data required time
                                          -0.3742   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0024   slack (MET)
