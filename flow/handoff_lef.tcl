source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# DEF OF THE SAME DATABASE
# The check compares the abstract's size with this DEF's die. It is written before the clock
# ports are marked, so that it stays the routed layout's own.
write_def $::env(OUTPUT_DEF)

# CLOCK PORTS
# CLOCK_PORTS names the ports that the abstract marks USE CLOCK, so that the top treats them as
# clock pins. Every other signal pin keeps USE SIGNAL.
set block [ord::get_db_block]
foreach name $::env(CLOCK_PORTS) {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || $port eq ""} {
        error "no port $name to mark as a clock"
    }
    $port setSigType CLOCK
}

# ABSTRACT
# Each layer that the block uses, M1 to M7, becomes one obstruction over the whole die, so that
# the top routes over the block on M8 and M9 only. The pins and the supply straps stay as shapes.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
