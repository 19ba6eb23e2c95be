module rast_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tri_valid,
  input  logic [671:0]  tri_data,
  output logic          tri_ready,
  output logic [3:0]    lane_valid,
  output logic [1087:0] lane_data,
  input  logic [3:0]    lane_credit,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  // the access starts in its setup phase, so penable, the byte offset and
  // the data bits above the widest register are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  localparam int TileRows = 4;
  localparam int Tiles = 4 * TileRows;

  // resets
  logic core_reset_n;
  logic north_reset_n;
  logic south_reset_n;
  logic apb_reset_n;

  // control
  logic enable;
  logic credit_load;
  logic [3:0] credit_value;
  logic hold_north;
  logic hold_west;
  logic hold_east;
  logic hold_south;

  // slots and cull
  logic [671:0] slot_data [3];
  logic         head_valid;
  logic [2:0]   head_slot;
  logic         head_degenerate;
  logic         head_pop;
  logic [2:0]   freed_slot;
  logic         primitive_taken;
  logic         primitive_culled;
  logic         primitive_valid;
  logic [671:0] primitive_data;
  logic         walker_take;

  // walker
  logic        window_valid;
  logic [41:0] edge_value [3];
  logic [23:0] edge_a [3];
  logic [23:0] edge_b [3];
  logic [48:0] depth;
  logic [31:0] depth_dx;
  logic [31:0] depth_dy;
  logic [48:0] bary [2];
  logic [31:0] bary_dx [2];
  logic [31:0] bary_dy [2];
  logic [23:0] zmin;
  logic [23:0] zmax;
  logic [11:0] tag;
  logic [11:0] window_x;
  logic [11:0] window_y;
  logic [7:0]  cols;
  logic [7:0]  rows;
  logic [15:0] active;

  // window issue
  logic [41:0] column_edge_value [4][3];
  logic [23:0] column_edge_a [4][3];
  logic [23:0] column_edge_b [4][3];
  logic [48:0] column_depth [4];
  logic [31:0] column_depth_dx [4];
  logic [31:0] column_depth_dy [4];
  logic [48:0] column_bary [4][2];
  logic [31:0] column_bary_dx [4][2];
  logic [31:0] column_bary_dy [4][2];
  logic [23:0] column_zmin [4];
  logic [23:0] column_zmax [4];
  logic [7:0]  column_cols [4];
  logic [7:0]  column_rows [4];
  logic [15:0] tile_active;
  logic        issue_valid;
  logic [11:0] issue_tag;
  logic [11:0] issue_x;
  logic [11:0] issue_y;
  logic        window_issued;

  // tiles and packer
  logic [Tiles-1:0] quad_early;
  logic [231:0]     quad_data [Tiles];
  logic [11:0]      record_tag;
  logic [11:0]      record_x;
  logic [11:0]      record_y;
  logic [2:0]       quads_sent;

  // configuration handshake
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [3:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  logic [4:0]  unit_busy;

  // core reset and band registers
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  always_ff @(posedge clk) begin
    north_reset_n <= core_reset_n;
    south_reset_n <= core_reset_n;
  end

  reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_reset_n)
  );

  // north band
  rast_skid u_skid (
    .clk             (clk),
    .rst_n           (north_reset_n),
    .early_rst_n     (core_reset_n),
    .test_mode       (test_mode),
    .enable          (enable),
    .tri_valid       (tri_valid),
    .tri_data        (tri_data),
    .tri_ready       (tri_ready),
    .slot_data       (slot_data),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_degenerate (head_degenerate),
    .head_pop        (head_pop),
    .freed_slot      (freed_slot),
    .taken           (primitive_taken),
    .busy            (unit_busy[0])
  );

  rast_cull u_cull (
    .clk             (clk),
    .rst_n           (north_reset_n),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_degenerate (head_degenerate),
    .head_pop        (head_pop),
    .slot_data       (slot_data),
    .freed_slot      (freed_slot),
    .walker_take     (walker_take),
    .hold            (hold_north),
    .primitive_valid (primitive_valid),
    .primitive_data  (primitive_data),
    .culled          (primitive_culled)
  );

  assign unit_busy[1] = primitive_valid;

  rast_walker u_walker (
    .clk             (clk),
    .rst_n           (north_reset_n),
    .test_mode       (test_mode),
    .hold            (hold_north),
    .primitive_valid (primitive_valid),
    .primitive_data  (primitive_data),
    .walker_take     (walker_take),
    .window_valid    (window_valid),
    .edge_value      (edge_value),
    .edge_a          (edge_a),
    .edge_b          (edge_b),
    .depth           (depth),
    .depth_dx        (depth_dx),
    .depth_dy        (depth_dy),
    .bary            (bary),
    .bary_dx         (bary_dx),
    .bary_dy         (bary_dy),
    .zmin            (zmin),
    .zmax            (zmax),
    .tag             (tag),
    .window_x        (window_x),
    .window_y        (window_y),
    .cols            (cols),
    .rows            (rows),
    .active          (active)
  );

  assign unit_busy[2] = window_valid;

  rast_issue u_issue (
    .clk               (clk),
    .rst_n             (north_reset_n),
    .test_mode         (test_mode),
    .hold              (hold_north),
    .window_valid      (window_valid),
    .edge_value        (edge_value),
    .edge_a            (edge_a),
    .edge_b            (edge_b),
    .depth             (depth),
    .depth_dx          (depth_dx),
    .depth_dy          (depth_dy),
    .bary              (bary),
    .bary_dx           (bary_dx),
    .bary_dy           (bary_dy),
    .zmin              (zmin),
    .zmax              (zmax),
    .tag               (tag),
    .window_x          (window_x),
    .window_y          (window_y),
    .cols              (cols),
    .rows              (rows),
    .active            (active),
    .column_edge_value (column_edge_value),
    .column_edge_a     (column_edge_a),
    .column_edge_b     (column_edge_b),
    .column_depth      (column_depth),
    .column_depth_dx   (column_depth_dx),
    .column_depth_dy   (column_depth_dy),
    .column_bary       (column_bary),
    .column_bary_dx    (column_bary_dx),
    .column_bary_dy    (column_bary_dy),
    .column_zmin       (column_zmin),
    .column_zmax       (column_zmax),
    .column_cols       (column_cols),
    .column_rows       (column_rows),
    .tile_active       (tile_active),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_x           (issue_x),
    .issue_y           (issue_y),
    .window_issued     (window_issued)
  );

  // tile array
  for (genvar row = 0; row < TileRows; row++) begin : g_tile_row
    for (genvar column = 0; column < 4; column++) begin : g_tile_column
      localparam int Index = 4 * row + column;
      localparam int Pair = column / 2;

      logic tile_reset_n;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] tile_scan_out;
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge clk) begin
        tile_reset_n <= north_reset_n;
      end

      rast_tile u_tile (
        .clk          (clk),
        .rst_n        (tile_reset_n),
        .tile_row     (2'(row)),
        .tile_col     (2'(column)),
        .win_active   (tile_active[Index]),
        .hold         ((Pair == 0) ? hold_west : hold_east),
        .win_e0       (column_edge_value[column][0]),
        .win_e1       (column_edge_value[column][1]),
        .win_e2       (column_edge_value[column][2]),
        .win_ea0      (column_edge_a[column][0]),
        .win_eb0      (column_edge_b[column][0]),
        .win_ea1      (column_edge_a[column][1]),
        .win_eb1      (column_edge_b[column][1]),
        .win_ea2      (column_edge_a[column][2]),
        .win_eb2      (column_edge_b[column][2]),
        .win_depth    (column_depth[column]),
        .win_depth_dx (column_depth_dx[column]),
        .win_depth_dy (column_depth_dy[column]),
        .win_bary0    (column_bary[column][0]),
        .win_bary1    (column_bary[column][1]),
        .win_bary0_dx (column_bary_dx[column][0]),
        .win_bary0_dy (column_bary_dy[column][0]),
        .win_bary1_dx (column_bary_dx[column][1]),
        .win_bary1_dy (column_bary_dy[column][1]),
        .win_cols     (column_cols[column]),
        .win_rows     (column_rows[column]),
        .win_zmin     (column_zmin[column]),
        .win_zmax     (column_zmax[column]),
        .quad_early   (quad_early[Index]),
        .quad_data    (quad_data[Index]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (2'b00),
        .scan_out     (tile_scan_out)
      );
    end
  end

  // south band
  rast_sideband u_sideband (
    .clk         (clk),
    .rst_n       (south_reset_n),
    .test_mode   (test_mode),
    .hold        (hold_south),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .issue_x     (issue_x),
    .issue_y     (issue_y),
    .record_tag  (record_tag),
    .record_x    (record_x),
    .record_y    (record_y),
    .busy        (unit_busy[3])
  );

  rast_packer #(
    .TILE_ROWS (TileRows)
  ) u_packer (
    .clk          (clk),
    .rst_n        (south_reset_n),
    .early_rst_n  (core_reset_n),
    .test_mode    (test_mode),
    .quad_early   (quad_early),
    .quad_data    (quad_data),
    .record_tag   (record_tag),
    .record_x     (record_x),
    .record_y     (record_y),
    .credit_load  (credit_load),
    .credit_value (credit_value),
    .lane_credit  (lane_credit),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .hold_north   (hold_north),
    .hold_west    (hold_west),
    .hold_east    (hold_east),
    .hold_south   (hold_south),
    .quads_sent   (quads_sent),
    .busy         (unit_busy[4])
  );

  // configuration registers and the apb side
  rast_regs u_regs (
    .clk              (clk),
    .rst_n            (north_reset_n),
    .test_mode        (test_mode),
    .apb_reset_n      (apb_reset_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .primitive_taken  (primitive_taken),
    .primitive_culled (primitive_culled),
    .window_issued    (window_issued),
    .quads_sent       (quads_sent),
    .held             (hold_north),
    .unit_busy        (unit_busy),
    .enable           (enable),
    .credit_load      (credit_load),
    .credit_value     (credit_value)
  );

  rast_apb u_apb (
    .apb_pclk        (apb_pclk),
    .rst_n           (apb_reset_n),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_address     (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata[3:0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_n    (north_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
