`timescale 1ns / 1ps

module xprop_tile_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_active = 1'b0;
  logic hold = 1'b0;
  logic [41:0] win_e [3];
  logic [23:0] win_ea [3];
  logic [23:0] win_eb [3];
  logic [48:0] win_depth = 'x;
  logic [31:0] win_depth_dx = 'x;
  logic [31:0] win_depth_dy = 'x;
  logic [48:0] win_bary0 = 'x;
  logic [48:0] win_bary1 = 'x;
  logic [31:0] win_bary_steps [4];
  logic [7:0] win_cols = 'x;
  logic [7:0] win_rows = 'x;
  logic [23:0] win_zmin = 'x;
  logic [23:0] win_zmax = 'x;
  logic [1:0] scan_in = 'x;
  wire quad_early;
  wire [231:0] quad_data;
  wire [1:0] scan_out;

  // operands stay unknown while no window is active, as the top drives them between windows
  rast_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_row     (2'd1),
    .tile_col     (2'd2),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e[0]),
    .win_e1       (win_e[1]),
    .win_e2       (win_e[2]),
    .win_ea0      (win_ea[0]),
    .win_ea1      (win_ea[1]),
    .win_ea2      (win_ea[2]),
    .win_eb0      (win_eb[0]),
    .win_eb1      (win_eb[1]),
    .win_eb2      (win_eb[2]),
    .win_depth    (win_depth),
    .win_depth_dx (win_depth_dx),
    .win_depth_dy (win_depth_dy),
    .win_bary0    (win_bary0),
    .win_bary1    (win_bary1),
    .win_bary0_dx (win_bary_steps[0]),
    .win_bary0_dy (win_bary_steps[1]),
    .win_bary1_dx (win_bary_steps[2]),
    .win_bary1_dy (win_bary_steps[3]),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (quad_early),
    .quad_data    (quad_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.4715 clk = ~clk;

  bit watching = 1'b0;
  int cycles = 0;
  int unknown_early = 0;
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (watching) begin
      cycles++;
      unknown_early += $isunknown(quad_early);
    end
  end

  string label = "";

  task automatic judge(input bit ok, input string text);
    if (ok) begin
      $display("pass: %s%s", label, text);
      passed++;
    end else begin
      $display("FAIL: %s%s", label, text);
      failed++;
    end
  endtask

  initial begin
    if ($value$plusargs("label=%s", label)) begin
      label = {label, ": "};
    end

    for (int index = 0; index < 3; index++) begin
      win_e[index] = 'x;
      win_ea[index] = 'x;
      win_eb[index] = 'x;
    end
    for (int index = 0; index < 4; index++) begin
      win_bary_steps[index] = 'x;
    end

    // reset, then idle with hold pulses
    repeat (4) @(posedge clk);
    watching = 1'b1;
    repeat (12) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    for (int pulse = 0; pulse < 4; pulse++) begin
      #0.1;
      hold = 1'b1;
      repeat (3) @(posedge clk);
      #0.1;
      hold = 1'b0;
      repeat (20) @(posedge clk);
    end

    judge(unknown_early == 0 && cycles > 0,
          $sformatf("quad_early unknown in %0d of %0d cycles from reset on", unknown_early, cycles));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
