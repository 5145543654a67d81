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

# Order flops into chains of equal length by location: four columns of equal
# count, each cut into four blocks of equal count, each walked in a serpentine
# of rows.
proc stitch_scan_chains {order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count $::scan_chain_count

  # Collect scan flops by location
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: only $total scan flops"
  }

  # Cut into columns and blocks
  set columns 4
  set blocks_per_column [expr {$chain_count / $columns}]
  set row_band [expr {round(10.0 * $dbu)}]
  set by_x [lsort -integer -index 1 $flops]
  set chains {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set end [expr {($column + 1) * $total / $columns}]
    set column_flops [lsort -integer -index 2 [lrange $by_x $start [expr {$end - 1}]]]
    set column_count [llength $column_flops]
    set block_start 0
    for {set part 0} {$part < $blocks_per_column} {incr part} {
      set block_end [expr {($part + 1) * $column_count / $blocks_per_column}]
      set members [lrange $column_flops $block_start [expr {$block_end - 1}]]
      # Walk rows of 10 um, alternating direction
      set keyed {}
      foreach flop $members {
        set band [expr {[lindex $flop 2] / $row_band}]
        set x [lindex $flop 1]
        if {$band % 2} {
          set x [expr {-$x}]
        }
        lappend keyed [list [lindex $flop 0] $band $x]
      }
      set ordered {}
      foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $flop 0]
      }
      lappend chains $ordered
      set block_start $block_end
    }
    set start $end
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
