# Clock tree stage

source [file join [file dirname [info script]] settings.tcl]

# Read the placement in every mode and corner
read_db $result_dir/place.odb
source $flow_dir/scenes.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Put a buffer between every port and the logic behind it.
# The buffers are kept from repair, which took out the one on ring_in_valid
# to win setup.
set port_buffers 0
foreach bterm [$block getBTerms] {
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
  if {$logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers ports given a buffer"

# Take the macro clock pins off the clock net.
# Left on it, they get a tree of their own that reaches them well before the
# registers, and the hold buffers on every macro input pay for it. They are
# hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

# Collect the nets of a tree below a net, through buffers only, as
# {net kind} pairs: a leaf drives registers, a trunk only buffers, and a
# gate net drives clock gates
proc tree_nets {net} {
  set found {}
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_buffers || $master eq $::clock_root_buffer} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_nets [$output getNet]]
        }
      }
    } elseif {[regexp {^S?DF} $master]} {
      set kind leaf
    } elseif {$kind eq "trunk"} {
      set kind gate
    }
  }
  return [concat [list [list $net $kind]] $found]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

# Give each macro a clock buffer of its own, driven from one level above the
# nearest register leaf of the ungated tree, so that it is clocked with the
# registers. Hung on a leaf net itself, the macros came 55 ps after the
# registers, and hung on the net above with no buffer, the SRAM clock pins saw
# a slew of 290 ps.
set trunk_nets {}
set leaf_nets {}
foreach root [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]] {
  foreach entry [tree_nets $root] {
    lassign $entry net kind
    if {$kind eq "leaf"} {
      lappend leaf_nets $net
    } elseif {$kind eq "trunk" && $net ne $root} {
      lappend trunk_nets $net
    }
  }
}
# Choose the leaf from the macro's first clock pin and connect its other
# clock pins to the same net, since the buffer below takes them together.
set macro_parent [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set inst_name [[$iterm getInst] getName]
  if {[dict exists $macro_parent $inst_name]} {
    $iterm connect [dict get $macro_parent $inst_name]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    lassign [net_driver_location $net] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  $iterm connect $parent
  dict set macro_parent $inst_name $parent
}
set macro_nets [lsort -unique [lmap entry $macro_clocks {[lindex $entry 0] getNet}]]
set trunk_nets [lmap net $trunk_nets {if {$net in $macro_nets} continue; set net}]
set macro_insts [lsort -unique [lmap entry $macro_clocks {[[lindex $entry 0] getInst] getName}]]
foreach name $macro_insts {
  set pins [lmap pin_name $macro_clock_pins {get_pins -quiet $name/$pin_name}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [concat {*}$pins] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
}
puts [format "cts: %d macros clocked through their own buffers from %d nets, %d trunk nets" \
  [llength $macro_insts] [llength $macro_nets] [llength $trunk_nets]]

# Route the trunks on the upper layers at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes "cts tree"

# Repair setup at the slow corner and hold at both.
# Hold repair pads only the ends that miss the margin. By default it also
# keeps slack in hand at ends that meet it, which after global routing took
# 4,500 buffers for 16 failing ends.
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew -hold
report_design_area
report_scenes cts

# Save the clock tree stage
write_db $result_dir/cts.odb
write_def $result_dir/cts.def
puts "cts: written to $result_dir"
