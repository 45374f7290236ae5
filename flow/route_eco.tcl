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
source tools/timing_hook.tcl
end_checks detailed_route

set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wires
set_routing_layers -signal $signal_layers -clock M4-M7
read_spef $::env(INPUT_SPEF)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# STATION NETS ON EXTRACTED WIRES
# Each runs about 80 um on M6 and M7 from an inverter to a station 2 flop. The sign-off
# command's extraction read two of them at 320.1 and 321 ps against the limit of 320 ps, where
# the repairs at global route, on estimates with 10% in hand, had met it (release 1.3, run p5).
# A station net over $station_slew ps on the stage's own extraction gets the next stronger
# inverter until it is not.
source flow/feedthrough_nets.tcl
set station_slew 290
set stronger {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set slews {}
foreach name [station_nets] {
    lappend slews [list [worst_load_slew [get_nets $name]] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts $report "Station nets: [llength $slews], worst slews on the routed extraction:"
foreach entry [lrange $slews 0 4] {
    puts $report [format "  %-12s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
set resized {}
foreach entry $slews {
    lassign $entry slew name
    if {$slew <= $station_slew} break
    set net [get_nets $name]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set before [get_property $driver ref_name]
    while {[worst_load_slew $net] > $station_slew} {
        set master [get_property $driver ref_name]
        if {![regexp {^(INVx\d+)(_ASAP7_75t_\w+)$} $master -> size suffix]} {
            error "station net $name is over $station_slew ps, driven by $master, not an inverter"
        }
        set next [lindex $stronger [expr {[lsearch $stronger $size] + 1}]]
        if {$next eq ""} {
            error "station net $name is over $station_slew ps with $master"
        }
        replace_cell $driver $next$suffix
    }
    puts $report [format "  %s: %.1f ps, %s made %s, %.1f ps on the old wire" $name $slew $before \
        [get_property $driver ref_name] [worst_load_slew $net]]
    lappend resized [$block findInst [get_full_name $driver]]
}
puts $report "Inverters made stronger: [llength $resized]"

# PLACEMENT OF THE RESIZED CELLS
# Every other cell is locked while the legaliser runs, and takes its own status back after.
set statuses [dict create]
foreach instance [$block getInsts] {
    if {[lsearch -exact $resized $instance] >= 0} continue
    dict set statuses [$instance getName] [$instance getPlacementStatus]
    $instance setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# ROUTING OF THE NETS ON THE RESIZED CELLS
# Only these nets lose their wires; the router keeps every other wire.
set touched {}
foreach instance $resized {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
puts $report "Nets routed again: [llength $touched]"
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
proc count_violations {} {
    set violations 0
    set shorts 0
    set drc [open $::env(DRC_REPORT)]
    foreach line [split [read $drc] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr violations
        }
        if {$line eq "violation type: Short"} {
            incr shorts
        }
    }
    close $drc
    list $violations $shorts
}
lassign [count_violations] violations shorts
foreach seed {1 2 3} {
    if {$violations == 0} break
    puts "pass with seed $seed after $violations violations"
    detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        -or_seed $seed
    lassign [count_violations] violations shorts
}
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts $report "Detailed route: $violations router violations ($shorts shorts), $antennas antenna violations"
write_db $::env(OUTPUT_DB)

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
read_spef $spef
set worst 0.0
foreach name [station_nets] {
    set worst [expr {max($worst, [worst_load_slew [get_nets $name]])}]
}
puts $report [format "Worst station net after the route: %.1f ps" $worst]
puts $report "Timing on extracted wires"
foreach corner {ss ff} {
    puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $report [format "setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
    [total_negative_slack -max -scene ss] [total_negative_slack -min -scene ff]]
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
read_spef -name routed $spef
add_shift_mode -spef routed
puts $report "Shift on extracted wires"
foreach scene {shift_ss shift_ff} {
    puts $report [format "%-8s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
