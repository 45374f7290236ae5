source flow/settings.tcl

# FIGURES AT GLOBAL ROUTE
# The derivative's arrangements are judged before routing. A session times one corner (CORNER,
# ss or ff) on the global-route database, with wires estimated from the routes, and writes the
# dumps that scripts/v8_groute_figures.py reads: the release loop, the hub return and the
# dispatch gather hop by hop (the hops of flow/figures.tcl), the worst path, and the hold cells
# of the feedthrough.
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

# CONSTRAINTS AND WIRES FROM THE ROUTES
# As the global-route stage times them: the tree is built, clock wires as M5.
set ::clock_tree_built 1
source tools/figures_hook.tcl
figures_checks
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wires
set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out_dir $::env(FIGURES_DIR)
file mkdir $out_dir

# WIRE OF A NET
# Length on each layer of a net's global route, from its guides: a guide is one gcell wide
# across its direction, so its length is its longer side less one gcell; a guide one gcell
# square is a via or a pin access and has no length.
set net_wires [dict create]
proc net_wire {net_name} {
    global block unit net_wires
    if {[dict exists $net_wires $net_name]} {
        return [dict get $net_wires $net_name]
    }
    set lengths [dict create]
    set net [$block findNet $net_name]
    if {$net ne "NULL" && $net ne ""} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set long [expr {max([$box dx], [$box dy])}]
            set short [expr {min([$box dx], [$box dy])}]
            set layer [[$guide getLayer] getName]
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + ($long - $short) / double($unit)}]
        }
    }
    dict set net_wires $net_name $lengths
    return $lengths
}

# The procedures of flow/figures.tcl that the hops need, with the wire taken from the routes.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc is_register {cell} {
    global registers
    return [dict exists $registers [get_full_name $cell]]
}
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
proc figure {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}
proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}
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
set centres [dict create]
proc centre {name} {
    global block centres unit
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
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    dict set centres $name $point
    return $point
}
proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [format %.1f [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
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

# BUS PLAN
# The hops of flow/figures.tcl for the three buses that the derivative's plan judges.
set plan {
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
}
set most_ends 100000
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
proc hop_paths {from to side} {
    global most_ends
    set paths [find_timing_paths -from $from -to $to -path_delay $side \
        -group_path_count $most_ends -endpoint_path_count 1]
    if {[llength $paths] >= $most_ends} {
        error "a hop has $most_ends ends or more; raise most_ends"
    }
    return $paths
}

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

# WORST PATH
# The design's worst path of the corner's side: setup at SS, hold at FF.
set side [expr {$corner eq "ss" ? "max" : "min"}]
set file [open $out_dir/worst_$corner.txt w]
puts $file [format "worst %s slack %.2f ps" [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack -$side]]
close $file
report_checks -path_delay $side -group_path_count 1 -format full -digits 1 >> $out_dir/worst_$corner.txt

# HOLD CELLS ON THE FEEDTHROUGH
# Each bit's three hops, walked back through single-input cells from the end of the hop to its
# start: ft_in to station 1, station 1 to station 2, station 2 to ft_out. A hold cell is an
# HB*xp67 master, port buffers among them.
proc walk_back {net stop_pattern} {
    set cells {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match $stop_pattern [$inst getName]]} {
            break
        }
        lappend cells [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            error "[$inst getName] on the feedthrough is not a buffer or an inverter"
        }
        set net [$input getNet]
    }
    return $cells
}
if {$corner eq "ff"} {
    set file [open_dump feedthrough]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_ft.stage1* $name]} {
            set hop in_to_s1
            set cells [walk_back [[$inst findITerm D] getNet] u_ft.stage1*]
        } elseif {[string match u_ft.stage2* $name]} {
            set hop s1_to_s2
            set cells [walk_back [[$inst findITerm D] getNet] u_ft.stage1*]
        } else {
            continue
        }
        set hold [llength [lsearch -all -glob $cells HB*xp67*]]
        put_line $file "ft_hop $hop $name [llength $cells] $hold"
    }
    foreach bterm [$block getBTerms] {
        if {![string match ft_out* [$bterm getName]]} continue
        set cells [walk_back [$bterm getNet] u_ft.stage2*]
        set hold [llength [lsearch -all -glob $cells HB*xp67*]]
        put_line $file "ft_hop s2_to_out [$bterm getName] [llength $cells] $hold"
    }
    set all_hold 0
    foreach inst [$block getInsts] {
        if {[string match HB*xp67* [[$inst getMaster] getName]]} {
            incr all_hold
        }
    }
    put_line $file "design_hold_cells $all_hold"
    close_dump $file
}
