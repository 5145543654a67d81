# ECO stage on the routed design

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design in every mode and corner
read_db $result_dir/route.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# Time the routed wires, from the sign-off parasitics where a run left them
set signoff_spef [setting_from_env ECO_SPEF ""]
if {$signoff_spef ne ""} {
  read_spef $signoff_spef
  puts "eco: parasitics from $signoff_spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
# Time a designed clock trunk as sign-off extracts it. Such a layout keeps
# a larger hold margin, because sign-off found a memory input 0.2 ps short
# of hold where this stage saw its 5 ps of margin.
source $flow_dir/trunk_parasitics.tcl
set hold_setup_margin 0
set hold_mend_rounds 0
set join_scan_clock_pins 0
if {[annotate_designed_trunk $result_dir/trunk.spef $trunk_signoff_resistance $trunk_signoff_capacitance]} {
  set hold_margin $designed_hold_margin
  set hold_setup_margin $designed_hold_setup_margin
  set hold_mend_rounds $designed_hold_mend_rounds
  set join_scan_clock_pins 1
}
report_scenes "eco before"

# Give every memory clock buffer its SLVT flavour. The clock tree stage
# puts an LVT BUFx8 ahead of each memory, in place of a register leaf, and
# it drives the memory's clock pins of 25 fF each. Into the two pins of a
# register file it took 58 to 70 ps at SS on release 2.1's first layout,
# where a register leaf takes about 30, so the memories' clock pins were
# the latest of the tree and set the late clock tree path of the Liberty
# view (401.78 ps at g_bank[6].u_bank.u_state). The SLVT cell has the same
# footprint and pins, so no cell moves and no wire changes.
set memory_clock_flavour BUFx8_ASAP7_75t_SL
set memory_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    incr memory_count
  }
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match macro_clock_buffer* [$inst getName]]} {
    replace_cell [$inst getName] $memory_clock_flavour
    incr swapped
  }
}
if {$swapped != $memory_count} {
  error "eco: $swapped memory clock buffers found for $memory_count memories"
}
puts "eco: $swapped memory clock buffers take $memory_clock_flavour"

# Take back a balance buffer where the clock tree stage's rounds overshot.
# The rounds pad each fan-out tree towards the latest tree of the placement's
# estimate, one buffer of about 16 ps at SS a round, and the routed layout
# ends some trees more than half a buffer after the tree that they were
# padded to. On release 2.1's first layout, with its sign-off parasitics at
# SS, six trees ended 8.8 to 12.2 ps after the one tree without balance
# buffers, among them the tree of the latest register and the two trees that
# clock the latest memories, and a balance buffer drew about 15 uW of clock
# power at TT. This stage's own extraction puts four of them over the bar.
# A tree loses its first balance buffer when the mean arrival of its
# registers lies more than half a balance buffer's delay after that of the
# latest tree without balance buffers, which it then ends before by less
# than half a buffer. The arrivals are each pin's latest over the scenes,
# so only their differences between trees count.
proc cell_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}
proc net_loads {net} {
  return [lmap term [$net getITerms] {if {![$term isInputSignal]} continue; set term}]
}
proc balance_chain {fanout} {
  set chain {}
  set net [cell_output_net $fanout]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_balance* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [cell_output_net $inst]
  }
  return [list $chain $net]
}
proc tree_registers {net} {
  set found {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DF} $master]} {
      lappend found "[$inst getName]/[[$term getMTerm] getName]"
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      lappend found {*}[tree_registers [cell_output_net $inst]]
    }
  }
  return $found
}
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set trees {}
set balance_delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_fanout* [$inst getName]]} {
    continue
  }
  lassign [balance_chain $inst] chain top
  set registers [tree_registers $top]
  if {![llength $registers]} {
    error "eco: no register below [$inst getName]"
  }
  lappend trees [list $inst $chain [mean_late_arrival $registers]]
  foreach buffer $chain {
    lappend balance_delays [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  }
}
set unpadded [lmap tree $trees {expr {[llength [lindex $tree 1]] ? [continue] : [lindex $tree 2]}}]
if {![llength $unpadded] || ![llength $balance_delays]} {
  error "eco: no fan-out tree without balance buffers, or no balance buffer"
}
set balance_reference [tcl::mathfunc::max {*}$unpadded]
set balance_delays [lsort -real $balance_delays]
set balance_delay [lindex $balance_delays [expr {[llength $balance_delays] / 2}]]
set balance_trims {}
foreach tree [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trees] {
  lassign $tree fanout chain mean
  if {[llength $chain] && $mean - $balance_reference > $balance_delay / 2} {
    lappend balance_trims [list $fanout [lindex $chain 0]]
    puts [format "eco: %s ends %.1f ps after the latest unpadded tree, one of its %d balance buffers goes" \
      [$fanout getName] [expr {$mean - $balance_reference}] [llength $chain]]
  }
}
puts [format "eco: %d of %d fan-out trees lose a balance buffer, one buffer %.1f ps" \
  [llength $balance_trims] [llength $trees] $balance_delay]

# Join each trimmed fan-out buffer to the balance buffer after the one that
# goes, and route both nets again
proc trim_balance {fanout buffer} {
  set block [ord::get_db_block]
  set fanout_net [cell_output_net $fanout]
  set dropped_net [cell_output_net $buffer]
  foreach term [net_loads $dropped_net] {
    set inst [$term getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $fanout_net
    $inst setDoNotTouch $kept
  }
  $buffer setDoNotTouch 0
  foreach term [$buffer getITerms] {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $dropped_net
  if {[$fanout_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$fanout_net getWire]
  }
}

# Count the failing checks of every kind, hold against its margin
proc failing_checks {} {
  set count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  incr count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::hold_margin]]
  with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  incr count [regexp -all {VIOLATED} $limits]
  return $count
}

# The worst setup slack at a pin over every scene, in ps
proc pin_setup_slack {pin} {
  set worst 1e9
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay max -to $pin -scenes [get_name $scene] -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

# Mend the hold misses that the repair leaves. It stopped short of ends
# that it could not mend within its own setup rules: on release 2.0's first
# layout, 11 ends from axi_arready 3.2 ps short at FF in shift and capture,
# where the pins still had over 80 ps of setup at SS. Each
# round puts one delay cell ahead of each data pin still under the hold
# margin, if that pin's setup slack in every scene stays above the setup
# margin plus the room that the cell takes (hold_mend_setup_room).
proc mend_hold_endpoints {cell rounds} {
  global hold_margin hold_setup_margin hold_mend_setup_room
  set master [lindex [get_lib_cells $cell] 0]
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach scene [get_scenes] {
      foreach path [find_timing_paths -path_delay min -scenes [get_name $scene] -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        dict set pins [get_full_name [$path pin]] [$path pin]
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    set inserted 0
    dict for {name pin} $pins {
      set setup [pin_setup_slack $pin]
      if {$setup < $hold_setup_margin + $hold_mend_setup_room} {
        puts [format "eco: hold at %s left, setup slack %.1f ps" $name $setup]
        continue
      }
      insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name hold_mend -net_name hold_mend_net
      incr inserted
    }
    puts "eco: hold mending round $round, [dict size $pins] ends under the margin, $inserted delay cells"
    incr mended $inserted
    if {$inserted == 0} {
      break
    }
  }
  puts "eco: $mended delay cells mend hold"
}

# Drive every pin that a clock reaches at one cell from one net. The tree
# builder gave the scan clock's two pins at the core clock mux (its select
# term and its consensus term) leaves of their own, a BUFx4 and a BUFx12f,
# 20 ps apart at SS. Hold of a port path in shift and capture then takes the
# early leaf for the register that the port's delay counts from and the late
# one for the capturing register, with no common path to credit, and missed
# by 4 ps at FF. Each such pin moves to the net of the strongest leaf, and a
# leaf buffer left without loads goes.
proc clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc drive_strength {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {x(\d+)} [[[$term getInst] getMaster] getName] -> size]} {
      return $size
    }
  }
  return 0
}
proc join_clock_pins {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[clock_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict lappend sinks [$inst getName] $term
      }
    }
  }
  set moved 0
  dict for {name terms} $sinks {
    set targets [lsort -unique [lmap term $terms {[$term getNet] getName}]]
    if {[llength $targets] < 2} {
      continue
    }
    set target [lindex [lsort -integer -decreasing -index 1 [lmap net_name $targets {list $net_name [drive_strength [$block findNet $net_name]]}]] 0 0]
    set target [$block findNet $target]
    foreach term $terms {
      set old [$term getNet]
      if {[$old getName] eq [$target getName]} {
        continue
      }
      set kept [[$term getInst] isDoNotTouch]
      [$term getInst] setDoNotTouch 0
      $term disconnect
      $term connect $target
      [$term getInst] setDoNotTouch $kept
      incr moved
      puts "eco: $name/[[$term getMTerm] getName] moved from [$old getName] to [$target getName]"
      if {[llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        puts "eco: [$driver getName] removed, it drove nothing else"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
    if {[$target getWire] ne "NULL"} {
      odb::dbWire_destroy [$target getWire]
    }
  }
  puts "eco: $moved $port_name pins moved to a common net"
}

set block [ord::get_db_block]
set failing [failing_checks]
puts "eco: $failing failing checks"
if {$failing > 0 || [llength $balance_trims] > 0} {
  # Repair with the fill taken out
  remove_fillers
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  if {$join_scan_clock_pins} {
    join_clock_pins scan_clk
  }
  foreach trim $balance_trims {
    trim_balance {*}$trim
  }

  # Lift the memory test enable's case analysis as well. Every mode holds
  # mbist_en constant, so repair passed its port net by, while sign-off
  # judged its slew (329 ps against 320 at four pins of the memory test and
  # level control).
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports mbist_en]
  }
  repair_all_nets
  repair_timing -setup
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -hold_missed_only
  mend_hold_endpoints $hold_mend_cell $hold_mend_rounds
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  global_route -end_incremental
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"

  # Fill again and route the touched nets
  filler_placement $fill_cells
  source $flow_dir/supplies.tcl
  check_placement -verbose
  detailed_route -output_drc $result_dir/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -verbose 1
  detailed_route -check_only -output_drc $result_dir/eco_drc.rpt
  set violations 0
  if {[file exists $result_dir/eco_drc.rpt]} {
    set channel [open $result_dir/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }

  # Route the nets of any fault that the incremental route left again from
  # scratch. On release 2.0 it left one spacing fault between the wide
  # spine and branch wires at a branch buffer, which a second detailed
  # route kept.
  if {$violations > 0} {
    set channel [open $result_dir/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    puts "eco: $violations router violations, routing [llength $names] nets again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      set term [lindex [$net getITerms] 0]
      set inst [$term getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $net
      $inst setDoNotTouch $kept
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $result_dir/eco_drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
      -verbose 1
    detailed_route -check_only -output_drc $result_dir/eco_drc.rpt
    set channel [open $result_dir/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "eco: $violations router violations"
} else {
  puts "eco: nothing to fix"
}

# Save the ECO database
write_db $result_dir/eco.odb
write_def $result_dir/eco.def
puts "eco: written to $result_dir"

# Time the result
if {$failing > 0 || [llength $balance_trims] > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  annotate_designed_trunk $result_dir/trunk.spef $trunk_signoff_resistance $trunk_signoff_capacitance
  report_scenes eco
}
