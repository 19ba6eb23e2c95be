module rast_apb (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_address,
  input  logic [3:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [3:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic core_up;
  logic acknowledge_seen;
  logic capture;
  logic finish;
  logic request_clk;
  logic read_clk;

  // the core-side reset is sampled without a reset of its own, so that the
  // first access after an apb reset sees the core as it is
  sync_2ff u_core_reset_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_up)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // an access captures the bus into the holding registers and then raises a
  // four-phase request, once the previous acknowledge has fallen
  assign finish = request & (!core_up | acknowledge_seen);

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (capture) begin
      capture <= 1'b0;
      request <= 1'b1;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (request) begin
      if (!core_up) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end else if (apb_psel) begin
      if (!core_up) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (!acknowledge_seen) begin
        capture <= 1'b1;
      end
    end
  end

  // request holding registers, stable until the acknowledge falls
  clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_address;
    request_write <= apb_pwrite;
    request_data <= apb_pwdata;
  end

  // read data
  clock_gate u_read_gate (
    .clk         (apb_pclk),
    .enable      (!rst_n | finish | apb_pready),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n | apb_pready) begin
      apb_prdata <= 32'h0;
    end else begin
      apb_prdata <= (core_up & !request_write & !response_error) ? response_data : 32'h0;
    end
  end

endmodule
