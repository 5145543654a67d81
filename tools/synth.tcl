# Synthesis of bfs_tile

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 6

# Read the slow corner libraries in the order of the make include
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar cells that the flow cannot use
# Every flop must be a DFFHQN, which scan insertion swaps for its SDFH twin, so DFFHQx4 and the other flops are barred.
# The tiny xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Keep registers as the RTL names them
# Registers keep their RTL names and polarity, constant and equal ones included, so that sign-off can pair them with the RTL.
# Choices whose arms agree are built so that a four-state simulation of the netlist knows what the RTL knows after reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Keep unit boundaries for the cell counts
# Logic is still optimised across the boundaries, which are kept only to name each cell by its unit.
set_keep_hierarchy -all -across

# Read the design
read_rtl -top bfs_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Map to cells, with the stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/bfs_tile.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Count cells by unit and threshold voltage
set unit_cells [dict create]
set unit_copies [dict create]
set vt_cells [dict create R 0 L 0 SL 0 macro 0]
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    incr total

    set slash [string first / $name]
    if {$slash < 0} {
        set instance bfs_tile
    } else {
        set instance [string range $name 0 [expr {$slash - 1}]]
    }
    set unit [regsub {^g_\w+\[\d+\]\.} $instance {}]
    dict incr unit_cells $unit
    dict set unit_copies $unit $instance 1

    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr vt_cells $vt
    } else {
        dict incr vt_cells macro
    }
}

# Write the counts
set report [open $out_dir/units.tsv w]
puts $report "unit\tcopies\tcells"
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report "$unit\t[dict size [dict get $unit_copies $unit]]\t[dict get $unit_cells $unit]"
}
puts $report "total\t-\t$total"
close $report

set standard [expr {$total - [dict get $vt_cells macro]}]
set report [open $out_dir/vt_mix.tsv w]
puts $report "vt\tcells\tshare"
foreach vt {R L SL} {
    set count [dict get $vt_cells $vt]
    puts $report [format "%s\t%d\t%.1f%%" $vt $count [expr {$standard ? 100.0 * $count / $standard : 0}]]
}
puts $report "macro\t[dict get $vt_cells macro]\t-"
close $report

puts "synthesis: $total cells, units in $out_dir/units.tsv, threshold mix in $out_dir/vt_mix.tsv"
