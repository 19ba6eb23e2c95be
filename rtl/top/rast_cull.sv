module rast_cull (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [2:0]   head_slot,
  input  logic         head_degenerate,
  output logic         head_pop,
  input  logic [671:0] slot_data [3],
  output logic [2:0]   freed_slot,
  input  logic         walker_take,
  input  logic         hold,
  output logic         primitive_valid,
  output logic [671:0] primitive_data,
  output logic         culled
);

  logic       register_free;
  logic       load;
  logic [2:0] primitive_slot;

  // degenerate primitives leave the queue whether or not C is free
  assign register_free = (!primitive_valid & !hold) | walker_take;
  assign head_pop = head_valid & (head_degenerate | register_free);
  assign load = head_valid & !head_degenerate & register_free;

  // C holds the number of the slot that the walker reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primitive_valid <= 1'b0;
      primitive_slot <= 3'b000;
      culled <= 1'b0;
    end else begin
      primitive_valid <= load | (primitive_valid & !walker_take);
      if (load) begin
        primitive_slot <= head_slot;
      end
      culled <= head_valid & head_degenerate;
    end
  end

  assign freed_slot = walker_take ? primitive_slot : 3'b000;

  always_comb begin
    primitive_data = '0;
    for (int slot = 0; slot < 3; slot++) begin
      primitive_data = primitive_data | (slot_data[slot] & {672{primitive_slot[slot]}});
    end
  end

endmodule
