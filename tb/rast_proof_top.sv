module rast_proof_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tri_valid,
  input  logic [671:0]  tri_data,
  output logic          tri_ready,
  output logic [3:0]    lane_valid,
  output logic [1087:0] lane_data,
  input  logic [3:0]    lane_credit,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // A reset that has started is held for its minimum length, 15 core cycles
  // or 3 APB cycles (15 ns), whatever the pin does, so that the free reset
  // inputs of an equivalence proof stay within the specified reset rule.
  localparam int CoreMinimum = 15;
  localparam int ApbMinimum = 3;

  logic [3:0] core_low_cycles;
  logic       core_reset_held;
  logic       legal_rst_n;
  logic [1:0] apb_low_cycles;
  logic       apb_reset_held;
  logic       legal_apb_presetn;

  assign core_reset_held = (core_low_cycles != 4'd0) & (core_low_cycles < 4'(CoreMinimum));
  assign legal_rst_n = rst_n & !core_reset_held;

  always_ff @(posedge clk) begin
    if (legal_rst_n) begin
      core_low_cycles <= 4'd0;
    end else if (core_low_cycles != 4'hF) begin
      core_low_cycles <= core_low_cycles + 4'd1;
    end
  end

  assign apb_reset_held = (apb_low_cycles != 2'd0) & (apb_low_cycles < 2'(ApbMinimum));
  assign legal_apb_presetn = apb_presetn & !apb_reset_held;

  always_ff @(posedge apb_pclk) begin
    if (legal_apb_presetn) begin
      apb_low_cycles <= 2'd0;
    end else if (apb_low_cycles != 2'd3) begin
      apb_low_cycles <= apb_low_cycles + 2'd1;
    end
  end

  rast_top dut (
    .clk         (clk),
    .rst_n       (legal_rst_n),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .apb_pclk    (apb_pclk),
    .apb_presetn (legal_apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
