source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_wires
estimate_parasitics -placement
source tools/check_hook.tcl
stage_checks {clocked timed}

# The unit of a pin: its path down to the first u_* level, or the port itself.
proc unit_of {name} {
    set parts [split [string map {"\\" ""} $name] .]
    for {set depth 0} {$depth < [llength $parts] - 1} {incr depth} {
        if {[string match u_* [lindex $parts $depth]]} {
            return [join [lrange $parts 0 $depth] .]
        }
    }
    if {[llength $parts] == 1 && [string first / $name] < 0} {
        return "port"
    }
    return "top level"
}

# WORST SETUP PATHS
set report [open $::env(REPORT) w]
puts $report "Worst $report_path_count setup paths at SS after placement, estimated wires, ideal clocks"
puts $report [format "%-9s  %-22s  %-22s  %s" slack_ps start_unit end_unit endpoint]
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack] {
    lappend ranked [list [get_property $path slack] $path]
}
set units {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$report_path_count - 1}]] {
    lassign $entry slack path
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set end_unit [unit_of $end]
    puts $report [format "%-9.1f  %-22s  %-22s  %s" $slack [unit_of $start] $end_unit $end]
    dict lappend units $end_unit $slack
}

puts $report ""
puts $report "By unit of the endpoint"
puts $report [format "%-22s  %5s  %s" unit paths worst_ps]
dict for {unit slacks} $units {
    puts $report [format "%-22s  %5d  %.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report ""
puts $report [format "worst setup slack: %.1f ps" [worst_slack -max]]
puts $report [format "total negative slack: %.1f ps" [total_negative_slack -max]]
close $report
