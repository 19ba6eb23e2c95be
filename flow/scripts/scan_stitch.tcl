source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_1_place_first.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# the port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# scan flops by place
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict incr roots [clock_root [[$inst findITerm CLK] getNet]]
    }
}
if {[dict size $roots] != 1} {
    error "chains must keep to one clock domain, and the flops have several: $roots"
}

# chains take horizontal bands of equal flop count
# Each band is walked as a snake over an even number of stripes about two flop pitches high, so every chain starts
# and ends at the west edge, next to its scan pins.
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set stripe_height [expr {2.0 * sqrt(double([[$block getCoreArea] area]) / $count)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set bottom [lindex $members 0 2]
    set height [expr {max(1, [lindex $members end 2] - $bottom)}]
    set stripes [expr {max(2, 2 * round($height / (2 * $stripe_height)))}]
    set walk {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {min($stripes - 1, ($y - $bottom) * $stripes / $height)}]
        lappend walk [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]

    # scan_in, flop by flop
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach step $walk {
        set inst [lindex $step 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        }
        set previous [$output getNet]
    }

    # the last flop drives scan_out in place of the tie-off
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$driver findITerm Y] connect $port_net
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "chain $chain: [llength $walk] flops in $stripes stripes"
}

save_stage 3_2_scan_stitch
