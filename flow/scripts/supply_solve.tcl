read_db $::env(SOLVE_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(SOLVE_NET)

# sheet and cut resistances
# The technology view carries none, so they come from the platform's wire model, which gives kohm per um of a
# minimum-width wire and kohm per cut. M8 and M9 have no entry there and take M7's sheet value, V9 takes V8's.
set wire_model [open $::env(PLATFORM_DIR)/setRC.tcl]
set ohms {}
foreach line [split [read $wire_model] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance ([0-9.Ee+-]+)} $line -> layer kohms]} {
        dict set ohms $layer [expr {$kohms * 1000 * [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $line -> layer kohms]} {
        dict set ohms $layer [expr {$kohms * 1000}]
    }
}
close $wire_model
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    dict set ohms $layer [dict get $ohms $like]
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance powers
# The table is the sign-off's power/instances.tsv, whose last column is the total in W. Cells of another layout
# that the table does not name draw nothing, so the script reports the share of the table that it placed.
set table [open $::env(SOLVE_POWERS)]
gets $table
set placed 0.0
set missing 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {$watts == 0} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set missing [expr {$missing + $watts}]
        continue
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set placed [expr {$placed + $watts}]
}
close $table

# Each tile counts at the given power instead of the table's, because the drop item's table gives the tiles 0 W.
if {[info exists ::env(SOLVE_TILE_MW)] && $::env(SOLVE_TILE_MW) ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rast_tile"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SOLVE_TILE_MW) / 1000.0}]
            set placed [expr {$placed + $::env(SOLVE_TILE_MW) / 1000.0}]
        }
    }
}
puts [format "powers: %.2f mW placed, %.2f mW of cells not in this layout" [expr {$placed * 1000}] \
    [expr {$missing * 1000}]]

file mkdir $::env(SOLVE_OUT)
analyze_power_grid -net $net_name -voltage_file $::env(SOLVE_OUT)/$net_name.voltage.csv

# instance places for the current by region
if {$net_name eq "VDD"} {
    set places [open $::env(SOLVE_OUT)/places.tsv w]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        puts $places [format "%s\t%.3f\t%.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $places
}
