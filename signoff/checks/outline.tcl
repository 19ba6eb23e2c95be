source [file dirname [info script]]/common.tcl

set layout $::env(CHECK_LAYOUT)
require_files $layout
attempt "reading $layout" {read_db $layout}
read_libraries ss

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_aspect $::env(CHECK_MAX_ASPECT)

proc microns {value} {
    expr {double($value) / $::micron}
}

proc aspect {width height} {
    expr {max($width, $height) / min($width, $height)}
}

# die outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_aspect [aspect $die_width $die_height]
judge [expr {$die_aspect <= $max_aspect}] \
    [format "die %.2f x %.2f um, aspect %.3f, at most %s" $die_width $die_height $die_aspect $max_aspect]
puts [format "FIGURE die_aspect %.3f" $die_aspect]

# utilization: cells, taps and blocks over the core, no fill or decap
set core [$block getCoreArea]
set cell_area 0.0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        lappend tiles $inst
    }
    if {![string match *SPACER $type]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "FIGURE utilization_pct %.1f" $utilization]
if {$::env(CHECK_UTILIZATION) ne ""} {
    set target $::env(CHECK_UTILIZATION)
    set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
    judge [expr {abs($utilization - $target) <= $tolerance}] \
        [format "utilization %.1f%% within %s points of %s%%" $utilization $tolerance $target]
}

if {[llength $tiles] == 0} {
    finish
}

# block outlines
foreach master [lsort -unique [lmap inst $tiles {[$inst getMaster] getName}]] {
    set lib_master [[ord::get_db] findMaster $master]
    set width [microns [$lib_master getWidth]]
    set height [microns [$lib_master getHeight]]
    set copies [llength [lsearch -all [lmap inst $tiles {[$inst getMaster] getName}] $master]]
    judge [expr {[aspect $width $height] <= $max_aspect}] \
        [format "%d x %s, %.2f x %.2f um, aspect %.3f, at most %s" $copies $master $width $height [aspect $width $height] $max_aspect]
}

# channels: the gaps between neighbouring columns and rows of the array
set columns [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
judge [expr {[llength $columns] * [llength $rows] == [llength $tiles]}] \
    "[llength $tiles] blocks in [llength $rows] rows and [llength $columns] columns"
set max_channel $::env(CHECK_MAX_CHANNEL_UM)
set widest 0.0
foreach {axis starts} [list x $columns y $rows] {
    set ends [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] [expr {$axis eq "x" ? "xMax" : "yMax"}]}]]
    foreach start [lrange $starts 1 end] end [lrange $ends 0 end-1] {
        set gap [microns [expr {$start - $end}]]
        set widest [expr {max($widest, $gap)}]
        judge [expr {$gap >= 0 && $gap <= $max_channel}] \
            [format "channel along %s at %.2f um: %.2f um wide, at most %s" $axis [microns $end] $gap $max_channel]
    }
}
puts [format "FIGURE channel_width_um %.2f" $widest]

# channel contents: repeaters, clock buffers and tie cells, besides taps and fill
set array_x0 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
set array_y0 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] yMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
set array_y1 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]
set counts [dict create]
set others {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK" || $x < $array_x0 || $x > $array_x1 || $y < $array_y0 || $y > $array_y1} {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[string match *SPACER $type] || $type eq "CORE_WELLTAP"} {
        dict incr counts physical
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        dict incr counts tie
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        dict incr counts repeater
    } else {
        lappend others "[$inst getName] ([[$inst getMaster] getName])"
    }
}
set found [join [lmap kind {repeater tie physical} {format "%d %s" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] $kind}] ", "]
set text "channels hold $found cells, and [llength $others] others"
if {[llength $others] > 0} {
    append text ", such as [join [lrange $others 0 3] {, }]"
}
judge [expr {[llength $others] == 0}] $text
finish
