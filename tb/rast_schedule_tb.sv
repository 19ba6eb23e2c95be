module rast_schedule_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import rast_model_pkg::*;
  import rast_stimulus_pkg::*;

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] PRIMS_ADDRESS = 12'h010;
  localparam logic [11:0] CULLED_ADDRESS = 12'h014;
  localparam logic [11:0] WINDOWS_ADDRESS = 12'h018;
  localparam logic [11:0] QUADS_ADDRESS = 12'h01C;
  localparam logic [11:0] HOLDS_ADDRESS = 12'h020;

  localparam int CREDITS = 8;
  localparam int MAX_FAILURES = 30;
  localparam int MAX_WINDOWS = 64;
  localparam int APB_PERIOD_PS = 5000;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int SHIFT_CYCLES = 40;

  typedef struct packed {
    logic [15:0][271:0] quads;
    int count;
    int window_x;
    int window_y;
    int prim;
    logic [15:0] active;
    logic [2:0][41:0] edge_value;
    bit first;
  } window_t;

  typedef struct packed {
    prim_record_t record;
    bit degenerate;
    int index;
    longint take_unheld;
  } entry_t;

  typedef struct packed {
    prim_record_t record;
    int gap;
  } offer_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tri_valid = 1'b0;
  prim_record_t tri_data = '0;
  logic tri_ready;
  logic [3:0] lane_valid;
  logic [1087:0] lane_data;
  logic [3:0] lane_credit;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rast_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  longint edge_count = 0;
  logic [4:0] shader_capacity = 5'(CREDITS);
  logic [3:0][4:0] lane_occupancy;
  int overflows;

  // the shader launch frees every quad at once, so credits are never short
  rast_shader shader (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_count   (edge_count),
    .lane_valid   (lane_valid),
    .capacity     (shader_capacity),
    .release_mask (4'b1111),
    .spurious     (4'b0000),
    .lane_credit  (lane_credit),
    .occupancy    (lane_occupancy),
    .overflows    (overflows)
  );

  // window issue and hold as the tiles see them on their ports
  // The probes reach inside the top, which the sign-off's mutant and netlist builds do not keep, so they are
  // compiled only with TILE_PROBES defined (make bench-schedule); without it the link and lanes are checked alone.
`ifdef TILE_PROBES
  logic [15:0] tile_active;
  logic [15:0] tile_hold;
  logic [15:0][2:0][41:0] tile_edge;

  for (genvar row = 0; row < 4; row++) begin : g_probe_row
    for (genvar column = 0; column < 4; column++) begin : g_probe_column
      assign tile_active[4 * row + column] = dut.g_tile_row[row].g_tile_column[column].u_tile.win_active;
      assign tile_hold[4 * row + column] = dut.g_tile_row[row].g_tile_column[column].u_tile.hold;
      assign tile_edge[4 * row + column][0] = dut.g_tile_row[row].g_tile_column[column].u_tile.win_e0;
      assign tile_edge[4 * row + column][1] = dut.g_tile_row[row].g_tile_column[column].u_tile.win_e1;
      assign tile_edge[4 * row + column][2] = dut.g_tile_row[row].g_tile_column[column].u_tile.win_e2;
    end
  end
`endif

  string stream_name;
  string stream_choice;
  longint unsigned random_state;
  int failures = 0;
  bit trace;
  int streams_run = 0;
  int next_tag = 0;

  // stimulus
  offer_t offers[$];
  offer_t current_offer;
  bit offer_active = 1'b0;
  int gap_count = 0;
  bit taken_at_edge = 1'b0;
  prim_record_t taken_record;
  logic [3:0] credit_at_edge;

  // ideal machine: link register and skid as one queue, then C, the walker and the five stages from window issue
  // to the record registers, each held as the specification states
  bit model_running = 1'b0;
  bit model_enabled = 1'b0;
  bit enable_written = 1'b0;
  entry_t link_queue[$];
  bit cull_valid;
  entry_t cull_entry;
  bit walker_valid;
  int walker_next;
  window_t walker_windows[MAX_WINDOWS];
  int walker_count;
  longint walker_take_unheld;
  bit [4:0] stage_valid;
  window_t stage[5];
  int record_groups_left;
  int record_group;
  bit select_valid;
  int select_count;
  logic [3:0][271:0] select_quads;
  bit lanes_model_valid;
  int lanes_model_count;
  logic [3:0][271:0] lanes_model_quads;
  int credit_count[4];
  logic [3:0] credit_return;
  bit hold_model;
  bit ready_model;
  longint unheld_edges;
  longint last_issue_unheld;
  int model_prims;
  int model_culled;
  int model_windows;
  int model_quads;
  int model_holds;
  int stream_index;
  longint stream_first_take;
  longint stream_last_group;

  // clocks
  // Each half period is read when it starts, so a new period takes effect within one cycle.
  int core_rated_ps;
  int core_period_ps;
  int apb_period_ps = APB_PERIOD_PS;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    core_rated_ps = int'($floor(period_ns * 1000.0 + 0.5));
    core_period_ps = core_rated_ps;
    forever begin
      #(0.001 * (core_period_ps - core_period_ps / 2));
      clk = 1'b1;
      #(0.001 * (core_period_ps / 2));
      clk = 1'b0;
    end
  end

  // the half picosecond keeps APB edges off the core edges
  initial begin
    #1.7005;
    forever begin
      apb_pclk = 1'b1;
      #(0.001 * (apb_period_ps / 2));
      apb_pclk = 1'b0;
      #(0.001 * (apb_period_ps - apb_period_ps / 2));
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", stream_name, edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d misses", failures);
      $error("schedule bench stopped");
      $finish;
    end
  endfunction

  function automatic int new_tag();
    next_tag = (next_tag + 1) % 4096;
    return next_tag;
  endfunction

  // windows of one primitive in walk order
  function automatic int walk(prim_record_t record, int prim, output window_t windows[MAX_WINDOWS]);
    prim_t decoded;
    int count;
    decoded = decode(record);
    count = 0;
    for (int wy = decoded.y0; wy <= decoded.ymax; wy += 8)
      for (int wx = decoded.x0; wx <= decoded.xmax; wx += 8) begin
        quad_record_t quads[16];
        window_t window;
        if (count == MAX_WINDOWS) begin
          fail($sformatf("primitive %0d has more than %0d windows", prim, MAX_WINDOWS));
          return count;
        end
        window = '0;
        window.count = prim_window(decoded, wx, wy, quads);
        for (int slot = 0; slot < 16; slot++)
          window.quads[slot] = quads[slot];
        window.window_x = wx;
        window.window_y = wy;
        window.prim = prim;
        window.first = count == 0;
        for (int row = 0; row < 4; row++)
          for (int column = 0; column < 4; column++) begin
            int qx;
            int qy;
            qx = wx + 2 * column;
            qy = wy + 2 * row;
            window.active[4 * row + column] = qx + 1 >= decoded.xmin && qx <= decoded.xmax
                                              && qy + 1 >= decoded.ymin && qy <= decoded.ymax;
          end
        for (int k = 0; k < 3; k++)
          window.edge_value[k] = 42'(edge_value(record, k, wx, wy));
        windows[count] = window;
        count++;
      end
    return count;
  endfunction

  function automatic void clear_model();
    link_queue.delete();
    cull_valid = 1'b0;
    walker_valid = 1'b0;
    walker_next = 0;
    walker_count = 0;
    stage_valid = '0;
    record_groups_left = 0;
    record_group = 0;
    select_valid = 1'b0;
    lanes_model_valid = 1'b0;
    lanes_model_count = 0;
    for (int lane = 0; lane < 4; lane++)
      credit_count[lane] = CREDITS;
    credit_return = '0;
    hold_model = 1'b0;
    ready_model = 1'b0;
    unheld_edges = 0;
    last_issue_unheld = -100;
    model_prims = 0;
    model_culled = 0;
    model_windows = 0;
    model_quads = 0;
    model_holds = 0;
    stream_index = 0;
    stream_first_take = -1;
    stream_last_group = -1;
  endfunction

  function automatic bit model_empty();
    return link_queue.size() == 0 && !cull_valid && !walker_valid && stage_valid == '0 && record_groups_left == 0
           && !select_valid && !lanes_model_valid;
  endfunction

  // one clock edge of the ideal machine
  function automatic void model_edge(bit took, prim_record_t record, logic [3:0] credit_sampled);
    bit held;
    bit cull_free;
    held = hold_model;
    if (held) begin
      model_holds++;
      if (trace)
        $display("  %s edge %0d: held", stream_name, edge_count);
    end
    else
      unheld_edges++;

    // lanes and selection keep working under hold
    lanes_model_valid = select_valid;
    lanes_model_count = select_count;
    lanes_model_quads = select_quads;
    if (select_valid) begin
      stream_last_group = edge_count;
      if (trace)
        $display("  %s edge %0d: group of %0d quads on the lanes", stream_name, edge_count, select_count);
    end
    select_valid = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      credit_count[lane] += credit_return[lane];
    if (stage_valid[4] && record_groups_left > 0) begin
      select_count = stage[4].count - 4 * record_group > 4 ? 4 : stage[4].count - 4 * record_group;
      for (int lane = 0; lane < 4; lane++) begin
        select_quads[lane] = lane < select_count ? stage[4].quads[4 * record_group + lane] : '0;
        if (lane < select_count) begin
          if (credit_count[lane] == 0)
            fail($sformatf("lane %0d has no credit at a selection, so the stream breaks its premise", lane));
          credit_count[lane]--;
        end
      end
      select_valid = 1'b1;
      record_group++;
      record_groups_left--;
    end
    credit_return = credit_sampled;

    // stages, walker and C advance only at an edge without hold
    if (!held) begin
      stage[4] = stage[3];
      stage[3] = stage[2];
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage_valid[4:1] = stage_valid[3:0];
      if (stage_valid[4]) begin
        record_groups_left = (stage[4].count + 3) / 4;
        record_group = 0;
      end else begin
        record_groups_left = 0;
      end

      stage_valid[0] = walker_valid;
      if (walker_valid) begin
        stage[0] = walker_windows[walker_next];
        model_windows++;
        model_quads += stage[0].count;
        if (trace)
          $display("  %s edge %0d: window (%0d,%0d) of primitive %0d issues, %0d quads", stream_name, edge_count,
                   stage[0].window_x, stage[0].window_y, stage[0].prim, stage[0].count);
        if (stage[0].first) begin
          longint ideal;
          ideal = last_issue_unheld + 1;
          if (walker_take_unheld + 3 > ideal)
            ideal = walker_take_unheld + 3;
          if (unheld_edges != ideal)
            fail($sformatf("model issues primitive %0d at unheld edge %0d, the schedule rule gives %0d",
                           stage[0].prim, unheld_edges, ideal));
        end
        last_issue_unheld = unheld_edges;
        walker_next++;
        if (walker_next == walker_count)
          walker_valid = 1'b0;
      end

      if (!walker_valid && cull_valid) begin
        walker_count = walk(cull_entry.record, cull_entry.index, walker_windows);
        walker_take_unheld = cull_entry.take_unheld;
        walker_next = 0;
        walker_valid = 1'b1;
        cull_valid = 1'b0;
      end
    end
    cull_free = !held && !cull_valid;

    // the oldest queued primitive leaves: dropped when degenerate, into C when C is free
    if (link_queue.size() != 0) begin
      if (link_queue[0].degenerate) begin
        if (trace)
          $display("  %s edge %0d: primitive %0d dropped at the cull", stream_name, edge_count, link_queue[0].index);
        void'(link_queue.pop_front());
        model_culled++;
      end else if (cull_free) begin
        cull_entry = link_queue.pop_front();
        cull_valid = 1'b1;
      end
    end

    if (took) begin
      entry_t entry;
      entry.record = record;
      entry.degenerate = is_degenerate(record);
      entry.index = stream_index;
      entry.take_unheld = unheld_edges;
      link_queue.push_back(entry);
      if (trace)
        $display("  %s edge %0d: primitive %0d taken, degenerate %0d, %0d queued", stream_name, edge_count,
                 entry.index, entry.degenerate, link_queue.size());
      model_prims++;
      stream_index++;
      if (stream_first_take < 0)
        stream_first_take = edge_count;
    end

    hold_model = stage_valid[4] && record_groups_left > 1;
    ready_model = model_enabled && link_queue.size() <= 1;
  endfunction

  function automatic string quad_text(quad_record_t quad);
    return $sformatf("quad (%0d,%0d) tag %h outer %b%b%b%b", quad[245:232], quad[259:246], quad[271:260],
                     quad[230], quad[172], quad[114], quad[56]);
  endfunction

  // ports against the ideal machine, after each edge
  function automatic void check_ports();
    logic [3:0] valid_expected;
    logic [15:0] active_expected;
    if (enable_written && !model_enabled && tri_ready === 1'b1) begin
      model_enabled = 1'b1;
      ready_model = link_queue.size() <= 1;
    end
    if (tri_ready !== ready_model)
      fail($sformatf("tri_ready is %b, the ideal schedule has %b with %0d primitives queued", tri_ready,
                     ready_model, link_queue.size()));

    valid_expected = lanes_model_valid ? 4'b1111 >> (4 - lanes_model_count) : 4'b0000;
    if (lane_valid !== valid_expected) begin
      fail($sformatf("lane_valid is %b, the ideal schedule has %b", lane_valid, valid_expected));
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (valid_expected[lane] && lane_data[272 * lane +: 272] !== lanes_model_quads[lane])
          fail($sformatf("lane %0d carries %s, the model gives %s", lane, quad_text(lane_data[272 * lane +: 272]),
                         quad_text(lanes_model_quads[lane])));
    end

`ifdef TILE_PROBES
    active_expected = stage_valid[0] ? stage[0].active : 16'h0000;
    if (tile_active !== active_expected) begin
      if (stage_valid[0])
        fail($sformatf("win_active is %h, the ideal schedule has window (%0d,%0d) of primitive %0d with %h",
                       tile_active, stage[0].window_x, stage[0].window_y, stage[0].prim, active_expected));
      else
        fail($sformatf("win_active is %h where the ideal schedule has no window", tile_active));
    end else begin
      for (int tile = 0; tile < 16; tile++)
        for (int k = 0; k < 3; k++)
          if (active_expected[tile] && tile_edge[tile][k] !== stage[0].edge_value[k]) begin
            fail($sformatf("tile %0d sees E%0d %h, window (%0d,%0d) of primitive %0d has %h", tile, k,
                           tile_edge[tile][k], stage[0].window_x, stage[0].window_y, stage[0].prim,
                           stage[0].edge_value[k]));
            return;
          end
    end
    if (tile_hold !== {16{hold_model}})
      fail($sformatf("the tiles see hold %h, the ideal schedule has %b", tile_hold, hold_model));
`endif
    if (overflows != 0)
      fail($sformatf("%0d quads reached the shader launch without credit", overflows));
  endfunction

  // a primitive is offered once the previous one is taken and its gap has passed
  function automatic void drive();
    if (offer_active && taken_at_edge) begin
      offer_active = 1'b0;
      gap_count = 0;
    end
    if (!offer_active && offers.size() != 0) begin
      if (gap_count >= offers[0].gap) begin
        current_offer = offers.pop_front();
        offer_active = 1'b1;
      end else begin
        gap_count++;
      end
    end
  endfunction

  always @(posedge clk) begin
    taken_at_edge = rst_n && tri_valid === 1'b1 && tri_ready === 1'b1;
    taken_record = tri_data;
    credit_at_edge = lane_credit;
  end

  always @(negedge clk) begin
    if (model_running) begin
      model_edge(taken_at_edge, taken_record, credit_at_edge);
      check_ports();
    end
    drive();
    tri_valid <= offer_active;
    tri_data <= offer_active ? current_offer.record : '0;
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (waited == 100)
      fail($sformatf("APB access to %h never ended", address));
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input string name, input int value);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("%s read ends with PSLVERR", name));
    else if (data !== 32'(value))
      fail($sformatf("%s reads %0d, the stream gives %0d", name, data, value));
  endtask

  // streams

  function automatic prim_record_t one_window(int quads);
    return small_triangle(random_state, new_tag(), quads);
  endfunction

  function automatic prim_record_t window_block(int columns, int rows, int height);
    int xmin;
    int ymin;
    xmin = 8 * random_range(random_state, 0, 4095 - columns);
    ymin = 8 * random_range(random_state, 0, 4095 - rows);
    return covering_triangle(xmin, ymin, xmin + 8 * columns - 1, ymin + 8 * (rows - 1) + height - 1, new_tag(),
                             random_state);
  endfunction

  // kinds: 0 counter-clockwise, 1 zero area, 2 empty in x, 3 empty in y
  function automatic prim_record_t degenerate(int kind);
    prim_record_t record;
    record = one_window(random_range(random_state, 1, 3));
    case (kind)
      0:
        for (int k = 0; k < 3; k++) begin
          record = set_field(record, 88 * k, 24, -signed_field(record, 88 * k, 24));
          record = set_field(record, 88 * k + 24, 24, -signed_field(record, 88 * k + 24, 24));
          record = set_field(record, 88 * k + 48, 40, -signed_field(record, 88 * k + 48, 40));
        end
      1:
        record = set_field(record, 224, 40, -signed_field(record, 48, 40) - signed_field(record, 136, 40));
      2:
        record = set_field(record, XMAX_LSB, 15, unsigned_field(record, XMIN_LSB, 15) - 1);
      default:
        record = set_field(record, YMAX_LSB, 15, unsigned_field(record, YMIN_LSB, 15) - 1);
    endcase
    if (!is_degenerate(record))
      fail($sformatf("degenerate primitive of kind %0d is live", kind));
    return record;
  endfunction

  task automatic offer(input prim_record_t record, input int gap = 0);
    offer_t entry;
    entry.record = record;
    entry.gap = gap;
    offers.push_back(entry);
  endtask

  task automatic start_stream(input string name);
    logic [31:0] data;
    bit error;
    @(negedge clk);
    stream_name = name;
    model_running = 1'b0;
    model_enabled = 1'b0;
    enable_written = 1'b0;
    offers.delete();
    offer_active = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    error = 1'b1;
    for (int attempt = 0; attempt < 40 && error; attempt++)
      apb_access(1'b0, CTRL_ADDRESS, 32'h0, data, error);
    if (error)
      fail("CTRL still answers with PSLVERR after the reset");
    @(negedge clk);
    clear_model();
    model_running = 1'b1;
  endtask

  task automatic enable_block();
    logic [31:0] data;
    bit error;
    enable_written = 1'b1;
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, data, error);
    if (error)
      fail("the write of CTRL.enable ended with PSLVERR");
  endtask

  task automatic finish_stream();
    int waited;
    waited = 0;
    while (waited < 2000 && (offers.size() != 0 || offer_active || !model_empty() || lane_occupancy != '0)) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 2000)
      fail($sformatf("stream not drained: %0d offers left, %0d queued", offers.size() + offer_active,
                     link_queue.size()));
    repeat (4) @(negedge clk);
    if (!model_enabled)
      fail("tri_ready never rose after the enable write");
    expect_register(PRIMS_ADDRESS, "PRIMS", model_prims);
    expect_register(CULLED_ADDRESS, "CULLED", model_culled);
    expect_register(WINDOWS_ADDRESS, "WINDOWS", model_windows);
    expect_register(QUADS_ADDRESS, "QUADS", model_quads);
    expect_register(HOLDS_ADDRESS, "HOLDS", model_holds);
    $display("stream %s: %0d primitives, %0d culled, %0d windows, %0d quads, %0d held edges, first take at edge %0d, last group after edge %0d",
             stream_name, model_prims, model_culled, model_windows, model_quads, model_holds, stream_first_take,
             stream_last_group);
    streams_run++;
  endtask

  // a degenerate primitive at the head of a queue backed up behind walks of one to four windows
  task automatic run_p1();
    for (int first = 1; first <= 4; first++)
      for (int second = 1; second <= 2; second++)
        for (int third = 1; third <= 2; third++) begin
          start_stream($sformatf("p1_walk%0d%0d%0d", first, second, third));
          offer(window_block(first, 1, 2));
          offer(second == 1 ? one_window(2) : window_block(second, 1, 1));
          offer(third == 1 ? one_window(1) : window_block(third, 1, 1));
          offer(degenerate(first % 4));
          offer(one_window(3));
          enable_block();
          finish_stream();
        end
    for (int windows = 1; windows <= 3; windows++) begin
      start_stream($sformatf("p1_held%0d", windows));
      offer(window_block(windows, 1, 8));
      offer(one_window(2));
      offer(one_window(1));
      offer(degenerate(windows % 4));
      offer(one_window(3));
      enable_block();
      finish_stream();
    end
  endtask

  // a degenerate primitive in the front end at each edge around a hold, then a live one
  task automatic run_p2();
    for (int held = 1; held <= 3; held += 2)
      for (int gap = 0; gap <= 10; gap++) begin
        start_stream($sformatf("p2_hold%0d_gap%0d", held, gap));
        enable_block();
        if (held == 3)
          offer(window_block(1, 1, 8));
        else
          offer(window_block(1, 1, 4));
        offer(degenerate(gap % 4), gap);
        offer(one_window(1));
        offer(one_window(2));
        finish_stream();
      end
    start_stream("p2_backed");
    offer(window_block(2, 2, 8));
    offer(one_window(1));
    offer(one_window(2));
    offer(degenerate(0));
    offer(one_window(3));
    offer(degenerate(2));
    offer(degenerate(3));
    offer(one_window(1));
    enable_block();
    finish_stream();
  endtask

  task automatic run_edges();
    start_stream("reset_degenerate_first");
    offer(degenerate(1));
    offer(one_window(2));
    offer(one_window(1));
    enable_block();
    finish_stream();

    start_stream("reset_live_first");
    offer(one_window(1));
    offer(degenerate(0));
    offer(one_window(3));
    enable_block();
    finish_stream();

    start_stream("degenerate_last");
    enable_block();
    offer(one_window(2));
    offer(one_window(3));
    offer(degenerate(2));
    finish_stream();

    start_stream("degenerate_run");
    enable_block();
    offer(one_window(1));
    offer(degenerate(0));
    offer(degenerate(1));
    offer(degenerate(2));
    offer(one_window(2));
    offer(degenerate(3));
    offer(degenerate(0));
    offer(one_window(3));
    finish_stream();

    start_stream("degenerate_run_backed");
    offer(window_block(5, 1, 2));
    offer(degenerate(1));
    offer(degenerate(2));
    offer(one_window(1));
    offer(degenerate(3));
    offer(degenerate(0));
    offer(degenerate(1));
    offer(one_window(2));
    enable_block();
    finish_stream();

    start_stream("degenerate_between");
    enable_block();
    offer(one_window(2));
    offer(degenerate(0));
    offer(one_window(1));
    finish_stream();

    for (int gap = 1; gap <= 2; gap++) begin
      start_stream($sformatf("degenerate_between_gap%0d", gap));
      enable_block();
      for (int i = 0; i < 6; i++) begin
        offer(one_window(1 + i % 3), gap);
        offer(degenerate(i % 4), gap);
      end
      offer(one_window(2), gap);
      finish_stream();
    end

    start_stream("degenerate_only");
    enable_block();
    for (int kind = 0; kind < 4; kind++)
      offer(degenerate(kind));
    finish_stream();
  endtask

  // test mode after traffic, left through both resets, then traffic again
  // With shift set, scan_en rises as well and both clocks run at the shift period. The RTL has no scan path, so
  // scan_en and scan_in reach nothing, and test_mode opens every clock gate and bypasses the reset synchronizers.
  task automatic run_test_mode(input string name, input bit shift);
    start_stream({name, "_before"});
    enable_block();
    offer(covering_triangle(64, 64, 79, 79, new_tag(), random_state));
    offer(covering_triangle(8, 8, 11, 11, new_tag(), random_state));
    finish_stream();

    // enter
    @(negedge clk);
    model_running = 1'b0;
    stream_name = name;
    test_mode = 1'b1;
    scan_en = shift;
    if (shift) begin
      core_period_ps = SHIFT_PERIOD_PS;
      apb_period_ps = SHIFT_PERIOD_PS;
    end

    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 8'(next_random(random_state));
    end

    // leave with both resets low, so that the synchronizers hold reset when the bypass ends
    scan_en = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    core_period_ps = core_rated_ps;
    apb_period_ps = APB_PERIOD_PS;
    repeat (4) @(negedge apb_pclk);

    start_stream({name, "_after"});
    enable_block();
    offer(window_block(2, 2, 8));
    offer(one_window(2));
    offer(degenerate(0));
    offer(one_window(3));
    offer(degenerate(2));
    offer(window_block(3, 1, 4), 2);
    offer(degenerate(3));
    offer(one_window(1));
    finish_stream();
  endtask

  // random primitives, degenerate ones among them, mostly back to back
  task automatic run_random();
    start_stream("random");
    enable_block();
    for (int i = 0; i < 160; i++) begin
      int kind;
      int gap;
      int columns;
      int rows;
      int height;
      prim_record_t record;
      kind = random_range(random_state, 0, 99);
      gap = 0;
      if (random_chance(random_state, 20))
        gap = random_range(random_state, 1, 4);
      columns = random_range(random_state, 1, 5);
      rows = random_range(random_state, 1, 2);
      height = random_range(random_state, 1, 8);
      if (kind < 35)
        record = degenerate(columns % 4);
      else if (kind < 75)
        record = one_window(1 + columns % 3);
      else if (kind < 85)
        record = window_block(1 + columns % 3, rows, height);
      else
        record = window_block(columns, 1, 2);
      offer(record, gap);
    end
    finish_stream();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("stream=%s", stream_choice))
      stream_choice = "all";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
`ifndef TILE_PROBES
    $display("note: tile ports not probed, so window issue and hold are checked only through the lanes");
`endif
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    stream_name = "setup";

    if (stream_choice == "p1" || stream_choice == "all")
      run_p1();
    if (stream_choice == "p2" || stream_choice == "all")
      run_p2();
    if (stream_choice == "edges" || stream_choice == "all")
      run_edges();
    if (stream_choice == "random" || stream_choice == "all")
      run_random();
    if (stream_choice == "shift" || stream_choice == "all")
      run_test_mode("shift", 1'b1);
    if (stream_choice == "test_mode" || stream_choice == "all")
      run_test_mode("test_mode", 1'b0);

    if (streams_run == 0)
      fail($sformatf("no stream is named %s", stream_choice));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses in %0d streams", failures, streams_run);
      $error("schedule bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("schedule bench watchdog");
    $finish;
  end

endmodule
