# Sensor channel ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
set start_dir [setting_from_env START_DIR $project_dir/build/port-eco]

# Read the released routed design in every mode and corner
read_db $start_dir/final.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "sensor_channel before"

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source $flow_dir/channel_blockages.tcl

# Find the nets with a wire or via in the channel or the landing
set touched {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    set in_channel [expr {$m6 in $layers && [overlaps $shape $channel]}]
    set in_landing [expr {($m5 in $layers || $m6 in $layers) && [overlaps $shape $landing]}]
    if {$in_channel || $in_landing} {
      lappend touched $net
      break
    }
  }
}
set clock_nets {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set clock_nets [lsort $clock_nets]
puts "sensor_channel: [llength $touched] nets to route again, [llength $clock_nets] of them clock nets"
foreach name $clock_nets {
  puts "sensor_channel: clock net $name"
}

# Route the touched nets again
# Their connections are made again unchanged, so that the global router
# updates their routes around the new blockages.
global_route -start_incremental
write_guides $result_dir/guides_before.txt
foreach net $touched {
  set terms [$net getITerms]
  if {[llength $terms]} {
    set term [lindex $terms 0]
  } else {
    set term [lindex [$net getBTerms] 0]
  }
  $term disconnect
  $term connect $net
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt
write_guides $result_dir/guides_after.txt
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -verbose 1
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
set violations 0
if {[file exists $result_dir/route_drc.rpt]} {
  set channel_file [open $result_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel_file]]
  close $channel_file
}
puts "sensor_channel: $violations router violations"
set opens [check_wiring]
puts "sensor_channel: $opens wiring faults"
set unrouted 0
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    puts "sensor_channel: [$net getName] has no wire"
    incr unrouted
  }
}
puts "sensor_channel: $unrouted rerouted nets without a wire"
puts "sensor_channel: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $straps_cut straps cut, [llength $touched] nets rerouted"

# Write the database, DEF and netlist as the final stage does
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/final.v
puts "sensor_channel: written to $result_dir"

# List the GDS merge's inputs, those of the start with this stage's layout
set stream_file [open $start_dir/stream.json]
set stream [read $stream_file]
close $stream_file
regsub {"def": "[^"]*"} $stream "\"def\": \"$result_dir/final.def\"" stream
regsub {"gds": "[^"]*"} $stream "\"gds\": \"$result_dir/final.gds\"" stream
set stream_file [open $result_dir/stream.json w]
puts -nonewline $stream_file $stream
close $stream_file

# Keep the bump map beside the layout for the views
file copy -force $start_dir/bumps.csv $result_dir/bumps.csv

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "sensor_channel"
