module rast_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,
  input  logic         primitive_valid,
  input  logic [671:0] primitive_data,
  output logic         walker_take,
  output logic         window_valid,
  output logic [41:0]  edge_value [3],
  output logic [23:0]  edge_a [3],
  output logic [23:0]  edge_b [3],
  output logic [48:0]  depth,
  output logic [31:0]  depth_dx,
  output logic [31:0]  depth_dy,
  output logic [48:0]  bary [2],
  output logic [31:0]  bary_dx [2],
  output logic [31:0]  bary_dy [2],
  output logic [23:0]  zmin,
  output logic [23:0]  zmax,
  output logic [11:0]  tag,
  output logic [11:0]  window_x,
  output logic [11:0]  window_y,
  output logic [7:0]   cols,
  output logic [7:0]   rows,
  output logic [15:0]  active
);

  logic [14:0] start_xmin;
  logic [14:0] start_xmax;
  logic [14:0] start_ymin;
  logic [14:0] start_ymax;

  logic [2:0]  first_pixel_column;
  logic [2:0]  last_pixel_column;
  logic [2:0]  first_pixel_row;
  logic [2:0]  last_pixel_row;
  logic [11:0] start_x;
  logic [11:0] end_x;
  logic [11:0] end_y;
  logic        single_column;

  logic        first_column;
  logic        last_column;
  logic        first_row;
  logic        last_row;

  logic [41:0] lower_edge [3];
  logic [48:0] lower_depth;
  logic [48:0] lower_bary [2];

  logic [41:0] start_edge [3];
  logic [48:0] start_depth;
  logic [48:0] start_bary [2];
  // Each step sum is kept whole. Synthesis otherwise shares one adder between the sums that a select chooses,
  // which puts the select, fanned out to every operand bit, ahead of the carry chain.
  (* keep *) logic [41:0] column_edge [3];
  (* keep *) logic [48:0] column_depth;
  (* keep *) logic [48:0] column_bary [2];
  (* keep *) logic [41:0] step_lower_edge [3];
  (* keep *) logic [48:0] step_lower_depth;
  (* keep *) logic [48:0] step_lower_bary [2];

  logic [41:0] next_edge [3];
  logic [48:0] next_depth;
  logic [48:0] next_bary [2];
  logic [41:0] next_lower_edge [3];
  logic [48:0] next_lower_depth;
  logic [48:0] next_lower_bary [2];
  logic [11:0] next_x;
  logic [11:0] next_y;
  logic        next_first_column;
  logic        next_last_column;
  logic        next_first_row;
  logic        next_last_row;

  logic        last_window;
  logic        take_select;
  logic        step;
  logic        new_row;
  logic        constant_clk;
  logic        current_clk;
  logic        lower_clk;
  logic        single_row;
  logic [7:0]  column_in_box;
  logic [7:0]  row_in_box;

  // steps of eight pixels
  function automatic logic [41:0] edge_step(input logic [23:0] coefficient);
    return {{15{coefficient[23]}}, coefficient, 3'b000};
  endfunction

  function automatic logic [48:0] plane_step(input logic [31:0] slope);
    return {{14{slope[31]}}, slope, 3'b000};
  endfunction

  assign start_xmin = primitive_data[566:552];
  assign start_xmax = primitive_data[581:567];
  assign start_ymin = primitive_data[596:582];
  assign start_ymax = primitive_data[611:597];

  // walk control
  assign last_window = last_column & last_row;
  // hold reaches only the clock gate enables and the valid flag; the wide next-window selects use the unheld
  // take, because hold arrives late from the south band and every selected register is gated off under it
  assign take_select = primitive_valid & (!window_valid | last_window);
  assign walker_take = !hold & take_select;
  assign step = !hold & window_valid & !last_window;
  assign new_row = step & last_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (!hold) begin
      window_valid <= (window_valid & !last_window) | primitive_valid;
    end
  end

  // per-primitive constants
  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (walker_take),
    .test_enable (test_mode),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    for (int k = 0; k < 3; k++) begin
      edge_a[k] <= primitive_data[88*k +: 24];
      edge_b[k] <= primitive_data[88*k+24 +: 24];
    end
    depth_dx <= primitive_data[327:296];
    depth_dy <= primitive_data[359:328];
    bary_dx[0] <= primitive_data[423:392];
    bary_dy[0] <= primitive_data[455:424];
    bary_dx[1] <= primitive_data[519:488];
    bary_dy[1] <= primitive_data[551:520];
    zmin <= primitive_data[635:612];
    zmax <= primitive_data[659:636];
    tag <= primitive_data[671:660];
    first_pixel_column <= start_xmin[2:0];
    last_pixel_column <= start_xmax[2:0];
    first_pixel_row <= start_ymin[2:0];
    last_pixel_row <= start_ymax[2:0];
    start_x <= start_xmin[14:3];
    end_x <= start_xmax[14:3];
    end_y <= start_ymax[14:3];
    single_column <= (start_xmin[14:3] == start_xmax[14:3]);
  end

  // every step is summed in parallel and chosen late; the lower registers hold
  // the first window of the current row, so the take copies without an adder
  for (genvar k = 0; k < 3; k++) begin : g_edge
    assign start_edge[k] = {{2{primitive_data[88*k+87]}}, primitive_data[88*k+48 +: 40]};
    assign column_edge[k] = edge_value[k] + edge_step(edge_a[k]);
    assign step_lower_edge[k] = lower_edge[k] + edge_step(edge_b[k]);
  end

  // planes of the first window at the centre of pixel (x0, y0)
  assign start_depth = {{11{primitive_data[295]}}, primitive_data[295:264], 6'b000000};
  assign start_bary[0] = {{17{primitive_data[391]}}, primitive_data[391:360]};
  assign start_bary[1] = {{17{primitive_data[487]}}, primitive_data[487:456]};

  assign column_depth = depth + plane_step(depth_dx);
  assign column_bary[0] = bary[0] + plane_step(bary_dx[0]);
  assign column_bary[1] = bary[1] + plane_step(bary_dx[1]);
  assign step_lower_depth = lower_depth + plane_step(depth_dy);
  assign step_lower_bary[0] = lower_bary[0] + plane_step(bary_dy[0]);
  assign step_lower_bary[1] = lower_bary[1] + plane_step(bary_dy[1]);

  // next window
  always_comb begin
    if (take_select) begin
      next_edge = start_edge;
      next_depth = start_depth;
      next_bary = start_bary;
      next_x = start_xmin[14:3];
      next_y = start_ymin[14:3];
      next_first_column = 1'b1;
      next_last_column = (start_xmin[14:3] == start_xmax[14:3]);
      next_first_row = 1'b1;
      next_last_row = single_row;
    end else if (last_column) begin
      next_edge = step_lower_edge;
      next_depth = step_lower_depth;
      next_bary = step_lower_bary;
      next_x = start_x;
      next_y = window_y + 12'd1;
      next_first_column = 1'b1;
      next_last_column = single_column;
      next_first_row = 1'b0;
      next_last_row = (window_y + 12'd1 == end_y);
    end else begin
      next_edge = column_edge;
      next_depth = column_depth;
      next_bary = column_bary;
      next_x = window_x + 12'd1;
      next_y = window_y;
      next_first_column = 1'b0;
      next_last_column = (window_x + 12'd1 == end_x);
      next_first_row = first_row;
      next_last_row = last_row;
    end
  end

  always_comb begin
    if (take_select) begin
      next_lower_edge = start_edge;
      next_lower_depth = start_depth;
      next_lower_bary = start_bary;
    end else begin
      next_lower_edge = step_lower_edge;
      next_lower_depth = step_lower_depth;
      next_lower_bary = step_lower_bary;
    end
  end

  // current window
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (walker_take | step),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    edge_value <= next_edge;
    depth <= next_depth;
    bary <= next_bary;
    window_x <= next_x;
    window_y <= next_y;
    first_column <= next_first_column;
    last_column <= next_last_column;
    first_row <= next_first_row;
    last_row <= next_last_row;
  end

  // first window of the current row, not needed by a box of one window row
  assign single_row = (start_ymin[14:3] == start_ymax[14:3]);

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      ((walker_take & !single_row) | new_row),
    .test_enable (test_mode),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_edge <= next_lower_edge;
    lower_depth <= next_lower_depth;
    lower_bary <= next_lower_bary;
  end

  // columns and rows in the box
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_in_box[i] = (!first_column | (3'(i) >= first_pixel_column)) & (!last_column | (3'(i) <= last_pixel_column));
      row_in_box[i] = (!first_row | (3'(i) >= first_pixel_row)) & (!last_row | (3'(i) <= last_pixel_row));
    end
  end

  assign cols = column_in_box;
  assign rows = row_in_box;

  // active tiles
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        active[4*r+c] = window_valid & (column_in_box[2*c] | column_in_box[2*c+1]) & (row_in_box[2*r] | row_in_box[2*r+1]);
      end
    end
  end

endmodule
