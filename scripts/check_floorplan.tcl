# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set stage [setting_from_env CHECK_STAGE place]
set def_file [setting_from_env DEF $result_dir/$stage.def]
set utilization_band 0.02
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the layout
if {![file exists $def_file]} {
  puts "check_floorplan: FAIL no layout at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $stage layout $def_file"

# Check the outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > $max_aspect_ratio + 1e-9} {
  fail [format "aspect ratio %.3f over %.2f (%.2f x %.2f um)" $aspect $max_aspect_ratio $width $height]
} else {
  pass [format "aspect ratio %.3f (%.2f x %.2f um)" $aspect $width $height]
}

# Check utilization at the floorplan, cells, taps and macros over the core
set instance_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set instance_area [expr {$instance_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$instance_area / $core_area}]
set utilization_text [format "utilization %.1f%% (%.0f um2 of cells and macros, %.0f um2 of macros, core %.0f um2)" \
  [expr {100 * $utilization}] $instance_area $macro_area $core_area]
if {$stage ne "floorplan"} {
  pass "placed $utilization_text"
} elseif {abs($utilization - $target_utilization) > $utilization_band} {
  fail [format "%s, outside %.0f +/- %.0f%%" $utilization_text [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
} else {
  pass $utilization_text
}

# Check the keep-out: placement blockage, lower-layer obstructions, no cell and no lower-layer shape
set keepout_x [expr {$die_width - $die_width / 3.0}]
set keepout_y [expr {$die_height - $die_height / 3.0}]
set keepout_llx [expr {round(($keepout_x - $keepout_size / 2.0) * $dbu)}]
set keepout_lly [expr {round(($keepout_y - $keepout_size / 2.0) * $dbu)}]
set keepout_urx [expr {round(($keepout_x + $keepout_size / 2.0) * $dbu)}]
set keepout_ury [expr {round(($keepout_y + $keepout_size / 2.0) * $dbu)}]

proc inside_keepout {box} {
  return [expr {[$box xMax] > $::keepout_llx && [$box xMin] < $::keepout_urx \
    && [$box yMax] > $::keepout_lly && [$box yMin] < $::keepout_ury}]
}

proc covers_keepout {box} {
  return [expr {[$box xMin] <= $::keepout_llx && [$box xMax] >= $::keepout_urx \
    && [$box yMin] <= $::keepout_lly && [$box yMax] >= $::keepout_ury}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers_keepout [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no hard placement blockage over the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer $keepout_layers {
  if {[lsearch -exact $blocked_layers $layer] < 0} {
    fail "no routing blockage on $layer over the keep-out"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells inside the keep-out, first [lindex $intruders 0]"
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layers {}
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[lsearch -exact $keepout_layers $layer] >= 0 && [inside_keepout $wire]} {
          incr shapes
        }
      }
    }
  }
}
if {$shapes > 0} {
  fail "$shapes supply shapes on [join $keepout_layers ,] inside the keep-out"
}
if {$placement_blocked && [llength $intruders] == 0 && $shapes == 0 && [llength $blocked_layers] >= [llength $keepout_layers]} {
  pass [format "keep-out at %.2f %.2f to %.2f %.2f um is blocked and empty" \
    [microns $keepout_llx] [microns $keepout_lly] [microns $keepout_urx] [microns $keepout_ury]]
}

# Check the pin edges
set edge_rules {
  axi_* north
  net_* east
  ring_* south
  scan_* south
  mbist_* south
  core_clk west
  core_rst_n west
}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set actual north
  } elseif {[$box yMin] <= [$die yMin]} {
    set actual south
  } elseif {[$box xMax] >= [$die xMax]} {
    set actual east
  } elseif {[$box xMin] <= [$die xMin]} {
    set actual west
  } else {
    set actual inside
  }
  incr checked
  if {$expected eq ""} {
    fail "port $name has no edge rule"
    incr wrong
  } elseif {$actual ne $expected} {
    fail "port $name on the $actual edge, expected $expected"
    incr wrong
  } elseif {$expected eq "east" && [$box yMin] < $keepout_ury} {
    fail "port $name at [microns [$box yMin]] um, south of the keep-out"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "$checked ports on their edges"
}

# Check macro orientations and the south row
set ram_orientations {R0 MY}
set regfile_orientations {R0 MY}
set row_top 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_2048x39"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$master eq "fakeram7_2048x39"} {
    if {[lsearch -exact $ram_orientations $orientation] < 0} {
      fail "[$inst getName] in orientation $orientation"
    }
    if {[$box yMin] != [$core yMin]} {
      fail "[$inst getName] at y [microns [$box yMin]] um, off the core's south edge"
    }
  } else {
    if {[lsearch -exact $regfile_orientations $orientation] < 0} {
      fail "[$inst getName] in orientation $orientation"
    }
    if {[$box yMax] > $row_top || [$box yMin] < [$core yMin]} {
      fail "[$inst getName] outside the south macro row"
    }
  }
  if {[lsearch -exact {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    fail "[$inst getName] is not fixed"
  }
}
if {$macros != 24} {
  fail "$macros macros, expected 24"
} elseif {[lsearch -glob $failures {*g_bank*}] < 0} {
  pass "24 macros in legal orientations on the south row"
}
if {[microns $keepout_lly] - [microns $row_top] < $keepout_clearance} {
  fail [format "keep-out only %.2f um above the macro row" [expr {[microns $keepout_lly] - [microns $row_top]}]]
}

# Check the routing layers of the settings
set top_signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set limit_level [[$tech findLayer M7] getRoutingLevel]
if {$top_signal_level > $limit_level} {
  fail "signal routing reaches $max_signal_layer, above M7"
} elseif {[lsearch -exact $power_only_layers $max_signal_layer] >= 0} {
  fail "signal routing on the power layer $max_signal_layer"
} else {
  pass "signal routing $min_signal_layer to $max_signal_layer"
}

# Trace the scan chains from their inputs through buffers and inverters,
# which repair may put on a chain net or share with the functional fanout
proc scan_successor {net} {
  set frontier [list [list $net 0]]
  set visited [dict create]
  for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inversions
      if {[dict exists $visited [$current getName]]} {
        continue
      }
      dict set visited [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst $inversions]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
          set step [string match *INV* $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inversions + $step}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set traced 0
set parities {}
set chain_limit [expr {$stage eq "floorplan" ? 0 : 64}]
for {set chain 0} {$chain < $chain_limit} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    break
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set step [scan_successor $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind item added
    incr inversions $added
    if {$kind eq "port"} {
      set end $item
      break
    }
    incr length
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "" && $length > 0} {
    incr chains
    incr traced $length
    lappend parities "$chain:[expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
  } else {
    puts "check_floorplan: chain $chain stops after $length flops"
  }
}
if {$stage eq "floorplan"} {
  pass "$scan_flops scan flops, chains are stitched after the first placement"
} elseif {$chains != $scan_chain_count} {
  fail "$chains scan chains traced from scan_in to scan_out, expected $scan_chain_count"
} elseif {$traced != $scan_flops} {
  fail "$traced of $scan_flops scan flops lie on a chain"
} else {
  pass "$chains scan chains hold all $scan_flops scan flops"
  puts "check_floorplan: chain parity [join $parities { }]"
}

# Report the result
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all checks passed"
