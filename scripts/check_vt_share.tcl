# Threshold voltage share of a layout

set def_file [lindex $argv 0]
set slvt_limit 25.0
if {[llength $argv] > 1} {
    set slvt_limit [lindex $argv 1]
}

if {![file readable $def_file]} {
    puts "check_vt_share: FAIL no layout at $def_file"
    exit 1
}

# Count the standard cells of each threshold voltage
# Taps, fill and decap cells are left out, as sign-off leaves them out of the placed cells, and so are the macros.
array set count {R 0 L 0 SL 0}
set in_components 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[string match {COMPONENTS *} $line]} {
        set in_components 1
        continue
    }
    if {[string match {END COMPONENTS*} $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            incr count($vt)
        }
    }
}
close $channel

# Judge the SLVT share against the limit
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    puts "check_vt_share: FAIL no standard cells in $def_file"
    exit 1
}
foreach vt {R L SL} {
    puts [format "check_vt_share: %-2s %7d cells, %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
set share [expr {100.0 * $count(SL) / $total}]
if {$share >= $slvt_limit} {
    puts [format "check_vt_share: FAIL SLVT share %.1f%% is not under %.1f%%" $share $slvt_limit]
    exit 1
}
puts [format "check_vt_share: ok   SLVT share %.1f%% is under %.1f%%" $share $slvt_limit]
