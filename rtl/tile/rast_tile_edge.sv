`timescale 1ns / 1ps

module rast_tile_edge (
  input  logic        clk_s1,
  input  logic        clk_s2,
  input  logic [1:0]  tile_col,
  input  logic [1:0]  tile_row,
  input  logic [41:0] win_e,
  input  logic [23:0] win_ea,
  input  logic [23:0] win_eb,
  output logic [3:0]  max_ok,
  output logic [3:0]  min_ok
);

  // stage 1: input register
  logic [41:0] e_s1;
  logic [23:0] a_s1;
  logic [23:0] b_s1;

  always_ff @(posedge clk_s1) begin
    e_s1 <= win_e;
    a_s1 <= win_ea;
    b_s1 <= win_eb;
  end

  // stage 2: quad offset (2 tile_col, 2 tile_row) as muxed shifted steps,
  // plus the corner offset chosen by the sign of each step
  logic [41:0] a_w;
  logic [41:0] b_w;
  logic [41:0] a_col4;
  logic [41:0] a_col2;
  logic [41:0] b_row4;
  logic [41:0] b_row2;
  logic [41:0] a_pos;
  logic [41:0] a_neg;
  logic [41:0] b_pos;
  logic [41:0] b_neg;
  logic [41:0] emax_d;
  logic [41:0] emin_d;

  assign a_w = {{18{a_s1[23]}}, a_s1};
  assign b_w = {{18{b_s1[23]}}, b_s1};
  assign a_col4 = tile_col[1] ? {a_w[39:0], 2'b00} : 42'd0;
  assign a_col2 = tile_col[0] ? {a_w[40:0], 1'b0} : 42'd0;
  assign b_row4 = tile_row[1] ? {b_w[39:0], 2'b00} : 42'd0;
  assign b_row2 = tile_row[0] ? {b_w[40:0], 1'b0} : 42'd0;
  // the maximizing corner is x+1 for a_k > 0; for a_k = 0 both corners agree
  assign a_pos = a_s1[23] ? 42'd0 : a_w;
  assign a_neg = a_s1[23] ? a_w : 42'd0;
  assign b_pos = b_s1[23] ? 42'd0 : b_w;
  assign b_neg = b_s1[23] ? b_w : 42'd0;
  assign emax_d = e_s1 + a_col4 + a_col2 + b_row4 + b_row2 + a_pos + b_pos;
  // minus one, so that "more than 0" becomes a sign test in stage 3
  assign emin_d = e_s1 + a_col4 + a_col2 + b_row4 + b_row2 + a_neg + b_neg + {42{1'b1}};

  logic signed [41:0] emax_s2;
  logic signed [41:0] emin_s2;
  logic [23:0]        a_s2;
  logic [23:0]        b_s2;

  always_ff @(posedge clk_s2) begin
    emax_s2 <= emax_d;
    emin_s2 <= emin_d;
    a_s2 <= a_s1;
    b_s2 <= b_s1;
  end

  // stage 3: pixel k at (+k[0], +k[1]) from the quad's first pixel
  logic signed [41:0] a_p;
  logic signed [41:0] b_p;

  assign a_p = {{18{a_s2[23]}}, a_s2};
  assign b_p = {{18{b_s2[23]}}, b_s2};

  assign max_ok[0] = ~emax_s2[41];
  assign max_ok[1] = (emax_s2 + a_p) >= 42'sd0;
  assign max_ok[2] = (emax_s2 + b_p) >= 42'sd0;
  assign max_ok[3] = (emax_s2 + a_p + b_p) >= 42'sd0;
  assign min_ok[0] = ~emin_s2[41];
  assign min_ok[1] = (emin_s2 + a_p) >= 42'sd0;
  assign min_ok[2] = (emin_s2 + b_p) >= 42'sd0;
  assign min_ok[3] = (emin_s2 + a_p + b_p) >= 42'sd0;

endmodule
