source [file dirname [info script]]/common.tcl

set corner $::env(CHECK_CORNER)
read_cells $corner

# blocks by their abstract, as the sign-off command reads them
foreach block $::env(CHECK_BLOCK_VIEWS) {
    lassign [split $block =] name lef liberty
    require_files $lef $liberty
    attempt "reading $lef" {read_lef $lef}
    attempt "reading $liberty" {read_liberty -corner $corner $liberty}
}
require_files $::env(CHECK_NETLIST) $::env(CHECK_SPEF)
attempt "reading $::env(CHECK_NETLIST)" {read_verilog $::env(CHECK_NETLIST)}
attempt "linking $::env(CHECK_TOP)" {link_design $::env(CHECK_TOP)}

# The port budgets count from the mean clock arrival at the registers, so the wires are read before the SDC. Read
# after it, at_mean_arrival picks its reference pin on unloaded nets.
attempt "reading $::env(CHECK_SPEF)" {read_spef $::env(CHECK_SPEF)}
read_routed_constraints $::env(CHECK_SDC)

foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    judge [expr {$mean > 0}] [format "%s mean arrival at %s: %.1f ps over the level's own registers" \
        $name [string toupper $corner] $mean]
}
attempt "writing $::env(CHECK_WRITTEN_SDC)" {write_sdc -digits 6 $::env(CHECK_WRITTEN_SDC)}
finish
