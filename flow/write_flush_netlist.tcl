source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# PHYSICAL CELLS
# Taps, decaps and fill have no function and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
if {$tap_master ni $physical} {
    error "the tap cell $tap_master is not among the physical cells"
}
puts "left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
