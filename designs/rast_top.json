{
 "top": "rast_top",
 "files": [
  "rtl/tile/rast_tile.sv",
  "rtl/tile/rast_tile_edge.sv",
  "rtl/tile/rast_tile_plane.sv",
  "rtl/tile/rast_tile_round_bary.sv",
  "rtl/tile/rast_tile_round_depth.sv",
  "rtl/lib/clock_gate.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/top/rast_apb.sv",
  "rtl/top/rast_cull.sv",
  "rtl/top/rast_issue.sv",
  "rtl/top/rast_packer.sv",
  "rtl/top/rast_pair_packer.sv",
  "rtl/top/rast_column_window.sv",
  "rtl/top/rast_regs.sv",
  "rtl/top/rast_sideband.sv",
  "rtl/top/rast_skid.sv",
  "rtl/top/rast_top.sv",
  "rtl/top/rast_walker.sv"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "apb_pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rast_tb",
  "files": [
   "tb/rast_model_pkg.sv",
   "tb/rast_stimulus_pkg.sv",
   "tb/rast_shader.sv",
   "tb/rast_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=full",
   "+test=partial",
   "+test=idle",
   "+test=mixed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=edges",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=apb",
   "+test=peak +shape=sliver",
   "+test=peak +shape=row"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "rast_tile"
 ],
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rast_top_func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/specification.rst",
 "model": "model/rast_model.py",
 "platform": "asap7",
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}