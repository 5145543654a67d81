# Routing stage

source [file join [file dirname [info script]] settings.tcl]

# Read the clock tree stage in every mode and corner
read_db $result_dir/cts.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# Count the entries of a congestion or rule report
proc report_entries {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type} $text]
}

# Keep a designed clock trunk on its layers
set trunk_nets [get_nets -quiet {clock_spine_net* clock_branch_net*}]
if {[llength $trunk_nets]} {
  set_net_routing -layers $trunk_layer_range $trunk_nets
}

# Route globally
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
global_route -congestion_report_file $result_dir/congestion.rpt -verbose
puts "route: [report_entries $result_dir/congestion.rpt] gcell edges over capacity after global routing"
estimate_parasitics -global_routing
report_scenes "global route"

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_all_nets
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/congestion_repaired.rpt
puts "route: [report_entries $result_dir/congestion_repaired.rpt] gcell edges over capacity after repair"
source $flow_dir/supplies.tcl
estimate_parasitics -global_routing
report_scenes "global route repaired"

# Check antennas on the global routes.
# ASAP7 has no antenna rules, so this is expected to find nothing.
puts "route: [check_antennas] antenna violations on global routes"

# Fill the rows before detailed routing, so that the router sees the fill
filler_placement $fill_cells
source $flow_dir/supplies.tcl
check_placement -verbose

# Route in detail
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -verbose 1
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
puts "route: [report_entries $result_dir/route_drc.rpt] router violations"
puts "route: [check_antennas] antenna violations"

# Save the routed design before extraction, which drops the router's patches
write_db $result_dir/route.odb
write_def $result_dir/route.def
puts "route: written to $result_dir"

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_design_area
report_scenes route
