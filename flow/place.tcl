# Placement stage

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_db $result_dir/floorplan.odb
source $flow_dir/libraries.tcl
source $flow_dir/timing.tcl

# Place once to order the scan chains
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan.tcl
stitch_scan_chains $result_dir/scan_chains.csv
write_db $result_dir/place_scan.odb

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save the placement
write_db $result_dir/place.odb
write_def $result_dir/place.def
puts "place: written to $result_dir"
