module rast_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_reset_n,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [3:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        primitive_taken,
  input  logic        primitive_culled,
  input  logic        window_issued,
  input  logic [2:0]  quads_sent,
  input  logic        held,
  input  logic [4:0]  unit_busy,
  output logic        enable,
  output logic        credit_load,
  output logic [3:0]  credit_value
);

  localparam int Counters = 5;

  logic        apb_up;
  logic        request_seen;
  logic        armed;
  logic        access;
  logic        loaded;
  logic        busy;
  logic [3:0]  credits;
  logic [31:0] read_value;
  logic        error;
  logic        write_control;
  logic        write_credits;
  logic        response_clk;

  logic [31:0] counter [Counters];
  logic [2:0]  increment [Counters];
  logic [Counters-1:0] counter_clk;

  sync_2ff u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_reset_n),
    .sync_out (apb_up)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // a request is served only after it has been seen low since either reset,
  // so a request left over from before a core reset is never carried out
  assign access = armed & request_seen & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n | !apb_up) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      acknowledge <= access | (acknowledge & request_seen);
    end
  end

  // register map
  always_comb begin
    read_value = 32'h0;
    error = 1'b0;
    write_control = 1'b0;
    write_credits = 1'b0;
    case (request_address)
      10'h000: begin
        read_value = {31'h0, enable};
        write_control = request_write;
      end
      10'h001: begin
        read_value = {28'h0, credits};
        error = request_write & (loaded | (request_data[3:0] == 4'h0));
        write_credits = request_write & !error;
      end
      10'h002: begin
        read_value = {30'h0, busy, loaded};
        error = request_write;
      end
      10'h004: begin
        read_value = counter[0];
        error = request_write;
      end
      10'h005: begin
        read_value = counter[1];
        error = request_write;
      end
      10'h006: begin
        read_value = counter[2];
        error = request_write;
      end
      10'h007: begin
        read_value = counter[3];
        error = request_write;
      end
      10'h008: begin
        read_value = counter[4];
        error = request_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
    response_error <= error;
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      credits <= 4'h8;
      loaded <= 1'b0;
      credit_load <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (access & write_control) begin
        enable <= request_data[0];
      end
      if (access & write_credits) begin
        credits <= request_data[3:0];
      end
      loaded <= loaded | (access & write_control & request_data[0]);
      credit_load <= access & write_control & request_data[0] & !loaded;
      busy <= |unit_busy;
    end
  end

  assign credit_value = credits;

  // event counters
  assign increment[0] = 3'(primitive_taken);
  assign increment[1] = 3'(primitive_culled);
  assign increment[2] = 3'(window_issued);
  assign increment[3] = quads_sent;
  assign increment[4] = 3'(held);

  for (genvar index = 0; index < Counters; index++) begin : g_counter
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n | (increment[index] != 3'd0)),
      .test_enable (test_mode),
      .gated_clk   (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index]) begin
      if (!rst_n) begin
        count <= 32'h0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

endmodule
