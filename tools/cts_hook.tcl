# The tree builder spends skew on timing unless -max_skew bounds it. 30 ps is the most by
# which a port register may stand off the mean arrival.
proc tree_options {} {
    return {-max_skew 30}
}

# The hold cells HB1xp67 to HB4xp67, which the settings' *xp* pattern bars. One HB4xp67 gives
# 68 ps at SS for the area of two BUFx2; with BUFx2 alone, ft_in's hold cells filled the
# station 1 fence. flow/route_global.tcl frees them too.
proc free_hold_cells {} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}
