# Clock trunk parasitics before extraction

# The estimates from placement take every wire at its layer's default
# width, which puts about five times the resistance of the 0.16 um trunk
# wires on the spine and branches and makes the far branch 150 ps late.
# Until the layout is extracted, each trunk net is annotated with a
# rectilinear spanning tree over its pins, at the resistance (kOhm/um) and
# capacitance (fF/um) given.
proc annotate_trunk {nets spef_file trunk_resistance trunk_capacitance} {
  global design
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spef [open $spef_file w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
  puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set total_length 0.0
  foreach net $nets {
    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set name "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
      set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
      if {$direction eq "O"} {
        set driver [llength $pins]
      }
      lappend pins [list $name $direction [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$driver eq ""} {
      error "trunk: [$net getName] has no driver"
    }

    # Grow a spanning tree from the driver, nearest pin first
    set joined [list $driver]
    set edges {}
    set left {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {$index != $driver} {
        lappend left $index
      }
    }
    while {[llength $left]} {
      set best {}
      foreach from $joined {
        lassign [lindex $pins $from] name direction from_x from_y
        foreach to $left {
          lassign [lindex $pins $to] name direction to_x to_y
          set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
          if {![llength $best] || $length < [lindex $best 2]} {
            set best [list $from $to $length]
          }
        }
      }
      lappend edges $best
      lappend joined [lindex $best 1]
      set left [lsearch -all -inline -not -exact $left [lindex $best 1]]
    }

    # Write the net with half of each edge's capacitance at either end
    set net_name [$net getName]
    set caps [lrepeat [llength $pins] 0.0]
    set length_sum 0.0
    foreach edge $edges {
      lassign $edge from to length
      set half [expr {$length * $trunk_capacitance / 2}]
      lset caps $from [expr {[lindex $caps $from] + $half}]
      lset caps $to [expr {[lindex $caps $to] + $half}]
      set length_sum [expr {$length_sum + $length}]
    }
    set total_length [expr {$total_length + $length_sum}]
    puts $spef [format "*D_NET %s %.4f\n*CONN" $net_name [expr {$length_sum * $trunk_capacitance}]]
    foreach pin $pins {
      puts $spef "*I [lindex $pin 0] [lindex $pin 1]"
    }
    puts $spef "*CAP"
    set index 0
    foreach pin $pins cap $caps {
      puts $spef [format "%d %s %.4f" [incr index] [lindex $pin 0] $cap]
    }
    puts $spef "*RES"
    set index 0
    foreach edge $edges {
      lassign $edge from to length
      puts $spef [format "%d %s %s %.6f" [incr index] [lindex [lindex $pins $from] 0] [lindex [lindex $pins $to] 0] \
        [expr {$length * $trunk_resistance}]]
    }
    puts $spef "*END\n"
  }
  close $spef
  read_spef $spef_file
  puts [format "trunk: %d nets annotated, %.0f um of wire" [llength $nets] $total_length]
}

# Annotate the trunk of a designed clock tree, found by its net names,
# where the layout has one, and return the count of its nets
proc annotate_designed_trunk {spef_file trunk_resistance trunk_capacitance} {
  set nets [lmap net [get_nets -quiet {clock_spine_net* clock_branch_net*}] {sta::sta_to_db_net $net}]
  if {[llength $nets]} {
    annotate_trunk $nets $spef_file $trunk_resistance $trunk_capacitance
  }
  return [llength $nets]
}
