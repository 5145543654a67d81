# Final stage

source [file join [file dirname [info script]] settings.tcl]

# Read the last routed database
read_db $result_dir/eco.odb

# Write the final database, DEF and netlist. The netlist leaves out the
# cells that carry no logic.
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/final.v
puts "finish: final database, DEF and netlist written to $result_dir"

# List what the GDS merge reads
set gds_files {}
foreach vt $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
proc json_list {items} {
  return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}
set stream [open $result_dir/stream.json w]
puts $stream "\{"
puts $stream "  \"def\": \"$result_dir/final.def\","
puts $stream "  \"gds\": \"$result_dir/final.gds\","
puts $stream "  \"technology\": \"$platform_dir/KLayout/asap7.lyt\","
puts $stream "  \"lefs\": [json_list [concat $tech_lef $cell_lefs $macro_lefs]],"
puts $stream "  \"cells\": [json_list $gds_files],"
puts $stream "  \"allow_empty\": [json_list $macro_masters]"
puts $stream "\}"
close $stream
puts "finish: stream inputs in $result_dir/stream.json"
