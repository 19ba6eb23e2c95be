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
  output logic [41:0] pair_edge_value [2][3],
  output logic [23:0] pair_edge_a [2][3],
  output logic [23:0] pair_edge_b [2][3],
  output logic [48:0] pair_depth [2],
  output logic [31:0] pair_depth_dx [2],
  output logic [31:0] pair_depth_dy [2],
  output logic [48:0] pair_bary [2][2],
  output logic [31:0] pair_bary_dx [2][2],
  output logic [31:0] pair_bary_dy [2][2],
  output logic [23:0] pair_zmin [2],
  output logic [23:0] pair_zmax [2],
  output logic [7:0]  pair_cols [2],
  output logic [7:0]  pair_rows [2],
  output logic [15:0] tile_active,
  output logic        issue_valid,
  output logic [11:0] issue_tag,
  output logic [11:0] issue_x,
  output logic [11:0] issue_y,
  output logic        window_issued
);

  // tiles of each pair
  localparam logic [15:0] PairTiles [2] = '{16'h3333, 16'hcccc};

  logic sideband_clk;

  // operand copy per pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    rast_pair_window u_window (
      .clk            (clk),
      .test_mode      (test_mode),
      .load           (!hold & |(active & PairTiles[pair])),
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
      .win_edge_value (pair_edge_value[pair]),
      .win_edge_a     (pair_edge_a[pair]),
      .win_edge_b     (pair_edge_b[pair]),
      .win_depth      (pair_depth[pair]),
      .win_depth_dx   (pair_depth_dx[pair]),
      .win_depth_dy   (pair_depth_dy[pair]),
      .win_bary       (pair_bary[pair]),
      .win_bary_dx    (pair_bary_dx[pair]),
      .win_bary_dy    (pair_bary_dy[pair]),
      .win_zmin       (pair_zmin[pair]),
      .win_zmax       (pair_zmax[pair]),
      .win_cols       (pair_cols[pair]),
      .win_rows       (pair_rows[pair])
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
