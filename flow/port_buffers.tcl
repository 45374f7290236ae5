# PORT BUFFERS
# Every port that switches meets a buffer: an input drives one buffer and nothing else, and an
# output is driven by a buffer. Repairs may take such a buffer out or leave a port on logic,
# so the stages that end with repairs call this last. Ports that nothing reads are left alone.
# Clock source ports are left alone too: a buffer there stands inside the clock tree, ahead
# of its root, where its delay is derated on every port path.
proc is_buffer {master_name} {
    expr {[string match BUF* $master_name] || [string match HB*xp67* $master_name]}
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Ports that the constraints name as the source of a clock.
proc clock_source_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return [lsort -unique $names]
}

proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    set clock_ports [clock_source_ports]
    if {[llength $clock_ports] == 0} {
        error "no clock source port found: the constraints are not read"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set bare [expr {[llength $iterms] > 1 || ![is_buffer [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
        } else {
            set driver [$net getFirstOutput]
            set bare [expr {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]}]
        }
        if {!$bare} continue
        # Inputs are buffered after the port, outputs after their driver.
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] -location [pin_centre $bterm] \
            -buffer_name port_buffer -net_name port_net
        incr added
    }
    puts "port buffers added: $added; clock sources left alone: [join $clock_ports {, }]"
}
