module rast_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         tri_valid,
  input  logic [671:0] tri_data,
  output logic         tri_ready,
  output logic [671:0] slot_data [3],
  output logic         head_valid,
  output logic [2:0]   head_slot,
  output logic         head_degenerate,
  input  logic         head_pop,
  input  logic [2:0]   freed_slot,
  output logic         taken,
  output logic         busy
);

  logic [2:0]   write_select;
  logic [2:0]   slot_clk;
  logic [2:0]   slot_degenerate;
  logic [2:0]   occupied;
  logic [2:0]   next_occupied;
  logic [2:0]   written;
  logic [2:0]   dropped;
  logic [2:0]   next_free;
  logic [2:0]   next_write_select;
  logic         next_ready;
  logic         link_load;
  logic         link_valid;
  logic [2:0]   link_slot;
  logic [2:0]   entry_slot [2];
  logic [1:0]   entry_count;
  logic         read_pointer;
  logic         write_pointer;
  logic         skid_empty;
  logic         push;
  logic         pop;
  logic [1:0]   next_count;
  logic [2:0]   next_occupancy;

  // slots
  // The port reaches only the slot flops and, through one AND with a registered select, their gate enables.
  assign link_load = tri_valid & tri_ready;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic [671:0]       data;
    logic signed [41:0] edge_sum;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (tri_valid & write_select[slot]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= tri_data;
    end

    // degenerate test, on each slot so that it switches only when the slot is written
    assign edge_sum = 42'(signed'(data[87:48])) + 42'(signed'(data[175:136])) + 42'(signed'(data[263:224]));
    assign slot_degenerate[slot] = (edge_sum <= 42'sd0) | (data[566:552] > data[581:567]) | (data[596:582] > data[611:597]);
    assign slot_data[slot] = data;
  end

  // link position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_slot <= 3'b000;
    end else begin
      link_valid <= link_load;
      link_slot <= write_select;
    end
  end

  // queue head
  assign skid_empty = (entry_count == 2'd0);
  assign head_valid = !skid_empty | link_valid;
  assign head_slot = skid_empty ? link_slot : entry_slot[read_pointer];
  assign head_degenerate = |(head_slot & slot_degenerate);

  // skid entries
  assign pop = head_pop & !skid_empty;
  assign push = link_valid & (!skid_empty | !head_pop);
  assign next_count = entry_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!rst_n) begin
        entry_slot[entry] <= 3'b000;
      end else if (push & (write_pointer == 1'(entry))) begin
        entry_slot[entry] <= link_slot;
      end
    end
  end

  // occupancy
  // A slot is freed when the walker takes it from C or when it leaves the head as degenerate.
  assign written = link_load ? write_select : 3'b000;
  assign dropped = (head_pop & head_degenerate) ? head_slot : 3'b000;
  assign next_occupied = (occupied & ~freed_slot & ~dropped) | written;

  // lowest free slot for the next take
  assign next_free = ~next_occupied;
  assign next_write_select = {next_free[2] & next_occupied[1] & next_occupied[0], next_free[1] & next_occupied[0], next_free[0]};

  // ready leaves room for the link position and one primitive in flight
  assign next_occupancy = 3'(next_count) + 3'(link_load);
  assign next_ready = enable & early_rst_n & (next_occupancy <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      tri_ready <= 1'b0;
      occupied <= 3'b000;
      write_select <= 3'b000;
    end else begin
      entry_count <= next_count;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      tri_ready <= next_ready;
      occupied <= next_occupied;
      write_select <= next_ready ? next_write_select : 3'b000;
    end
  end

  assign taken = link_valid;
  assign busy = head_valid;

endmodule
