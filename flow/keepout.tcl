# Thermal sensor keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Centre the box a third of the way in from the north and east edges
set keepout_x [expr {$die_width - $die_width / 3.0}]
set keepout_y [expr {$die_height - $die_height / 3.0}]
set keepout_box [list \
  [expr {round(($keepout_x - $keepout_size / 2.0) * $dbu)}] \
  [expr {round(($keepout_y - $keepout_size / 2.0) * $dbu)}] \
  [expr {round(($keepout_x + $keepout_size / 2.0) * $dbu)}] \
  [expr {round(($keepout_y + $keepout_size / 2.0) * $dbu)}]]
lassign $keepout_box keepout_llx keepout_lly keepout_urx keepout_ury

# Check the clearance above the macro row
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set clearance [expr {double($keepout_lly - $macro_top) / $dbu}]
puts [format "keepout: %.2f %.2f to %.2f %.2f um, %.2f um above the macro row" \
  [expr {double($keepout_llx) / $dbu}] [expr {double($keepout_lly) / $dbu}] \
  [expr {double($keepout_urx) / $dbu}] [expr {double($keepout_ury) / $dbu}] $clearance]
if {$clearance < $keepout_clearance} {
  error "keepout: only $clearance um above the macro row"
}

# Block placement
set blockage [odb::dbBlockage_create $block {*}$keepout_box]

# Block routing on the lower layers
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Split the rows that cross the box, so that no rail runs through it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_lly || [$box yMin] >= $keepout_ury} {
    continue
  }
  if {[$box xMax] <= $keepout_llx || [$box xMin] >= $keepout_urx} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_llx [$box xMin]
  set row_urx [$box xMax]
  set row_lly [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_llx - $row_llx) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_llx $row_lly $orientation HORIZONTAL $left_sites $site_width
  }
  set right_start [expr {$row_llx + int(ceil(double($keepout_urx - $row_llx) / $site_width)) * $site_width}]
  set right_sites [expr {($row_urx - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_lly $orientation HORIZONTAL $right_sites $site_width
  }
}
