module rast_cull (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         head_valid,
  input  logic [671:0] head_data,
  input  logic         head_degenerate,
  output logic         head_pop,
  input  logic         walker_take,
  input  logic         hold,
  output logic         primitive_valid,
  output logic [671:0] primitive_data,
  output logic         culled
);

  logic register_free;
  logic load;
  logic primitive_clk;

  // degenerate primitives leave the queue whether or not the register is free
  assign register_free = (!primitive_valid & !hold) | walker_take;
  assign head_pop = head_valid & (head_degenerate | register_free);
  assign load = head_valid & !head_degenerate & register_free;

  clock_gate u_primitive_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    primitive_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primitive_valid <= 1'b0;
      culled <= 1'b0;
    end else begin
      primitive_valid <= load | (primitive_valid & !walker_take);
      culled <= head_valid & head_degenerate;
    end
  end

endmodule
