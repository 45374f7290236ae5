# The layout tool's check runner, which ends a stage under --no-guess when a named check fails.
proc stage_checks {checks} {
    check_run $checks
}
