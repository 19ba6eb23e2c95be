`timescale 1ns / 1ps

module rast_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_row,
  input  logic [1:0]   tile_col,
  input  logic         win_active,
  input  logic         hold,
  input  logic [41:0]  win_e0,
  input  logic [41:0]  win_e1,
  input  logic [41:0]  win_e2,
  input  logic [23:0]  win_ea0,
  input  logic [23:0]  win_ea1,
  input  logic [23:0]  win_ea2,
  input  logic [23:0]  win_eb0,
  input  logic [23:0]  win_eb1,
  input  logic [23:0]  win_eb2,
  input  logic [48:0]  win_depth,
  input  logic [31:0]  win_depth_dx,
  input  logic [31:0]  win_depth_dy,
  input  logic [48:0]  win_bary0,
  input  logic [48:0]  win_bary1,
  input  logic [31:0]  win_bary0_dx,
  input  logic [31:0]  win_bary0_dy,
  input  logic [31:0]  win_bary1_dx,
  input  logic [31:0]  win_bary1_dy,
  input  logic [7:0]   win_cols,
  input  logic [7:0]   win_rows,
  input  logic [23:0]  win_zmin,
  input  logic [23:0]  win_zmax,
  output logic         quad_early,
  output logic [231:0] quad_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  // operand isolation
  // The broadcast changes whenever another tile of the pair takes a window. Operands are forced to zero while
  // this tile takes none, so that its input registers and their fan-in see no toggles at partial load.
  logic [41:0] op_e0;
  logic [41:0] op_e1;
  logic [41:0] op_e2;
  logic [23:0] op_ea0;
  logic [23:0] op_ea1;
  logic [23:0] op_ea2;
  logic [23:0] op_eb0;
  logic [23:0] op_eb1;
  logic [23:0] op_eb2;
  logic [48:0] op_depth;
  logic [31:0] op_depth_dx;
  logic [31:0] op_depth_dy;
  logic [48:0] op_bary0;
  logic [48:0] op_bary1;
  logic [31:0] op_bary0_dx;
  logic [31:0] op_bary0_dy;
  logic [31:0] op_bary1_dx;
  logic [31:0] op_bary1_dy;
  logic [7:0] op_cols;
  logic [7:0] op_rows;
  logic [23:0] op_zmin;
  logic [23:0] op_zmax;

  assign op_e0 = win_e0 & {42{win_active}};
  assign op_e1 = win_e1 & {42{win_active}};
  assign op_e2 = win_e2 & {42{win_active}};
  assign op_ea0 = win_ea0 & {24{win_active}};
  assign op_ea1 = win_ea1 & {24{win_active}};
  assign op_ea2 = win_ea2 & {24{win_active}};
  assign op_eb0 = win_eb0 & {24{win_active}};
  assign op_eb1 = win_eb1 & {24{win_active}};
  assign op_eb2 = win_eb2 & {24{win_active}};
  assign op_depth = win_depth & {49{win_active}};
  assign op_depth_dx = win_depth_dx & {32{win_active}};
  assign op_depth_dy = win_depth_dy & {32{win_active}};
  assign op_bary0 = win_bary0 & {49{win_active}};
  assign op_bary1 = win_bary1 & {49{win_active}};
  assign op_bary0_dx = win_bary0_dx & {32{win_active}};
  assign op_bary0_dy = win_bary0_dy & {32{win_active}};
  assign op_bary1_dx = win_bary1_dx & {32{win_active}};
  assign op_bary1_dy = win_bary1_dy & {32{win_active}};
  assign op_cols = win_cols & {8{win_active}};
  assign op_rows = win_rows & {8{win_active}};
  assign op_zmin = win_zmin & {24{win_active}};
  assign op_zmax = win_zmax & {24{win_active}};

  // reset, valid flags and clock gates

  logic rst_q;
  logic s1_valid;
  logic s2_valid;
  logic any_busy;
  logic en_root;
  logic en_s1;
  logic en_s2;
  logic en_s3;
  logic en_s4;
  logic en_copy;
  logic clk_root;
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_copy;
  logic covered;

  // straps registered once, so the quad offset logic starts at a flop and not at a port
  logic [1:0] strap_row;
  logic [1:0] strap_col;

  always_ff @(posedge clk) begin
    strap_row <= tile_row;
    strap_col <= tile_col;
  end

  // rst_n is already synchronous; one register inside the tile
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // hold reaches every gate enable through one gate
  assign any_busy = win_active | s1_valid | s2_valid | quad_early | ~rst_q;
  assign en_root = any_busy & ~hold;
  assign en_s1 = win_active & ~hold;
  assign en_s2 = s1_valid & ~hold;
  assign en_s3 = s2_valid & ~hold;
  assign en_s4 = quad_early & ~hold;
  assign en_copy = s1_valid & win_active & ~hold;

  clock_gate u_cg_root (
    .clk         (clk),
    .enable      (en_root),
    .test_enable (test_mode),
    .gated_clk   (clk_root)
  );

  clock_gate u_cg_s1 (
    .clk         (clk_root),
    .enable      (en_s1),
    .test_enable (test_mode),
    .gated_clk   (clk_s1)
  );

  clock_gate u_cg_s2 (
    .clk         (clk_root),
    .enable      (en_s2),
    .test_enable (test_mode),
    .gated_clk   (clk_s2)
  );

  clock_gate u_cg_s3 (
    .clk         (clk_root),
    .enable      (en_s3),
    .test_enable (test_mode),
    .gated_clk   (clk_s3)
  );

  clock_gate u_cg_s4 (
    .clk         (clk_root),
    .enable      (en_s4),
    .test_enable (test_mode),
    .gated_clk   (clk_s4)
  );

  clock_gate u_cg_copy (
    .clk         (clk_root),
    .enable      (en_copy),
    .test_enable (test_mode),
    .gated_clk   (clk_copy)
  );

  // the root clock runs in every cycle without hold in which a flag can change
  always_ff @(posedge clk_root) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      quad_early <= 1'b0;
    end else begin
      s1_valid <= win_active;
      s2_valid <= s1_valid;
      quad_early <= s2_valid & covered;
    end
  end

  // stage 3 reads the primitive's fields from stage 1, or from the copies when the next window has overwritten them
  logic overtaken;

  always_ff @(posedge clk_s2) begin
    overtaken <= win_active;
  end

  // edges

  logic [2:0][3:0] max_ok;
  logic [2:0][3:0] min_ok;

  rast_tile_edge u_edge0 (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_e     (op_e0),
    .win_ea    (op_ea0),
    .win_eb    (op_eb0),
    .max_ok    (max_ok[0]),
    .min_ok    (min_ok[0])
  );

  rast_tile_edge u_edge1 (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_e     (op_e1),
    .win_ea    (op_ea1),
    .win_eb    (op_eb1),
    .max_ok    (max_ok[1]),
    .min_ok    (min_ok[1])
  );

  rast_tile_edge u_edge2 (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_e     (op_e2),
    .win_ea    (op_ea2),
    .win_eb    (op_eb2),
    .max_ok    (max_ok[2]),
    .min_ok    (min_ok[2])
  );

  // bounding box: columns 2 tile_col + i and rows 2 tile_row + j

  logic [1:0] cols_s1;
  logic [1:0] rows_s1;
  logic [3:0] in_box_d;
  logic [3:0] in_box_s2;

  always_ff @(posedge clk_s1) begin
    cols_s1 <= op_cols[{strap_col, 1'b0} +: 2];
    rows_s1 <= op_rows[{strap_row, 1'b0} +: 2];
  end

  assign in_box_d[0] = cols_s1[0] & rows_s1[0];
  assign in_box_d[1] = cols_s1[1] & rows_s1[0];
  assign in_box_d[2] = cols_s1[0] & rows_s1[1];
  assign in_box_d[3] = cols_s1[1] & rows_s1[1];

  always_ff @(posedge clk_s2) begin
    in_box_s2 <= in_box_d;
  end

  // stage 3: coverage

  logic [3:0] outer_d;
  logic [3:0] inner_d;
  logic [3:0] outer_s3;
  logic [3:0] inner_s3;

  assign outer_d = in_box_s2 & max_ok[0] & max_ok[1] & max_ok[2];
  assign inner_d = outer_d & min_ok[0] & min_ok[1] & min_ok[2];
  assign covered = |outer_d;

  always_ff @(posedge clk_s3) begin
    outer_s3 <= outer_d;
    inner_s3 <= inner_d;
  end

  // planes

  logic [3:0][23:0] depth_t;
  logic [3:0]       depth_inc;
  logic [3:0]       depth_neg;
  logic [3:0]       depth_big;
  logic [3:0][14:0] bary0_t;
  logic [3:0]       bary0_inc;
  logic [3:0]       bary0_neg;
  logic [3:0]       bary0_big;
  logic [3:0][14:0] bary1_t;
  logic [3:0]       bary1_inc;
  logic [3:0]       bary1_neg;
  logic [3:0]       bary1_big;

  // depth in units 2^-12, rounded to an integer, clamped in 24 bits
  rast_tile_plane #(
    .DROP (12),
    .KEEP (24)
  ) u_depth (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_s3    (clk_s3),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_base  (op_depth),
    .win_dx    (op_depth_dx),
    .win_dy    (op_depth_dy),
    .pix_t     (depth_t),
    .pix_inc   (depth_inc),
    .pix_neg   (depth_neg),
    .pix_big   (depth_big)
  );

  // barycentrics in units 2^-28, rounded to units 2^-15, clamped to 0x8000
  rast_tile_plane #(
    .DROP (13),
    .KEEP (15)
  ) u_bary0 (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_s3    (clk_s3),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_base  (op_bary0),
    .win_dx    (op_bary0_dx),
    .win_dy    (op_bary0_dy),
    .pix_t     (bary0_t),
    .pix_inc   (bary0_inc),
    .pix_neg   (bary0_neg),
    .pix_big   (bary0_big)
  );

  rast_tile_plane #(
    .DROP (13),
    .KEEP (15)
  ) u_bary1 (
    .clk_s1    (clk_s1),
    .clk_s2    (clk_s2),
    .clk_s3    (clk_s3),
    .clk_copy  (clk_copy),
    .overtaken (overtaken),
    .tile_col  (strap_col),
    .tile_row  (strap_row),
    .win_base  (op_bary1),
    .win_dx    (op_bary1_dx),
    .win_dy    (op_bary1_dy),
    .pix_t     (bary1_t),
    .pix_inc   (bary1_inc),
    .pix_neg   (bary1_neg),
    .pix_big   (bary1_big)
  );

  // depth clamp range, carried with the window
  logic [23:0] zmin_s1;
  logic [23:0] zmax_s1;
  logic [23:0] zmin_copy;
  logic [23:0] zmax_copy;
  logic [23:0] zmin_s3;
  logic [23:0] zmax_s3;

  always_ff @(posedge clk_s1) begin
    zmin_s1 <= op_zmin;
    zmax_s1 <= op_zmax;
  end

  always_ff @(posedge clk_copy) begin
    zmin_copy <= zmin_s1;
    zmax_copy <= zmax_s1;
  end

  always_ff @(posedge clk_s3) begin
    zmin_s3 <= overtaken ? zmin_copy : zmin_s1;
    zmax_s3 <= overtaken ? zmax_copy : zmax_s1;
  end

  // stage 4: rounding, clamping and the quad record

  logic [231:0] record_d;

  for (genvar k = 0; k < 4; k++) begin : g_pix
    logic [23:0] depth;
    logic [15:0] bary0;
    logic [15:0] bary1;

    rast_tile_round_depth u_round_depth (
      .t     (depth_t[k]),
      .inc   (depth_inc[k]),
      .neg   (depth_neg[k]),
      .big   (depth_big[k]),
      .zmin  (zmin_s3),
      .zmax  (zmax_s3),
      .depth (depth)
    );

    rast_tile_round_bary u_round_bary0 (
      .t    (bary0_t[k]),
      .inc  (bary0_inc[k]),
      .neg  (bary0_neg[k]),
      .big  (bary0_big[k]),
      .bary (bary0)
    );

    rast_tile_round_bary u_round_bary1 (
      .t    (bary1_t[k]),
      .inc  (bary1_inc[k]),
      .neg  (bary1_neg[k]),
      .big  (bary1_big[k]),
      .bary (bary1)
    );

    assign record_d[58*k+57:58*k] = {inner_s3[k], outer_s3[k], bary1, bary0, depth};
  end

  always_ff @(posedge clk_s4) begin
    quad_data <= record_d;
  end

endmodule
