source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_wires
source tools/check_hook.tcl
stage_checks {clocked timed}

# Wire length alone; the chains are stitched from these places.
global_placement -density $place_density -random_seed $place_seed

write_db $::env(OUTPUT_DB)
