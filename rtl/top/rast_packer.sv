module rast_packer #(
  parameter int TILE_ROWS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,
  input  logic                   test_mode,
  input  logic [4*TILE_ROWS-1:0] quad_early,
  input  logic [231:0]           quad_data [4*TILE_ROWS],
  input  logic [11:0]            record_tag,
  input  logic [11:0]            record_x,
  input  logic [11:0]            record_y,
  input  logic                   credit_load,
  input  logic [3:0]             credit_value,
  input  logic [3:0]             lane_credit,
  output logic [3:0]             lane_valid,
  output logic [1087:0]          lane_data,
  output logic                   hold_north,
  output logic                   hold_west,
  output logic                   hold_east,
  output logic                   hold_south,
  output logic [2:0]             quads_sent,
  output logic                   busy
);

  localparam int Tiles = 4 * TILE_ROWS;
  localparam int PairSources = 2 * TILE_ROWS;

  logic                   held_over;
  logic [Tiles-1:0]       remaining_mask;
  logic [Tiles-1:0]       arrived_mask;
  logic [Tiles-1:0]       mask;
  logic [Tiles-1:0]       taken;
  logic [PairSources-1:0] west_mask;
  logic [PairSources-1:0] east_mask;
  logic [PairSources-1:0] west_taken;
  logic [PairSources-1:0] east_taken;
  logic [231:0]           west_data [PairSources];
  logic [231:0]           east_data [PairSources];
  logic [3:0]             west_count;
  logic [3:0]             east_count;
  logic [4:0]             total;
  logic [4:0]             early_total;
  logic [3:0]             need;
  logic                   take;
  logic [2:0]             west_group;
  logic [2:0]             east_room;
  logic [2:0]             east_group;
  logic [2:0]             west_take;
  logic [2:0]             east_take;
  logic [3:0]             used;

  logic                   loaded;
  logic [3:0]             credit_return;
  logic [3:0]             credit_count [4];
  logic [3:0]             next_credit [4];
  logic [3:0]             credit_empty;
  logic [3:0]             next_empty;
  logic [4:0]             next_above;
  logic                   next_hold;

  logic [2:0]             group_west;
  logic [2:0]             group_east;
  logic [11:0]            group_tag;
  logic [11:0]            group_x;
  logic [11:0]            group_y;
  logic                   group_clk;
  logic [231:0]           west_slot_data [4];
  logic [2:0]             west_slot_source [4];
  logic [231:0]           east_slot_data [4];
  logic [2:0]             east_slot_source [4];

  logic [3:0]             merge_valid;
  logic [2:0]             merge_size;
  logic [271:0]           merge_data [4];
  logic [3:0]             lane_clk;

  // window mask
  // A window enters the record registers only at an edge without hold, so its record's valid bits are the quad_early
  // bits of the cycle before. They are taken from a register here, which keeps the long wires from the tiles out
  // of the group decision.
  assign mask = held_over ? remaining_mask : arrived_mask;

  // pair order
  always_comb begin
    for (int r = 0; r < TILE_ROWS; r++) begin
      for (int c = 0; c < 2; c++) begin
        west_mask[2*r+c] = mask[4*r+c];
        east_mask[2*r+c] = mask[4*r+2+c];
        west_data[2*r+c] = quad_data[4*r+c];
        east_data[2*r+c] = quad_data[4*r+2+c];
        taken[4*r+c] = west_taken[2*r+c];
        taken[4*r+2+c] = east_taken[2*r+c];
      end
    end
  end

  always_comb begin
    west_count = 4'd0;
    east_count = 4'd0;
    for (int i = 0; i < PairSources; i++) begin
      west_count = west_count + 4'(west_mask[i]);
      east_count = east_count + 4'(east_mask[i]);
    end
  end

  always_comb begin
    early_total = 5'd0;
    for (int i = 0; i < Tiles; i++) begin
      early_total = early_total + 5'(quad_early[i]);
    end
  end

  // group decision
  assign total = 5'(west_count) + 5'(east_count);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      need[k] = (total > 5'(k));
      credit_empty[k] = (credit_count[k] == 4'd0);
    end
  end

  assign take = need[0] & !(|(need & credit_empty));
  assign west_group = (west_count > 4'd4) ? 3'd4 : west_count[2:0];
  assign east_room = 3'd4 - west_group;
  assign east_group = (east_count > 4'(east_room)) ? east_room : east_count[2:0];
  assign west_take = take ? west_group : 3'd0;
  assign east_take = take ? east_group : 3'd0;
  assign used = need & {4{take}};

  // credit counters
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (loaded) begin
        next_credit[k] = credit_count[k] - 4'(used[k]) + 4'(credit_return[k]);
        next_empty[k] = !credit_return[k] & (credit_empty[k] | ((credit_count[k] == 4'd1) & used[k]));
      end else if (credit_load) begin
        next_credit[k] = credit_value;
        next_empty[k] = (credit_value == 4'd0);
      end else begin
        next_credit[k] = 4'd0;
        next_empty[k] = 1'b1;
      end
    end
  end

  // hold for the next cycle
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (hold_south) begin
        next_above[k] = take ? (total > 5'(k + 4)) : (total > 5'(k));
      end else begin
        next_above[k] = (early_total > 5'(k));
      end
    end
  end

  assign next_hold = next_above[4] | (|(next_above[3:0] & next_empty));

  // hold is built as four equal registers, each driving its own share of the
  // loads, and synthesis must keep them apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_over <= 1'b0;
      remaining_mask <= '0;
      arrived_mask <= '0;
      loaded <= 1'b0;
      credit_return <= 4'h0;
      credit_count <= '{default: 4'd0};
      hold_north <= 1'b0;
      hold_west <= 1'b0;
      hold_east <= 1'b0;
      hold_south <= 1'b0;
    end else begin
      held_over <= hold_south;
      remaining_mask <= mask & ~taken;
      arrived_mask <= quad_early;
      loaded <= loaded | credit_load;
      credit_return <= lane_credit;
      credit_count <= next_credit;
      hold_north <= next_hold;
      hold_west <= next_hold;
      hold_east <= next_hold;
      hold_south <= next_hold;
    end
  end

  // pair-packers
  rast_pair_packer #(
    .SOURCES (PairSources)
  ) u_west (
    .clk         (clk),
    .test_mode   (test_mode),
    .mask        (west_mask),
    .quad_data   (west_data),
    .take        (take),
    .group_count (west_group),
    .taken       (west_taken),
    .slot_data   (west_slot_data),
    .slot_source (west_slot_source)
  );

  rast_pair_packer #(
    .SOURCES (PairSources)
  ) u_east (
    .clk         (clk),
    .test_mode   (test_mode),
    .mask        (east_mask),
    .quad_data   (east_data),
    .take        (take),
    .group_count (east_group),
    .taken       (east_taken),
    .slot_data   (east_slot_data),
    .slot_source (east_slot_source)
  );

  // group registers
  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_tag <= record_tag;
    group_x <= record_x;
    group_y <= record_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_west <= 3'd0;
      group_east <= 3'd0;
    end else begin
      group_west <= west_take;
      group_east <= east_take;
    end
  end

  // final merge
  assign merge_size = group_west + group_east;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [231:0] pixels;
    logic [1:0]   column;
    logic [1:0]   row;
    logic [1:0]   east_slot;
    logic [271:0] data;

    assign east_slot = 2'(3'(lane) - group_west);

    always_comb begin
      if (3'(lane) < group_west) begin
        pixels = west_slot_data[lane];
        column = {1'b0, west_slot_source[lane][0]};
        row = west_slot_source[lane][2:1];
      end else begin
        pixels = east_slot_data[east_slot];
        column = {1'b1, east_slot_source[east_slot][0]};
        row = east_slot_source[east_slot][2:1];
      end
    end

    assign merge_valid[lane] = (3'(lane) < merge_size);
    assign merge_data[lane] = {group_tag, group_y, row, group_x, column, pixels};

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (merge_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      data <= merge_data[lane];
    end

    assign lane_data[272*lane +: 272] = data;
  end

  // lane_valid drops a cycle ahead of the band reset, so no quad leaves in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'h0;
      quads_sent <= 3'd0;
    end else begin
      lane_valid <= merge_valid & {4{early_rst_n}};
      quads_sent <= early_rst_n ? merge_size : 3'd0;
    end
  end

  assign busy = (merge_size != 3'd0) | (|lane_valid);

endmodule
