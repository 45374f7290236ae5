source flow/settings.tcl

# ONE CORNER
# CORNER is ss or ff; a session times one corner, as in flow/figures.tcl.
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
    error "CORNER is $corner, not ss or ff"
}
set kit [string toupper $corner]
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
    }
}
foreach macro $macro_masters {
    read_liberty -corner $corner $liberty_dir/$macro.lib
}
read_db $::env(INPUT_DB)

# SHIFT CONSTRAINTS AND EXTRACTED WIRES
set ::clock_tree_built 1
source tools/timing_hook.tcl
end_checks detailed_route
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# SCAN PINS BY NAME
# The paths are found by their pins, not by the case analysis on scan_en.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set si_pins [get_pins -hierarchical */SI]
set lockup_d [get_pins -quiet scan_lockup_*/D]
set registers [all_registers -cells]
# SE of every scan flop and the test enable of every clock gate
set scan_enable [get_ports scan_en]
set se_pins [get_pins -hierarchical */SE]
if {[llength $scan_in_ports] == 0 || [llength $scan_out_ports] == 0 || [llength $si_pins] == 0 || [llength $se_pins] == 0} {
    error "scan pins missing: [llength $scan_in_ports] scan_in, [llength $scan_out_ports] scan_out, [llength $si_pins] SI, [llength $se_pins] SE"
}

# PROCEDURES
proc ps {value} {
    return [format %.1f $value]
}

# The path of least slack in a list, or "" for an empty list
proc least_slack {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The worst path of one side between two pin sets; one a path group
proc worst_path {from to side} {
    return [least_slack [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]]
}

# One line of a path: kind, setup or hold, slack, capture clock, start and end
proc path_line {kind side path} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    return [format "%-12s %-5s %9s  %-7s %s -> %s" $kind $check [ps [get_property $path slack]] \
        [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Each point of a path: arrival in ps and pin
proc path_points {file path} {
    foreach point [get_property $path points] {
        puts $file [format "    %9s  %s" [ps [get_property $point arrival]] [get_full_name [get_property $point pin]]]
    }
    puts $file [format "    required %s ps, slack %s ps" [ps [get_property $path required]] [ps [get_property $path slack]]]
}

# KINDS OF SCAN PATH
# scan_in to the first flop's SI, register to SI along the chain (the lockup latch's Q
# included), flop to the lockup latch's D, the last flop to scan_out, and scan_en to the SE
# pins.
set kinds [list \
    scan_in $scan_in_ports $si_pins \
    scan_en $scan_enable $se_pins \
    chain $registers $si_pins \
    scan_out $registers $scan_out_ports]
if {[llength $lockup_d] > 0} {
    lappend kinds lockup $registers $lockup_d
}

# The report is written under another name and renamed at the end, so that a failed run
# leaves none.
set report [open $::env(REPORT).part w]
puts $report "Scan paths with $::env(SDC_FILE) at [string toupper $corner], propagated clocks, extracted wires"
puts $report [format "%d scan_in, %d scan_out, %d SI pins, %d lockup latch D pins" [llength $scan_in_ports] \
    [llength $scan_out_ports] [llength $si_pins] [llength $lockup_d]]
puts $report [format "%-12s %-5s %9s  %-7s %s" kind side slack_ps capture "start -> end"]
set found {}
foreach {kind from to} $kinds {
    foreach side {max min} {
        set path [worst_path $from $to $side]
        if {$path eq ""} {
            error "no $side path of kind $kind"
        }
        puts $report [path_line $kind $side $path]
        lappend found $kind $side $path
    }
}

# Whole mode, for comparison: the worst path of any kind
puts $report ""
foreach side {max min} {
    set path [least_slack [find_timing_paths -path_delay $side -group_path_count 1]]
    puts $report [path_line mode $side $path]
}

# EACH SCAN PORT
puts $report ""
puts $report [format "%-13s %9s %9s" port setup_ps hold_ps]
foreach port [concat $scan_in_ports $scan_out_ports] {
    set name [get_full_name $port]
    if {[string match scan_in* $name]} {
        set ends [list $port $si_pins]
    } else {
        set ends [list $registers $port]
    }
    set slacks {}
    foreach side {max min} {
        set path [worst_path {*}$ends $side]
        if {$path eq ""} {
            error "no $side scan path at $name"
        }
        lappend slacks [ps [get_property $path slack]]
    }
    puts $report [format "%-13s %9s %9s" $name {*}$slacks]
}

# PATHS
puts $report ""
foreach {kind side path} $found {
    puts $report [path_line $kind $side $path]
    path_points $report $path
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
