source flow/settings.tcl
read_views
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the design has no scan_en net"
}

# SWAP
# Each DFFHQN becomes its SDFH twin under the same name and group. SE reads scan_en.
# Until the chains are stitched, SI reads the flop's own QN, which keeps the net local
# and leaves the function alone while scan_en is 0.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
    dict for {term net} $nets {
        [$twin findITerm $term] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
puts "scan swap: $swapped flops"

# Flops that remain without a scan twin (the reset synchronisers' first stages among them).
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    }
}

global_connect
write_db $::env(OUTPUT_DB)
