module rast_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        window_valid,
  input  logic [41:0] edge_value [3],
  input  logic [23:0] edge_a [3],
  input  logic [23:0] edge_b [3],
  input  logic [48:0] depth,
  input  logic [31:0] depth_dx,
  input  logic [31:0] depth_dy,
  input  logic [48:0] bary [2],
  input  logic [31:0] bary_dx [2],
  input  logic [31:0] bary_dy [2],
  input  logic [23:0] zmin,
  input  logic [23:0] zmax,
  input  logic [11:0] tag,
  input  logic [11:0] window_x,
  input  logic [11:0] window_y,
  input  logic [7:0]  cols,
  input  logic [7:0]  rows,
  input  logic [15:0] active,
  output logic [41:0] column_edge_value [4][3],
  output logic [23:0] column_edge_a [4][3],
  output logic [23:0] column_edge_b [4][3],
  output logic [48:0] column_depth [4],
  output logic [31:0] column_depth_dx [4],
  output logic [31:0] column_depth_dy [4],
  output logic [48:0] column_bary [4][2],
  output logic [31:0] column_bary_dx [4][2],
  output logic [31:0] column_bary_dy [4][2],
  output logic [23:0] column_zmin [4],
  output logic [23:0] column_zmax [4],
  output logic [7:0]  column_cols [4],
  output logic [7:0]  column_rows [4],
  output logic [15:0] tile_active,
  output logic        issue_valid,
  output logic [11:0] issue_tag,
  output logic [11:0] issue_x,
  output logic [11:0] issue_y,
  output logic        window_issued
);

  // tiles of each column
  localparam logic [15:0] ColumnTiles = 16'h1111;

  logic sideband_clk;

  // operand copy per column
  for (genvar column = 0; column < 4; column++) begin : g_column
    rast_column_window u_window (
      .clk            (clk),
      .test_mode      (test_mode),
      .load           (!hold & |(active & (ColumnTiles << column))),
      .edge_value     (edge_value),
      .edge_a         (edge_a),
      .edge_b         (edge_b),
      .depth          (depth),
      .depth_dx       (depth_dx),
      .depth_dy       (depth_dy),
      .bary           (bary),
      .bary_dx        (bary_dx),
      .bary_dy        (bary_dy),
      .zmin           (zmin),
      .zmax           (zmax),
      .cols           (cols),
      .rows           (rows),
      .win_edge_value (column_edge_value[column]),
      .win_edge_a     (column_edge_a[column]),
      .win_edge_b     (column_edge_b[column]),
      .win_depth      (column_depth[column]),
      .win_depth_dx   (column_depth_dx[column]),
      .win_depth_dy   (column_depth_dy[column]),
      .win_bary       (column_bary[column]),
      .win_bary_dx    (column_bary_dx[column]),
      .win_bary_dy    (column_bary_dy[column]),
      .win_zmin       (column_zmin[column]),
      .win_zmax       (column_zmax[column]),
      .win_cols       (column_cols[column]),
      .win_rows       (column_rows[column])
    );
  end

  // written on every cycle without hold, so a bubble clears them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 16'h0000;
      issue_valid <= 1'b0;
      window_issued <= 1'b0;
    end else begin
      if (!hold) begin
        tile_active <= active;
        issue_valid <= window_valid;
      end
      window_issued <= !hold & window_valid;
    end
  end

  // sideband entry stage
  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (!hold & window_valid),
    .test_enable (test_mode),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    issue_tag <= tag;
    issue_x <= window_x;
    issue_y <= window_y;
  end

endmodule
