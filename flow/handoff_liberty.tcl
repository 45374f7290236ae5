source flow/settings.tcl

# VIEWS OF ONE CORNER
# Each corner's model is written in a session of its own. With SS and FF loaded together, the
# FF model took the SS least period of clk (1035 ps for 667), and slow values hide hold misses.
# The macros have one view, which serves both corners.
set corner $::env(CORNER)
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

# ROUTED WIRES AND FUNC CONSTRAINTS
# The SPEF comes first, so that the port budgets count from the extracted clock arrival.
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -scene $corner -library_name violet_host_$corner $::env(OUTPUT_LIBERTY)
