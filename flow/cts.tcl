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

# XOR AND XNOR
# The kit's FF view of the RVT XOR2 and XNOR2 cells has timing arcs that its SS view lacks, so
# the two corners cannot time them together. Synthesis and the settings bar them; the stage
# stops if one is left.
set block [ord::get_db_block]
set odd_cells {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $odd_cells} {
        error "[$inst getName] is an RVT XOR2 or XNOR2"
    }
}

# The hook names the checks that end the stage.
source tools/timing_hook.tcl
end_checks tree

# The first mode is named, so that adding shift later keeps it.
set_mode func
read_sdc $::env(SDC_FILE)

# Clock trunks on M4 to M7, estimated as M5, whose 19 ohm/um is far below the platform's 51.
set_wires
set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which arrives apart from the registers.
# Their clock pins leave the clock net here and join leaf nets of the register tree below.
# The clock net is found from the clock's source in the constraints, and through any buffer
# that stands on it ahead of the tree.
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set clock_nets [list $clock_net]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach iterm [[lindex $clock_nets $index] getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $clock_nets} {
            lappend clock_nets $output
        }
    }
}
set macro_pins {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            puts "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
            $iterm disconnect
            dict lappend macro_pins $inst $iterm
        }
    }
}
puts "macros off the tree: [dict size $macro_pins] of $macro_count"
if {[dict size $macro_pins] < $macro_count} {
    error "only [dict size $macro_pins] of $macro_count macros have a clock pin on $clock_port"
}

# TREE
# The hook gives the tree builder's own options, its skew bound among them.
source tools/cts_hook.tcl
set_dont_use $dont_use_cells
set_dont_use $odd_cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}[tree_options]

# LEAF NETS
# A leaf net is driven by a tree buffer, reaches a register clock pin, and comes from the
# clk port through buffers alone, so that no clock gate stands ahead of a macro.
proc from_clock_port {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0 && [from_clock_port $net]} {
        lappend leaves [list $net [$driver getInst]]
    }
}
puts "ungated leaf nets of clk: [llength $leaves]"

# Each macro gets a buffer of its own beside its clock pins: a twin of the nearest leaf
# buffer, on that buffer's input net, so that the macro is clocked as the registers of that
# leaf are. A long wire from a leaf net straight to the pin came 140 ps late.
set index 0
dict for {macro iterms} $macro_pins {
    set pin [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign [[lindex $leaf 1] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest [lindex $leaf 1]
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "%s: twin of %s, %.1f um away" [$macro getName] [$nearest getName] \
        [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC now takes its port budgets from the mean register clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "after the tree"
foreach corner {ss ff} {
    puts [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_clock_skew -scenes ss
report_clock_skew -hold -scenes ff

# REPAIR
# Repairs take RVT and SLVT cells; LVT stays for the flops and the tree. The hook frees the
# hold cells HB*xp67, which the settings' *xp* pattern bars.
set_dont_use [get_lib_cells *_ASAP7_75t_L]
free_hold_cells
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement

# REPORT
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report "After the tree, repair and detailed placement; estimated wires"
foreach corner {ss ff} {
    puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $report [format "setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
    [total_negative_slack -max -scene ss] [total_negative_slack -min -scene ff]]
report_clock_skew -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -format end

# SHIFT HOLD
# shift.sdc times clk and regclk together for the lockup latch, whose path to the regclk
# flops needs hold cells in shift that func, which cuts it, does not ask for.
add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
# scan_en switches in shift, so its nets now meet the slew limits there.
source tools/repair_hook.tcl
repair_design_all -slew_margin 10
detailed_placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
estimate_parasitics -placement
puts $report "After the shift hold repair"
foreach scene {ss ff shift_ss shift_ff} {
    puts $report [format "%-8s setup %8.1f ps  hold %8.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report

write_db $::env(OUTPUT_DB)
