source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

write_verilog $::env(OUTPUT_NETLIST)

# FUNCTIONAL COPY
# The scan ports are taken off for the comparison in functional mode, where scan_en is 0.
# Their nets and the cells on them stay. Taps have no function and no timing view, so they go too.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    error "no port matches $::env(REMOVE_PORTS)"
}
puts "ports removed: $removed"
write_verilog -remove_cells $tap_master $::env(OUTPUT_FUNCTIONAL_NETLIST)
