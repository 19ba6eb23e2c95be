`timescale 1ns / 1ps

module rast_tile_stage_check (
  input logic             clk,
  input logic             hold,
  input logic             s1_valid,
  input logic             s2_valid,
  input logic [2:0][23:0] a_s1,
  input logic [2:0][23:0] b_s1,
  input logic [2:0][23:0] a_s3,
  input logic [2:0][23:0] b_s3,
  input logic [2:0][41:0] emax_s2,
  input logic [2:0][41:0] emin_s2,
  input logic [2:0][3:0]  max_ok,
  input logic [2:0][3:0]  min_ok,
  input logic [2:0][48:0] base_d,
  input logic [2:0][31:0] dx_s1,
  input logic [2:0][31:0] dy_s1,
  input logic [2:0][31:0] dx_s3,
  input logic [2:0][31:0] dy_s3,
  input logic [23:0]      zmin_s1,
  input logic [23:0]      zmax_s1,
  input logic [23:0]      zmin_s3,
  input logic [23:0]      zmax_s3,
  input logic [3:0][23:0] depth_t,
  input logic [3:0]       depth_inc,
  input logic [3:0]       depth_neg,
  input logic [3:0]       depth_big,
  input logic [3:0][14:0] bary0_t,
  input logic [3:0]       bary0_inc,
  input logic [3:0]       bary0_neg,
  input logic [3:0]       bary0_big,
  input logic [3:0][14:0] bary1_t,
  input logic [3:0]       bary1_inc,
  input logic [3:0]       bary1_neg,
  input logic [3:0]       bary1_big
);

  // fields and bases as the release's stage 2 held them
  logic [2:0][23:0] a_ref;
  logic [2:0][23:0] b_ref;
  logic [2:0][31:0] dx_ref;
  logic [2:0][31:0] dy_ref;
  logic [2:0][48:0] base_ref;
  logic [23:0]      zmin_ref;
  logic [23:0]      zmax_ref;

  logic load_s2;
  logic load_s3;
  logic loaded_s3;

  assign load_s2 = s1_valid === 1'b1 && hold === 1'b0;
  assign load_s3 = s2_valid === 1'b1 && hold === 1'b0;

  always_ff @(posedge clk) begin
    if (load_s2) begin
      a_ref <= a_s1;
      b_ref <= b_s1;
      dx_ref <= dx_s1;
      dy_ref <= dy_s1;
      base_ref <= base_d;
      zmin_ref <= zmin_s1;
      zmax_ref <= zmax_s1;
    end
  end

  // full-width sign tests of stage 3
  function automatic logic [3:0] corner_ok(input logic [41:0] e, input logic [23:0] a, input logic [23:0] b);
    logic signed [41:0] value;
    logic signed [41:0] a_wide;
    logic signed [41:0] b_wide;
    a_wide = 42'(signed'(a));
    b_wide = 42'(signed'(b));
    value = signed'(e);
    return {value + a_wide + b_wide >= 0, value + b_wide >= 0, value + a_wide >= 0, value >= 0};
  endfunction

  // full-width plane value of pixel k, its rounding bits and its clamps
  function automatic logic [48:0] pixel_value(input logic [48:0] base, input logic [31:0] dx, input logic [31:0] dy,
                                              input int k);
    logic [48:0] value;
    value = base;
    if (k[0]) value = value + 49'(signed'(dx));
    if (k[1]) value = value + 49'(signed'(dy));
    return value;
  endfunction

  logic [3:0][23:0] depth_t_ref;
  logic [3:0]       depth_inc_ref;
  logic [3:0]       depth_neg_ref;
  logic [3:0]       depth_big_ref;
  logic [3:0][14:0] bary0_t_ref;
  logic [3:0]       bary0_inc_ref;
  logic [3:0]       bary0_neg_ref;
  logic [3:0]       bary0_big_ref;
  logic [3:0][14:0] bary1_t_ref;
  logic [3:0]       bary1_inc_ref;
  logic [3:0]       bary1_neg_ref;
  logic [3:0]       bary1_big_ref;
  logic [23:0]      zmin_s3_ref;
  logic [23:0]      zmax_s3_ref;

  always_ff @(posedge clk) begin
    loaded_s3 <= load_s3;
    if (load_s3) begin
      for (int e = 0; e < 3; e++) begin
        assert (a_s3[e] == a_ref[e] && b_s3[e] == b_ref[e])
          else $error("edge %0d: stage 3 reads steps %h %h, stage 2 holds %h %h", e, a_s3[e], b_s3[e], a_ref[e], b_ref[e]);
        assert (max_ok[e] == corner_ok(emax_s2[e], a_ref[e], b_ref[e]))
          else $error("edge %0d: maximum corner tests %b, full width %b", e, max_ok[e], corner_ok(emax_s2[e], a_ref[e], b_ref[e]));
        assert (min_ok[e] == corner_ok(emin_s2[e], a_ref[e], b_ref[e]))
          else $error("edge %0d: minimum corner tests %b, full width %b", e, min_ok[e], corner_ok(emin_s2[e], a_ref[e], b_ref[e]));
      end
      for (int p = 0; p < 3; p++) begin
        assert (dx_s3[p] == dx_ref[p] && dy_s3[p] == dy_ref[p])
          else $error("plane %0d: stage 3 reads steps %h %h, stage 2 holds %h %h", p, dx_s3[p], dy_s3[p], dx_ref[p], dy_ref[p]);
      end
      for (int k = 0; k < 4; k++) begin
        logic [48:0] value;
        value = pixel_value(base_ref[0], dx_ref[0], dy_ref[0], k);
        depth_t_ref[k] <= value[35:12];
        depth_inc_ref[k] <= value[11] & ((|value[10:0]) | value[12]);
        depth_neg_ref[k] <= value[48];
        depth_big_ref[k] <= ~value[48] & (|value[47:36]);
        value = pixel_value(base_ref[1], dx_ref[1], dy_ref[1], k);
        bary0_t_ref[k] <= value[27:13];
        bary0_inc_ref[k] <= value[12] & ((|value[11:0]) | value[13]);
        bary0_neg_ref[k] <= value[48];
        bary0_big_ref[k] <= ~value[48] & (|value[47:28]);
        value = pixel_value(base_ref[2], dx_ref[2], dy_ref[2], k);
        bary1_t_ref[k] <= value[27:13];
        bary1_inc_ref[k] <= value[12] & ((|value[11:0]) | value[13]);
        bary1_neg_ref[k] <= value[48];
        bary1_big_ref[k] <= ~value[48] & (|value[47:28]);
      end
      zmin_s3_ref <= zmin_ref;
      zmax_s3_ref <= zmax_ref;
    end
  end

  // rounded bits are compared only where no clamp overrides them
  always_ff @(posedge clk) begin
    if (loaded_s3) begin
      assert (zmin_s3 == zmin_s3_ref && zmax_s3 == zmax_s3_ref)
        else $error("stage 3 clamp range %h %h, expected %h %h", zmin_s3, zmax_s3, zmin_s3_ref, zmax_s3_ref);
      for (int k = 0; k < 4; k++) begin
        assert (depth_neg[k] == depth_neg_ref[k] && depth_big[k] == depth_big_ref[k]
                && (depth_neg[k] || depth_big[k] || (depth_t[k] == depth_t_ref[k] && depth_inc[k] == depth_inc_ref[k])))
          else $error("depth of pixel %0d differs from the full-width value", k);
        assert (bary0_neg[k] == bary0_neg_ref[k] && bary0_big[k] == bary0_big_ref[k]
                && (bary0_neg[k] || bary0_big[k] || (bary0_t[k] == bary0_t_ref[k] && bary0_inc[k] == bary0_inc_ref[k])))
          else $error("barycentric 0 of pixel %0d differs from the full-width value", k);
        assert (bary1_neg[k] == bary1_neg_ref[k] && bary1_big[k] == bary1_big_ref[k]
                && (bary1_neg[k] || bary1_big[k] || (bary1_t[k] == bary1_t_ref[k] && bary1_inc[k] == bary1_inc_ref[k])))
          else $error("barycentric 1 of pixel %0d differs from the full-width value", k);
      end
    end
  end

endmodule
