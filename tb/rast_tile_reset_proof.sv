module rast_tile_reset_proof (
  input logic         rst_n,
  input logic [1:0]   tile_row,
  input logic [1:0]   tile_col,
  input logic         win_active,
  input logic         hold,
  input logic [41:0]  win_e0,
  input logic [41:0]  win_e1,
  input logic [41:0]  win_e2,
  input logic [23:0]  win_ea0,
  input logic [23:0]  win_ea1,
  input logic [23:0]  win_ea2,
  input logic [23:0]  win_eb0,
  input logic [23:0]  win_eb1,
  input logic [23:0]  win_eb2,
  input logic [48:0]  win_depth,
  input logic [31:0]  win_depth_dx,
  input logic [31:0]  win_depth_dy,
  input logic [48:0]  win_bary0,
  input logic [48:0]  win_bary1,
  input logic [31:0]  win_bary0_dx,
  input logic [31:0]  win_bary0_dy,
  input logic [31:0]  win_bary1_dx,
  input logic [31:0]  win_bary1_dy,
  input logic [7:0]   win_cols,
  input logic [7:0]   win_rows,
  input logic [23:0]  win_zmin,
  input logic [23:0]  win_zmax,
  input logic         scan_en,
  input logic [1:0]   scan_in
);

  logic         golden_quad_early;
  logic [231:0] golden_quad_data;
  logic [1:0]   golden_scan_out;
  logic         mutant_quad_early;
  logic [231:0] mutant_quad_data;
  logic [1:0]   mutant_scan_out;
  logic         mutant_rst_n;

  // The proof script drives these from the registers of both tiles once the design is flattened.
  (* keep *) logic [2:0]   golden_flags;
  (* keep *) logic [2:0]   mutant_flags;
  (* keep *) logic         golden_rst_q;
  (* keep *) logic         mutant_rst_q;
  (* keep *) logic [3:0]   golden_straps;
  (* keep *) logic [3:0]   mutant_straps;
  (* keep *) logic [660:0] golden_s1;
  (* keep *) logic [660:0] mutant_s1;
  (* keep *) logic [302:0] golden_s2;
  (* keep *) logic [302:0] mutant_s2;
  (* keep *) logic [383:0] golden_copy;
  (* keep *) logic [383:0] mutant_copy;
  (* keep *) logic [307:0] golden_s3;
  (* keep *) logic [307:0] mutant_s3;

`ifdef TILE_RESET_STUCK
  assign mutant_rst_n = 1'b1;
`else
  assign mutant_rst_n = rst_n;
`endif

  rast_tile golden (
    .clk          (1'b1),
    .rst_n        (rst_n),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e0),
    .win_e1       (win_e1),
    .win_e2       (win_e2),
    .win_ea0      (win_ea0),
    .win_ea1      (win_ea1),
    .win_ea2      (win_ea2),
    .win_eb0      (win_eb0),
    .win_eb1      (win_eb1),
    .win_eb2      (win_eb2),
    .win_depth    (win_depth),
    .win_depth_dx (win_depth_dx),
    .win_depth_dy (win_depth_dy),
    .win_bary0    (win_bary0),
    .win_bary1    (win_bary1),
    .win_bary0_dx (win_bary0_dx),
    .win_bary0_dy (win_bary0_dy),
    .win_bary1_dx (win_bary1_dx),
    .win_bary1_dy (win_bary1_dy),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (golden_quad_early),
    .quad_data    (golden_quad_data),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (golden_scan_out)
  );

  rast_tile_mutant mutant (
    .clk          (1'b1),
    .rst_n        (mutant_rst_n),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e0),
    .win_e1       (win_e1),
    .win_e2       (win_e2),
    .win_ea0      (win_ea0),
    .win_ea1      (win_ea1),
    .win_ea2      (win_ea2),
    .win_eb0      (win_eb0),
    .win_eb1      (win_eb1),
    .win_eb2      (win_eb2),
    .win_depth    (win_depth),
    .win_depth_dx (win_depth_dx),
    .win_depth_dy (win_depth_dy),
    .win_bary0    (win_bary0),
    .win_bary1    (win_bary1),
    .win_bary0_dx (win_bary0_dx),
    .win_bary0_dy (win_bary0_dy),
    .win_bary1_dx (win_bary1_dx),
    .win_bary1_dy (win_bary1_dy),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (mutant_quad_early),
    .quad_data    (mutant_quad_data),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out)
  );

  // reset and record monitors
  // low_run counts the reset cycles just before this one, to 4. readable is 1 where the packer may read
  // quad_data: after a quad_early without hold, and on through hold, outside the reset. stale is 1 while the
  // mutant holds a record that the golden did not load, and from power-up until the first common load after a
  // full reset.
  logic [2:0] low_run = 3'd0;
  logic       settled = 1'b0;
  logic       readable_q = 1'b0;
  logic       stale = 1'b1;
  logic       golden_early_q;
  logic       mutant_early_q;
  logic       readable;
  logic       golden_load;
  logic       mutant_load;

  assign readable = rst_n & readable_q;
  assign golden_load = golden_flags[0] & !hold;
  assign mutant_load = mutant_flags[0] & !hold;

  always_ff @($global_clock) begin
    low_run <= rst_n ? 3'd0 : ((low_run == 3'd4) ? 3'd4 : low_run + 3'd1);
    settled <= settled | (low_run == 3'd4);
    readable_q <= (golden_flags[0] & !hold) | (hold & readable);
    if (!settled) begin
      stale <= 1'b1;
    end else if (golden_load && mutant_load) begin
      stale <= 1'b0;
    end else if (mutant_load) begin
      stale <= 1'b1;
    end
    golden_early_q <= golden_quad_early;
    mutant_early_q <= mutant_quad_early;
  end

  // reset rules of the top for every tile
  // While a tile is in reset its win_active and hold are 0, and so is win_active in the first cycle after, since
  // the issue and packer registers take the band reset one cycle earlier. A reset lasts 4 cycles at least, far
  // less than the rule at the pin.
  always_comb begin
    if (!rst_n) begin
      assume (!win_active);
      assume (!hold);
    end
    if (rst_n && low_run != 3'd0) begin
      assume (!win_active);
    end
`ifndef TILE_RESET_SHORT
    if (low_run != 3'd0 && low_run != 3'd4) begin
      assume (!rst_n);
    end
`endif
  end

`ifdef TILE_RESET_SHORT
  // a quad_early that the packer takes and the two tiles disagree on
  always_comb begin
    cover (settled && rst_n && (golden_early_q != mutant_early_q));
  end
`else
  // flags after the first reset cycles, from any power-up
  always_comb begin
    assert (low_run <= 3'd4);
    if (low_run != 3'd0) begin
      assert (!golden_rst_q);
      assert (!golden_flags[2] && !mutant_flags[2]);
    end
    if (low_run >= 3'd2) begin
      assert (!golden_flags[1] && !mutant_flags[1]);
      assert (!golden_flags[0]);
    end
    if (low_run >= 3'd3) begin
      assert (!mutant_flags[0]);
      assert (!readable_q);
    end
  end

  // what the packer reads once a full reset has passed, then the invariant that makes the proof inductive
  // The packer takes quad_early only in cycles out of its own reset, which leads the tile reset by one cycle.
  always_comb begin
    if (settled) begin
      assert (!rst_n || (golden_early_q == mutant_early_q));
      assert (!readable || (golden_quad_data == mutant_quad_data));
      assert (golden_scan_out == mutant_scan_out);

      assert (golden_rst_q == (low_run == 3'd0));
`ifdef TILE_RESET_STUCK
      assert (mutant_rst_q);
`endif
      assert (golden_straps == mutant_straps);
      assert (golden_flags[2:1] == mutant_flags[2:1]);
      assert ((golden_flags[0] == mutant_flags[0]) || (low_run == 3'd2));
      assert (!golden_flags[2] || (golden_s1 == mutant_s1));
      assert (!golden_flags[1] || (golden_s2 == mutant_s2));
      // bit 302 of the stage 2 group is overtaken, which chooses between stage 1 and the copies in stage 3
      assert (!golden_flags[1] || golden_s2[302] || (golden_s1 == mutant_s1));
      assert (!golden_flags[1] || !golden_s2[302] || (golden_copy == mutant_copy));
      assert (!golden_flags[0] || (golden_s3 == mutant_s3));
      assert (!readable || !stale);
      assert (stale || (golden_quad_data == mutant_quad_data));
    end
  end
`endif

endmodule
