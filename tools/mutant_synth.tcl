lassign $argv top out threads
set sources [lrange $argv 3 end]

set_thread_count $threads

foreach lib [split $env(MUTANT_PROOF_LIBS)] {
    read_liberty $lib
}

# registers as written, so that the checker pairs them with the reference
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "rast_proof_top"} {
    read_rtl -blackbox rast_tile_box
}
read_rtl -top $top {*}$sources

synthesize -stages $out/stages
write_netlist $out/candidate.v
