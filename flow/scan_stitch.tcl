source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_wires
# The hook names the checks that hold before the tree.
source tools/stitch_hook.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports {scan_in[*]}]]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# CHANNEL BLOCKAGES
# The pin channels beside the macros were held at part density through placement. Their
# blockages go now, so that hold buffers can take the room, and the end caps under them
# stop failing the placement check.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN FLOPS BY CLOCK
# The timer's names lack the escapes that the database's names keep.
set register_port {}
foreach inst [all_registers -clock regclk -edge_triggered] {
    dict set register_port [get_full_name $inst] 1
}
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $register_port [string map {\\ ""} [$inst getName]]]} {
        lappend port_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set total [expr {[llength $core_flops] + [llength $port_flops]}]
puts "scan flops: [llength $core_flops] on clk, [llength $port_flops] on regclk"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in horizontal strips, each strip run east and west by turns.
# A strip goes up (direction 1) or down (-1) the die.
set strip [expr {round(2.16 * $dbu)}]
proc strip_order {flops direction} {
    global strip
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed {lindex $entry 2}
}

# BANDS
# The clk flops are cut by x into $chain_count bands of equal count, west to east. Chain 0
# also takes the regclk flops, which lie at the west pins, so its band is the shorter by them.
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    if {$chain == 0} {
        set length [expr {$length - [llength $port_flops]}]
    }
    set band [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length

    # The west half of a band runs up and the east half down, so that a chain starts and ends
    # near the scan pins on the south edge.
    set half [expr {[llength $band] / 2}]
    set order [concat [strip_order [lrange $band 0 [expr {$half - 1}]] 1] \
        [strip_order [lrange $band $half end] -1]]
    if {$chain == 0} {
        set order [concat $order LOCKUP [strip_order $port_flops 1]]
    }
    lappend chains $order
}

# SYNCHRONISERS
# A synchroniser's first stage moves to just ahead of its second, so that it never ends a
# chain and its output reaches no flop outside its own synchroniser.
foreach inst [concat $core_flops $port_flops] {
    set name [$inst getName]
    if {![string match u_regs.*sync*stage1* $name] && ![string match u_reset_*stage1* $name]} continue
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL"} {
        error "synchroniser $name has no second stage"
    }
    set chains [lmap order $chains {lsearch -all -inline -not -exact $order $inst}]
    set chains [lmap order $chains {
        set at [lsearch -exact $order $second]
        expr {$at < 0 ? $order : [linsert $order $at $inst]}
    }]
}

# SCAN PORT GATES
# Each scan_in reaches its chain, and each chain its scan_out, through an AND with scan_en.
# In func, where scan_en is 0, the scan ports then carry no path, so they need neither a
# multicycle nor an output budget there, and scan_out stays at 0 as in the RTL.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
proc port_gate {name input x y} {
    global block gate_master scan_en_net
    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $scan_en_net
    set output [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $output
    return $output
}

# STITCH
# SDFH has only QN, so each chain inverts at every flop.
set clock_net [[$block findBTerm clk] getNet]
set lengths {}
set chain_file [open $::env(CHAINS) w]
puts $chain_file "# chain position instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [$in_port getBBox]
    set previous [port_gate scan_in_gate_$chain [$in_port getNet] [$pin_box xMin] [$pin_box yMin]]
    set position 0
    foreach element [lindex $chains $chain] {
        if {$element eq "LOCKUP"} {
            # Lockup latch, open while clk is low, between the clk and regclk halves of the chain.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            lassign [centre [lindex [lindex $chains $chain] [expr {$position + 1}]]] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $clock_net
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            puts $chain_file "$chain $position scan_lockup_$chain clk"
            incr position
            continue
        }
        set si [$element findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$element findITerm QN] getNet]
        set clock [expr {$element in $port_flops ? "regclk" : "clk"}]
        puts $chain_file "$chain $position [$element getName] $clock"
        incr position
    }

    # The buffer at scan_out is fed by a tie cell until now; it takes the gated last QN.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    lassign [centre $out_buffer] x y
    set previous [port_gate scan_out_gate_$chain $previous $x $y]
    set input [$out_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    lappend lengths $position
}
close $chain_file
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    error "chain lengths $lengths differ by over 10%"
}

global_connect

# The new wires and loads, scan_en's tree included, within the cells' limits.
estimate_parasitics -placement
source tools/repair_hook.tcl
repair_design_all
detailed_placement

# REPORT
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report [format "%d chains of %d to %d elements, %d lockup latches" $chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {[llength $port_flops] > 0}]]
puts $report [format "SS, ideal clocks, estimated wires: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
