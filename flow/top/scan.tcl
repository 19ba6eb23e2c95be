set build $::env(TOP_BUILD)

read_db $build/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin
# The kit's scan flops have QN only, like DFFHQN, so D, CLK and QN keep their nets. SE goes to scan_en now and SI
# stays open until the chains are stitched by location. A new instance belongs to no band, so it is put back into
# the band of the flop that it replaces.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan flops: $swapped swapped, $plain plain flops left"
if {$plain > 0} {
    error "flops without a scan twin are left"
}

global_connect

write_db $build/4_scan.odb
