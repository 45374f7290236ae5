source flow/settings.tcl
source flow/handoff_views.tcl

# ONE CORNER, ONE VIEW
# CORNER is ss, tt or ff. VIEW is netlist (the routed database with its SPEF) or model (a top that
# holds the block as one cell of its Liberty model). MODE names the SDC's mode in the report.
# Each session loads one corner's views only.
set corner $::env(CORNER)
set view $::env(VIEW)
set mode $::env(MODE)
if {$corner ni {ss tt ff}} {
    error "CORNER is $corner, not ss, tt or ff"
}
if {$view ni {netlist model}} {
    error "VIEW is $view, not netlist or model"
}
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}
read_corner_views $corner

# PATHS
# An arc is a port, its check (setup on the late paths, hold on the early ones), the data
# transition at the port, the launching clock edge and the capturing clock edge. An input's arcs
# are its paths to the first registers, one worst path an endpoint, with the port's transition
# fixed; an output's are its clock-to-output paths from the last registers, every path counted.
# Each arc takes the least slack of its paths.
set path_cap 10000

proc edge_word {symbol} {
    return [dict get {^ rise v fall} $symbol]
}

# The launching clock edge is read from the path's tag, "0 ss ^max clk ^ crpr_pin null".
proc launch_edge {end} {
    set tag [[$end path] tag]
    if {![regexp {^\s*\d+\s+\S+\s+[\^v](?:max|min)\s+(\S+)\s+([\^v])\s} $tag -> clock edge]} {
        error "path to [get_full_name [get_property $end endpoint]]: no launching clock in tag '$tag'"
    }
    return "$clock [edge_word $edge]"
}

# A bound of set_max_delay on a pin without a check, such as rst_n at the model's pin, has none.
proc capture_edge {end} {
    set edge [$end target_clk_edge]
    if {$edge eq "NULL"} {
        return "none none"
    }
    return "[get_name [$edge clock]] [edge_word [$edge transition]]"
}

proc port_arcs {port direction} {
    set arcs [dict create]
    foreach transition {rise fall} {
        foreach delay {max min} {
            set check [dict get {max setup min hold} $delay]
            if {$direction eq "input"} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $delay \
                    -group_path_count $::path_cap -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -${transition}_to $port -path_delay $delay \
                    -group_path_count $::path_cap -endpoint_path_count $::path_cap]
            }
            # A full list may have left paths out
            if {[llength $ends] >= $::path_cap} {
                error "[get_full_name $port] $check $transition: $::path_cap paths or more"
            }
            foreach end $ends {
                set key "$check $transition [launch_edge $end] [capture_edge $end]"
                set slack [get_property $end slack]
                if {![dict exists $arcs $key] || $slack < [dict get $arcs $key]} {
                    dict set arcs $key $slack
                }
            }
        }
    }
    return $arcs
}

# DESIGN
# The netlist: the routed database and its SPEF. The SPEF comes before the SDC, so that the port
# budgets of func.sdc count from the extracted clock arrivals, as in the model's session.
# The model: the block's LEF and Liberty, under a top whose ports wire straight to its pins.
if {$view eq "netlist"} {
    read_db $::env(INPUT_DB)
    read_spef $::env(INPUT_SPEF)
} else {
    source tools/model_check_hook.tcl
    model_view_checks
    read_lef $::env(MODEL_LEF)
    read_liberty -corner $corner $::env(MODEL_LIBERTY)
    read_verilog $::env(WRAPPER_NETLIST)
    link_design $::env(WRAPPER_TOP)
    set cells [get_cells *]
    if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne $::env(MODEL_CELL)} {
        error "the top holds [llength $cells] cells, not one $::env(MODEL_CELL)"
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDS THAT NO CHECK TIMES
# Once paths are searched, the session stops at an end of a path that no check times. Two kinds
# are left without an arc on purpose, and the report gives each untimed port's logic value, which
# the comparison holds equal in both views.
# The netlist: an input that drives nothing, reg_addr[1:0] and rel_addr[1:0], is such an end under
# func.sdc, whose input delays count from a reference register. It loses its input delay.
# The model: it has no logic, so outputs that the mode holds constant in the netlist, scan_out
# with scan_en at 0 in func, are held at 0 on the model's pins (MODEL_HELD_LOW).
if {$view eq "netlist"} {
    foreach port [all_inputs -no_clocks] {
        # The fanout lists the port itself and its loads
        if {[llength [get_fanout -from $port -pin_levels 1]] > 1} {
            continue
        }
        set edges {}
        foreach end [find_timing_paths -unconstrained -from $port -path_delay min_max] {
            lappend edges [launch_edge $end]
        }
        foreach edge [lsort -unique $edges] {
            lassign $edge clock transition
            if {$transition eq "rise"} {
                unset_input_delay -clock [get_clocks $clock] $port
            } else {
                unset_input_delay -clock [get_clocks $clock] -clock_fall $port
            }
        }
    }
} else {
    set block [get_full_name [lindex $cells 0]]
    foreach pattern $::env(MODEL_HELD_LOW) {
        set_case_analysis 0 [get_pins $block/$pattern]
    }
}

# SLACK OF EACH ARC
set ports [concat [all_inputs -no_clocks] [all_outputs]]
if {[llength $ports] == 0} {
    error "no ports"
}
set report [open $::env(REPORT).part w]
puts $report "# timing model check: view $view, corner $corner, mode $mode, constraints [file tail $::env(SDC_FILE)]"
puts $report "# port direction check transition launch_clock launch_edge capture_clock capture_edge slack_ps"
set arc_count 0
set timed 0
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set arcs [port_arcs $port $direction]
    if {[dict size $arcs] == 0} {
        puts $report "$name $direction none [sta::pin_sim_logic_value [sta::find_pin $name]]"
        continue
    }
    incr timed
    foreach key [lsort [dict keys $arcs]] {
        puts $report [format "%s %s %s %.2f" $name $direction $key [dict get $arcs $key]]
        incr arc_count
    }
}
puts $report "# ports [llength $ports], timed $timed, arcs $arc_count"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
