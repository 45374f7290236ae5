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

# RESET
# func.sdc bounds rst_n by set_max_delay -ignore_clock_latency, which no Liberty arc holds: the
# model wrote it as a setup arc that credits the clock latency to the synchronisers, 69.0 ps more
# slack than the netlist at SS (timing model check). The model leaves rst_n out; the top times it
# with the hand-off SDC, which keeps the bound.
set_false_path -from [get_ports rst_n]

# HOLD MARGIN
# The model gives each input one lumped pin capacitance, so a driver at the top sees the whole pin
# net at once and its early delay comes out too long: input hold was up to 2.1 ps optimistic at SS
# (hub_rsp_data[252], 9.6 fF). The early data delays inside the block take 7% off in place of 5%,
# which moves the input hold arcs only, by about 2 ps on the shortest paths from the pins.
set_timing_derate -early -data -cell_delay 0.93

# TIMING MODEL
write_timing_model -scene $corner -library_name violet_host_$corner $::env(OUTPUT_LIBERTY)
