# A placed or routed top without its supply wires, as the grid script's input, so that grids can be compared on
# one placement.
read_db $::env(STRIP_LAYOUT)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
write_db $::env(STRIP_OUT)
