# Synthesis at the SS corner for the flow. Inputs come from the environment (tools.mk).
set libraries $::env(LIB_DIR)
set threads $::env(FLOW_THREADS)

# LIBERTY
# Flops and the instantiated clock gate come from the sequential views; logic from RVT and SLVT.
# The first file sets the units (ps, fF); the macros' views come last.
read_liberty $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
    read_liberty $libraries/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and only DFFHQN* swap to SDFH* after the floorplan.
# The RVT sequential view serves only the clock gate that the RTL instantiates.
# DFFASRHQN stays free for the reset synchronisers, which assert asynchronously.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* DFF*_R ICG*_L}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
# The kit's FF view of the RVT XOR2 and XNOR2 cells has arcs that its SS view lacks, so the
# layout stages, which time both corners in one session, cannot take them.
set_dont_use {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}

# DESIGN
# Defines as NAME=VALUE words from a derivative's design file; release 1.x has none.
set defines {}
foreach define $::env(DESIGN_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $::env(DESIGN_TOP) {*}$defines {*}$::env(DESIGN_FILES)
# Units keep their borders, so that cells carry their unit's path and can be counted by unit.
set_keep_hierarchy -in_place $::env(UNIT_MODULES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The stages guide the equivalence check of the placed netlist; the netlist stays the same.
set stages [file rootname $::env(SYNTH_NETLIST)]_stages
file delete -force $stages
synthesize -stages $stages
report_results
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_cell_usage -flat > $::env(SYNTH_CELLS)
