# Fences for the cells that a repair creates
#
# The channels between the tiles hold repeaters, clock buffers and ties only. Their soft blockages keep global
# placement out, but not the repairs or the legalizer. A repair puts each new cell by its pins and gives it the
# fence of the band it lands in, or none outside the bands; the legalizer then keeps a cell of no fence out of every
# fence. A cone that the placement's setup repair rebuilt, whose inputs came from repeaters in the centre channel and
# whose loads stood in the south band, so landed at the channel's foot and stayed there: remap17346 (XOR2x2) and
# remap17251 (INVx1) at (153.3, 54.8) um, with no fence, while the band beside it was 40% filled (run r120; the
# 334 other rebuilt cells of that repair stood in a band and had its fence).
#
# fence_logic_cells gives every placed cell that is not a buffer, tie, tap, fill or block, and that has no fence,
# the fence of the band that most of the cells on its nets belong to, or of the nearest band if none of them has
# one. The legalizer that follows moves it into that band. Every stage that repairs calls it before legalizing,
# and check_fences ends a stage with an error if any such cell is left outside the fences.

proc fence_is_free {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        return 1
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        return 0
    }
    return [get_property $cell is_buffer]
}

proc fence_nearest {block inst} {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
            set distance [expr {$dx + $dy}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
        }
    }
    return $best
}

proc fence_logic_cells {stage} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [fence_is_free $inst]} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {[$other getInst] ne $inst && $group ne "NULL"} {
                    dict incr votes [$group getName]
                }
            }
        }
        if {[dict size $votes] > 0} {
            set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set fence [$block findGroup $name]
        } else {
            set fence [fence_nearest $block $inst]
        }
        if {$fence eq "NULL"} {
            error "fences: $stage: no fence for [$inst getName]"
        }
        $fence addInst $inst
        puts [format "fences: %s: %s (%s) at (%.3f, %.3f) um joins %s" $stage [$inst getName] \
            [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] {expr {$v / double([$block getDbUnitsPerMicron])}}] \
            [$fence getName]]
        incr joined
    }
    return $joined
}

proc check_fences {stage} {
    set block [ord::get_db_block]
    set outside {}
    foreach inst [$block getInsts] {
        if {[fence_is_free $inst]} {
            continue
        }
        set group [$inst getGroup]
        set inside 0
        if {$group ne "NULL"} {
            set box [$inst getBBox]
            foreach region_box [[$group getRegion] getBoundaries] {
                if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                    [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            lappend outside "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $outside] > 0} {
        error "fences: $stage: [llength $outside] cells other than buffers, ties and fill stand outside the fences,\
            such as [join [lrange $outside 0 4] {, }]"
    }
    puts "fences: $stage: every cell other than buffers, ties and fill stands in its band's fence"
}
