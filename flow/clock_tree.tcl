# Designed core clock tree stage

source [file join [file dirname [info script]] settings.tcl]

# Read the placement in every mode and corner
read_db $result_dir/place.odb
source $flow_dir/scenes.tcl
set_wire_rc -clock -layers $clock_leaf_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put a buffer between every port and the logic behind it.
# An output port's net keeps the port as its only load: any cell that reads
# the output reads the buffer's input instead, so the top's load on the port
# never slows the tile's own logic. The buffers are kept from repair, which
# took out the one on ring_in_valid to win setup.
set port_buffers 0
set moved_loads 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set buffer_inst ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_inst [$iterm getInst]
    }
  }
  set ahead [input_net $buffer_inst]
  foreach iterm [net_loads $port_net] {
    $iterm disconnect
    $iterm connect $ahead
    incr moved_loads
  }
}
puts "clock_tree: $port_buffers ports given a buffer, $moved_loads loads moved ahead of output port buffers"

# Take the memory clock pins off the clock net.
# They are hung on the register tree once it is built, so that they are
# clocked with the registers and not by a tree of their own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $macro_clocks] memory clock pins taken off the clock net"

# Find the core clock's mux at the domain root and move it beside the pin
set core_bterm [$block findBTerm $core_clock_port]
set core_port_net [$core_bterm getNet]
set mux_insts [lsort -unique [lmap iterm [net_loads $core_port_net] {[$iterm getInst] getName}]]
if {[llength $mux_insts] != 1} {
  error "clock_tree: $core_clock_port drives [llength $mux_insts] cells, expected the clock mux alone"
}
set mux [$block findInst [lindex $mux_insts 0]]
set root_net [output_net $mux]
set pin_box [$core_bterm getBBox]
set core [$block getCoreArea]
set pin_x [microns [$core xMin]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
place_inst -name [$mux getName] -location [list $pin_x $pin_y]
regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL fast_mux
replace_cell [$mux getName] $fast_mux
puts [format "clock_tree: clock mux %s (%s) beside %s at %.1f %.1f um, root net %s" \
  [$mux getName] [[$mux getMaster] getName] $core_clock_port $pin_x $pin_y [$root_net getName]]

# Find the macro row and the bank channels between facing memories
set macro_top 0
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_top [expr {max($macro_top, [$box yMax])}]
  if {[[$inst getMaster] getName] eq $bank_memory_master} {
    lappend rams [list [$box xMin] [$box xMax]]
  }
}
set rams [lsort -integer -index 0 $rams]
set channels {}
for {set index 1} {$index < [llength $rams]} {incr index} {
  set west_edge [lindex $rams $index-1 1]
  set east_edge [lindex $rams $index 0]
  if {$east_edge - $west_edge > round($min_channel_width * $dbu)} {
    lappend channels [list $west_edge $east_edge]
  }
}
if {[llength $channels] != $bank_channel_count} {
  error "clock_tree: found [llength $channels] bank channels, expected $bank_channel_count"
}
set channel_centres [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
puts [format "clock_tree: macro row top at %.2f um, bank channels at x %s um" [microns $macro_top] \
  [join [lmap centre $channel_centres {format %.1f [microns $centre]}] ", "]]

# Find the centre of a group of {iterm x y} sinks in microns
proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {double($sum_x) / $count / $::dbu}] [expr {double($sum_y) / $count / $::dbu}]]
}

# Split {iterm x y} sinks in halves along the wider side of their spread
# until each group holds at most the set count within the set span
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set span_y [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $sinks] <= $::gate_fanout && max($span_x, $span_y) <= $::gate_copy_span} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [split_sinks [lrange $sinks 0 [expr {$half - 1}]]] [split_sinks [lrange $sinks $half end]]]
}

# Copy each clock gate until every copy drives its registers directly.
# A gate of a walker's read slot clocks 160 data registers that follow their
# read data pins along the whole north edge, and the tree behind one gate
# took four levels and 200 ps, for which the tree builder then delayed the
# ungated registers too. Each copy takes at most a set count of registers
# within about one span and stands at the group's centre with the same
# clock, enable and test enable, so that the gate takes the place of a leaf
# buffer. The groups are split in two dimensions, because a split along one
# side alone gave a bank's result gate a copy with registers 166 um apart
# and 84.6 ps of slew at them.
set gates_copied 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [net_loads $gated_net] {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  if {[llength $sinks] < 2} {
    continue
  }
  set groups [split_sinks $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  for {set copy 1} {$copy < [llength $groups]} {incr copy} {
    set members [lindex $groups $copy]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      set clone_iterm [$clone findITerm [[$iterm getMTerm] getName]]
      if {$net eq $gated_net} {
        $clone_iterm connect $clone_net
      } elseif {$net ne "NULL" && ![$net isSpecial]} {
        $clone_iterm connect $net
      }
    }
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $clone_net
    }
    lassign [group_centre $members] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    incr gate_copies
  }
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr gates_copied
}

# Give every clock gate the leaf cell, SLVT since each gated register's
# clock passes one
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {[regexp {^ICG} $master] && $master ne $clock_gate_cell} {
    replace_cell [$gate getName] $clock_gate_cell
  }
}
source $flow_dir/supplies.tcl
detailed_placement
puts "clock_tree: $gates_copied clock gates copied into $gate_copies more"

# Sort the sinks into regions.
# Each bank channel has a column of the north band above it, split halfway
# between channels. Sinks below the macro row top belong to the nearest
# channel.
set regions {}
foreach iterm [net_loads $root_net] {
  if {[$iterm getInst] eq $mux} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  for {set index 1} {$index < [llength $channel_centres]} {incr index} {
    if {abs($x - [lindex $channel_centres $index]) < abs($x - [lindex $channel_centres $nearest])} {
      set nearest $index
    }
  }
  set side [expr {$y > $macro_top ? "north" : "channel"}]
  dict lappend regions "$side $nearest" [list $iterm $x $y]
}

# Split each region into groups of about equal count along y, one for each
# fan-out buffer, with no group taller than the set span, and place the
# buffer at the group's centre
set fanout_buffers {}
set branch_loads {}
foreach region [lsort [dict keys $regions]] {
  lassign $region side channel
  set sinks [lsort -integer -index 2 [dict get $regions $region]]
  set span [microns [expr {[lindex $sinks end 2] - [lindex $sinks 0 2]}]]
  set group_count [expr {max(1, int(round(double([llength $sinks]) / $fanout_group_size)), int(ceil($span / $fanout_group_span)))}]
  for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * [llength $sinks] / $group_count}]
    set last [expr {($group + 1) * [llength $sinks] / $group_count - 1}]
    set members [lrange $sinks $first $last]
    lassign [group_centre $members] x y
    set buffer [insert_buffer -buffer_cell $fanout_buffer \
      -load_pins [lmap member $members {get_pins [pin_name [lindex $member 0]]}] \
      -location [list $x $y] -buffer_name clock_fanout -net_name clock_fanout_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend fanout_buffers $inst
    dict lappend branch_loads $region [$inst findITerm A]
    puts [format "clock_tree: %s branch %d, fan-out %s at %.1f %.1f um drives %d sinks" \
      $side $channel [$inst getName] $x $y [llength $members]]
  }
}

# Drive each region's fan-out buffers from a branch buffer where the branch
# leaves the spine, above the macro row at the channel's x
set spine_y [microns [expr {$macro_top + round($spine_clearance * $dbu)}]]
set branch_buffers {}
foreach region [lsort [dict keys $branch_loads]] {
  lassign $region side channel
  set x [microns [lindex $channel_centres $channel]]
  set buffer [insert_buffer -buffer_cell $branch_buffer \
    -load_pins [lmap iterm [dict get $branch_loads $region] {get_pins [pin_name $iterm]}] \
    -location [list $x $spine_y] -buffer_name clock_branch -net_name clock_branch_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend branch_buffers $inst
  puts [format "clock_tree: %s branch %d, %s at %.1f %.1f um drives %d fan-out buffers" \
    $side $channel [$inst getName] $x $spine_y [llength [dict get $branch_loads $region]]]
}

# Drive the branch buffers from a spine buffer at the middle of the
# channels, and that from one root buffer beside the mux. Sign-off's
# parasitics give the trunk wires about 14 ohm/um, so one net from the pin
# to the far channel took 97 ps and its edge reached 292 ps.
set spine_x [microns [expr {([lindex $channel_centres 0] + [lindex $channel_centres end]) / 2}]]
set buffer [insert_buffer -buffer_cell $spine_buffer \
  -load_pins [lmap inst $branch_buffers {get_pins [$inst getName]/A}] \
  -location [list $spine_x $spine_y] -buffer_name clock_spine -net_name clock_spine_net]
set spine [sta::sta_to_db_inst $buffer]
set buffer [insert_buffer -buffer_cell $clock_root_buffer_designed \
  -load_pins [get_pins [$spine getName]/A] \
  -location [list [expr {$pin_x + 2.0}] $pin_y] -buffer_name clock_root -net_name clock_spine_net]
set root_buffer [sta::sta_to_db_inst $buffer]
if {[llength [net_loads $root_net]] != 1} {
  error "clock_tree: [llength [net_loads $root_net]] loads left on the root net, expected the root buffer alone"
}
puts [format "clock_tree: spine buffer %s at %.1f %.1f um" [$spine getName] $spine_x $spine_y]

# Put a buffer between the clock pin and the mux, as on every other port
set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [$core_port_net getName] \
  -location [list $pin_x [expr {$pin_y + 1.0}]] -buffer_name clock_port_buffer -net_name clock_port_net]
set port_clock_buffer [sta::sta_to_db_inst $buffer]
[output_net $port_clock_buffer] setSigType CLOCK

set trunk_insts [concat [list $port_clock_buffer $mux $root_buffer $spine] $branch_buffers $fanout_buffers]
set trunk_nets [concat [list [output_net $root_buffer] [output_net $spine]] [lmap inst $branch_buffers {output_net $inst}]]
set fanout_nets [lmap inst $fanout_buffers {output_net $inst}]
puts "clock_tree: trunk of a port buffer, a root, a spine, [llength $branch_buffers] branch and [llength $fanout_buffers] fan-out buffers"

# Legalize the trunk and keep it from later steps
detailed_placement
foreach inst $trunk_insts {
  set_dont_touch [$inst getName]
}

# Route the spine and branches on M6 and M7 at 0.16 um.
# The technology allows only the widths 0.032, 0.16, 0.288, 0.416 and
# 0.544 um there, and any wire wider than 0.033 um needs 0.072 um spacing.
create_ndr -name clock_trunk -width [list $trunk_layers $trunk_width] -spacing [list $trunk_layers $trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layer_range [get_nets [lmap net $trunk_nets {$net getName}]]
foreach net [concat $trunk_nets $fanout_nets] {
  $net setSigType CLOCK
}
source $flow_dir/trunk_parasitics.tcl

# List the nets for the tree builder: the fan-out nets, the nets behind
# clock gates that drive more registers than a gate should, and the ring and
# scan clocks up to and behind their muxes
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [net_loads $net]] > $gate_fanout} {
      lappend gated_nets $net
    }
  }
}
set other_nets {}
foreach port_name $clock_ports {
  if {$port_name eq $core_clock_port} {
    continue
  }
  set net [[$block findBTerm $port_name] getNet]
  lappend other_nets $net
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {$inst ne $mux && ![regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend other_nets [output_net $inst]
    }
  }
}
puts "clock_tree: trees below [llength $fanout_nets] fan-out nets, [llength $gated_nets] gated nets and [llength [lsort -unique $other_nets]] ring and scan clock nets"

# Build the trees behind any larger clock gates and the ring and scan trees
# first, and then the trees below the fan-out buffers, which are balanced
# against the time behind the gates
clock_tree_synthesis -clk_nets [lmap net [lsort -unique [concat $gated_nets $other_nets]] {$net getName}] \
  -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $fanout_nets {$net getName}] \
  -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $fanout_tree_slew -apply_ndr none

# Collect the register clock pins below a net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DF} $master]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[registers_below $next]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balance the fan-out trees against each other.
# The tree builder balances each tree alone, so trees of few levels end
# early. Each early tree gets balance buffers between its fan-out buffer
# and its root, one a round while it lacks more than half a buffer's delay
# behind the latest tree. The delay of one balance buffer is measured on the
# first round, which pads only trees that lack three quarters of the
# expected delay. The timer gives each pin its latest arrival over the scenes,
# which comes through the scan clock's tree above the mux, so only the
# differences between trees are used.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set fanout_registers [dict create]
set tree_tops [dict create]
foreach net $fanout_nets {
  dict set fanout_registers [$net getName] [registers_below $net]
  dict set tree_tops [$net getName] $net
}

proc tree_means {} {
  global fanout_registers trunk_nets result_dir trunk_resistance trunk_capacitance
  estimate_parasitics -placement
  annotate_trunk $trunk_nets $result_dir/trunk.spef $trunk_resistance $trunk_capacitance
  set means [dict create]
  dict for {name pins} $fanout_registers {
    dict set means $name [mean_arrival $pins]
  }
  return $means
}

set balance_buffers 0
set step $balance_step
set means [tree_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  puts [format "clock_tree: balance round %d, fan-out trees end %.1f to %.1f ps, one buffer %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $step]
  set padded {}
  dict for {name mean} $means {
    if {$target - $mean < $step * ($round == 1 ? 0.75 : 0.5)} {
      continue
    }
    set top [dict get $tree_tops $name]
    set buffer [insert_buffer -buffer_cell $balance_buffer \
      -load_pins [lmap iterm [net_loads $top] {get_pins [pin_name $iterm]}] \
      -buffer_name clock_balance -net_name clock_balance_net]
    set_dont_touch $buffer
    dict set tree_tops $name [output_net [sta::sta_to_db_inst $buffer]]
    lappend padded $name
    incr balance_buffers
  }
  if {![llength $padded]} {
    break
  }
  set before $means
  set means [tree_means]
  if {$round == 1} {
    set gains [lsort -real [lmap name $padded {expr {[dict get $means $name] - [dict get $before $name]}}]]
    set step [lindex $gains [expr {[llength $gains] / 2}]]
  }
}
detailed_placement
estimate_parasitics -placement
annotate_trunk $trunk_nets $result_dir/trunk.spef $trunk_resistance $trunk_capacitance
set means [lmap {name pins} $fanout_registers {mean_arrival $pins}]
puts [format "clock_tree: %d balance buffers, fan-out trees end %.1f to %.1f ps" $balance_buffers \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Collect the nets of a tree below a net through buffers, as {net kind}
# pairs: a leaf drives registers, and any other net drives buffers or gates
proc tree_nets {net} {
  set found {}
  set kind other
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[tree_nets $next]
      }
    } elseif {[regexp {^S?DF} $master]} {
      set kind leaf
    }
  }
  return [concat [list [list $net $kind]] $found]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

# Give each memory a clock buffer of its own, driven from the net one level
# above the nearest ungated register leaf, so that the buffer stands in for a
# leaf buffer and the memory is clocked with the registers. Hung from a leaf
# net, it would arrive one buffer late.
set leaf_nets {}
foreach net $fanout_nets {
  foreach entry [tree_nets $net] {
    lassign $entry tree_net kind
    if {$kind eq "leaf" && $tree_net ni $fanout_nets} {
      lappend leaf_nets $tree_net
    }
  }
}
set macro_parent [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set inst_name [[$iterm getInst] getName]
  if {[dict exists $macro_parent $inst_name]} {
    $iterm connect [dict get $macro_parent $inst_name]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    lassign [driver_location $net] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_tree: no register leaf found for $inst_name"
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [input_net [$driver getInst]]
    }
  }
  $iterm connect $parent
  dict set macro_parent $inst_name $parent
}
set macro_insts [lsort -unique [lmap entry $macro_clocks {[[lindex $entry 0] getInst] getName}]]
foreach name $macro_insts {
  set pins [lmap pin_name $macro_clock_pins {get_pins -quiet $name/$pin_name}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [concat {*}$pins] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
}
puts [format "clock_tree: %d memories clocked through their own buffers from %d nets above %d leaves" \
  [llength $macro_insts] [llength [lsort -unique [dict values $macro_parent]]] [llength $leaf_nets]]

# Repair the long nets into the moved mux. Its selects are held by case
# analysis in every mode, so repair would pass them by, while sign-off
# judges their slew (322 ps against 320 at the mux's A1).
foreach mode $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_mode]
}
set_mode [lindex $timing_modes 0]
estimate_parasitics -placement
annotate_trunk $trunk_nets $result_dir/trunk.spef $trunk_resistance $trunk_capacitance
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_modes

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
annotate_trunk $trunk_nets $result_dir/trunk.spef $trunk_resistance $trunk_capacitance
report_clock_skew
report_clock_latency
report_scenes "clock_tree built"

# Repair setup at the slow corner and hold at both, padding only the ends
# that miss the margin
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
annotate_trunk $trunk_nets $result_dir/trunk.spef $trunk_resistance $trunk_capacitance
report_clock_skew -hold
report_design_area
report_scenes clock_tree

# Save the clock tree stage under the name the routing stage reads
write_db $result_dir/cts.odb
write_def $result_dir/cts.def
puts "clock_tree: written to $result_dir"
