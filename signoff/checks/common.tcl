set platform $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set passed 0
set failed 0

proc judge {ok text} {
    if {$ok} {
        puts "pass: $text"
        incr ::passed
    } else {
        puts "FAIL: $text"
        incr ::failed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# a check that cannot read its inputs fails, and says why
proc attempt {text command} {
    if {[catch {uplevel 1 $command} error]} {
        judge 0 "$text: $error"
        finish
    }
}

proc require_files {args} {
    foreach path $args {
        if {![file readable $path]} {
            judge 0 "cannot read $path"
            finish
        }
    }
}

# cells of every threshold flavor, the super-low ones too, at each corner
proc read_libraries {corners} {
    global platform
    define_corners {*}$corners
    foreach corner $corners {
        set kit [string toupper $corner]
        foreach vt {RVT LVT SLVT} {
            foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                               OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                               SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
    }
}

proc read_cells {corners} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_libraries $corners
}

# The level's own netlist and parasitics, then its blocks as NAME=NETLIST=SPEF. Each instance of a block takes
# the block's parasitics under its own path, so the hierarchy is timed as one design. Returns those paths.
proc load_flat {top netlist spef blocks} {
    require_files $netlist $spef
    attempt "reading $netlist" {read_verilog $netlist}
    foreach block $blocks {
        lassign [split $block =] name block_netlist block_spef
        require_files $block_netlist $block_spef
        attempt "reading $block_netlist" {read_verilog $block_netlist}
    }
    attempt "linking $top" {link_design -hier $top}
    attempt "reading $spef" {read_spef $spef}
    set paths {}
    foreach block $blocks {
        lassign [split $block =] name block_netlist block_spef
        # The link gives every copy a module of its own (rast_tile_u_tile_r3_c3), so copies are found by prefix.
        set copies {}
        foreach module_instance [[ord::get_db_block] getModInsts] {
            if {[regexp "^${name}(_.*)?\$" [[$module_instance getMaster] getName]]} {
                lappend copies [$module_instance getHierarchicalName]
            }
        }
        if {[llength $copies] == 0} {
            judge 0 "no instance of $name in $top"
            finish
        }
        foreach copy $copies {
            attempt "reading $block_spef for $copy" {read_spef -path $copy $block_spef}
        }
        lappend paths {*}$copies
    }
    return $paths
}

# constraints of a routed design: port budgets count from the mean arrival of the built tree
proc read_routed_constraints {sdc} {
    require_files $sdc
    set ::clock_tree_built 1
    attempt "reading $sdc" {read_sdc $sdc}
    set_propagated_clock [all_clocks]
}

proc report_text {command} {
    utl::redirectStringBegin
    uplevel 1 $command
    return [utl::redirectStringEnd]
}

# drivers whose loads the parasitics miss; unloaded outputs, such as an adder's unused carry, need none
proc missing_parasitics {} {
    set text [report_text {report_parasitic_annotation -report_unannotated}]
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend missing $name
        }
    }
    return $missing
}

proc missing_text {missing} {
    if {[llength $missing] == 0} {
        return "parasitics on every loaded net"
    }
    return "[llength $missing] loaded nets without parasitics, such as [join [lrange $missing 0 3] {, }]"
}

# the load's window, as the testbench printed it
proc window {log} {
    require_files $log
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![regexp -line {^BENCH PASS$} $text]} {
        judge 0 "$log: the testbench run did not pass"
        return {}
    }
    if {![regexp -line {^FIGURE load_start_ns (\S+)} $text -> start] || ![regexp -line {^FIGURE load_end_ns (\S+)} $text -> end]} {
        judge 0 "$log: no load window"
        return {}
    }
    return [list $start $end]
}

# the dump's time step in nanoseconds
proc time_step {vcd} {
    set stream [open $vcd]
    set head [read $stream 4096]
    close $stream
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> count unit]} {
        judge 0 "$vcd: no timescale"
        return {}
    }
    expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}
}

proc total_watts {corner} {
    set text [report_text [list report_power -corner $corner -digits 4]]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        return {}
    }
    return $total
}

# share of the pins that have activity of their own, and the number of pins
proc annotated_share {} {
    set text [report_text report_activity_annotation]
    set annotated 0
    set unannotated 0
    foreach line [split $text \n] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            incr unannotated $count
        } elseif {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
            incr annotated $count
        }
    }
    set pins [expr {$annotated + $unannotated}]
    return [list [expr {$pins ? 100.0 * $annotated / $pins : 0}] $pins]
}
