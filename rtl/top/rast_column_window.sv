module rast_column_window (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        load,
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
  input  logic [7:0]  cols,
  input  logic [7:0]  rows,
  output logic [41:0] win_edge_value [3],
  output logic [23:0] win_edge_a [3],
  output logic [23:0] win_edge_b [3],
  output logic [48:0] win_depth,
  output logic [31:0] win_depth_dx,
  output logic [31:0] win_depth_dy,
  output logic [48:0] win_bary [2],
  output logic [31:0] win_bary_dx [2],
  output logic [31:0] win_bary_dy [2],
  output logic [23:0] win_zmin,
  output logic [23:0] win_zmax,
  output logic [7:0]  win_cols,
  output logic [7:0]  win_rows
);

  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_edge_value <= edge_value;
    win_edge_a <= edge_a;
    win_edge_b <= edge_b;
    win_depth <= depth;
    win_depth_dx <= depth_dx;
    win_depth_dy <= depth_dy;
    win_bary <= bary;
    win_bary_dx <= bary_dx;
    win_bary_dy <= bary_dy;
    win_zmin <= zmin;
    win_zmax <= zmax;
    win_cols <= cols;
    win_rows <= rows;
  end

endmodule
