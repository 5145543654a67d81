# Modes and corners

# Read every corner's Liberty. The macros have a typical view only, so the
# same file serves both corners.
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}

# Read each mode's constraints and time it at both corners
proc read_modes {} {
  global timing_modes project_dir
  foreach mode $timing_modes {
    read_sdc -mode $mode $project_dir/constraints/$mode.sdc
  }
}
read_modes
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set_mode [lindex $timing_modes 0]

# Set wire values and layers
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use_cells

# Repair slew and load on every net, the scan enable tree too. Every mode
# holds scan_en constant, so repair would pass its tree by, while sign-off
# still judges its slew (322 ps against 320 on one of its nets).
proc repair_all_nets {} {
  global timing_modes slew_margin cap_margin
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $timing_modes 0]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_modes
  set_propagated_clock [all_clocks]
}

# Print the worst setup and hold slack and the failing total of every scene
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line "$stage: $name"
    foreach {kind delay} {setup max hold min} {
      set worst [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
      set total 0.0
      set failing [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      foreach end $failing {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
      }
      append line [format ", %s wns %.1f tns %.1f (%d)" $kind $worst $total [llength $failing]]
    }
    puts $line
  }
}
