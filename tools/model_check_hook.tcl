# Messages that the timing model check lets pass under --no-guess, in the session that reads the
# block's Liberty model.
# The models give scan_out[15:0] no arc: func holds scan_en at 0, which gates these outputs
# (Hand-off notes, section "Timing models"). The message names the last of the 16 pins; any
# other pin without an arc, or another count, still stops the session.
proc model_view_checks {} {
    check_run -allow {{STA-9716:pin scan_out[15] of violet_host has no timing group, so no path passes it. The same holds in 15 more place(s).}}
}
