// Clock gate at cycle level: the proof copies of the tile take each gated clock as the enable of its registers,
// one step per clock cycle, so the gate passes its parent's enable while its own enable or test pin is 1.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_enable);

endmodule
