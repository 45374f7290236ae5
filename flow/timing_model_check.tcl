source flow/settings.tcl
source flow/handoff_views.tcl

# ONE CORNER, ONE VIEW
# CORNER is ss, tt or ff. VIEW is netlist (the routed database with its SPEF) or model (a top that
# holds the block as one cell of its Liberty model). Each session loads one corner's views only.
set corner $::env(CORNER)
set view $::env(VIEW)
if {$corner ni {ss tt ff}} {
    error "CORNER is $corner, not ss, tt or ff"
}
if {$view ni {netlist model}} {
    error "VIEW is $view, not netlist or model"
}
read_corner_views $corner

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

# SLACK AT EACH PORT
# An input's setup and hold slack are those of its paths to the first registers; an output's are
# those of the paths from the last registers through the clock-to-output. A port with no timed
# path gets "none".
proc ps {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

set ports [concat [all_inputs -no_clocks] [all_outputs]]
if {[llength $ports] == 0} {
    error "no ports"
}
set report [open $::env(REPORT).part w]
puts $report "# timing model check: view $view, corner $corner, constraints [file tail $::env(SDC_FILE)]"
puts $report "# port direction setup_ps hold_ps"
set timed 0
foreach port $ports {
    set setup [ps [get_property $port slack_max]]
    set hold [ps [get_property $port slack_min]]
    if {$setup ne "none" || $hold ne "none"} {
        incr timed
    }
    puts $report [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] $setup $hold]
}
puts $report "# ports [llength $ports], timed $timed"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
