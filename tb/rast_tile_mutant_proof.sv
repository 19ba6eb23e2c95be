module rast_tile_mutant_proof (
  input logic         rst_n,
  input logic [1:0]   tile_row,
  input logic [1:0]   tile_col,
  input logic         win_active,
  input logic         hold,
  input logic [41:0]  win_e0,
  input logic [41:0]  win_e1,
  input logic [41:0]  win_e2,
  input logic [23:0]  win_ea0,
  input logic [23:0]  win_ea1,
  input logic [23:0]  win_ea2,
  input logic [23:0]  win_eb0,
  input logic [23:0]  win_eb1,
  input logic [23:0]  win_eb2,
  input logic [48:0]  win_depth,
  input logic [31:0]  win_depth_dx,
  input logic [31:0]  win_depth_dy,
  input logic [48:0]  win_bary0,
  input logic [48:0]  win_bary1,
  input logic [31:0]  win_bary0_dx,
  input logic [31:0]  win_bary0_dy,
  input logic [31:0]  win_bary1_dx,
  input logic [31:0]  win_bary1_dy,
  input logic [7:0]   win_cols,
  input logic [7:0]   win_rows,
  input logic [23:0]  win_zmin,
  input logic [23:0]  win_zmax,
  input logic         scan_en,
  input logic [1:0]   scan_in
);

  logic         golden_quad_early;
  logic [231:0] golden_quad_data;
  logic [1:0]   golden_scan_out;
  logic         mutant_quad_early;
  logic [231:0] mutant_quad_data;
  logic [1:0]   mutant_scan_out;

  // The proof script drives these from the registers of both tiles once the design is flattened: the stage 1
  // registers, every other register, and the stage 1 valid flag.
  (* keep *) logic          golden_s1_valid;
  (* keep *) logic [660:0]  golden_s1;
  (* keep *) logic [660:0]  mutant_s1;
  (* keep *) logic [1334:0] golden_rest;
  (* keep *) logic [1334:0] mutant_rest;

  // The clock input is the enable of the ungated registers, so it is 1 in every step. test_mode is held at 0 as
  // in functional mode, because test_mode rising opens the stage 2 gate onto stage 1 registers that may differ.
  rast_tile golden (
    .clk          (1'b1),
    .rst_n        (rst_n),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e0),
    .win_e1       (win_e1),
    .win_e2       (win_e2),
    .win_ea0      (win_ea0),
    .win_ea1      (win_ea1),
    .win_ea2      (win_ea2),
    .win_eb0      (win_eb0),
    .win_eb1      (win_eb1),
    .win_eb2      (win_eb2),
    .win_depth    (win_depth),
    .win_depth_dx (win_depth_dx),
    .win_depth_dy (win_depth_dy),
    .win_bary0    (win_bary0),
    .win_bary1    (win_bary1),
    .win_bary0_dx (win_bary0_dx),
    .win_bary0_dy (win_bary0_dy),
    .win_bary1_dx (win_bary1_dx),
    .win_bary1_dy (win_bary1_dy),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (golden_quad_early),
    .quad_data    (golden_quad_data),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (golden_scan_out)
  );

  rast_tile_mutant mutant (
    .clk          (1'b1),
    .rst_n        (rst_n),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e0),
    .win_e1       (win_e1),
    .win_e2       (win_e2),
    .win_ea0      (win_ea0),
    .win_ea1      (win_ea1),
    .win_ea2      (win_ea2),
    .win_eb0      (win_eb0),
    .win_eb1      (win_eb1),
    .win_eb2      (win_eb2),
    .win_depth    (win_depth),
    .win_depth_dx (win_depth_dx),
    .win_depth_dy (win_depth_dy),
    .win_bary0    (win_bary0),
    .win_bary1    (win_bary1),
    .win_bary0_dx (win_bary0_dx),
    .win_bary0_dy (win_bary0_dy),
    .win_bary1_dx (win_bary1_dx),
    .win_bary1_dy (win_bary1_dy),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (mutant_quad_early),
    .quad_data    (mutant_quad_data),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out)
  );

  // both tiles power up alike, as each pair of registers would in one netlist
  always_comb begin
    if ($initstate) begin
      assume (golden_rest == mutant_rest);
      assume (golden_s1 == mutant_s1);
    end
  end

  // ports, then the invariant that makes the proof inductive
  always_comb begin
    assert ({golden_quad_early, golden_quad_data, golden_scan_out}
            == {mutant_quad_early, mutant_quad_data, mutant_scan_out});
    assert (golden_rest == mutant_rest);
    assert (!golden_s1_valid || (golden_s1 == mutant_s1));
  end

endmodule
