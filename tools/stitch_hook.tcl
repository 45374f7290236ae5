# Checks at the end of the stitch stage, under --no-guess. Clocks are still ideal here, so
# hold, which the tree stage repairs, and the limits, whose pulse-width check reads an ideal
# clock as a low phase of -144 ps on every flop, wait for the tree.
check_run {placement clocked timed setup}
