# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set corner [setting_from_env VIEW_CORNER ""]
file mkdir $views_dir

read_db $result_dir/final.odb

if {$corner eq ""} {
  # Write the abstract, the netlist and the parasitics
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$design.v
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$design.spef

  # Copy the constraints of every mode and the bump map
  foreach mode $timing_modes {
    file copy -force $project_dir/constraints/$mode.sdc $views_dir/$design.$mode.sdc
  }
  file copy -force $result_dir/bumps.csv $views_dir/$design.bumps.csv
  puts "views: abstract, netlist, parasitics, constraints and bump map in $views_dir"
} else {
  # Read one corner alone. With both loaded, the fast view took the slow
  # corner's clock-to-output, which hides hold at the top.
  set corner_libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }

  # Time the block from its functional constraints without the driving cells.
  # A driving cell on the clock port would be counted into every arc.
  set source [open $project_dir/constraints/func.sdc]
  set text [read $source]
  close $source
  set view_sdc $result_dir/views_$corner.sdc
  set sink [open $view_sdc w]
  foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $sink $line
    }
  }
  close $sink
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

  # Write the timing view
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  puts "views: $corner corner Liberty in $views_dir/${design}_$corner.lib"
}
