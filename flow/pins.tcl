# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread ports evenly over one stretch of an edge, in name order
proc spread_pins {patterns edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set layer $pin_layer_vertical; set location [list $position $die_height] }
      south { set layer $pin_layer_vertical; set location [list $position 0] }
      east { set layer $pin_layer_horizontal; set location [list $die_width $position] }
      west { set layer $pin_layer_horizontal; set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um, %.2f um apart" [llength $names] $edge $from $to $step]
}

# Find the macro row top and the middle channel
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set box [$inst getBBox]
    set macro_top [expr {max($macro_top, double([$box yMax]) / $dbu)}]
    if {[regexp {g_bank\\?\[2\\?\]} [$inst getName]]} {
      set channel_west [expr {double([$box xMax]) / $dbu}]
    }
    if {[regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
      set channel_east [expr {double([$box xMin]) / $dbu}]
    }
  }
}
set corner_gap 5.0

# AXI on the north edge
spread_pins {axi_*} north $corner_gap [expr {$die_width - $corner_gap}]

# Network on the east edge, north of the keep-out
set keepout_top [expr {$die_height - $die_height / 3.0 + $keepout_size / 2.0}]
spread_pins {net_*} east [expr {$keepout_top + 2.0}] [expr {$die_height - $corner_gap}]

# Ring, scan and BIST at the south end of the channel between banks 2 and 3
spread_pins {ring_* scan_* mbist_*} south [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]

# Core clock and reset on the west edge, level with the north band
set band_middle [expr {($macro_top + $die_height) / 2.0}]
spread_pins {core_clk core_rst_n} west [expr {$band_middle - 2.0}] [expr {$band_middle + 2.0}]
