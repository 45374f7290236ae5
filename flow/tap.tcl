source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

# Rows stop $macro_keepout short of each macro, as the keep-outs do.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

write_db $::env(OUTPUT_DB)
