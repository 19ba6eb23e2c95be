include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"

[files]
synth = "build/rast_top/1_synth.v"
def = "build/rast_top/8_eco.def"
gds = "build/rast_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

[[macro]]
name = "rast_tile"
lef = "build/rast_tile/views/rast_tile.lef"
gds = "build/rast_tile/6_final.gds"
lib = { slow = "build/rast_tile/views/rast_tile_ss.lib", typical = "build/rast_tile/views/rast_tile_tt.lib", fast = "build/rast_tile/views/rast_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and each is sampled by a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_core_reset_sync.*", "u_apb_reset_sync.*"]
reason = "the APB request and the core acknowledge of the four-phase handshake, and each domain's reset seen by the other, pass two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different tiles and clock branches, transparent while the clock is low"

[power]
workload = "test=full"
