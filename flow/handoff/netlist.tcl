read_db $::env(HANDOFF_LAYOUT)

# netlist with supply pins, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $::env(HANDOFF_VIEWS)/$::env(HANDOFF_DESIGN)_pg.v
