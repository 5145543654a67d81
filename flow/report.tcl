# Placed timing of one mode

source [file join [file dirname [info script]] settings.tcl]
set mode [file rootname [file tail $sdc_file]]

# Read the placement
read_db $result_dir/place.odb
source $flow_dir/libraries.tcl
source $flow_dir/timing.tcl
estimate_parasitics -placement

# Report the mode at the slow corner
set report $result_dir/timing_$mode.rpt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set channel [open $report w]
puts $channel "mode $mode"
puts $channel [format "wns %.1f ps" $worst]
puts $channel [format "tns %.1f ps" $total]
close $channel
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} >> $report
puts [format "report: mode %s, wns %.1f ps, tns %.1f ps" $mode $worst $total]
