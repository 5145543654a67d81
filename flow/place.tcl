# Placement stage

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_db $result_dir/floorplan.odb
source $flow_dir/libraries.tcl
source $flow_dir/timing.tcl

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location.
# The chains are stitched on the final global placement and not placed
# again, because chain nets drawn on an earlier placement pulled flops away
# from their logic.
source $flow_dir/scan.tcl
stitch_scan_chains $result_dir/scan_chains.csv
write_db $result_dir/place_scan.odb

# Repair and legalize
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
puts [format "place: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Save the placement
write_db $result_dir/place.odb
write_def $result_dir/place.def
puts "place: written to $result_dir"
