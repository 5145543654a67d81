# ECO stage on the routed design

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design in every mode and corner
read_db $result_dir/route.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# Time the routed wires, from the sign-off parasitics where a run left them
set signoff_spef [setting_from_env ECO_SPEF ""]
if {$signoff_spef ne ""} {
  read_spef $signoff_spef
  puts "eco: parasitics from $signoff_spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
# Time a designed clock trunk as sign-off extracts it. Such a layout keeps
# a larger hold margin, because sign-off found a memory input 0.2 ps short
# of hold where this stage saw its 5 ps of margin.
source $flow_dir/trunk_parasitics.tcl
set hold_setup_margin 0
if {[annotate_designed_trunk $result_dir/trunk.spef $trunk_signoff_resistance $trunk_signoff_capacitance]} {
  set hold_margin $designed_hold_margin
  set hold_setup_margin $designed_hold_setup_margin
}
report_scenes "eco before"

# Count the failing checks of every kind, hold against its margin
proc failing_checks {} {
  set count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  incr count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::hold_margin]]
  with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  incr count [regexp -all {VIOLATED} $limits]
  return $count
}

set block [ord::get_db_block]
set failing [failing_checks]
puts "eco: $failing failing checks"
if {$failing > 0} {
  # Repair with the fill taken out
  remove_fillers
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental

  # Lift the memory test enable's case analysis as well. Every mode holds
  # mbist_en constant, so repair passed its port net by, while sign-off
  # judged its slew (329 ps against 320 at four pins of the memory test and
  # level control).
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports mbist_en]
  }
  repair_all_nets
  repair_timing -setup
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  global_route -end_incremental
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"

  # Fill again and route the touched nets
  filler_placement $fill_cells
  source $flow_dir/supplies.tcl
  check_placement -verbose
  detailed_route -output_drc $result_dir/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -verbose 1
  detailed_route -check_only -output_drc $result_dir/eco_drc.rpt
  set violations 0
  if {[file exists $result_dir/eco_drc.rpt]} {
    set channel [open $result_dir/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }

  # Route the nets of any fault that the incremental route left again from
  # scratch. On release 2.0 it left one spacing fault between the wide
  # spine and branch wires at a branch buffer, which a second detailed
  # route kept.
  if {$violations > 0} {
    set channel [open $result_dir/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    puts "eco: $violations router violations, routing [llength $names] nets again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      set term [lindex [$net getITerms] 0]
      set inst [$term getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $net
      $inst setDoNotTouch $kept
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $result_dir/eco_drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
      -verbose 1
    detailed_route -check_only -output_drc $result_dir/eco_drc.rpt
    set channel [open $result_dir/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "eco: $violations router violations"
} else {
  puts "eco: nothing to fix"
}

# Save the ECO database
write_db $result_dir/eco.odb
write_def $result_dir/eco.def
puts "eco: written to $result_dir"

# Time the result
if {$failing > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  annotate_designed_trunk $result_dir/trunk.spef $trunk_signoff_resistance $trunk_signoff_capacitance
  report_scenes eco
}
