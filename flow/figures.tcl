source flow/settings.tcl

# ONE CORNER
# CORNER is ss or ff; a session times one corner. With one corner in the session the macros'
# own Liberty view serves FF too, since no other library takes its name.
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

# CONSTRAINTS AND EXTRACTED WIRES
# The tree is built, so the port budgets count from the mean register arrival.
set ::clock_tree_built 1
source tools/timing_hook.tcl
end_checks detailed_route
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set out_dir $::env(FIGURES_DIR)
file mkdir $out_dir

# PROCEDURES
# Slack or arrival as text; "none" where no path is timed.
proc figure {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

# buf, inv or "" for the master of a cell.
set repeater_kinds [dict create]
proc repeater_kind {cell} {
    global repeater_kinds
    set master [get_property $cell ref_name]
    if {![dict exists $repeater_kinds $master]} {
        set lib_cell [get_lib_cells -of_objects $cell]
        set kind ""
        if {[get_property $lib_cell is_buffer]} {
            set kind buf
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inv
        }
        dict set repeater_kinds $master $kind
    }
    return [dict get $repeater_kinds $master]
}

# Flops, latches and macros of every clock
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc is_register {cell} {
    global registers
    return [dict exists $registers [get_full_name $cell]]
}

# Wire length in um on each routing layer of a net, from its decoded wire. A layer that only
# a via reaches has length 0.
proc net_layers {net_name} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        return {nonet 0}
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {nowire 0}
    }
    set unit [$block getDbUnitsPerMicron]
    set lengths [dict create]
    set previous {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL" || $layer eq ""} {
            continue
        }
        set layer [$layer getName]
        dict incr lengths $layer 0
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            # A new path starts at its next point.
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
                lassign $previous x y
                set step [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                dict incr lengths $layer $step
            }
            set previous [list {*}$point $layer]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            # The via stands at the last point; the layer given is its other end.
            if {[llength $previous] == 3} {
                set previous [lreplace $previous 2 2 $layer]
            }
        }
    }
    return [dict map {layer length} $lengths {expr {double($length) / $unit}}]
}

proc pin_object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

# Registers that a pin or port reaches: their data pins, and output ports. The scan pins and
# scan_out are left out, since scan_en is 0 in func.
proc registers_after {object} {
    set found {}
    foreach pin [get_fanout -from $object -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            if {[get_property $pin direction] eq "output" && ![string match scan_out* $name]} {
                lappend found $name
            }
            continue
        }
        if {[get_property $pin lib_pin_name] in {SI SE}} {
            continue
        }
        if {[is_register [get_cells -of_objects $pin]]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# Registers that feed a pin or port: their clock pins, and input ports.
proc registers_before {object} {
    set found {}
    foreach pin [get_fanin -to $object -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            if {[get_property $pin direction] eq "input"} {
                lappend found $name
            }
            continue
        }
        if {[is_register [get_cells -of_objects $pin]]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return none
}

# Input pins of a register but its clock and scan pins.
proc data_pins {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in {SI SE}} {
            continue
        }
        lappend found $pin
    }
    return $found
}

# Wire of each net, decoded once
set net_wires [dict create]
proc net_wire {net_name} {
    global net_wires
    if {![dict exists $net_wires $net_name]} {
        dict set net_wires $net_name [net_layers $net_name]
    }
    return [dict get $net_wires $net_name]
}

# Sums the wire per layer of nets, as layer=um items.
proc layer_items {nets} {
    set lengths [dict create]
    foreach net [lsort -unique $nets] {
        dict for {layer length} [net_wire $net] {
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
    }
    set items {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend items $layer=[format %.1f [dict get $lengths $layer]]
    }
    return $items
}

# The repeaters, the count of logic cells and the nets of a timed path.
proc path_cells {path} {
    set repeaters {}
    set logic 0
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set kind [repeater_kind $cell]
        if {$kind ne ""} {
            lappend repeaters [get_full_name $cell]:[get_property $cell ref_name]:$kind
        } elseif {![is_register $cell]} {
            incr logic
        }
    }
    return [list $repeaters $logic [lsort -unique $nets]]
}

# A hop's worst path at one side: slack, then the repeaters, logic cells and layers on it.
proc hop_path {from to side} {
    set options [list -path_delay $side]
    if {$from ne ""} {
        lappend options -from [pin_object $from]
    }
    if {$to ne ""} {
        lappend options -to [pin_object $to]
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        return [list none {} 0 {}]
    }
    set path [lindex $paths 0]
    lassign [path_cells $path] repeaters logic nets
    return [list [figure [get_property $path slack]] $repeaters $logic [layer_items $nets]]
}

# POSITIONS
# Centre of a port's pin shapes, of a cell's outline or of a macro pin's shapes, in um. A macro
# is large and has its pins on one edge, so its pins stand for it.
set centres [dict create]
proc centre {name} {
    global block centres
    if {[dict exists $centres $name]} {
        return [dict get $centres $name]
    }
    if {[string first / $name] < 0} {
        set object [$block findBTerm $name]
    } else {
        set object [$block findInst [instance_of $name]]
        if {$object ne "NULL" && $object ne "" && [[$object getMaster] isBlock]} {
            set object [$object findITerm [string range $name [expr {[string last / $name] + 1}] end]]
        }
    }
    if {$object eq "NULL" || $object eq ""} {
        error "no pin or cell in the layout for $name"
    }
    set box [$object getBBox]
    set unit [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set point [list $x $y]
    dict set centres $name $point
    return $point
}

# Manhattan distance in um between two pins, ports or cells
proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [format %.1f [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# DUMPS
# A dump starts with its corner and ends with the count of the lines between, so that a
# truncated dump is seen.
proc open_dump {name} {
    global out_dir corner dump_lines
    set file [open $out_dir/${name}_$corner.txt w]
    puts $file "corner $corner"
    set dump_lines 0
    return $file
}

proc put_line {file text} {
    global dump_lines
    puts $file $text
    incr dump_lines
}

proc close_dump {file} {
    global dump_lines
    puts $file "end $dump_lines"
    close $file
}

proc join_or_dash {items} {
    if {[llength $items] == 0} {
        return -
    }
    return [join $items ,]
}

# One hop line: the setup path gives the repeaters and layers, the hold path its slack.
proc write_hop {file port level from to} {
    lassign [hop_path $from $to max] setup repeaters logic layers
    set hold [lindex [hop_path $from $to min] 0]
    set kind [expr {$logic > 0 ? "logic" : "wire"}]
    set shown_to [expr {$to eq "" ? "many" : $to}]
    set shown_from [expr {$from eq "" ? "many" : $from}]
    put_line $file [format "hop %s %d %s %s %s %s %s %s %s" $port $level $shown_from $shown_to $kind \
        $setup $hold [join_or_dash $repeaters] [join_or_dash $layers]]
}

# TIMING
# The design is timed before any pin's arrival or slack is read.
set design_slack [list [figure [worst_slack -max]] [figure [worst_slack -min]]]

# CLOCK ARRIVALS
# Every clock pin of a register of each clock: early and late arrival of the rising edge.
set file [open_dump clocks]
foreach clock {clk regclk} {
    set latches [lmap cell [all_registers -clock $clock -level_sensitive -cells] {get_full_name $cell}]
    foreach cell [all_registers -clock $clock -cells] {
        set instance [$block findInst [get_full_name $cell]]
        if {[[$instance getMaster] isBlock]} {
            set kind macro
        } elseif {[get_full_name $cell] in $latches} {
            set kind latch
        } else {
            set kind flop
        }
        # A macro may have a clock pin for each port, and the timer takes one as the register's.
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_register_clock] && !($kind eq "macro" && [get_property $pin is_clock])} {
                continue
            }
            put_line $file [format "sink %s %s %s %s %s" $clock $kind [get_full_name $pin] \
                [figure [get_property $pin arrival_min_rise]] [figure [get_property $pin arrival_max_rise]]]
        }
    }
}
close_dump $file

# PORTS
# Each port but the clocks: its worst slack, and the registers next to it with their distance
# from the pin.
set first_registers [dict create]
set file [open_dump ports]
put_line $file "design $design_slack"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk regclk}} {
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    if {$direction eq "in"} {
        set next [registers_after $port]
    } else {
        set next [registers_before $port]
    }
    dict set first_registers $name $next
    put_line $file [format "port %s %s %s %s" $name $direction \
        [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]]
    foreach pin $next {
        set register $pin
        if {[string first / $pin] >= 0} {
            set register [clock_pin_of [instance_of $pin]]
        }
        put_line $file "port_register $name $register [distance $name $pin]"
    }
}
close_dump $file

# LONG BUSES
# A station is a register of the chain that starts at the port. The chain goes on while a
# station reaches one register alone; the feedthrough chain ends at ft_out.
set buses {
    feedthrough {ft_in[*]}
    hub_return {hub_rsp_*}
    hub_request {hub_req_*}
    dispatch {disp_*}
    release {rel_*}
    doorbell {db_*}
}
# A bound on a chain's length, against a loop of registers
set most_stations 8
set file [open_dump buses]
dict for {bus pattern} $buses {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        put_line $file "bit $bus $name $direction"
        set next [dict get $first_registers $name]
        if {[llength $next] == 0} {
            continue
        }
        # The first level may hold many registers; a hop to many has no single end.
        foreach pin $next {
            put_line $file "station $name 1 [instance_of $pin]"
        }
        if {[llength $next] > 1} {
            if {$direction eq "in"} {
                write_hop $file $name 1 $name ""
            } else {
                write_hop $file $name 1 "" $name
            }
            continue
        }
        set level 1
        set pin [lindex $next 0]
        if {$direction eq "in"} {
            write_hop $file $name 1 $name $pin
        } else {
            write_hop $file $name 1 $pin $name
        }
        # Further stations of a chain
        while {$level < $most_stations} {
            set instance [instance_of $pin]
            if {$direction eq "in"} {
                set next [registers_after [get_pins -of_objects [get_cells $instance] -filter "direction == output"]]
            } else {
                set next [registers_before [data_pins [get_cells $instance]]]
            }
            if {[llength $next] != 1} {
                break
            }
            set following [lindex $next 0]
            incr level
            if {[string first / $following] < 0} {
                # A port closes the chain.
                if {$direction eq "in"} {
                    write_hop $file $name $level [clock_pin_of $instance] $following
                } else {
                    write_hop $file $name $level $following [get_full_name [lindex [data_pins [get_cells $instance]] 0]]
                }
                put_line $file "end_port $name $following"
                break
            }
            put_line $file "station $name $level [instance_of $following]"
            if {$direction eq "in"} {
                write_hop $file $name $level [clock_pin_of $instance] $following
            } else {
                write_hop $file $name $level $following [get_full_name [lindex [data_pins [get_cells $instance]] 0]]
            }
            set pin $following
        }
    }
}
close_dump $file

# BUS PLAN
# Each hop of a bus by its key, where it starts and where it ends. cell: names registers and
# macros, which start at their clock pins and end at their data pins; port: and pin: name ports
# and pins. Every path that starts and ends so is timed, the worst to each end.
set plan {
    feedthrough {
        in_to_s1 {port:ft_in[*]} {cell:u_ft.stage1*}
        s1_to_s2 {cell:u_ft.stage1*} {cell:u_ft.stage2*}
        s2_to_out {cell:u_ft.stage2*} {port:ft_out[*]}
    }
    hub_return {
        pins {port:hub_rsp_*} {cell:u_hub.port_*}
        retiming {cell:u_hub.port_*} {cell:u_hub.rsp_*}
        staging {cell:u_hub.rsp_*} {cell:g_slot[*].u_slot.* pin:g_slot[*].u_slot.g_beat[*].u_gate.u_cell/ENA}
        unpacker {cell:g_slot[*].u_slot.g_beat[*].stored*} {cell:g_slot[*].u_slot.fifo_wdata*}
        fifo_write {cell:g_slot[*].u_slot.fifo_wdata*} {pin:g_slot[*].u_fifo.u_macro/wdata_in*}
    }
    dispatch {
        read_address {cell:u_disp.*} {pin:g_slot[*].u_fifo.u_macro/raddr_in* pin:g_slot[*].u_fifo.u_macro/ren_in}
        read_data {cell:g_slot[*].u_fifo.u_macro} {cell:u_disp.*}
        pick {cell:u_disp.*} {cell:u_disp.disp_* cell:u_disp.spare_data* cell:u_disp.buffer_full*}
        pins {cell:u_disp.*} {port:disp_valid port:disp_data[*]}
        ready {port:disp_ready} {cell:u_disp.*}
        pop {cell:u_disp.*} {cell:g_slot[*].u_slot.*}
    }
    release_loop {
        e0 {port:rel_*} {cell:u_watch.port_*}
        e1 {cell:u_watch.port_*} {cell:u_watch.read_* pin:u_watch.u_way*.u_macro/addr_in* pin:u_watch.u_way*.u_macro/ce_in}
        e1_monitors {cell:u_watch.port_*} {cell:g_slot[*].u_slot.*}
        e2 {cell:u_watch.read_* cell:u_watch.u_way*} {cell:u_watch.wake_*}
        e3 {cell:u_watch.wake_*} {cell:u_sched.*}
        e4 {cell:u_sched.*} {cell:u_sched.group_*}
        e5 {cell:u_sched.*} {cell:u_sched.load_*}
        e6 {cell:u_sched.load_*} {pin:u_chst.u_bank*.u_macro/addr_in* pin:u_chst.u_bank*.u_macro/ce_in cell:u_chst.fill_*}
        e7 {cell:u_chst.u_bank* cell:u_chst.fill_*} {cell:g_slot[*].u_slot.*}
        e8 {cell:g_slot[*].u_slot.*} {cell:g_slot[*].u_slot.req_*}
        e9 {cell:g_slot[*].u_slot.req_*} {cell:u_hub.*}
        pins {cell:u_hub.hub_req_*} {port:hub_req_valid port:hub_req_addr[*] port:hub_req_tag[*]}
    }
    hub_request {
        arbiter {cell:g_slot[*].u_slot.req_*} {cell:u_hub.*}
        grant {cell:u_hub.buffer_full* cell:u_hub.last_grant*} {cell:g_slot[*].u_slot.*}
        skid {cell:u_hub.spare_* cell:u_hub.buffer_full*} {cell:u_hub.hub_req_*}
        pins {cell:u_hub.*} {port:hub_req_valid port:hub_req_addr[*] port:hub_req_tag[*]}
        ready {port:hub_req_ready} {cell:u_hub.*}
    }
    doorbell {
        pins {port:db_valid port:db_chid[*] port:db_put[*]} {cell:u_db.*}
        queue {cell:u_db.port_*} {cell:u_db.*}
        ready {cell:u_db.* cell:u_reset_core.*} {port:db_ready}
        channel_state {cell:u_db.*} {cell:u_chst.*}
    }
}
# Enough paths for one to every end of the largest hop
set most_ends 100000

# Timing objects of one side of a hop, kept by spec, since several hops share them.
set spec_objects [dict create]
proc hop_objects {specs side} {
    global spec_objects
    set objects {}
    foreach spec $specs {
        if {[dict exists $spec_objects $side:$spec]} {
            lappend objects {*}[dict get $spec_objects $side:$spec]
            continue
        }
        set kind [string range $spec 0 [expr {[string first : $spec] - 1}]]
        set pattern [string range $spec [expr {[string first : $spec] + 1}] end]
        set found {}
        switch -- $kind {
            port {
                set found [get_ports $pattern]
            }
            pin {
                set found [get_pins $pattern]
            }
            cell {
                foreach cell [get_cells $pattern] {
                    if {![is_register $cell]} {
                        continue
                    }
                    if {$side eq "from"} {
                        lappend found $cell
                    } else {
                        lappend found {*}[data_pins $cell]
                    }
                }
            }
            default {
                error "hop spec $spec: kind $kind is not cell, port or pin"
            }
        }
        if {[llength $found] == 0} {
            error "hop spec $spec matches nothing at the $side side"
        }
        dict set spec_objects $side:$spec $found
        lappend objects {*}$found
    }
    return $objects
}

# Paths of one side of a hop, the worst to each end; a full count would hide ends.
proc hop_paths {from to side} {
    global most_ends
    set paths [find_timing_paths -from $from -to $to -path_delay $side \
        -group_path_count $most_ends -endpoint_path_count 1]
    if {[llength $paths] >= $most_ends} {
        error "a hop has $most_ends ends or more; raise most_ends"
    }
    return $paths
}

# One line a hop end: its worst setup path with the cells and wire on it, and its worst hold
# slack. An end timed for hold alone gets a line without setup, which the script reports.
# A hop closes with the wire of every net of those paths, each net once.
set file [open_dump plan]
dict for {bus hops} $plan {
    foreach {key from_specs to_specs} $hops {
        put_line $file "plan_hop $bus $key [join $from_specs ,] [join $to_specs ,]"
        set from [hop_objects $from_specs from]
        set to [hop_objects $to_specs to]
        set holds [dict create]
        foreach path [hop_paths $from $to min] {
            dict set holds [get_full_name [get_property $path endpoint]] $path
        }
        set hop_nets {}
        foreach path [hop_paths $from $to max] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set hold none
            if {[dict exists $holds $end]} {
                set hold [figure [get_property [dict get $holds $end] slack]]
                dict unset holds $end
            }
            lassign [path_cells $path] repeaters logic nets
            lappend hop_nets {*}$nets
            put_line $file [format "plan_path %s %s %s %s %s %s %s %d %s %s" $bus $key $start $end \
                [figure [get_property $path slack]] $hold [distance $start $end] $logic \
                [join_or_dash $repeaters] [join_or_dash [layer_items $nets]]]
        }
        dict for {end path} $holds {
            set start [get_full_name [get_property $path startpoint]]
            put_line $file [format "plan_path %s %s %s %s none %s %s 0 - -" $bus $key $start $end \
                [figure [get_property $path slack]] [distance $start $end]]
        }
        put_line $file "plan_wire $bus $key [join_or_dash [layer_items $hop_nets]]"
    }
}
close_dump $file
