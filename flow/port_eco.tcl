# Port net ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
set start_dir [setting_from_env START_DIR $project_dir/build/pnr]

# Read the released routed design in every mode and corner
read_db $start_dir/final.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "port_eco before"

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Find the cell inputs on output port nets
# Each such load reads the port after its buffer, so it moves to the net
# ahead of the buffer. The port net then keeps the buffer and the port alone.
set moves {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set drivers {}
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $drivers] != 1} {
    puts "Error: port_eco: [$bterm getName] has [llength $drivers] drivers"
    exit 1
  }

  # Take the net on the port buffer's single input
  set buffer [[lindex $drivers 0] getInst]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    puts "Error: port_eco: [$bterm getName] is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
    exit 1
  }
  set input_net [[lindex $inputs 0] getNet]
  foreach iterm $loads {
    lappend moves [list [$bterm getName] $port_net $input_net $iterm]
  }
}
puts "port_eco: [llength $moves] loads on output port nets"

# Rewire the loads, with the global routes kept up to date
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move port port_net input_net iterm
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $input_net
  puts "port_eco: $port, $pin moved from [$port_net getName] to [$input_net getName]"
  foreach net [list $port_net $input_net] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# Route the touched nets again from scratch
# The cells and the fill stay where they are, so only their wires change.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt
source $flow_dir/supplies.tcl
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -verbose 1
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
set violations 0
if {[file exists $result_dir/route_drc.rpt]} {
  set channel [open $result_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "port_eco: $violations router violations"
puts "port_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets rerouted"

# Write the database, DEF and netlist as the final stage does
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/final.v
puts "port_eco: written to $result_dir"

# List the GDS merge's inputs, those of the start with this stage's layout
set channel [open $start_dir/stream.json]
set stream [read $channel]
close $channel
regsub {"def": "[^"]*"} $stream "\"def\": \"$result_dir/final.def\"" stream
regsub {"gds": "[^"]*"} $stream "\"gds\": \"$result_dir/final.gds\"" stream
set channel [open $result_dir/stream.json w]
puts -nonewline $channel $stream
close $channel

# Keep the bump map beside the layout for the views
file copy -force $start_dir/bumps.csv $result_dir/bumps.csv

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "port_eco"
