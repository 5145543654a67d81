# Sensor channel ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
set start_dir [setting_from_env START_DIR $project_dir/build/port-eco]

# Read the released routed design in every mode and corner
read_db $start_dir/final.odb
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "sensor_channel before"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]

proc microns {values} {
  return [lmap value $values {format %.3f [expr {double($value) / $::dbu}]}]
}

proc overlaps {box region} {
  lassign $region llx lly urx ury
  expr {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly}
}

# Find the keep-out from its routing obstruction on M1
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 4} {
  error "sensor_channel: no keep-out obstruction on M1"
}
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
set keepout_centre_y [expr {($keepout_lly + $keepout_ury) / 2}]

# Find the gap between the M6 strap pairs around the keep-out's centre
set gap_lly -1
set gap_ury [[$block getDieArea] yMax]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      if {[$box yMax] <= $keepout_centre_y} {
        set gap_lly [expr {max($gap_lly, [$box yMax])}]
      } elseif {[$box yMin] >= $keepout_centre_y} {
        set gap_ury [expr {min($gap_ury, [$box yMin])}]
      } else {
        error "sensor_channel: an M6 strap crosses the keep-out's centre"
      }
    }
  }
}
puts "sensor_channel: M6 strap gap [microns [list $gap_lly $gap_ury]] um"

# Size the channel
# A wire's centre keeps half its width plus the wide-shape spacing (0.072 um)
# from an obstruction edge, so 68 pitches give at least 65 usable tracks at
# any offset. The lower edge is set so that the first usable centre lies on
# one of the tile's own M6 tracks.
set channel_pitches 68
set edge_to_centre [expr {[$m6 getWidth] / 2 + round(0.072 * $dbu)}]
set pitch [$m6 getPitch]
set channel_height [expr {$channel_pitches * $pitch}]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_origin track_count track_step
set centred_lly [expr {($gap_lly + $gap_ury - $channel_height) / 2}]
set first_track [expr {int(ceil(double($centred_lly + $edge_to_centre - $track_origin) / $track_step))}]
set channel_lly [expr {$track_origin + $first_track * $track_step - $edge_to_centre}]
set channel_ury [expr {$channel_lly + $channel_height}]
set clearance [expr {min($channel_lly - $gap_lly, $gap_ury - $channel_ury)}]
if {$clearance < round(0.072 * $dbu)} {
  error "sensor_channel: the channel is [microns $clearance] um from a strap"
}

# Place the landing at the keep-out's east side and the channel east of it
set landing_length [expr {round(4.0 * $dbu)}]
set landing [list [expr {$keepout_urx - $landing_length}] $channel_lly $keepout_urx $channel_ury]
set channel [list [lindex $landing 0] $channel_lly [[$block getDieArea] xMax] $channel_ury]
puts "sensor_channel: channel on M6 [microns $channel] um, [microns $clearance] um from the straps"
puts "sensor_channel: landing on M5 and M6 [microns $landing] um"

# Block routing in the channel and the landing
odb::dbObstruction_create $block $m6 {*}$channel
odb::dbObstruction_create $block $m5 {*}$landing

# Cut the M5 straps at the landing
# Each piece still crosses an M6 strap pair of its own net, north and south
# of the channel, and keeps its vias there.
set straps_cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          set layer [$part getTechLayer]
          if {($layer eq $m6 && [overlaps $part $channel]) || ($layer eq $m5 && [overlaps $part $landing])} {
            error "sensor_channel: a $net_name via at [microns [list [$box xMin] [$box yMin]]] reaches into the channel"
          }
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m6 && [overlaps $box $channel]} {
        error "sensor_channel: a $net_name M6 strap lies in the channel"
      }
      if {$layer ne $m5 || ![overlaps $box $landing]} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] llx lly urx ury shape
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 $llx $lly $urx $channel_lly $shape
      odb::dbSBox_create $swire $m5 $llx $channel_ury $urx $ury $shape
      puts "sensor_channel: $net_name M5 strap at x [microns $llx] um cut from [microns $channel_lly] to [microns $channel_ury] um"
      incr straps_cut
    }
  }
}

# Find the nets with a wire or via in the channel or the landing
set touched {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    set in_channel [expr {$m6 in $layers && [overlaps $shape $channel]}]
    set in_landing [expr {($m5 in $layers || $m6 in $layers) && [overlaps $shape $landing]}]
    if {$in_channel || $in_landing} {
      lappend touched $net
      break
    }
  }
}
set clock_nets {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set clock_nets [lsort $clock_nets]
puts "sensor_channel: [llength $touched] nets to route again, [llength $clock_nets] of them clock nets"
foreach name $clock_nets {
  puts "sensor_channel: clock net $name"
}

# Route the touched nets again
# Their connections are made again unchanged, so that the global router
# updates their routes around the new blockages.
global_route -start_incremental
write_guides $result_dir/guides_before.txt
foreach net $touched {
  set terms [$net getITerms]
  if {[llength $terms]} {
    set term [lindex $terms 0]
  } else {
    set term [lindex [$net getBTerms] 0]
  }
  $term disconnect
  $term connect $net
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt
write_guides $result_dir/guides_after.txt
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -verbose 1
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
set violations 0
if {[file exists $result_dir/route_drc.rpt]} {
  set channel_file [open $result_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel_file]]
  close $channel_file
}
puts "sensor_channel: $violations router violations"
set opens [check_wiring]
puts "sensor_channel: $opens wiring faults"
set unrouted 0
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    puts "sensor_channel: [$net getName] has no wire"
    incr unrouted
  }
}
puts "sensor_channel: $unrouted rerouted nets without a wire"
puts "sensor_channel: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $straps_cut straps cut, [llength $touched] nets rerouted"

# Write the database, DEF and netlist as the final stage does
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/final.v
puts "sensor_channel: written to $result_dir"

# List the GDS merge's inputs, those of the start with this stage's layout
set stream_file [open $start_dir/stream.json]
set stream [read $stream_file]
close $stream_file
regsub {"def": "[^"]*"} $stream "\"def\": \"$result_dir/final.def\"" stream
regsub {"gds": "[^"]*"} $stream "\"gds\": \"$result_dir/final.gds\"" stream
set stream_file [open $result_dir/stream.json w]
puts -nonewline $stream_file $stream
close $stream_file

# Keep the bump map beside the layout for the views
file copy -force $start_dir/bumps.csv $result_dir/bumps.csv

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "sensor_channel"
