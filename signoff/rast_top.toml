include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"

[files]
synth = "build/rast_top/1_synth.v"
def = "build/rast_top/8_ports.def"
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
from = ["u_apb.request", "u_regs.acknowledge", "north_reset_n", "u_apb_reset_sync.*"]
gated_by = ["u_apb_reset_sync.second_stage", "north_reset_n"]
reason = "the APB request and the core acknowledge of the four-phase handshake, and each domain's reset seen by the other (the core's from its north band reset register), pass two-flop synchronizers; the synchronizers of the handshake are cleared by their own domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
reason = "the APB side holds the request's address, data and direction from before it raises the request until the acknowledge falls; the core registers take them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "the core holds the response while it raises the acknowledge until the request falls; the APB side takes it only once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, "rast_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different tiles and clock branches, transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
    "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
    "apb_pwdata[31]"]
reason = "the interface ignores address bits 1:0 (word registers), write data above bit 3 (no register has a writable field there) and PENABLE (an access starts at PSEL and ends with PREADY)"

[[extra_bench]]
top = "rast_schedule_tb"
files = ["tb/rast_model_pkg.sv", "tb/rast_stimulus_pkg.sv", "tb/rast_shader.sv", "tb/rast_schedule_tb.sv"]
plusargs = ["+stream=p1", "+stream=p2", "+stream=edges", "+stream=random +seed=1"]
timescale = "1ns/1ps"

# the sliver drops more than the row on this grid: 1.849% against 1.807% at the worst pin (runs r132 and r129)
[power]
workload = "test=peak,shape=sliver"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
