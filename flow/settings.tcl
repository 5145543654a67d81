# Layout settings of bfs_tile

set design bfs_tile
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and outputs
set netlist_file [setting_from_env NETLIST $project_dir/build/synth/bfs_tile.v]
set sdc_file [setting_from_env SDC $project_dir/constraints/func.sdc]
set result_dir [setting_from_env RESULT_DIR $project_dir/build/pnr]
file mkdir $result_dir

# Kit
set platform_dir [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner Liberty, SS at 0.63 V and 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Fast corner Liberty, FF at 0.77 V and 0 C
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# Outline
# The core takes the cells with scan flops and taps plus the 29,786 um2 of
# macros at 56%, and both sides are whole multiples of the 50 um bump pitch.
# Synthesis with four walkers gives 10,300 um2 of cells, scan flops add
# 1,490 and taps about 320, so the core needs about 74,800 um2. A die of
# 250 x 300 um gives 73,700 um2 with the margins below (57.5%), where
# 300 x 300 um would run at 48.5%.
set die_width 250.0
set die_height 300.0
# The south margin of 2.16 um is a whole number of rows and of M4 tracks, so
# macros flush with the core edge keep their pins on track. The other
# margins are kept small to hold the utilization in its band.
set core_margin_south 2.16
set core_margin_north 0.54
set core_margin_west 1.08
set core_margin_east 1.08
set site_name asap7sc7p5t
set target_utilization 0.56
set max_aspect_ratio 1.2

# Macro row
set back_gap 1.08
set regfile_gap 1.08
set macro_halo 1.08
set pin_edge_strip 3.0

# Sensor keep-out
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4}
set keepout_clearance 5.0
# The floorplan opens the sensor channel. With SENSOR_CHANNEL at 0 it is left
# to the ECO of flow/sensor_channel.tcl on the routed layout instead.
set sensor_channel_at_floorplan [setting_from_env SENSOR_CHANNEL 1]

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set power_only_layers {M8 M9}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set top_strap_width 1.6
set top_strap_spacing 1.0
set bump_pitch 50.0
set bump_size 16.0

# Scan
set scan_chain_count 16
set scan_excluded_patterns {*u_core_reset_sync* *u_ring_reset_sync*}
set scan_first_stage_pattern *stage_first*

# Placement
set place_density 0.62
set place_seed 1

# Cells barred from repair. Scan flops stay free to be resized, unlike in
# synthesis, where plain flops must be mapped first.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*}

# Modes timed from the clock tree on, each at the slow and the fast corner
set timing_modes {func mbist shift capture}

# Clock tree
# The skew bound keeps the registers on port paths inside the sign-off
# window of 30 ps around the mean arrival. Without it the tree builder spends
# skew on setup, and the registers spread over 370 ps.
# LVT buffers hold the insertion delay near 490 ps at the slow corner, where
# RVT gave 600, and with it the share of the 5% derates that no common path
# takes back.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_ports {core_clk ring_clk scan_clk}

# Designed core clock tree
# A root buffer beside the clock mux drives the spine along the top of the
# macro row, and a branch buffer for each bank channel and for the column of
# the north band above it leaves the spine at the channel's x. Each branch
# drives fan-out buffers placed at the centres of groups of sinks, and the
# tree builder builds the tree below each fan-out buffer and each clock gate.
set core_clock_port core_clk
set bank_memory_master fakeram7_2048x39
set bank_channel_count 4
set min_channel_width 10.0
set spine_clearance 4.0
set clock_port_buffer BUFx6f_ASAP7_75t_SL
set clock_root_buffer_designed BUFx24_ASAP7_75t_SL
set spine_buffer BUFx24_ASAP7_75t_SL
set branch_buffer BUFx16f_ASAP7_75t_SL
set fanout_buffer BUFx12f_ASAP7_75t_SL
set fanout_group_size 600
set fanout_group_span 60.0
set gate_copy_span 15.0
set gate_fanout 10
set fanout_tree_slew 50
set clock_gate_cell ICGx4_ASAP7_75t_SL
set balance_buffer BUFx12f_ASAP7_75t_L
set balance_step 25.0
set balance_rounds 6
set clock_leaf_layers {M4 M5}
set trunk_layers M6:M7
set trunk_layer_range M6-M7
set trunk_width 0.16
set trunk_spacing 0.072
# Resistance in kOhm/um and capacitance in fF/um of a 0.16 um wire on M6
# and M7, for the estimates before extraction. The resistance scales the
# default wire's by width, and the capacitance adds an area term to it.
set trunk_resistance 0.0025
set trunk_capacitance 0.25
# Sign-off's parasitics of the first routed layout of release 2.0 gave the
# spine 4,205 ohm and 40.8 fF for about 300 um, the resistance of the
# default width. The ECO stage times the trunk with these, so that its last
# repair sees the skew that sign-off sees. Balanced and repaired with them
# from the clock tree stage on, the layout kept 43 ps of setup misses that
# no repair removed.
set trunk_signoff_resistance 0.0140
set trunk_signoff_capacitance 0.135
set designed_hold_margin 10
# The hold repair keeps setup slack in hand on such a layout, since placing
# and routing its 1,391 hold cells took an AXI input from +0.3 to -0.2 ps.
set designed_hold_setup_margin 3
# Delay cells that mend the hold misses that the repair leaves on such a
# layout, one a round ahead of each data pin, and the setup slack beyond the
# margin that a pin must keep for one (an HB1xp67 in RVT takes about 25 ps
# at SS). Other layouts take no mending, so that their databases stay as
# they were.
set designed_hold_mend_rounds 3
set hold_mend_cell HB1xp67_ASAP7_75t_R
set hold_mend_setup_room 40

# Ports
set port_buffer BUFx4_ASAP7_75t_R

# Timing repair
# The platform bars the HB delay cells with the other tiny cells. Hold
# repair may use them, since one delay cell does the work of several buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 5
set slew_margin 10
set cap_margin 10

# Routing
set global_route_adjustment 0.2
# Rows take fill of the threshold voltage of their neighbours, so every
# flavour is offered.
set fill_cells {}
foreach vt $vt_tags {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
