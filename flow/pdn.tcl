source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows; straps on M5, M6 and M7; block supply pins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut pitch puts V6 cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The macros' supply pins run on M4 and block M1 to M4 only, so the core's M5 straps cross them.
define_pdn_grid -macro -default -name macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# FEEDTHROUGH PINS AGAINST THE STRAPS
# The floorplan put the feedthrough pins on tracks clear of the M7 straps; the stage stops if
# a strap came nearer than the layer's spacing.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m7} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set near 0
foreach bterm [$block getBTerms] {
    if {![string match ft_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    foreach strap $straps {
        lassign $strap x1 x2
        if {[$box xMax] + $spacing > $x1 && [$box xMin] - $spacing < $x2} {
            incr near
        }
    }
}
puts "M7 straps: [llength $straps]; feedthrough pins within spacing of one: $near"
if {$near > 0} {
    error "$near feedthrough pins lie within the M7 spacing of a strap"
}

# An unconnected supply stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS
source tools/check_hook.tcl
stage_checks power_grid

write_db $::env(OUTPUT_DB)
