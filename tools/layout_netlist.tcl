# Netlist of a placed layout for the equivalence check

read_db $::env(LAYOUT_DB)

# Drop the scan outputs, which the RTL ties low and the chains drive,
# unless the netlist is compared with another layout's (LAYOUT_KEEP_SCAN_OUT=1)
set block [ord::get_db_block]
set removed 0
if {![info exists ::env(LAYOUT_KEEP_SCAN_OUT)] || $::env(LAYOUT_KEEP_SCAN_OUT) ne "1"} {
    foreach bterm [$block getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
puts "layout netlist: $removed scan outputs removed"

# Write the logic without the tap, fill and decap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "layout netlist: written to $::env(NETLIST_OUT)"
