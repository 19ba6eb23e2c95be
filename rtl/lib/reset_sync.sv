module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // plain sampling flops, since the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  // Scan drives the reset straight from the pin. The pin's term is kept as a
  // gate of its own, so that with test_mode at 0 the pin reaches nothing but
  // the first stage in the netlist too.
  (* keep *) logic scan_rst_n;
  assign scan_rst_n = test_mode & async_rst_n;
  assign sync_rst_n = scan_rst_n | (!test_mode & second_stage);

endmodule
