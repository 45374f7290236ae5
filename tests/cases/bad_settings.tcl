set utilisation 0.52
set aspect_ratio 1.5
set channel_density 0.5
set least_channel 6.0
set macro_keepout 1.0
set feedthrough_share 0.333
set signal_layers M2-M8
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_pin_layer M7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
