# Parasitics of the routed top for the flow's own timing
#
# The router's extraction gave long nets less wire delay than the sign-off's: on the path that missed the
# sign-off's setup by 3.0 ps (run r118, tile (0,3) quad_early to u_packer.hold_east), the same timer read +8.7 ps
# with the router's parasitics and -3.1 ps with the sign-off's, 18.1 ps of it in the launch path's wire delays
# (timer gap record, runs r123 and r124). Its extraction also leaves out the cut resistances that are set on the
# layers. The routed stages therefore write their DEF and extract it as the sign-off does, in a session of the
# extraction tool that TOP_EXTRACT names (flow/scripts/extract.tcl), and time on that file.
set ::extract_script [file normalize [file join [file dirname [info script]] .. scripts extract.tcl]]
proc extract_routed {def spef} {
    set script $::extract_script
    set log [file rootname $spef]_extract.log
    exec env EXTRACT_DEF=$def EXTRACT_LEFS=$::env(TILE_LEF) EXTRACT_SPEF=$spef \
        {*}$::env(TOP_EXTRACT) $script > $log 2>@1
    puts "parasitics: $spef (log $log)"
}
