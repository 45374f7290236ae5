source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# NETLISTS
# The netlist for timing and simulation leaves out the taps and fillers, which have no
# function and no timing view. The netlist with supplies keeps every cell, for LVS.
set physical_only [list $tap_master]
foreach vt {R L SL} {
    lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_POWER_NETLIST)
