# Reads the technology, the cells and the macros with the Liberty views of one corner: ss, tt or ff.
# The macros have one typical view, which serves every corner.
proc read_corner_views {corner} {
    global tech_lef cell_lefs macro_masters platform liberty_dir
    set kit [string toupper $corner]
    define_corners $corner
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_211120.lib.gz
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $liberty_dir/$macro.lib
    }
}
