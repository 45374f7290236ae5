# End checks of the stages that load SS and FF, under --no-guess. A stage calls end_checks
# with its name.
proc end_checks {stage} {
    set checks [dict get {
        tree {placement clocked setup hold limits}
        global_route {placement clocked setup hold limits}
        detailed_route {routed route_violations clocked setup hold limits}
    } $stage]
    # The checks run check_setup, which names no scene; the constraints it checks are the
    # same at both corners.
    # reg_addr[1:0] and rel_addr[1:0] are byte address bits, unread by design. With no loads,
    # the four ports count as unconstrained endpoints once the tree is built, and the check
    # timed fails on them. It is off; check_setup's message, allowed for these four alone,
    # still stops the stage at any other.
    # The kit's LEF gives M5 and Pad density limits, which no step of the router holds.
    # This flow has no metal fill; density is not checked.
    # The kit's LEF has no antenna rules, so the antenna check finds nothing by construction.
    check_run -allow {STA-1556 {STA-9764:4 unconstrained endpoint(s), first reg_addr[0]} DRT-9890 ANT-9700} \
        -note {timed off {reg_addr[1:0] and rel_addr[1:0] have no loads by design}} $checks
    if {$stage eq "detailed_route"} {
        check_run -note {antennas off {the kit's LEF has no antenna rules}} $checks
    }
}
