module rast_pair_packer #(
  parameter int SOURCES = 8
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [SOURCES-1:0] mask,
  input  logic [231:0]       quad_data [SOURCES],
  input  logic               take,
  input  logic [2:0]         group_count,
  output logic [SOURCES-1:0] taken,
  output logic [231:0]       slot_data [4],
  output logic [2:0]         slot_source [4]
);

  logic [2:0]         rank [SOURCES];
  logic [SOURCES-1:0] select [4];
  logic [231:0]       next_data [4];
  logic [2:0]         next_source [4];
  logic [3:0]         slot_clk;

  // rank within the pair
  always_comb begin
    rank[0] = 3'd0;
    for (int i = 1; i < SOURCES; i++) begin
      rank[i] = (rank[i-1] == 3'd4) ? 3'd4 : rank[i-1] + 3'(mask[i-1]);
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      taken[i] = take & mask[i] & (rank[i] < group_count);
    end
  end

  // priority select per slot
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      select[j] = '0;
      next_data[j] = '0;
      next_source[j] = '0;
      for (int i = j; i < SOURCES; i++) begin
        select[j][i] = mask[i] & (rank[i] == 3'(j));
        next_data[j] = next_data[j] | ({232{select[j][i]}} & quad_data[i]);
        next_source[j] = next_source[j] | ({3{select[j][i]}} & 3'(i));
      end
    end
  end

  // selection registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [231:0] data;
    logic [2:0]   source;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take & (3'(slot) < group_count)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= next_data[slot];
      source <= next_source[slot];
    end

    assign slot_data[slot] = data;
    assign slot_source[slot] = source;
  end

endmodule
