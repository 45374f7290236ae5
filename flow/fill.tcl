source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# Fillers of each threshold voltage close every gap in the rows, so that wells and rails run through.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
