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
end_checks detailed_route

# The first mode is named, so that adding shift later keeps it.
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_wires
set_routing_layers -signal $signal_layers -clock M4-M7

# DETAILED ROUTE
# The thread count is pinned, so that the router keeps to its share of the machine.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Counts the violations and the shorts in the router's report.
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

# SECOND PASS
# A few violations can stay where the search swings between two layouts of one pin's
# neighbourhood (2 end-of-line keep-outs at a FIFO's pins in one run). A second pass keeps
# the sound wires and routes what is left on another seed.
if {$violations > 0} {
    puts "second pass after $violations violations"
    detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        -or_seed 1
    lassign [count_violations] violations shorts
}
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)

# TIMING ON EXTRACTED WIRES
# Extraction refuses a layout with shorts; the report then says that timing was not checked.
set report [open $::env(REPORT) w]
puts $report "Detailed route: $violations router violations ($shorts shorts), $antennas antenna violations"
if {$shorts > 0} {
    puts $report "Timing on extracted wires: NOT CHECKED, the route has shorts"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(OUTPUT_DB)].spef
    write_spef $spef
    read_spef $spef
    puts $report "Timing on extracted wires"
    foreach corner {ss ff} {
        puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts $report [format "setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
        [total_negative_slack -max -scene ss] [total_negative_slack -min -scene ff]]
    report_clock_skew -scenes ss
    report_clock_skew -hold -scenes ff
    report_checks -path_delay max -scenes ss -group_path_count 10 -format end
    report_checks -path_delay min -scenes ff -group_path_count 10 -format end

    # The shift scenes time the same file, under a name.
    read_spef -name routed $spef
    add_shift_mode -spef routed
    puts $report "Shift on extracted wires"
    foreach scene {shift_ss shift_ff} {
        puts $report [format "%-8s setup %8.1f ps  hold %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
close $report
