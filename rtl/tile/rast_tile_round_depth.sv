`timescale 1ns / 1ps

module rast_tile_round_depth (
  input  logic [23:0] t,
  input  logic        inc,
  input  logic        neg,
  input  logic        big,
  input  logic [23:0] zmin,
  input  logic [23:0] zmax,
  output logic [23:0] depth
);

  logic [24:0] r;
  logic        below;
  logic        above;
  logic        inverted;
  logic        take_min;
  logic        take_max;

  assign r = {1'b0, t} + {24'd0, inc};
  assign below = r < {1'b0, zmin};
  assign above = r > {1'b0, zmax};
  assign inverted = zmin > zmax;
  // a negative T rounds to 0 or less, so the lower clamp takes it
  assign take_min = neg | below;
  assign take_max = big | (take_min ? inverted : above);
  assign depth = take_max ? zmax : (take_min ? zmin : r[23:0]);

endmodule
