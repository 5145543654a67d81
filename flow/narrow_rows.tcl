# Taps for rows that the tap step missed

set block [ord::get_db_block]
set tap_lib_master [[ord::get_db] findMaster $tap_master]

# Collect the taps of each row height
array unset row_taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend row_taps([$box yMin]) [$box xMin]
  }
}

# Give every row without a tap one at its west end.
# Short rows beside macros can be left bare by the tap step, and the rule
# wants a tap within 30 um of every cell.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[info exists row_taps([$box yMin])]} {
    foreach x $row_taps([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_lib_master narrow_row_tap_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "narrow rows: $added taps added, [llength [$block getRows]] rows"
