source flow/settings.tcl

# VIEWS
# As in route_detail.tcl: SS times setup, FF times hold, FF reads renamed macro views.
define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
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
# The start of the sign-off command's frozen check
write_def $::env(START_DEF)

set ::clock_tree_built 1
source tools/timing_hook.tcl
end_checks detailed_route

set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wires
set_routing_layers -signal $signal_layers -clock M4-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# PLAN
# scripts/eco_plan.py lists, for each satisfied flop, the gates of its new D input and the nets
# that they read; those nets were found by simulating the routed netlist.
set flops {}
set gates {}
set plan [open $::env(PLAN)]
foreach line [split [read $plan] "\n"] {
    switch -- [lindex $line 0] {
        flop {
            lappend flops [lrange $line 1 2]
        }
        gate {
            lappend gates [lrange $line 1 end]
        }
    }
}
close $plan
puts $report "Plan: [llength $flops] satisfied flops, [llength $gates] new gates"
if {[llength $flops] != 512} {
    error "the plan names [llength $flops] satisfied flops, not 512"
}

# Slack at each satisfied flop's D input, worst of its scenes, in ps.
proc satisfied_slack {flops scene kind} {
    set worst inf
    foreach entry $flops {
        set pin [get_pins -quiet "[lindex $entry 0]/D"]
        set paths [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# BEFORE
read_spef $::env(INPUT_SPEF)
puts $report [format "Before: satisfied D inputs setup %.1f ps at SS, hold %.1f ps at FF" \
    [satisfied_slack $flops ss max] [satisfied_slack $flops ff min]]
puts $report [format "Before: design setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# The extracted parasitics lack the new pins; estimates stand in until the route.
estimate_parasitics -placement

# NEW GATES
# Each gate starts on its flop's place; the legaliser then moves only the new cells.
set old_instances [$block getInsts]
set touched [dict create]
set created [dict create]
foreach entry $flops {
    lassign $entry flop_name d_net_name
    set flop [$block findInst $flop_name]
    dict set flop_of $d_net_name $flop
}
foreach gate $gates {
    set name [lindex $gate 0]
    set master [[ord::get_db] findMaster [lindex $gate 1]]
    set instance [odb::dbInst_create $block $master $name]
    set output_net ""
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        set net [$block findNet $net_name]
        # A net that an earlier gate of the plan created is new, not touched.
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block $net_name]
            dict set created $net_name 1
        } elseif {![dict exists $created $net_name]} {
            dict set touched $net_name 1
        }
        [$instance findITerm $pin] connect $net
        if {$pin eq "Y"} {
            set output_net $net_name
        }
    }
    dict set new_instances $name $instance
}
foreach entry $flops {
    lassign $entry flop_name d_net_name
    set flop [$block findInst $flop_name]
    set d [$flop findITerm D]
    dict set touched [[$d getNet] getName] 1
    $d disconnect
    $d connect [$block findNet $d_net_name]
    lassign [$flop getLocation] x y
    foreach gate $gates {
        set name [lindex $gate 0]
        if {[string match "[regsub {_d$} $d_net_name {}]_*" $name]} {
            set instance [dict get $new_instances $name]
            $instance setLocation $x $y
            $instance setPlacementStatus PLACED
        }
    }
}
global_connect
puts $report "Existing nets given or freed of a pin: [dict size $touched]"

# PLACEMENT OF THE NEW CELLS
# Every start cell is locked while the legaliser runs, and takes its own status back after.
set statuses [dict create]
foreach instance $old_instances {
    dict set statuses [$instance getName] [$instance getPlacementStatus]
    $instance setPlacementStatus LOCKED
}
detailed_placement
foreach instance $old_instances {
    $instance setPlacementStatus [dict get $statuses [$instance getName]]
}
check_placement

# ROUTING OF THE TOUCHED AND NEW NETS
# Only nets whose pins changed lose their wires; the router keeps every other wire.
global_route -start_incremental
dict for {net_name unused} $touched {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts $report [format "At global route: satisfied D inputs setup %.1f ps at SS, hold %.1f ps at FF" \
    [satisfied_slack $flops ss max] [satisfied_slack $flops ff min]]

# DETAILED ROUTE
# The router keeps every wire that is left and routes the nets whose wires went.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

proc count_violations {} {
    set violations 0
    set drc [open $::env(DRC_REPORT)]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
    return $violations
}
set violations [count_violations]
if {$violations > 0} {
    puts "second pass after $violations violations"
    detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        -or_seed 1
    set violations [count_violations]
}
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts $report "Detailed route: $violations router violations, $antennas antenna violations"
write_db $::env(OUTPUT_DB)

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
read_spef $spef
puts $report [format "After: satisfied D inputs setup %.1f ps at SS, hold %.1f ps at FF" \
    [satisfied_slack $flops ss max] [satisfied_slack $flops ff min]]
foreach corner {ss ff} {
    puts $report [format "After: %-3s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
read_spef -name routed $spef
add_shift_mode -spef routed
foreach scene {shift_ss shift_ff} {
    puts $report [format "After: %-8s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
