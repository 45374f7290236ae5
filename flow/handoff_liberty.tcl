source flow/settings.tcl
source flow/handoff_views.tcl

# VIEWS OF ONE CORNER
# Each corner's model is written in a session of its own. With SS and FF loaded together, the
# FF model took the SS least period of clk (1035 ps for 667), and slow values hide hold misses.
set corner $::env(CORNER)
read_corner_views $corner
read_db $::env(INPUT_DB)

# ROUTED WIRES AND FUNC CONSTRAINTS
# The SPEF comes first, so that the port budgets count from the extracted clock arrival.
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -scene $corner -library_name violet_host_$corner $::env(OUTPUT_LIBERTY)
