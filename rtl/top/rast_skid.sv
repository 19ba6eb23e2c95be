module rast_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         tri_valid,
  input  logic [671:0] tri_data,
  output logic         tri_ready,
  output logic         head_valid,
  output logic [671:0] head_data,
  output logic         head_degenerate,
  input  logic         head_pop,
  output logic         taken,
  output logic         busy
);

  logic         link_load;
  logic         link_clk;
  logic         link_valid;
  logic [671:0] link_data;
  logic [1:0]   entry_clk;
  logic [671:0] entry_data [2];
  logic [1:0]   entry_degenerate;
  logic         link_degenerate;
  logic signed [41:0] edge_sum;
  logic [1:0]   entry_count;
  logic         read_pointer;
  logic         write_pointer;
  logic         skid_empty;
  logic         push;
  logic         pop;
  logic [1:0]   next_count;
  logic [2:0]   next_occupancy;

  // link register
  assign link_load = tri_valid & tri_ready;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (test_mode),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= tri_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_load;
    end
  end

  // degenerate test, made on the link register and kept with a skid entry so
  // that the 672-bit head select stays off the cull path
  assign edge_sum = 42'(signed'(link_data[87:48])) + 42'(signed'(link_data[175:136])) + 42'(signed'(link_data[263:224]));
  assign link_degenerate = (edge_sum <= 42'sd0) | (link_data[566:552] > link_data[581:567]) | (link_data[596:582] > link_data[611:597]);

  // queue head
  assign skid_empty = (entry_count == 2'd0);
  assign head_valid = !skid_empty | link_valid;
  assign head_data = skid_empty ? link_data : entry_data[read_pointer];
  assign head_degenerate = skid_empty ? link_degenerate : entry_degenerate[read_pointer];

  // skid entries
  assign pop = head_pop & !skid_empty;
  assign push = link_valid & (!skid_empty | !head_pop);
  assign next_count = entry_count + 2'(push) - 2'(pop);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [671:0] data;
    logic         degenerate;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= link_data;
      degenerate <= link_degenerate;
    end

    assign entry_data[entry] = data;
    assign entry_degenerate[entry] = degenerate;
  end

  // ready leaves room for the link register and one primitive in flight
  assign next_occupancy = 3'(next_count) + 3'(link_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      tri_ready <= 1'b0;
    end else begin
      entry_count <= next_count;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      tri_ready <= enable & early_rst_n & (next_occupancy <= 3'd1);
    end
  end

  assign taken = link_valid;
  assign busy = head_valid;

endmodule
