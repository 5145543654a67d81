# Scan insertion

proc scan_excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, keeping name, drive and Vt.
# SDFH has the pins of DFFHQN plus SE and SI, and the same QN polarity.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
}

# Find the cell or port that a flop's clock comes from, through clock gates
# and buffers, which names the flop's clock domain before the tree is built
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return [$net getName]
}

# Walk a list of flops {inst x y} in rows of 10 um, alternating direction
proc serpentine {members} {
  set row_band [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set band [expr {$y / $row_band}]
    lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $flop 0]
  }
  return $ordered
}

# Cut flops {inst x y} into four columns and each column into four blocks,
# with the flop counts that sizes gives for the blocks in column order
proc cut_blocks {flops sizes} {
  set columns 4
  set blocks_per_column [expr {[llength $sizes] / $columns}]
  set by_x [lsort -integer -index 1 $flops]
  set blocks {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_sizes [lrange $sizes [expr {$column * $blocks_per_column}] [expr {($column + 1) * $blocks_per_column - 1}]]
    set column_count [tcl::mathop::+ {*}$column_sizes]
    set column_flops [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_count - 1}]]]
    set block_start 0
    foreach size $column_sizes {
      lappend blocks [lrange $column_flops $block_start [expr {$block_start + $size - 1}]]
      incr block_start $size
    }
    incr start $column_count
  }
  return $blocks
}

# Order flops into chains of equal length by location. Flops of the main
# clock domain fill four columns of four blocks, each walked in a serpentine.
# Every smaller domain goes into the middle of the chain nearest to it, which
# is shortened to match. A chain then enters and leaves that domain between
# flops, where the crossings keep their bound in the functional modes, and
# never at a scan port, whose delays count from the main clock and are cut.
proc stitch_scan_chains {order_file} {
  set block [ord::get_db_block]
  set chain_count $::scan_chain_count

  # Collect scan flops by domain and location
  array set domain_flops {}
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend domain_flops([clock_root $inst]) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr total
    }
  }
  if {$total < $chain_count} {
    error "scan: only $total scan flops"
  }
  set domains {}
  foreach {domain members} [lsort -stride 2 -index 0 [array get domain_flops]] {
    lappend domains [list $domain [llength $members]]
  }
  set domains [lmap entry [lsort -integer -decreasing -index 1 $domains] {lindex $entry 0}]
  set main [lindex $domains 0]
  foreach domain $domains {
    puts "scan: [llength $domain_flops($domain)] flops clocked from $domain"
  }

  # Give each chain its share and find the chain nearest to each smaller domain
  set sizes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  }
  set main_sizes $sizes
  set hosts {}
  set trial [cut_blocks $domain_flops($main) [lmap size $sizes {expr {$size * [llength $domain_flops($main)] / $total}}]]
  foreach domain [lrange $domains 1 end] {
    set count [llength $domain_flops($domain)]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $domain_flops($domain) {lindex $flop 1}]] / $count}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $domain_flops($domain) {lindex $flop 2}]] / $count}]
    set nearest 0
    set best -1
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set members [lindex $trial $chain]
      if {[llength $members] == 0 || [dict exists $hosts $chain]} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $chain
      }
    }
    if {$count >= [lindex $main_sizes $nearest]} {
      error "scan: the $count flops clocked from $domain do not fit in one chain"
    }
    dict set hosts $nearest [list $domain $centre_x $centre_y]
    lset main_sizes $nearest [expr {[lindex $main_sizes $nearest] - $count}]
  }

  # Cut the main domain into blocks and put each smaller domain after the
  # main flop nearest to its centre
  set blocks [cut_blocks $domain_flops($main) $main_sizes]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [serpentine [lindex $blocks $chain]]
    if {[dict exists $hosts $chain]} {
      lassign [dict get $hosts $chain] domain centre_x centre_y
      set split 1
      set best -1
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        set box [[lindex $ordered $index] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set split $index
        }
      }
      set ordered [concat [lrange $ordered 0 [expr {$split - 1}]] [serpentine $domain_flops($domain)] [lrange $ordered $split end]]
      puts "scan: chain $chain takes the flops clocked from $domain after position $split"
    }
    lappend chains $ordered
  }

  # Stitch each chain, never ending on a synchronizer's first stage
  set order [open $order_file w]
  puts $order "chain,position,instance"
  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match $::scan_first_stage_pattern [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $members] - 1} {
      set tail [lindex $members $last]
      set members [concat [lreplace $members $last $last] [list $tail]]
      puts "scan: chain $chain reordered to end on [$tail getName]"
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      puts $order "$chain,$position,[$inst getName]"
      incr position
    }

    # Hand the port to the last flop and drop the cell that held it low
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
      set drivers {}
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
      }
    }
    lappend summary [list $chain [llength $members] [expr {[llength $members] % 2}]]
  }
  close $order

  # Report lengths and inversion
  set parity [open [file rootname $order_file]_parity.csv w]
  puts $parity "chain,length,inverting"
  puts "scan: $total flops in $chain_count chains"
  foreach entry $summary {
    lassign $entry chain length inverting
    puts $parity "$chain,$length,$inverting"
    puts [format "scan: chain %2d  %5d flops  %s" $chain $length [expr {$inverting ? "inverting" : "non-inverting"}]]
  }
  close $parity
}
