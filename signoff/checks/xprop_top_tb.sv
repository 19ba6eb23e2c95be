`timescale 1ns / 1ps

module xprop_top_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tri_valid = 1'b0;
  logic [671:0] tri_data = 'x;
  wire tri_ready;
  wire [3:0] lane_valid;
  wire [1087:0] lane_data;
  logic [3:0] lane_credit = '0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  // data inputs stay unknown while idle, so only control decides the control outputs
  rast_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #2.5 apb_pclk = ~apb_pclk;

  // unknown control outputs, counted from the tenth APB cycle of reset on
  bit watching = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int unknown_tri_ready = 0;
  int unknown_lane_valid = 0;
  int unknown_pready = 0;
  int unknown_pslverr = 0;
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (watching) begin
      core_cycles++;
      unknown_tri_ready += $isunknown(tri_ready);
      unknown_lane_valid += $isunknown(lane_valid);
    end
  end

  always @(negedge apb_pclk) begin
    if (watching) begin
      apb_cycles++;
      unknown_pready += $isunknown(apb_pready);
      unknown_pslverr += $isunknown(apb_pslverr);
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

  task automatic report(input string name, input int unknown, input int cycles);
    judge(unknown == 0 && cycles > 0, $sformatf("%s unknown in %0d of %0d cycles from reset on", name, unknown, cycles));
  endtask

  // one access; a core still in reset or not yet seen answers with an error
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit ended);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    ended = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 100 && !ended; wait_cycle++) begin
      @(posedge apb_pclk);
      ended = apb_pready === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic configure(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] read_data;
    logic error;
    bit ended;
    int tries = 0;
    do begin
      apb_access(1'b1, address, data, read_data, error, ended);
      tries++;
    end while (ended && error === 1'b1 && tries < 10);
    judge(ended && error === 1'b0, $sformatf("%s written in %0d accesses, last error %b", name, tries, error));
  endtask

  initial begin
    logic [31:0] status;
    logic error;
    bit ended;

    if ($value$plusargs("label=%s", label)) begin
      label = {label, ": "};
    end

    // both resets for twenty APB cycles
    repeat (10) @(posedge apb_pclk);
    watching = 1'b1;
    repeat (10) @(posedge apb_pclk);
    #1.3;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // credits, then enable
    repeat (5) @(posedge apb_pclk);
    configure(12'h004, 32'd8, "CREDITS");
    configure(12'h000, 32'd1, "CTRL");
    apb_access(1'b0, 12'h008, 'x, status, error, ended);
    judge(ended && error === 1'b0 && status === 32'h1, $sformatf("STATUS reads %h after enable", status));

    // idle
    repeat (400) @(posedge clk);
    report("tri_ready", unknown_tri_ready, core_cycles);
    report("lane_valid", unknown_lane_valid, core_cycles);
    report("apb_pready", unknown_pready, apb_cycles);
    report("apb_pslverr", unknown_pslverr, apb_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
