source flow/settings.tcl
source flow/handoff_views.tcl

# ONE MODE AT ONE CORNER
set corner $::env(CORNER)
read_corner_views $corner
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# The SDC counts its port budgets from the register that at_mean_arrival names for each clock.
# Its early and late clock arrivals are written here, so that the hand-off copy can state the
# budgets from the clock port without the sign-off command's procedures.
set table [open $::env(OUTPUT_ARRIVALS) w]
puts $table "# clock reference_pin early_ps late_ps mean_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "at_mean_arrival names no reference register for $name: $words"
    }
    set pin [lindex $words end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $table [format "%s %s %.3f %.3f %.3f" $name [get_full_name $pin] $early $late [mean_clock_arrival $name]]
}
close $table
