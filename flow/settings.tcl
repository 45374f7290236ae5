# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set liberty_dir $platform/lib/NLDM
set site asap7sc7p5t

# FLOORPLAN
set utilisation 0.52
set aspect_ratio 1.5
# The outline was fixed at the RTL freeze (commit ec98bc4) from 11,938 um2 of cells with their
# scan twins and 10,463 um2 of macros at $utilisation, and the locked limits hold the die to it.
# Later RTL changes fill the same core further.
set frozen_die {259.200 172.800}    ;# um, width and height
set frozen_cell_area 11938           ;# um2, cells with scan twins at the freeze
set hold_buffers_per_pin 5
set hold_buffer BUFx2_ASAP7_75t_R
set channel_density 0.5
set least_channel 6.0                ;# um, floor for pin escapes and tapped rows
set core_margin 0.54                 ;# um, keeps rails and lower straps off the die edge
set macro_keepout 1.0
set feedthrough_share 0.36           ;# the east third, widened to clear tracks for 576 bits
set feedthrough_pin_layer M7
set feedthrough_pin_tracks 2         ;# every second clear M7 track
set feedthrough_density 0.5
set west_pin_height 40.0             ;# um between the macro rows
set east_pin_height 40.0             ;# um, dispatch pins about the middle of the east edge
set port_register_density 0.5
set port_region_margin 2.0           ;# um beyond the outer pins
set pin_plan flow/pin_plan.txt       ;# release 1.0's pins, from release 1.2's hand-off LEF
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                  ;# um, under the kit's 30 um

# POWER GRID
set supply_pin_layer M7
# M7 straps in pairs, VDD then VSS; the feedthrough pins keep clear of them. Offset from
# the core's west edge to the first strap's centre.
set strap_width 0.544
set strap_spacing 0.128
set strap_pitch 8.64
set strap_offset 4.32

# SCAN
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.60
set place_seed 1
# The kit's FF view of the RVT XOR2 and XNOR2 cells has arcs that its SS view lacks, so the
# two corners of the later stages cannot time them together.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# REPORTS AND CHECKS
set report_path_count 20
set utilisation_ceiling 0.60
set slvt_share_limit 0.32

# Reads the views and the design; each stage starts so.
proc read_views {} {
    global tech_lef cell_lefs macro_masters platform liberty_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty $liberty_dir/$macro.lib
    }
}

# Wire values of the platform, and the layers that routing may use.
proc set_wires {} {
    global platform signal_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $signal_layers
}
