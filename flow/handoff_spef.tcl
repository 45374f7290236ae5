source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# EXTRACTION
# The routing layers end at M7, so extraction asks no resistance of M8 and M9, which the LEF lacks.
# The kit has one set of extraction rules, so the one SPEF serves SS and FF.
set_wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
