# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set signoff_dir [setting_from_env SIGNOFF_DIR $project_dir/build/signoff/$design]
set corner [setting_from_env VIEW_CORNER ""]
set mode [setting_from_env VIEW_MODE ""]
set session_dir $views_dir/sessions
file mkdir $views_dir $session_dir

# Sign-off names its corners by the kit's process letters
set signoff_corners {slow SS fast FF}

proc read_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

proc write_text {path text} {
  set sink [open $path w]
  puts -nonewline $sink $text
  close $sink
}

# Cut a hole out of a rectangle, leaving the pieces west, east, south and north of it
proc cut_rect {rect hole} {
  lassign $rect llx lly urx ury
  lassign $hole hole_llx hole_lly hole_urx hole_ury
  if {$hole_llx >= $urx || $hole_urx <= $llx || $hole_lly >= $ury || $hole_ury <= $lly} {
    return [list $rect]
  }
  set pieces {}
  if {$hole_llx > $llx} {
    lappend pieces [list $llx $lly $hole_llx $ury]
  }
  if {$hole_urx < $urx} {
    lappend pieces [list $hole_urx $lly $urx $ury]
  }
  set middle_llx [expr {max($llx, $hole_llx)}]
  set middle_urx [expr {min($urx, $hole_urx)}]
  if {$hole_lly > $lly} {
    lappend pieces [list $middle_llx $lly $middle_urx $hole_lly]
  }
  if {$hole_ury < $ury} {
    lappend pieces [list $middle_llx $hole_ury $middle_urx $ury]
  }
  return $pieces
}

# Worst slack through each port, or "none" where no check reaches it
proc port_slacks {ports} {
  set rows {}
  foreach port $ports {
    foreach side {max min} {
      set ends [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1]
      set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      lappend rows [list $port $side $slack]
    }
  }
  return $rows
}

if {$corner eq ""} {
  read_db $result_dir/final.odb

  # Find the openings for the sensor from the routing obstructions
  # The keep-out is the obstruction on M1, and opens M1 to M4 and the
  # threshold-voltage layers. Release 1.2 adds obstructions on M5 and M6,
  # the landing and the channel, which open those layers. A cut layer opens
  # where the metals on both its sides are open.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    if {$layer eq "M1"} {
      foreach open_layer {M1 M2 M3 M4} {
        dict lappend openings $open_layer $rect
      }
      set keepout $rect
    } elseif {$layer in {M5 M6}} {
      dict lappend openings $layer $rect
    }
  }
  if {![info exists keepout]} {
    error "views: no keep-out obstruction on M1"
  }
  foreach {cut below above} {V4 M4 M5 V5 M5 M6} {
    if {![dict exists $openings $below] || ![dict exists $openings $above]} {
      continue
    }
    foreach lower [dict get $openings $below] {
      foreach upper [dict get $openings $above] {
        lassign $lower llx lly urx ury
        lassign $upper upper_llx upper_lly upper_urx upper_ury
        set common [list [expr {max($llx, $upper_llx)}] [expr {max($lly, $upper_lly)}] \
          [expr {min($urx, $upper_urx)}] [expr {min($ury, $upper_ury)}]]
        if {[lindex $common 0] < [lindex $common 2] && [lindex $common 1] < [lindex $common 3]} {
          dict lappend openings $cut $common
        }
      }
    }
  }
  foreach layer [lsort [dict keys $openings]] {
    puts "views: $layer open over [join [lmap rect [dict get $openings $layer] {join $rect " "}] ", "] um"
  }

  # Write the abstract. Every layer the tile uses is blocked over the die,
  # and M9 is then opened again, because the supply pins are its straps and
  # the top level lands its bumps there. Each obstruction is then cut around
  # the openings, where the top places the sensor and its wiring.
  set raw_lef $session_dir/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set lines {}
  set in_obstruction 0
  set skip 0
  set holes {}
  foreach line [split [read_text $raw_lef] \n] {
    set words [string map {";" ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      set skip [expr {$layer eq "M9"}]
      set holes {}
      if {[dict exists $openings $layer]} {
        set holes [dict get $openings $layer]
      } elseif {[string match "*VT?" $layer]} {
        set holes [list $keepout]
      }
    }
    if {$in_obstruction && $skip} {
      continue
    }
    if {$in_obstruction && [llength $holes] && [lindex $words 0] eq "RECT"} {
      set pieces [list [lrange $words 1 4]]
      foreach hole $holes {
        set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $hole}]]
      }
      foreach piece $pieces {
        lappend lines "     RECT  [join $piece " "] ;"
      }
      continue
    }
    lappend lines $line
  }
  write_text $views_dir/$design.lef [join $lines \n]
  puts "views: abstract in $views_dir/$design.lef"

  # Write the netlist for LVS with fill, taps and supplies, and the one for
  # simulation without them
  write_verilog -include_pwr_gnd $views_dir/$design.lvs.v
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$design.v
  puts "views: netlists $design.lvs.v and $design.v"

  # Write the bump map with the layer the bumps land on
  set map [open $views_dir/$design.bumps.csv w]
  puts $map "net,x,y,layer"
  foreach row [lrange [split [string trim [read_text $result_dir/bumps.csv]] \n] 1 end] {
    puts $map "$row,M9"
  }
  close $map
  puts "views: bump map in $views_dir/$design.bumps.csv"
  exit
}

# Read one corner alone. With both loaded, the fast view took the slow
# corner's clock-to-output, which hides hold at the top.
set corner_libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# Read the routed database for the timing view. The constraints are
# resolved by the sign-off timer, which cannot read the router's database,
# so they come from the routed netlist.
if {$mode eq ""} {
  read_db $result_dir/final.odb
} else {
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $result_dir/final.v
  link_design $design
}

# Time with the parasitics that sign-off extracted at this corner
set spef $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
if {![file exists $spef]} {
  error "views: no sign-off parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1

if {$mode ne ""} {
  # Read the committed constraints, whose port delays count from the mean
  # clock arrival of the registers
  set committed $project_dir/constraints/$mode.sdc
  read_sdc $committed
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Find the register each budget counts from and its clock arrival
  set text [read_text $committed]
  set budgets {}
  foreach {-> variable clock} [regexp -all -inline -line \
      {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [at_mean_arrival $clock]
    set early 0.0
    set late 0.0
    set reference ""
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      set reference [get_full_name [lindex $words $at+1]]
      with_output_to_variable report [list report_arrival -digits 4 [lindex $words $at+1]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "views: no rising arrival of $clock at $reference"
      }
    }
    dict set budgets $variable [dict create clock $clock early $early late $late reference $reference]
    puts [format "views: %s %s counts from %s at %.4f ps early and %.4f ps late" \
      $mode $clock $reference $early $late]
  }

  # Rewrite each port delay on a budget into plain delays. The sign-off
  # timer adds the reference pin's late arrival to a -max delay and its
  # early arrival to a -min delay, to inputs and outputs alike, and takes
  # no common clock path back. The router's timer takes the early arrival
  # for an output's -max delay, the late one for its -min delay, and the
  # common path back, so the two read the committed constraints apart.
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> variable]} {
      set budget [dict get $budgets $variable]
      lappend lines [format "# %s at %s: %.4f ps early, %.4f ps late" \
        [dict get $budget clock] [dict get $budget reference] [dict get $budget early] [dict get $budget late]]
      continue
    }
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
      lappend lines $line
      continue
    }
    set budget [dict get $budgets $variable]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {[regexp {^-(max|min)\s+(\S+)\s+(.*)$} $rest -> side value objects]} {
      set sides [list $side]
    } elseif {[regexp {^(\S+)\s+(.*)$} $rest -> value objects]} {
      set sides {max min}
    } else {
      error "views: cannot read the delay in '$line'"
    }
    foreach side $sides {
      set shift [dict get $budget [expr {$side eq "max" ? "late" : "early"}]]
      lappend lines [format "%s%s -clock %s -%s %.4f %s" $indent $command \
        [dict get $budget clock] $side [expr {$value + $sign * $shift}] $objects]
    }
  }
  set names {slow "slow corner (SS, 0.63 V, 100 C)" fast "fast corner (FF, 0.77 V, 0 C)"}
  set header [list "# [string trim [lindex $lines 0] {# }], [dict get $names $corner]" \
    "# Port delays count from the clock edge at the port, with the clock" \
    "# arrival at the tile's registers added in."]
  set view_sdc $views_dir/$design.$mode.$corner.sdc
  write_text $view_sdc [join [concat $header [lrange $lines 1 end]] \n]
  puts "views: $mode constraints at the $corner corner in $view_sdc"

  # Record the port slacks under the committed constraints for the check
  set ports {axi_rdata[0] axi_arvalid net_in_flit[0] net_out_valid ring_in_data[0] ring_out_data[0] mbist_done}
  set record [open $session_dir/slacks.$mode.$corner.committed.txt w]
  foreach row [port_slacks $ports] {
    puts $record [join $row " "]
  }
  close $record
  exit
}

# Time the block from its functional view constraints without the driving
# cells. A driving cell on the clock port would be counted into every arc.
set lines {}
foreach line [split [read_text $views_dir/$design.func.$corner.sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend lines $line
  }
}
set model_sdc $session_dir/model.$corner.sdc
write_text $model_sdc [join $lines \n]
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: $corner corner Liberty in $views_dir/${design}_$corner.lib"
