source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(INPUT_DEF)

# Macros, cells, pin markers on the edges, keep-outs and the feedthrough fences;
# no supply straps, rows or taps.
set options {
    {Nets/Power false}
    {Nets/Ground false}
    {Instances/Physical/* false}
    {Misc/Instances/Blockages true}
    {Misc/Regions true}
    {{Misc/Scale bar} true}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 1600 {*}$arguments $::env(PICTURE)
