# Netlist of a placed layout for the equivalence check

read_db $::env(LAYOUT_DB)

# Drop the scan outputs, which the RTL ties low and the chains drive
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "layout netlist: $removed scan outputs removed"

# Write the logic without the tap cells, which have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
puts "layout netlist: written to $::env(NETLIST_OUT)"
