module rast_front_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       tri_valid,
  input logic       tri_ready,
  input logic [2:0] write_select,
  input logic [2:0] occupied,
  input logic       link_valid,
  input logic [2:0] link_slot,
  input logic [1:0] entry_count,
  input logic       read_pointer,
  input logic [2:0] first_entry_slot,
  input logic [2:0] second_entry_slot,
  input logic       primitive_valid,
  input logic [2:0] primitive_slot,
  input logic [2:0] freed_slot
);

  logic [2:0] head_entry_slot;
  logic [2:0] tail_entry_slot;
  logic [2:0] owners [4];
  logic [2:0] owned;
  logic       disjoint;
  int         checked = 0;

  // the slots that the link position, the skid and C hold
  assign head_entry_slot = read_pointer ? second_entry_slot : first_entry_slot;
  assign tail_entry_slot = read_pointer ? first_entry_slot : second_entry_slot;
  assign owners[0] = link_valid ? link_slot : 3'b000;
  assign owners[1] = (entry_count >= 2'd1) ? head_entry_slot : 3'b000;
  assign owners[2] = (entry_count == 2'd2) ? tail_entry_slot : 3'b000;
  assign owners[3] = primitive_valid ? primitive_slot : 3'b000;

  always_comb begin
    owned = 3'b000;
    disjoint = 1'b1;
    for (int i = 0; i < 4; i++) begin
      disjoint = disjoint & ((owned & owners[i]) == 3'b000);
      owned = owned | owners[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      checked <= checked + 1;

      if (tri_ready ? !$onehot(write_select) : (write_select != 3'b000)) begin
        $error("front checks: write select %b with tri_ready %b", write_select, tri_ready);
      end

      if ((write_select & occupied) != 3'b000) begin
        $error("front checks: write select %b points at an occupied slot (%b)", write_select, occupied);
      end

      for (int i = 0; i < 4; i++) begin
        if ((owners[i] != 3'b000) && !$onehot(owners[i])) begin
          $error("front checks: position %0d holds slot number %b", i, owners[i]);
        end
      end

      if (!disjoint) begin
        $error("front checks: two positions hold one slot (%b %b %b %b)", owners[0], owners[1], owners[2], owners[3]);
      end

      if (owned != occupied) begin
        $error("front checks: positions hold %b, occupancy is %b", owned, occupied);
      end

      if ((freed_slot != 3'b000) && (!primitive_valid || (freed_slot != primitive_slot))) begin
        $error("front checks: slot %b freed while C holds %b (valid %b)", freed_slot, primitive_slot, primitive_valid);
      end

      if (tri_valid & tri_ready & (occupied == 3'b111)) begin
        $error("front checks: a primitive taken with every slot occupied");
      end
    end
  end

  final begin
    $display("front checks: %0d cycles checked", checked);
  end

endmodule

bind rast_top rast_front_checks u_front_checks (
  .clk               (clk),
  .rst_n             (north_reset_n),
  .tri_valid         (tri_valid),
  .tri_ready         (tri_ready),
  .write_select      (u_skid.write_select),
  .occupied          (u_skid.occupied),
  .link_valid        (u_skid.link_valid),
  .link_slot         (u_skid.link_slot),
  .entry_count       (u_skid.entry_count),
  .read_pointer      (u_skid.read_pointer),
  .first_entry_slot  (u_skid.entry_slot[0]),
  .second_entry_slot (u_skid.entry_slot[1]),
  .primitive_valid   (u_cull.primitive_valid),
  .primitive_slot    (u_cull.primitive_slot),
  .freed_slot        (freed_slot)
);
