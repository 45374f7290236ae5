source flow/settings.tcl
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design violet_host
read_sdc $::env(SDC_FILE)

# Every endpoint constrained, every register clocked
check_setup -verbose
source tools/check_hook.tcl
stage_checks {clocked timed}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances of one macro master, by name.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_um {inst what} {
    set master [$inst getMaster]
    expr {[$master get$what] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# OUTLINE
# Cells and macros of the synthesised netlist fill the share $utilisation of the core. Each
# flop counts at the size of its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_object [$library findSite $site]
    }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]

# The die is $aspect_ratio times as wide as tall, and the core lies $core_margin inside it, so that
# only the M7 straps reach the die's edge. Core width w and height h solve w * h = core_area with
# w + 2m = ratio * (h + 2m).
# The M4 tracks, like the macro pins above their macro's origin, lie 12 nm above a multiple of
# 48 nm. The core's edges lie on multiples of 2.16 um, the least length of whole rows (0.27 um)
# and whole M4 pitches, so that the macro rows along them stand flush and on the tracks: the
# margin is rounded up to 2.16 um, and the core height to 8 rows.
set row_block [expr {8 * $row_height}]
set m [expr {ceil($core_margin / $row_block - 1e-9) * $row_block}]
set a $aspect_ratio
set core_height [expr {((1 - $a) * $m + sqrt(pow((1 - $a) * $m, 2) + $a * $core_area)) / $a}]
set core_height [expr {round($core_height / $row_block) * $row_block}]
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {round($a * $die_height / $site_width) * $site_width}]
puts [format "outline at %.0f%%: cells with scan %.0f um2, macros %.0f um2, die %.3f x %.3f um" \
    [expr {100 * $utilisation}] $cell_area $macro_area $die_width $die_height]

# The frozen outline replaces it
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
puts [format "frozen outline: die %.3f x %.3f um, core %.3f x %.3f um, starting utilisation %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site $site
source $platform/openRoad/make_tracks.tcl
set_wires

# Core edges
set west $m
set south $m
set east [expr {$die_width - $m}]
set north [expr {$die_height - $m}]

# MACRO CHANNELS
# A pin channel holds about five hold buffers for each input pin of the macros beside it, at half density.
set buffer_master [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
proc channel_width {master_name} {
    global buffer_area hold_buffers_per_pin channel_density least_channel
    set master [[ord::get_db] findMaster $master_name]
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set needed [expr {$inputs * $hold_buffers_per_pin * $buffer_area / ($height * $channel_density)}]
    expr {max($needed, $least_channel)}
}

# Places macros in mirrored pairs from the west edge: the first of a pair turns its pins east,
# the second keeps them west, so both face the channel between them. Returns the row's east end.
proc place_pair_row {instances y} {
    global macro_keepout west
    set x $west
    foreach {first second} $instances {
        set macro_width [master_um $first Width]
        set channel [expr {2 * [channel_width [[$first getMaster] getName]]}]
        place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY -exact
        set x [expr {$x + $macro_width + $channel}]
        place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0 -exact
        set x [expr {$x + $macro_width + 2 * $macro_keepout}]
    }
    expr {$x - 2 * $macro_keepout}
}

# WATCH WAYS AND CHANNEL STATE
# One row along the north edge and one along the south edge, both from the west edge.
set watch_ways [macros_of fakeram_256x128]
set watch_height [master_um [lindex $watch_ways 0] Height]
set watch_end [place_pair_row $watch_ways [expr {$north - $watch_height}]]

set channel_state [macros_of fakeram_256x64]
set state_height [master_um [lindex $channel_state 0] Height]
set state_end [place_pair_row $channel_state $south]
set rows_end [expr {max($watch_end, $state_end)}]

# RUNLIST
# East of the two rows and midway between them, with its pins west towards the scheduler.
set runlist [lindex [macros_of fakeram7_256x32] 0]
set runlist_x [expr {$rows_end + [channel_width fakeram7_256x32] + $macro_keepout}]
set runlist_y [expr {($south + $north - [master_um $runlist Height]) / 2}]
place_macro -macro_name [$runlist getName] -location [list $runlist_x $runlist_y] -orientation R0 -exact

# METHOD FIFOS
# Two rows of SLOTS/2 west of the dispatch logic, each macro with its pin channel on its west side.
set fifos [macros_of fakeregfile_128x64]
set fifo_width [master_um [lindex $fifos 0] Width]
set fifo_height [master_um [lindex $fifos 0] Height]
set fifo_channel [channel_width fakeregfile_128x64]
set per_row [expr {([llength $fifos] + 1) / 2}]
set field_width [expr {$per_row * ($fifo_channel + $fifo_width)}]
set field_x [expr {$west + $core_width * (1 - $feedthrough_share) - $field_width / 2}]
set middle [expr {($south + $north) / 2}]
set rows_y [list [expr {$middle + $macro_keepout}] [expr {$middle - $macro_keepout - $fifo_height}]]
# Each FIFO's west edge, where its pins lie, stands 3 nm east of an M5 track, so that no
# M5 track crosses the 24 nm pins. At 7 nm, 615 router violations were left at the pins.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
proc clear_of_m5 {x} {
    global dbu m5_origin m5_step
    set x_dbu [expr {round($x * $dbu)}]
    set off [expr {($x_dbu - $m5_origin - 3 * $dbu / 1000) % $m5_step}]
    expr {($x_dbu + ($m5_step - $off) % $m5_step) / double($dbu)}
}
set index 0
foreach fifo $fifos {
    set column [expr {$index % $per_row}]
    set y [lindex $rows_y [expr {$index / $per_row}]]
    set x [clear_of_m5 [expr {$field_x + $column * ($fifo_channel + $fifo_width) + $fifo_channel}]]
    place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation R0 -exact
    incr index
}

# MACROS ON THE M4 TRACKS
# The macro pins are 24 nm squares on M4, and the router reaches them only on an M4 track.
# Each macro moves in y, towards the middle of the die, until its first M4 signal pin is
# centred on a track; all its pins then are, since they lie on the macro's 48 nm grid.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set middle_dbu [expr {round(($south + $north) / 2 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set box [$iterm getBBox]
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
            if {$pin_y ne ""} break
        }
        if {$pin_y ne ""} break
    }
    if {$pin_y eq ""} {
        error "[$inst getName] has no signal pin on M4"
    }
    set off [expr {($pin_y - $m4_origin) % $m4_step}]
    if {$off == 0} continue
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] / 2 > $middle_dbu} {
        set shift [expr {-$off}]
    } else {
        set shift [expr {$m4_step - $off}]
    }
    # place_macro locks the macro; it moves, then locks again.
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    puts [format "%s: y moved %d nm onto the M4 tracks" [$inst getName] \
        [expr {round($shift * 1000.0 / $dbu)}]]
}

# KEEP-OUTS
# A hard keep-out of $macro_keepout around every macro; the pin channel is held at
# $channel_density during placement so that the hold buffers find room later.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set k $macro_keepout
    create_blockage -region [list [expr {max($west, $x1 - $k)}] [expr {max($south, $y1 - $k)}] \
        [expr {min($east, $x2 + $k)}] [expr {min($north, $y2 + $k)}]] -inst [$inst getName]
    set channel [channel_width [[$inst getMaster] getName]]
    if {[$inst getOrient] eq "MY"} {
        set channel_box [list [expr {$x2 + $k}] $y1 [expr {min($east, $x2 + $channel)}] $y2]
    } else {
        set channel_box [list [expr {max($west, $x1 - $channel)}] $y1 [expr {$x1 - $k}] $y2]
    }
    create_blockage -region $channel_box -max_density [expr {round(100 * $channel_density)}]
}

# FEEDTHROUGH PINS
# ft_in[i] lies straight above ft_out[i] on one track, in order from the west, over the east
# third. The wires run on M7 between the stations, so the pins take every
# $feedthrough_pin_tracks-th M7 track that is clear of the M7 straps of the power grid.
set bits [llength [get_ports {ft_in[*]}]]
set span_start [expr {$west + $core_width * (1 - $feedthrough_share)}]
set span [expr {$east - $span_start}]
set layer [[ord::get_db_tech] findLayer $feedthrough_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track [expr {$track_step / double($dbu)}]
set clearance [expr {[$layer getWidth] / 2.0 / $dbu + [$layer getSpacing] / double($dbu)}]

# A track is clear when a wire on it keeps its spacing from both straps of every pair.
proc clear_of_straps {x} {
    global west strap_offset strap_width strap_spacing strap_pitch clearance
    set start [expr {$west + $strap_offset - $strap_width / 2}]
    set end [expr {$start + 2 * $strap_width + $strap_spacing}]
    set phase [expr {fmod($x - $start + $clearance, $strap_pitch)}]
    expr {$phase >= $end - $start + 2 * $clearance}
}
set pin_xs {}
set x [expr {$track_origin + ceil(($span_start - $track_origin) / $track) * $track}]
set free 0
while {$x < $east && [llength $pin_xs] < $bits} {
    if {[clear_of_straps $x]} {
        if {$free % $feedthrough_pin_tracks == 0} {
            lappend pin_xs $x
        }
        incr free
    } else {
        set free 0
    }
    set x [expr {$x + $track}]
}
if {[llength $pin_xs] < $bits} {
    error "the east [format %.2f $span] um hold [llength $pin_xs] clear $feedthrough_pin_layer tracks for $bits feedthrough bits"
}
# The group is centred in the span by whole strap periods, so the gaps keep their phase.
set spare [expr {$east - [lindex $pin_xs end] - ([lindex $pin_xs 0] - $span_start)}]
set shift [expr {floor($spare / 2 / $strap_pitch) * $strap_pitch}]
set order_file [open $::env(PIN_ORDER) w]
puts $order_file "# bit x_um north_port south_port layer"
for {set bit 0} {$bit < $bits} {incr bit} {
    set x [expr {[lindex $pin_xs $bit] + $shift}]
    place_pin -pin_name "ft_in\[$bit\]" -layer $feedthrough_pin_layer -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name "ft_out\[$bit\]" -layer $feedthrough_pin_layer -location [list $x 0] -force_to_die_boundary
    puts $order_file [format "%d %.3f ft_in\[%d\] ft_out\[%d\] %s" $bit $x $bit $bit $feedthrough_pin_layer]
}
close $order_file
puts [format "feedthrough pins: %d bits on %s from x %.3f to %.3f um" $bits $feedthrough_pin_layer \
    [expr {[lindex $pin_xs 0] + $shift}] [expr {[lindex $pin_xs end] + $shift}]]

# OTHER PINS
set west_low [expr {$south + $state_height + $macro_keepout}]
set west_high [expr {$north - $watch_height - $macro_keepout}]
set west_middle [expr {($west_low + $west_high) / 2}]
set west_half [expr {min($west_pin_height, $west_high - $west_low) / 2}]
set west_region "left:[expr {$west_middle - $west_half}]-[expr {$west_middle + $west_half}]"

# Each pin stands where release 1.0's pin placer put it, so that the block's boundary stays that
# of release 1.x. The pin placer took the regions below; flow/pin_plan.txt keeps its result.
#   west: clk regclk rst_n hub_* db_* reg_*, over $west_region
#   north: rel_*, from x = watch_end + 1 to min(span_start - 1, watch_end + span / 2)
#   east: disp_*, $east_pin_height um about the middle
#   south: scan_*, from x = state_end + 1 to span_start - 1
# The shapes are drawn by odb, since place_pin rounds a pin's length to the layer's grid.
set dbu [$block getDbUnitsPerMicron]
set plan [open $pin_plan]
set placed 0
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin plan $pin_plan names $name, which is no port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $plan
set unplaced [expr {[llength [get_ports *]] - $placed - 2 * $bits}]
if {$unplaced != 0} {
    error "pin plan $pin_plan places $placed pins; $unplaced ports have no place"
}
puts "pins from $pin_plan: $placed"

# FEEDTHROUGH STATIONS
# Station 1 in a band under the north pins, station 2 in a band above the south pins.
# The bands are fences: their flops stay inside and other cells stay out. A band holds
# one scan flop a bit at $feedthrough_density.
proc station_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc fence {name cells box {type EXCLUSIVE}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}
set scan_flop [[ord::get_db] findMaster [lindex $scan_twins 1]]
set flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set band_rows [expr {int(ceil($bits * $flop_area / ($span * $feedthrough_density) / $row_height))}]
set band [expr {$band_rows * $row_height}]
set station_1 [station_cells u_ft.stage1*]
set station_2 [station_cells u_ft.stage2*]
if {[llength $station_1] != $bits || [llength $station_2] != $bits} {
    error "feedthrough stations have [llength $station_1] and [llength $station_2] flops, not $bits each"
}
fence station_1 $station_1 [list $span_start [expr {$north - $band}] $east $north]
fence station_2 $station_2 [list $span_start $south $east [expr {$south + $band}]]

# PORT REGISTERS
# The first register of each budgeted input and the last register of each output stand in a
# region at their pins, so that no port path crosses the die. The registers are found by
# walking from the ports to the nearest register pins. A region is inclusive: its registers
# stay inside and other cells may share it. It runs along its pins' edge and is as deep as
# its registers need at $port_register_density.
proc port_registers {inputs outputs} {
    set cells {}
    if {$inputs ne ""} {
        foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells] {
            lappend cells $cell
        }
    }
    if {$outputs ne ""} {
        foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells] {
            lappend cells $cell
        }
    }
    set registers {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || ![get_property $cell is_sequential]} continue
        lappend registers $name
    }
    return [lsort -unique $registers]
}

proc pins_extent {patterns} {
    set xs {}
    set ys {}
    foreach port [get_ports $patterns] {
        lassign [pin_centre [[ord::get_db_block] findBTerm [get_full_name $port]]] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc registers_area {names} {
    global scan_twins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

proc port_region {name edge inputs outputs low high} {
    global west east north row_height port_register_density
    set registers [port_registers $inputs $outputs]
    set area [registers_area $registers]
    set depth [expr {$area / (($high - $low) * $port_register_density)}]
    set depth [expr {ceil($depth / $row_height) * $row_height}]
    switch $edge {
        north {set box [list $low [expr {$north - $depth}] $high $north]}
        west {set box [list $west $low [expr {$west + $depth}] $high]}
        east {set box [list [expr {$east - $depth}] $low $east $high]}
    }
    set block [ord::get_db_block]
    set instances {}
    foreach register $registers {
        lappend instances [$block findInst $register]
    }
    fence $name $instances $box INCLUSIVE
    puts [format "%s: %d registers, %.1f um2, region %s um, %.2f um deep" $name [llength $registers] $area \
        [join [lmap value $box {format %.2f $value}] " "] $depth]
}

# The west region spans the whole gap between the macro rows; the others span their pins.
set release_pins [pins_extent {rel_*}]
set dispatch_pins [pins_extent {disp_*}]
port_region release_port north {rel_*} {} \
    [expr {max([lindex $release_pins 0] - $port_region_margin, $watch_end + 2 * $macro_keepout)}] \
    [expr {min([lindex $release_pins 2] + $port_region_margin, $span_start)}]
port_region west_ports west {hub_req_ready hub_rsp_* db_valid db_chid* db_put* reg_req reg_wr reg_addr* reg_wdata*} \
    {hub_req_valid hub_req_addr* hub_req_tag* db_ready reg_ack reg_rdata* reg_err} $west_low $west_high
port_region dispatch_port east {disp_ready} {disp_valid disp_data*} \
    [expr {[lindex $dispatch_pins 1] - $port_region_margin}] [expr {[lindex $dispatch_pins 3] + $port_region_margin}]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
