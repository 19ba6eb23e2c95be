module rast_sideband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        issue_valid,
  input  logic [11:0] issue_tag,
  input  logic [11:0] issue_x,
  input  logic [11:0] issue_y,
  output logic [11:0] record_tag,
  output logic [11:0] record_x,
  output logic [11:0] record_y,
  output logic        busy
);

  logic [3:0]  stage_valid;
  logic [11:0] stage_tag [4];
  logic [11:0] stage_x [4];
  logic [11:0] stage_y [4];
  logic [3:0]  stage_clk;

  // four stages in step with the tile pipeline
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic        input_valid;
    logic [11:0] input_tag;
    logic [11:0] input_x;
    logic [11:0] input_y;
    logic [11:0] tag;
    logic [11:0] x;
    logic [11:0] y;

    if (stage == 0) begin : g_first
      assign input_valid = issue_valid;
      assign input_tag = issue_tag;
      assign input_x = issue_x;
      assign input_y = issue_y;
    end else begin : g_next
      assign input_valid = stage_valid[stage-1];
      assign input_tag = stage_tag[stage-1];
      assign input_x = stage_x[stage-1];
      assign input_y = stage_y[stage-1];
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (!hold & input_valid),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      tag <= input_tag;
      x <= input_x;
      y <= input_y;
    end

    assign stage_tag[stage] = tag;
    assign stage_x[stage] = x;
    assign stage_y[stage] = y;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else if (!hold) begin
        stage_valid[stage] <= input_valid;
      end
    end
  end

  assign record_tag = stage_tag[3];
  assign record_x = stage_x[3];
  assign record_y = stage_y[3];
  assign busy = issue_valid | (|stage_valid);

endmodule
