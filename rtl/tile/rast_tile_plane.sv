`timescale 1ns / 1ps

module rast_tile_plane #(
  parameter int DROP = 12,
  parameter int KEEP = 24
) (
  input  logic                 clk_s1,
  input  logic                 clk_s2,
  input  logic                 clk_s3,
  input  logic                 clk_copy,
  input  logic                 overtaken,
  input  logic [1:0]           tile_col,
  input  logic [1:0]           tile_row,
  input  logic [48:0]          win_base,
  input  logic [31:0]          win_dx,
  input  logic [31:0]          win_dy,
  output logic [3:0][KEEP-1:0] pix_t,
  output logic [3:0]           pix_inc,
  output logic [3:0]           pix_neg,
  output logic [3:0]           pix_big
);

  // Stage 3 adds less than 2^32 to the base. A base of 2^(BASE-1) or more in magnitude is negative or at least
  // 2^(DROP+KEEP) at every pixel, so only its sign is kept, and the rounded bits of such a pixel are never used.
  localparam int BASE = (DROP + KEEP > 32 ? DROP + KEEP : 32) + 2;

  // stage 1: input register
  logic [48:0] base_s1;
  logic [31:0] dx_s1;
  logic [31:0] dy_s1;

  always_ff @(posedge clk_s1) begin
    base_s1 <= win_base;
    dx_s1 <= win_dx;
    dy_s1 <= win_dy;
  end

  // stage 2: value at the quad's first pixel, offset (2 tile_col, 2 tile_row)
  logic [48:0] dx_col4;
  logic [48:0] dx_col2;
  logic [48:0] dy_row4;
  logic [48:0] dy_row2;
  logic [48:0] base_d;
  logic        far_d;

  assign dx_col4 = tile_col[1] ? {{15{dx_s1[31]}}, dx_s1, 2'b00} : 49'd0;
  assign dx_col2 = tile_col[0] ? {{16{dx_s1[31]}}, dx_s1, 1'b0} : 49'd0;
  assign dy_row4 = tile_row[1] ? {{15{dy_s1[31]}}, dy_s1, 2'b00} : 49'd0;
  assign dy_row2 = tile_row[0] ? {{16{dy_s1[31]}}, dy_s1, 1'b0} : 49'd0;
  assign base_d = base_s1 + dx_col4 + dx_col2 + dy_row4 + dy_row2;
  assign far_d = |(base_d[48:BASE] ^ {(49 - BASE){base_d[BASE-1]}});

  logic [BASE-1:0] base_s2;
  logic            far_s2;
  logic            sign_s2;

  always_ff @(posedge clk_s2) begin
    base_s2 <= base_d[BASE-1:0];
    far_s2 <= far_d;
    sign_s2 <= base_d[48];
  end

  // steps kept for stage 3 only when the next window overwrites stage 1
  logic [31:0] dx_copy;
  logic [31:0] dy_copy;
  logic [31:0] dx_s3;
  logic [31:0] dy_s3;

  always_ff @(posedge clk_copy) begin
    dx_copy <= dx_s1;
    dy_copy <= dy_s1;
  end

  assign dx_s3 = overtaken ? dx_copy : dx_s1;
  assign dy_s3 = overtaken ? dy_copy : dy_s1;

  // stage 3: pixel k at (+k[0], +k[1]) from the quad's first pixel
  logic [BASE:0] base_p;
  logic [BASE:0] dx_p;
  logic [BASE:0] dy_p;

  assign base_p = {base_s2[BASE-1], base_s2};
  assign dx_p = {{(BASE - 31){dx_s3[31]}}, dx_s3};
  assign dy_p = {{(BASE - 31){dy_s3[31]}}, dy_s3};

  for (genvar k = 0; k < 4; k++) begin : g_pix
    logic [BASE:0] val;
    logic          guard;
    logic          sticky;
    logic          inc_d;
    logic          neg_d;
    logic          big_d;

    if (k == 0) begin : g_add0
      assign val = base_p;
    end else if (k == 1) begin : g_add1
      assign val = base_p + dx_p;
    end else if (k == 2) begin : g_add2
      assign val = base_p + dy_p;
    end else begin : g_add3
      assign val = base_p + dx_p + dy_p;
    end

    // nearest, ties to even, on the two's complement value
    assign guard = val[DROP-1];
    assign sticky = |val[DROP-2:0];
    assign inc_d = guard & (sticky | val[DROP]);
    assign neg_d = far_s2 ? sign_s2 : val[BASE];
    assign big_d = far_s2 ? ~sign_s2 : ~val[BASE] & (|val[BASE-1:DROP+KEEP]);

    always_ff @(posedge clk_s3) begin
      pix_t[k] <= val[DROP+KEEP-1:DROP];
      pix_inc[k] <= inc_d;
      pix_neg[k] <= neg_d;
      pix_big[k] <= big_d;
    end
  end

endmodule
