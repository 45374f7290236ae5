source flow/settings.tcl
source flow/v8_settings.tcl
read_views
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_wires
source tools/check_hook.tcl
stage_checks {clocked timed}

# The derivative's timing-driven placement: release 1.x's stage (flow/timing_place.tcl), then a
# setup repair. At eight slots synthesis maps the slots' 24-bit `available` difference onto
# chains of up to 8 RVT full adders, and the placed paths missed setup by up to 95 ps with
# every cell within 15 um of its neighbours; the stitch stage stops on any setup miss.

# Repairs take RVT and SLVT logic; LVT stays for the flops and the clock tree.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_L]

# A buffer at every port that switches, placed at its pin
source flow/port_buffers.tcl
buffer_bare_ports $port_buffer

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# UNIT REGIONS
# B's regions of the scheduler and the slots have guided global placement. They go before the
# repairs, so that repair, clock and hold buffers may stand among their cells; the port
# regions and the station fences stay.
set block [ord::get_db_block]
foreach name $unit_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} continue
    foreach group [$region getGroups] {
        puts "region $name removed: [llength [$group getInsts]] cells"
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
detailed_placement
estimate_parasitics -placement
puts "before the setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full

# SETUP REPAIR
# As the tree stage repairs, on the placed wires with ideal clocks; repairs may leave a port on
# logic, so the port buffers are put back last.
repair_timing -setup
buffer_bare_ports $port_buffer
detailed_placement
estimate_parasitics -placement
puts "after the setup repair"
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
