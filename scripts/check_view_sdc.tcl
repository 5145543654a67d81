# View constraints against the committed ones

source [file join [file dirname [info script]] .. flow settings.tcl]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set signoff_dir [setting_from_env SIGNOFF_DIR $project_dir/build/signoff/$design]
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set view_sdc [setting_from_env VIEW_SDC $views_dir/$design.$mode.$corner.sdc]
set committed_slacks $views_dir/sessions/slacks.$mode.$corner.committed.txt
set tolerance 0.01

proc fail {message} {
  puts "check_view_sdc: FAIL $message"
  exit 1
}

foreach path [list $view_sdc $committed_slacks] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Refuse a file that still leans on the sign-off helper
set source [open $view_sdc]
set text [read $source]
close $source
if {[regexp -line {^[^#]*(/opt/signoff|at_mean_arrival|mean_clock_arrival|-reference_pin)} $text match]} {
  fail "[file tail $view_sdc] still needs the sign-off helper: $match"
}

# Time the routed tile with the view constraints alone
suppress_message STA 1212
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $result_dir/final.v
link_design $design
read_spef $signoff_dir/parasitics/[dict get {slow SS fast FF} $corner].spef
if {[catch {read_sdc $view_sdc} message]} {
  fail "[file tail $view_sdc] does not read: $message"
}
if {[info commands at_mean_arrival] ne ""} {
  fail "at_mean_arrival is defined after reading [file tail $view_sdc]"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Compare the port slacks with those under the committed constraints
set source [open $committed_slacks]
set rows [split [string trim [read $source]] \n]
close $source
set failures 0
puts [format "check_view_sdc: %-8s %-6s %-16s %-4s %12s %12s %8s" mode corner port side committed view diff]
foreach row $rows {
  lassign $row port side expected
  set ends [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1]
  set found [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  if {$expected eq "none" || $found eq "none"} {
    set difference missing
  } else {
    set difference [format %.4f [expr {$found - $expected}]]
  }
  set verdict ok
  if {$difference eq "missing" || abs($difference) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts [format "check_view_sdc: %-8s %-6s %-16s %-4s %12s %12s %8s %s" $mode $corner $port $side $expected $found $difference $verdict]
}
if {$failures} {
  fail "$failures port slacks of [file tail $view_sdc] differ from the committed constraints by more than $tolerance ps"
}
puts "check_view_sdc: PASS [file tail $view_sdc], [llength $rows] port slacks within $tolerance ps"
