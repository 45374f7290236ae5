source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_wires
source tools/check_hook.tcl
stage_checks {clocked timed}

# Repairs take RVT and SLVT logic; LVT stays for the flops and the clock tree.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_L]

# A buffer at every port that switches, placed at its pin
source flow/port_buffers.tcl
buffer_bare_ports $port_buffer

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
# Legal rows, so that the checks of the placed design read the keep-outs and regions as the
# later stages see them.
detailed_placement
estimate_parasitics -placement
puts "before the setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end

# SETUP REPAIR
# The watch compare (u_watch.read_value through the four way matches to the valid bits) came out
# of synthesis with INVx1 drivers at 200 ps of slew and missed setup by 78 ps once placed; the
# stitch stage stops on any setup miss. Repairs may leave a port on logic, so the port buffers
# are put back last.
repair_timing -setup
buffer_bare_ports $port_buffer
detailed_placement
estimate_parasitics -placement
puts "after the setup repair"
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
