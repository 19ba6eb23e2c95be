`timescale 1ns / 1ps

module rast_tile_round_bary (
  input  logic [14:0] t,
  input  logic        inc,
  input  logic        neg,
  input  logic        big,
  output logic [15:0] bary
);

  logic [15:0] r;

  assign r = {1'b0, t} + {15'd0, inc};
  assign bary = neg ? 16'h0000 : (big ? 16'h8000 : r);

endmodule
