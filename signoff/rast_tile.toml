include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

[files]
synth = "build/rast_tile/1_synth.v"
def = "build/rast_tile/5_2_route.def"
gds = "build/rast_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile_shift.sdc"]

# tile port budgets, derived from the top's paths in the specification
[[timing.port]]
name = ["tile_row*", "tile_col*"]
modes = ["func"]
input_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.025, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hold"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["win_*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the tile alone against a full-width model of the release's stages, with operands at the narrow sums' limits,
# and tile resets in mid-traffic
[[extra_bench]]
top = "rast_tile_stage_tb"
files = ["tb/rast_tile_stage_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+resets +seed=4"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[power]
workload = "test=peak,shape=row"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
