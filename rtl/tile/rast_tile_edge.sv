`timescale 1ns / 1ps

module rast_tile_edge (
  input  logic        clk_s1,
  input  logic        clk_s2,
  input  logic        clk_copy,
  input  logic        overtaken,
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
  // The offsets stay below 2^27 in magnitude. An E of 2^28 or more in magnitude keeps its sign at every corner
  // of the quad, so only its sign and a flag are kept, and the sums of any other E fit 30 bits.
  logic [29:0] a_w;
  logic [29:0] b_w;
  logic [29:0] a_col4;
  logic [29:0] a_col2;
  logic [29:0] b_row4;
  logic [29:0] b_row2;
  logic [29:0] a_pos;
  logic [29:0] a_neg;
  logic [29:0] b_pos;
  logic [29:0] b_neg;
  logic [29:0] emax_d;
  logic [29:0] emin_d;
  logic        far_d;

  assign a_w = {{6{a_s1[23]}}, a_s1};
  assign b_w = {{6{b_s1[23]}}, b_s1};
  assign a_col4 = tile_col[1] ? {a_w[27:0], 2'b00} : 30'd0;
  assign a_col2 = tile_col[0] ? {a_w[28:0], 1'b0} : 30'd0;
  assign b_row4 = tile_row[1] ? {b_w[27:0], 2'b00} : 30'd0;
  assign b_row2 = tile_row[0] ? {b_w[28:0], 1'b0} : 30'd0;
  // the maximizing corner is x+1 for a_k > 0; for a_k = 0 both corners agree
  assign a_pos = a_s1[23] ? 30'd0 : a_w;
  assign a_neg = a_s1[23] ? a_w : 30'd0;
  assign b_pos = b_s1[23] ? 30'd0 : b_w;
  assign b_neg = b_s1[23] ? b_w : 30'd0;
  assign emax_d = e_s1[29:0] + a_col4 + a_col2 + b_row4 + b_row2 + a_pos + b_pos;
  // minus one, so that "more than 0" becomes a sign test in stage 3
  assign emin_d = e_s1[29:0] + a_col4 + a_col2 + b_row4 + b_row2 + a_neg + b_neg + {30{1'b1}};
  assign far_d = |(e_s1[41:29] ^ {13{e_s1[28]}});

  logic [29:0] emax_s2;
  logic [29:0] emin_s2;
  logic        far_s2;
  logic        sign_s2;

  always_ff @(posedge clk_s2) begin
    emax_s2 <= emax_d;
    emin_s2 <= emin_d;
    far_s2 <= far_d;
    sign_s2 <= e_s1[41];
  end

  // steps kept for stage 3 only when the next window overwrites stage 1
  logic [23:0] a_copy;
  logic [23:0] b_copy;
  logic [23:0] a_s3;
  logic [23:0] b_s3;

  always_ff @(posedge clk_copy) begin
    a_copy <= a_s1;
    b_copy <= b_s1;
  end

  assign a_s3 = overtaken ? a_copy : a_s1;
  assign b_s3 = overtaken ? b_copy : b_s1;

  // stage 3: pixel k at (+k[0], +k[1]) from the quad's first pixel
  // Only the sign of E + a + b is used and |a + b| < 2^24, so the sums take the low 26 bits of E. When bits 29 to 25
  // of E differ, E lies beyond 2^25 in magnitude and its own sign decides.
  logic [26:0] a_p;
  logic [26:0] b_p;
  logic [26:0] emax_n;
  logic [26:0] emin_n;
  logic        emax_wide;
  logic        emin_wide;
  logic [3:0]  max_sign;
  logic [3:0]  min_sign;
  logic [26:0] max_sum1;
  logic [26:0] max_sum2;
  logic [26:0] max_sum3;
  logic [26:0] min_sum1;
  logic [26:0] min_sum2;
  logic [26:0] min_sum3;

  assign a_p = {{3{a_s3[23]}}, a_s3};
  assign b_p = {{3{b_s3[23]}}, b_s3};
  assign emax_n = {emax_s2[25], emax_s2[25:0]};
  assign emin_n = {emin_s2[25], emin_s2[25:0]};
  assign emax_wide = |(emax_s2[29:26] ^ {4{emax_s2[25]}});
  assign emin_wide = |(emin_s2[29:26] ^ {4{emin_s2[25]}});

  assign max_sum1 = emax_n + a_p;
  assign max_sum2 = emax_n + b_p;
  assign max_sum3 = emax_n + a_p + b_p;
  assign min_sum1 = emin_n + a_p;
  assign min_sum2 = emin_n + b_p;
  assign min_sum3 = emin_n + a_p + b_p;

  assign max_sign = {max_sum3[26], max_sum2[26], max_sum1[26], emax_n[26]};
  assign min_sign = {min_sum3[26], min_sum2[26], min_sum1[26], emin_n[26]};

  always_comb begin
    if (far_s2) begin
      max_ok = {4{~sign_s2}};
      min_ok = {4{~sign_s2}};
    end else begin
      max_ok = emax_wide ? {4{~emax_s2[29]}} : ~max_sign;
      min_ok = emin_wide ? {4{~emin_s2[29]}} : ~min_sign;
    end
  end

endmodule
