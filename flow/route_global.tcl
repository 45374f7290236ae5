source flow/settings.tcl

# VIEWS
# SS times setup, FF times hold. The macros have one view, which serves both corners; a
# library is read once a name, so FF reads a copy under another name.
define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
# The files of each corner are kept, for the scenes of the shift mode.
set corner_libs [dict create]
foreach corner {ss ff} {
    set kit [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        dict lappend corner_libs $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        dict lappend corner_libs $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            dict lappend corner_libs $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
        }
    }
}
foreach macro $macro_masters {
    dict lappend corner_libs ss $liberty_dir/$macro.lib
    dict lappend corner_libs ff $::env(VIEW_DIR)/${macro}_ff.lib
}
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# SHIFT MODE
# func keeps its constraints and scenes; shift gets scenes of its own at both corners.
proc add_shift_mode {args} {
    global corner_libs
    set_mode shift
    foreach corner {ss ff} {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner] {*}$args
    }
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
}
read_db $::env(INPUT_DB)

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
# The hook names the checks that end the stage.
source tools/timing_hook.tcl
end_checks global_route

# The first mode is named, so that adding shift later keeps it.
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_wires
set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

# Repair cells as in cts.tcl
source tools/cts_hook.tcl
set_dont_use $dont_use_cells
set_dont_use {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
set_dont_use [get_lib_cells *_ASAP7_75t_L]
free_hold_cells

# FEEDTHROUGH ON M7
# The plan runs the 576 wires between the stations on M7 over the FIFO field, with M6 for
# jogs, so that M5 stays free over the macros' pin edges. They are routed first, each no
# longer than the die is tall.
source flow/feedthrough_nets.tcl
source tools/route_hook.tcl
set die [[ord::get_db_block] getDieArea]
set die_height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set station_net_names [station_nets]
route_nets_on [get_nets $station_net_names] M6-M7 $die_height
puts "station nets on M6-M7: [llength $station_net_names]"

# GLOBAL ROUTE
# A quarter of each layer's tracks is held back for the detailed router, as the platform does.
# The route stops with an error if any overflow is left; the congestion report then tells where.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $::env(CONGESTION) -verbose
estimate_parasitics -global_routing

# Gcell edges that use part of the quarter held back; the route stops on any that lack tracks.
set edges 0
set tracks 0
if {[file exists $::env(CONGESTION)]} {
    set congestion [open $::env(CONGESTION)]
    foreach line [split [read $congestion] "\n"] {
        if {[regexp {congestion:([0-9]+)} $line -> over]} {
            incr edges
            incr tracks $over
        }
    }
    close $congestion
}
set report [open $::env(REPORT) w]
puts $report "Global route: no gcell edge short of tracks; $edges edges use $tracks tracks of the reserved quarter"
puts $report "Wires estimated from the routes"
foreach corner {ss ff} {
    puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $report [format "setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
    [total_negative_slack -max -scene ss] [total_negative_slack -min -scene ff]]

# REPAIR ON THE ROUTES
# Slew and load first, since the routes lengthen some nets past the cells' limits.
# Hold takes a margin of 10 ps: extraction after detailed routing read the watch ways' wd_in
# pins up to 7 ps worse than these estimates.
# Ports that the repairs before left on logic get their buffers back first. Slew keeps 10% in
# hand: sign-off's extraction read a net of ten loads at 328 ps, against a limit of 320 ps that
# these estimates had met.
set hold_margin 10
set slew_margin 10
source flow/port_buffers.tcl
source tools/repair_hook.tcl
global_route -start_incremental
buffer_bare_ports $port_buffer
# The nets behind scan_en are constant under its case analysis, and the repair passes them by,
# yet sign-off judges their slew (329 ps on one net of ten loads). It is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

puts $report "After repair and the incremental route"
foreach corner {ss ff} {
    puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $report [format "setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
    [total_negative_slack -max -scene ss] [total_negative_slack -min -scene ff]]
report_clock_skew -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end

# SHIFT HOLD
# As in cts.tcl.
global_route -start_incremental
add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
# The hold cells load some nets past their slew limit (4 pins in the first run).
buffer_bare_ports $port_buffer
repair_design_all -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts $report "After the shift hold repair and the incremental route"
foreach scene {ss ff shift_ss shift_ff} {
    puts $report [format "%-8s setup %8.1f ps  hold %8.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report

write_db $::env(OUTPUT_DB)
