module rast_cull (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [671:0] tri_data,
  input  logic         direct,
  output logic         cull_free,
  input  logic         head_valid,
  input  logic [671:0] head_data,
  input  logic         head_degenerate,
  output logic         head_pop,
  input  logic         walker_take,
  input  logic         hold,
  output logic         primitive_valid,
  output logic [671:0] primitive_data,
  output logic         culled,
  output logic         busy
);

  logic register_valid;
  logic register_aged;
  logic register_free;
  logic queue_load;
  logic load;
  logic primitive_clk;
  logic signed [41:0] edge_sum;
  logic degenerate;
  logic drop;

  // A primitive taken straight from the port is tested here and dropped at the next edge if degenerate. One from
  // the queue was tested there and is live.
  assign edge_sum = 42'(signed'(primitive_data[87:48])) + 42'(signed'(primitive_data[175:136]))
                  + 42'(signed'(primitive_data[263:224]));
  assign degenerate = (edge_sum <= 42'sd0) | (primitive_data[566:552] > primitive_data[581:567])
                    | (primitive_data[596:582] > primitive_data[611:597]);
  assign drop = register_valid & !register_aged & degenerate;

  // degenerate primitives leave the queue whether or not the register is free
  assign register_free = (!register_valid & !hold) | walker_take;
  assign cull_free = !register_valid | walker_take | drop;
  assign head_pop = head_valid & (head_degenerate | register_free);
  assign queue_load = head_valid & !head_degenerate & register_free;
  assign load = direct | queue_load;

  clock_gate u_primitive_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (primitive_clk)
  );

  // the port is taken only while the queue is empty, so the queue's valid selects the source
  always_ff @(posedge primitive_clk) begin
    primitive_data <= head_valid ? head_data : tri_data;
  end

  // A primitive from the port waits for one edge without hold before the walker sees it, so that it reaches the
  // walker two edges after its take, as one from the queue does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_valid <= 1'b0;
      register_aged <= 1'b0;
      culled <= 1'b0;
    end else begin
      register_valid <= load | (register_valid & !walker_take & !drop);
      register_aged <= load ? !direct : (register_aged | !hold);
      culled <= (head_valid & head_degenerate) | drop;
    end
  end

  assign primitive_valid = register_valid & register_aged;
  assign busy = register_valid;

endmodule
