# Bump map and supply source points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lay bumps on the pitch over the whole outline, VDD and VSS alternating
set bumps {}
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {($column + 0.5) * $bump_pitch}] [expr {($row + 0.5) * $bump_pitch}]]
  }
}

# Collect the M9 straps of each net
array unset straps
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list \
        [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}

# Write the bump map
set map [open $result_dir/bumps.csv w]
puts $map "net,x,y"
foreach bump $bumps {
  puts $map [join $bump ,]
}
close $map

# Take a source point on every strap of the bump's net under its pad
array unset sources
set sources(VDD) {}
set sources(VSS) {}
foreach bump $bumps {
  lassign $bump net x y
  set found 0
  foreach strap $straps($net) {
    lassign $strap strap_x strap_bottom strap_top
    if {abs($strap_x - $x) <= $bump_size / 2.0 && $y >= $strap_bottom && $y <= $strap_top} {
      lappend sources($net) [format {["M9", %.3f, %.3f]} $strap_x $y]
      incr found
    }
  }
  if {$found == 0} {
    error "bumps: no $net strap on M9 under the bump at $x $y"
  }
}
set fragment [open $result_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $fragment "sources.$net = \[[join $sources($net) {, }]\]"
}
close $fragment
puts "bumps: [llength $bumps] bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS source points"
