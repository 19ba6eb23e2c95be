module rast_column_checks (
  input logic        clk,
  input logic        test_mode,
  input logic        hold,
  input logic [15:0] active,
  input logic [41:0] edge_value [3],
  input logic [23:0] edge_a [3],
  input logic [23:0] edge_b [3],
  input logic [48:0] depth,
  input logic [31:0] depth_dx,
  input logic [31:0] depth_dy,
  input logic [48:0] bary [2],
  input logic [31:0] bary_dx [2],
  input logic [31:0] bary_dy [2],
  input logic [23:0] zmin,
  input logic [23:0] zmax,
  input logic [7:0]  cols,
  input logic [7:0]  rows,
  input logic [41:0] column_edge_value [4][3],
  input logic [23:0] column_edge_a [4][3],
  input logic [23:0] column_edge_b [4][3],
  input logic [48:0] column_depth [4],
  input logic [31:0] column_depth_dx [4],
  input logic [31:0] column_depth_dy [4],
  input logic [48:0] column_bary [4][2],
  input logic [31:0] column_bary_dx [4][2],
  input logic [31:0] column_bary_dy [4][2],
  input logic [23:0] column_zmin [4],
  input logic [23:0] column_zmax [4],
  input logic [7:0]  column_cols [4],
  input logic [7:0]  column_rows [4]
);

  logic [672:0] operands;

  assign operands = {edge_value[0], edge_value[1], edge_value[2], edge_a[0], edge_b[0], edge_a[1], edge_b[1],
                     edge_a[2], edge_b[2], depth, depth_dx, depth_dy, bary[0], bary[1], bary_dx[0], bary_dy[0],
                     bary_dx[1], bary_dy[1], zmin, zmax, cols, rows};

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [672:0] head;
    logic [672:0] head_before;
    logic [672:0] operands_before;
    logic         load;
    logic         loaded;
    logic         started = 1'b0;
    int           checked = 0;

    assign head = {column_edge_value[column][0], column_edge_value[column][1], column_edge_value[column][2],
                   column_edge_a[column][0], column_edge_b[column][0], column_edge_a[column][1],
                   column_edge_b[column][1], column_edge_a[column][2], column_edge_b[column][2],
                   column_depth[column], column_depth_dx[column], column_depth_dy[column], column_bary[column][0],
                   column_bary[column][1], column_bary_dx[column][0], column_bary_dy[column][0],
                   column_bary_dx[column][1], column_bary_dy[column][1], column_zmin[column], column_zmax[column],
                   column_cols[column], column_rows[column]};
    // test_mode holds the head's gate open, whatever its enable
    assign load = test_mode || (!hold && |(active & (16'h1111 << column)));

    // each edge is judged at the next one, against what the head held and saw before it
    always_ff @(posedge clk) begin
      if (started && !$isunknown(loaded)) begin
        if (loaded) begin
          assert (head === operands_before)
            else $error("column %0d: head did not load the walker's operands in test mode or with a tile active",
                        column);
        end else begin
          assert (head === head_before)
            else $error("column %0d: head changed out of test mode with no tile of its column active or under hold",
                        column);
        end
        checked <= checked + 1;
      end
      started <= 1'b1;
      loaded <= load;
      head_before <= head;
      operands_before <= operands;
    end
  end

  final begin
    $display("column checks: %0d %0d %0d %0d cycles checked", g_column[0].checked, g_column[1].checked,
             g_column[2].checked, g_column[3].checked);
  end

endmodule

bind rast_issue rast_column_checks u_column_checks (.*);
