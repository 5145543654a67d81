# Core clock tree report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set def_file [setting_from_env DEF $result_dir/final.def]
set corner [setting_from_env CORNER slow]
set spef_file [setting_from_env SPEF ""]
set estimate [setting_from_env ESTIMATE 0]
set report_file [setting_from_env REPORT $result_dir/clock_tree_$corner.txt]
set clock_name core_clk
set mode func

proc fail {message} {
  puts "clock_tree_report: FAIL $message"
  exit 1
}

proc say {line} {
  puts "clock_tree_report: $line"
  puts $::report $line
}

# Read the layout and one corner alone
if {![file exists $def_file]} {
  fail "no layout at $def_file"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read, estimate or extract the parasitics. A layout before routing is
# timed on the placement's estimate, with clock wires as the tree builder
# saw them.
if {$estimate} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers $clock_leaf_layers
  set wires "parasitics estimated from the placement"
} elseif {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "no parasitics at $spef_file"
  }
  read_spef $spef_file
  set wires "parasitics $spef_file"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set wires "parasitics extracted with the platform's rules"
}

# Time the functional mode with the tree propagated
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$estimate} {
  estimate_parasitics -placement
  set trunk_spef [file join [file dirname $def_file] trunk.spef]
  if {[file exists $trunk_spef]} {
    read_spef $trunk_spef
    append wires ", clock trunk from $trunk_spef"
  }
}

set report [open $report_file w]
say "layout $def_file, $corner corner, $wires"

# Collect the registers and memories of the core clock
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set registers {}
set memories {}
foreach pin [get_pins -hierarchical *] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^S?DF} $master] && $pin_name eq "CLK"} {
    set kind register
  } elseif {[regexp {^fake} $master] && $pin_name in $macro_clock_pins} {
    set kind memory
  } else {
    continue
  }
  set domains [lmap clock [get_property $pin clock_domains] {get_name $clock}]
  if {$clock_name ni $domains} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    fail "[get_full_name $pin] has no arrival of $clock_name"
  }
  lappend ${kind}s [list $pin $early $late]
}
if {[llength $registers] == 0} {
  fail "no register is clocked by $clock_name"
}

# Summarize the arrivals
proc summary {entries} {
  set early_sum 0.0
  set late_sum 0.0
  set earliest Inf
  set latest -Inf
  foreach entry $entries {
    lassign $entry pin early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set count [llength $entries]
  set early_mean [expr {$early_sum / $count}]
  set late_mean [expr {$late_sum / $count}]
  return [list $count $early_mean $late_mean [expr {($early_mean + $late_mean) / 2}] $earliest $latest]
}
lassign [summary $registers] count early_mean late_mean mean earliest latest
say [format "registers %d: mean arrival %.1f ps (early %.1f, late %.1f), earliest %.1f ps, latest %.1f ps" \
  $count $mean $early_mean $late_mean $earliest $latest]
if {[llength $memories]} {
  lassign [summary $memories] count early_mean late_mean mean earliest latest
  say [format "memory clock pins %d: mean arrival %.1f ps (early %.1f, late %.1f), earliest %.1f ps, latest %.1f ps" \
    $count $mean $early_mean $late_mean $earliest $latest]
}

# Find the clock input of a cell: a clock gate's CLK, a buffer's only
# input, or else the input on a clock net that the clock reaches latest,
# and failing that any input that it reaches latest. A clock gate's enable
# also carries the clock's arrival, so it never counts.
proc latest_input {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  set master [get_property $inst ref_name]
  if {[regexp {^ICG} $master]} {
    return [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  }
  if {[llength $inputs] == 1} {
    return $inputs
  }
  foreach clock_nets_only {1 0} {
    set best ""
    set best_arrival -Inf
    foreach pin $inputs {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$clock_nets_only && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
        continue
      }
      set domains [lmap clock [get_property $pin clock_domains] {get_name $clock}]
      if {$::clock_name ni $domains} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $best_arrival} {
        set best $pin
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc stage_kind {master pin_name} {
  if {[regexp {^S?DF} $master]} {
    return register
  } elseif {[regexp {^fake} $master]} {
    return memory
  } elseif {[regexp {^ICG} $master]} {
    return "clock gate"
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    return buffer
  }
  return "clock mux"
}

# Trace the clock from a sink back to the port, one stage a row
proc trace_path {sink title} {
  set rows {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set port [get_ports -quiet -of_objects $net]
    set load_count [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    set input_arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [stage_kind $master [get_property $pin lib_pin_name]]
    if {$driver ne ""} {
      set driver_arrival [get_property $driver arrival_max_rise]
    } elseif {$port ne ""} {
      set driver_arrival 0.0
    } else {
      fail "[get_full_name $pin] has no driver"
    }
    set wire [expr {$input_arrival - $driver_arrival}]
    lappend rows [list $cell $master $kind $pin $wire $load_count]
    if {$driver eq ""} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    set pin [latest_input $driver_cell]
    if {$pin eq ""} {
      fail "no input of [get_full_name $driver_cell] carries $::clock_name"
    }
  }

  # Print from the port to the sink. Each row's cell delay runs from its
  # clock input to its output, and its wire delay from the driver before it
  # to its clock input.
  say "$title: [get_full_name $sink]"
  say [format "  %-12s %-26s %-32s %6s %8s %8s %8s %8s %6s" \
    stage master instance x,y wire cell slew arrival loads]
  set rows [lreverse $rows]
  set buffers 0
  set wire_total 0.0
  set cell_total 0.0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] cell master kind pin wire load_count
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set wire_total [expr {$wire_total + $wire}]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set place [format "%.0f,%.0f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    if {$index + 1 < [llength $rows]} {
      set next [lindex $rows $index+1]
      set output [get_pins -of_objects [get_nets -of_objects [lindex $next 3]] -filter "direction==output"]
      set cell_delay [expr {[get_property $output arrival_max_rise] - $arrival}]
      set cell_total [expr {$cell_total + $cell_delay}]
      set loads [lindex $next 5]
      if {$kind eq "buffer"} {
        incr buffers
      }
    } else {
      set cell_delay 0.0
      set loads ""
    }
    set name [get_full_name $cell]
    if {[string length $name] > 32} {
      set name ...[string range $name end-28 end]
    }
    say [format "  %-12s %-26s %-32s %6s %8.1f %8.1f %8.1f %8.1f %6s" \
      $kind $master $name $place $wire $cell_delay $slew $arrival $loads]
  }
  say [format "  %d buffers, wire %.1f ps, cells %.1f ps, arrival %.1f ps" \
    $buffers $wire_total $cell_total [get_property $sink arrival_max_rise]]
  return $buffers
}

# Trace the latest register and the north band's median register
set latest_entry [lindex [lsort -real -index 2 $registers] end]
set buffers [trace_path [lindex $latest_entry 0] "latest register"]
if {$buffers == 0} {
  fail "no clock buffer between $clock_name and the latest register, so the layout has no clock tree"
}
set north {}
foreach entry $registers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $entry 0]]]
  if {[lindex [$inst getLocation] 1] > $macro_top} {
    lappend north $entry
  }
}
if {[llength $north] == 0} {
  fail "no register above the macro row"
}
set north [lsort -real -index 2 $north]
say [format "north band: %d of %d registers above the macro row (y %.1f um)" \
  [llength $north] [llength $registers] [expr {double($macro_top) / $dbu}]]
trace_path [lindex [lindex $north [expr {[llength $north] / 2}]] 0] "north band median register"

close $report
puts "clock_tree_report: written to $report_file"
