source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# ABSTRACT
# Each layer that the block uses, M1 to M7, becomes one obstruction over the whole die, so that
# the top routes over the block on M8 and M9 only. The pins and the supply straps stay as shapes.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# DEF OF THE SAME DATABASE
# The check compares the abstract's size with this DEF's die.
write_def $::env(OUTPUT_DEF)
