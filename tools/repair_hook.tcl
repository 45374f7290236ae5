# The layout tool leaves the nets of ports under case analysis (scan_en) with all their loads
# unless -case_ports is given. Sign-off judges their slew in every mode.
proc repair_design_all {args} {
    repair_design -case_ports {*}$args
}
