# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Collect macros by master and bank
array unset bank_macro
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macros: no bank number in [$inst getName]"
  }
  set bank_macro($master,$bank) [$inst getName]
}
if {[array size bank_macro] != 24} {
  error "macros: found [array size bank_macro] macros, expected 24"
}

proc macro_size {master} {
  set lib_master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$lib_master getWidth]) / $dbu}] [expr {double([$lib_master getHeight]) / $dbu}]]
}

# Snap x to the site grid and y to the M4 track pitch, so that rows are cut
# at whole sites and the macro pins fall on M4 tracks.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

lassign [macro_size fakeram7_2048x39] ram_width ram_height
lassign [macro_size fakeregfile_32x46] queue_width queue_height
lassign [macro_size fakeregfile_64x64] state_width state_height
set track_pitch 0.048

# Work out the channel width from the core width
set core_width [expr {$core_urx - $core_llx}]
set channel_width [expr {($core_width - 8 * $ram_width - 3 * $back_gap) / 4.0}]
set pair_pitch [expr {2 * $ram_width + $channel_width + $back_gap}]
puts [format "macros: channel %.2f um, pair pitch %.2f um" $channel_width $pair_pitch]
if {$channel_width < 16.0} {
  error "macros: channel of $channel_width um is too narrow for the regfile column"
}

# Place the SRAMs in facing pairs, pins toward the shared channel
for {set pair 0} {$pair < 4} {incr pair} {
  set left_bank [expr {2 * $pair}]
  set right_bank [expr {2 * $pair + 1}]
  set left_x [snap [expr {$core_llx + $pair * $pair_pitch}] $core_llx $site_width]
  set right_x [snap [expr {$core_llx + $pair * $pair_pitch + $ram_width + $channel_width}] $core_llx $site_width]
  if {$pair == 3} {
    set right_x [expr {$core_urx - $ram_width}]
  }
  place_macro -macro_name $bank_macro(fakeram7_2048x39,$left_bank) -location [list $left_x $core_lly] -orientation MY -exact
  place_macro -macro_name $bank_macro(fakeram7_2048x39,$right_bank) -location [list $right_x $core_lly] -orientation R0 -exact

  # Stack both banks' regfiles at the north end of the channel, queues on top
  # because the crossbar writes them directly.
  set channel_left [expr {$left_x + $ram_width}]
  set channel_middle [expr {($channel_left + $right_x) / 2.0}]
  set top [expr {$core_lly + $ram_height}]
  set stack [list \
    fakeregfile_32x46 $left_bank R0 $queue_width $queue_height \
    fakeregfile_32x46 $right_bank MY $queue_width $queue_height \
    fakeregfile_64x64 $left_bank R0 $state_width $state_height \
    fakeregfile_64x64 $right_bank MY $state_width $state_height]
  foreach {master bank orientation width height} $stack {
    set x [snap [expr {$channel_middle - $width / 2.0}] $core_llx $site_width]
    set y [snap [expr {$top - $height}] 0.0 $track_pitch]
    place_macro -macro_name $bank_macro($master,$bank) -location [list $x $y] -orientation $orientation -exact
    set top [expr {$y - $regfile_gap}]
  }
}

# Fix every macro
foreach name [array names bank_macro] {
  [$block findInst $bank_macro($name)] setPlacementStatus FIRM
}

# Keep room for hold buffers along the SRAM pin edges.
# Every SRAM input needs about five hold buffers next to its pin. Soft
# blockages keep global placement out of these strips below the regfiles and
# still let the legalizer put buffers there, which a partial blockage does
# not. The strips stop short of the end taps, which may not lie under one.
set column_bottom [$core yMax]
foreach name [array names bank_macro fakeregfile_*] {
  set column_bottom [expr {min($column_bottom, [[[$block findInst $bank_macro($name)] getBBox] yMin])}]
}
set strip_top [expr {$column_bottom - round($macro_halo * $dbu)}]
foreach name [array names bank_macro fakeram7_2048x39,*] {
  set box [[$block findInst $bank_macro($name)] getBBox]
  set near [expr {round(($macro_halo + 4 * $site_width) * $dbu)}]
  set far [expr {$near + round($pin_edge_strip * $dbu)}]
  if {[[$block findInst $bank_macro($name)] getOrient] eq "MY"} {
    set strip_box [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] $strip_top]
  } else {
    set strip_box [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] $strip_top]
  }
  set blockage [odb::dbBlockage_create $block {*}$strip_box]
  $blockage setSoft
}

# Keep the same room along the regfile pin edges in the channel
foreach name [array names bank_macro fakeregfile_*] {
  set inst [$block findInst $bank_macro($name)]
  set box [$inst getBBox]
  set near [expr {round(($macro_halo + 4 * $site_width) * $dbu)}]
  set far [expr {$near + round($pin_edge_strip * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip_box [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]
  } else {
    set strip_box [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$strip_box]
  $blockage setSoft
}
