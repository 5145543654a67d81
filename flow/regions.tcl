# Bank regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set mouth [expr {round($channel_mouth * $dbu)}]

# Find the channel of each bank between its pair of SRAMs
array unset ram_box
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" \
      && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    set ram_box($bank) [$inst getBBox]
  }
}

# Keep each bank's logic in its channel and the channel's mouth.
# The bank writes its SRAM through pins spread over the whole macro edge, so
# its pipeline belongs along the channel rather than in the north band.
array unset bank_group
for {set pair 0} {$pair < 4} {incr pair} {
  set left $ram_box([expr {2 * $pair}])
  set right $ram_box([expr {2 * $pair + 1}])
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$left xMax] + $halo}] [$left yMin] \
    [expr {[$right xMin] - $halo}] [expr {[$left yMax] + $mouth}]
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set bank_group($bank) [odb::dbGroup_create $region bank_$bank]
  }
}
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.} [$inst getName] -> bank] && ![[$inst getMaster] isBlock]} {
    $bank_group($bank) addInst $inst
    incr members
  }
}
puts "regions: $members bank cells kept in their channels"
