# STATION NETS
# The nets between the feedthrough stations: from each station 2 flop's D pin back through
# buffers and inverters to the station 1 flop that drives it.
proc station_nets {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match u_ft.stage2* [$inst getName]]} continue
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL"} {
            lappend names [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "[$net getName] between the stations has no driver"
            }
            set source [$driver getInst]
            if {[string match u_ft.stage1* [$source getName]]} break
            set input [$source findITerm A]
            if {$input eq "NULL"} {
                error "[$source getName] between the stations is not a buffer or an inverter"
            }
            set net [$input getNet]
        }
    }
    if {[llength $names] == 0} {
        error "no nets between the feedthrough stations"
    }
    return $names
}
