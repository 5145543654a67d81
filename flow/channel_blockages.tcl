# Sensor channel blockages

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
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
  error "channel: no keep-out obstruction on M1"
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
        error "channel: an M6 strap crosses the keep-out's centre"
      }
    }
  }
}
puts "channel: M6 strap gap [microns [list $gap_lly $gap_ury]] um"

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
  error "channel: the channel is [microns $clearance] um from a strap"
}

# Place the landing at the keep-out's east side and the channel east of it
set landing_length [expr {round(4.0 * $dbu)}]
set landing [list [expr {$keepout_urx - $landing_length}] $channel_lly $keepout_urx $channel_ury]
set channel [list [lindex $landing 0] $channel_lly [[$block getDieArea] xMax] $channel_ury]
puts "channel: channel on M6 [microns $channel] um, [microns $clearance] um from the straps"
puts "channel: landing on M5 and M6 [microns $landing] um"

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
            error "channel: a $net_name via at [microns [list [$box xMin] [$box yMin]]] reaches into the channel"
          }
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m6 && [overlaps $box $channel]} {
        error "channel: a $net_name M6 strap lies in the channel"
      }
      if {$layer ne $m5 || ![overlaps $box $landing]} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] llx lly urx ury shape
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 $llx $lly $urx $channel_lly $shape
      odb::dbSBox_create $swire $m5 $llx $channel_ury $urx $ury $shape
      puts "channel: $net_name M5 strap at x [microns $llx] um cut from [microns $channel_lly] to [microns $channel_ury] um"
      incr straps_cut
    }
  }
}
