# Checks at the end of the derivative's figures sessions at global route, under --no-guess. The
# figures read a layout whose stage may have failed its own end checks, and judge nothing, so
# only the clock check runs. The four byte-address ports are allowed as in timing_hook.tcl.
proc figures_checks {} {
    check_run -allow {STA-1556 {STA-9764:4 unconstrained endpoint(s), first reg_addr[0]}} \
        -note {timed off {reg_addr[1:0] and rel_addr[1:0] have no loads by design}} {clocked}
}
