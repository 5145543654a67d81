# Floorplan stage

source [file join [file dirname [info script]] settings.tcl]

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $flow_dir/libraries.tcl
read_verilog $netlist_file
link_design $design

# Make the outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_west $core_margin_south \
    [expr {$die_width - $core_margin_east}] [expr {$die_height - $core_margin_north}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and the keep-out
source $flow_dir/macros.tcl
source $flow_dir/keepout.tcl

# Cut rows and insert taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
source $flow_dir/narrow_rows.tcl

# Swap flops for scan flops
source $flow_dir/scan.tcl
swap_scan_flops

# Place pins and build the grid
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/bumps.tcl

# Open the sensor channel and its landing where the layout keeps them from the start
if {$sensor_channel_at_floorplan} {
  source $flow_dir/channel_blockages.tcl
}

# Save the floorplan
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
puts "floorplan: written to $result_dir"
