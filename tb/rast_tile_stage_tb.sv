`timescale 1ns / 1ps

module rast_tile_stage_tb;

  localparam int CYCLES = 20000;
  localparam int MAX_FAILURES = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   tile_row = '0;
  logic [1:0]   tile_col = '0;
  logic         win_active = 1'b0;
  logic         hold = 1'b0;
  logic [41:0]  win_e [3];
  logic [23:0]  win_ea [3];
  logic [23:0]  win_eb [3];
  logic [48:0]  win_base [3];
  logic [31:0]  win_dx [3];
  logic [31:0]  win_dy [3];
  logic [7:0]   win_cols = '0;
  logic [7:0]   win_rows = '0;
  logic [23:0]  win_zmin = '0;
  logic [23:0]  win_zmax = '0;
  logic         quad_early;
  logic [231:0] quad_data;
  logic [1:0]   scan_out;

  rast_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .win_active   (win_active),
    .hold         (hold),
    .win_e0       (win_e[0]),
    .win_e1       (win_e[1]),
    .win_e2       (win_e[2]),
    .win_ea0      (win_ea[0]),
    .win_ea1      (win_ea[1]),
    .win_ea2      (win_ea[2]),
    .win_eb0      (win_eb[0]),
    .win_eb1      (win_eb[1]),
    .win_eb2      (win_eb[2]),
    .win_depth    (win_base[0]),
    .win_depth_dx (win_dx[0]),
    .win_depth_dy (win_dy[0]),
    .win_bary0    (win_base[1]),
    .win_bary1    (win_base[2]),
    .win_bary0_dx (win_dx[1]),
    .win_bary0_dy (win_dy[1]),
    .win_bary1_dx (win_dx[2]),
    .win_bary1_dy (win_dy[2]),
    .win_cols     (win_cols),
    .win_rows     (win_rows),
    .win_zmin     (win_zmin),
    .win_zmax     (win_zmax),
    .quad_early   (quad_early),
    .quad_data    (quad_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // random source
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint signed_random(int bits);
    longint value;
    value = longint'(next_random() >> (64 - bits));
    return value - (longint'(1) << (bits - 1));
  endfunction

  function automatic int chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Edge values and plane bases are drawn around the points where the tile's narrow sums change over, so that
  // both sides of each range test are reached.
  function automatic longint edge_value();
    case (next_random() % 6)
      0: return signed_random(41);
      1: return (longint'(1) << 25) + signed_random(28);
      2: return -(longint'(1) << 25) + signed_random(28);
      3: return (chance(50) ? longint'(1) << 28 : -(longint'(1) << 28)) + signed_random(28);
      4: return (chance(50) ? longint'(1) : longint'(-1)) * (longint'(1) << (28 + next_random() % 12)) + signed_random(20);
      default: return signed_random(26);
    endcase
  endfunction

  function automatic longint plane_base(int base_bits, int top_bit);
    case (next_random() % 8)
      0: return signed_random(48);
      6: return (chance(50) ? longint'(1) << 47 : -(longint'(1) << 47)) + signed_random(36);
      7: return (chance(50) ? longint'(1) : longint'(-1)) * (longint'(1) << (base_bits - 1 + next_random() % (48 - base_bits)))
                + signed_random(30);
      1: return (longint'(1) << (base_bits - 1)) + signed_random(35);
      2: return -(longint'(1) << (base_bits - 1)) + signed_random(35);
      3: return (longint'(1) << top_bit) + signed_random(34);
      4: return signed_random(34);
      default: return signed_random(top_bit + 1);
    endcase
  endfunction

  function automatic longint step(int bits);
    return chance(30) ? signed_random(bits / 2) : signed_random(bits);
  endfunction

  task automatic new_primitive();
    for (int k = 0; k < 3; k++) begin
      win_ea[k] = chance(10) ? 24'h800000 : 24'(step(24));
      win_eb[k] = chance(10) ? 24'h800000 : 24'(step(24));
      win_dx[k] = 32'(step(32));
      win_dy[k] = 32'(step(32));
    end
    win_zmin = 24'(next_random());
    if (chance(10))
      win_zmax = 24'(next_random());
    else
      win_zmax = 24'(longint'(win_zmin) + longint'(next_random() % longint'(25'h1000000 - longint'(win_zmin))));
  endtask

  // E of the quad's first pixel at a corner exactly on a limit of the narrow sums, such as the primitive (32768, 0),
  // (0, 32768), (1, 1) at pixel (16383, 16383), where E is 2^25 at the quad's origin and a_0 = b_0 = -2^23
  function automatic longint edge_on_limit(longint a, longint b);
    longint limits [10] = '{longint'(1) << 25, (longint'(1) << 25) - 1, -(longint'(1) << 25), -(longint'(1) << 25) - 1,
                            longint'(1) << 28, (longint'(1) << 28) - 1, -(longint'(1) << 28), -(longint'(1) << 28) - 1,
                            0, -1};
    longint corner;
    case (next_random() % 3)
      0: corner = 0;
      1: corner = (a > 0 ? a : 0) + (b > 0 ? b : 0);
      default: corner = (a < 0 ? a : 0) + (b < 0 ? b : 0) - 1;
    endcase
    return limits[next_random() % 10] - a * (2 * tile_col) - b * (2 * tile_row) - corner;
  endfunction

  task automatic new_window();
    for (int k = 0; k < 3; k++)
      win_e[k] = chance(20) ? 42'(edge_on_limit(longint'(signed'(win_ea[k])), longint'(signed'(win_eb[k]))))
                            : 42'(edge_value());
    win_base[0] = 49'(plane_base(38, 36));
    win_base[1] = 49'(plane_base(34, 28));
    win_base[2] = 49'(plane_base(34, 28));
    win_cols = chance(50) ? 8'hFF : 8'(next_random());
    win_rows = chance(50) ? 8'hFF : 8'(next_random());
  endtask

  // expected tile, stage by stage, at full width
  function automatic logic [57:0] pixel_record(logic outer, logic inner, longint depth_value, longint bary0_value,
                                                 longint bary1_value, logic [23:0] zmin, logic [23:0] zmax);
    logic [15:0] bary [2];
    longint      values [2];
    longint      rounded;
    logic [23:0] depth;
    values[0] = bary0_value;
    values[1] = bary1_value;
    for (int j = 0; j < 2; j++) begin
      rounded = (values[j] >>> 13) + longint'(values[j][12] & ((|values[j][11:0]) | values[j][13]));
      bary[j] = values[j] < 0 ? 16'h0000 : (values[j] >= (longint'(1) << 28) ? 16'h8000 : 16'(rounded));
    end
    rounded = (depth_value >>> 12) + longint'(depth_value[11] & ((|depth_value[10:0]) | depth_value[12]));
    if (depth_value >= (longint'(1) << 36))
      depth = zmax;
    else if (depth_value < 0 || rounded < longint'(zmin))
      depth = zmin > zmax ? zmax : zmin;
    else if (rounded > longint'(zmax))
      depth = zmax;
    else
      depth = 24'(rounded);
    return {inner, outer, bary[1], bary[0], depth};
  endfunction

  logic         expected_early = 1'b0;
  logic [231:0] expected_data;
  logic         expected_loaded = 1'b0;
  logic         valid_s1 = 1'b0;
  logic         valid_s2 = 1'b0;
  logic         reset_q = 1'b0;
  longint       e_s1 [3];
  longint       a_s1 [3];
  longint       b_s1 [3];
  longint       base_s1 [3];
  longint       dx_s1 [3];
  longint       dy_s1 [3];
  logic [7:0]   cols_s1;
  logic [7:0]   rows_s1;
  logic [23:0]  zmin_s1;
  logic [23:0]  zmax_s1;
  longint       emax_s2 [3];
  longint       emin_s2 [3];
  longint       a_s2 [3];
  longint       b_s2 [3];
  longint       base_s2 [3];
  longint       dx_s2 [3];
  longint       dy_s2 [3];
  logic [3:0]   box_s2;
  logic [23:0]  zmin_s2;
  logic [23:0]  zmax_s2;
  logic [231:0] record_s3;

  always_ff @(posedge clk) begin
    logic [3:0] outer;
    logic [3:0] inner;
    logic       covered;
    longint     offset;
    longint     pixel [3];
    reset_q <= rst_n;
    outer = '1;
    inner = '1;
    if (!hold) begin
      // stage 3 and the early flag
      if (valid_s2) begin
        outer = box_s2;
        for (int k = 0; k < 4; k++) begin
          for (int e = 0; e < 3; e++) begin
            offset = (k[0] ? a_s2[e] : 0) + (k[1] ? b_s2[e] : 0);
            if (emax_s2[e] + offset < 0) outer[k] = 1'b0;
            if (emin_s2[e] + offset < 0) inner[k] = 1'b0;
          end
          for (int p = 0; p < 3; p++)
            pixel[p] = base_s2[p] + (k[0] ? dx_s2[p] : 0) + (k[1] ? dy_s2[p] : 0);
          inner[k] = inner[k] & outer[k];
          record_s3[58 * k +: 58] <= pixel_record(outer[k], inner[k], pixel[0], pixel[1], pixel[2], zmin_s2, zmax_s2);
        end
      end
      covered = valid_s2 && |outer;

      // record
      if (expected_early) begin
        expected_data <= record_s3;
        expected_loaded <= 1'b1;
      end

      // stage 2
      if (valid_s1) begin
        for (int e = 0; e < 3; e++) begin
          offset = a_s1[e] * (2 * tile_col) + b_s1[e] * (2 * tile_row);
          emax_s2[e] <= e_s1[e] + offset + (a_s1[e] > 0 ? a_s1[e] : 0) + (b_s1[e] > 0 ? b_s1[e] : 0);
          emin_s2[e] <= e_s1[e] + offset + (a_s1[e] < 0 ? a_s1[e] : 0) + (b_s1[e] < 0 ? b_s1[e] : 0) - 1;
          a_s2[e] <= a_s1[e];
          b_s2[e] <= b_s1[e];
        end
        for (int p = 0; p < 3; p++) begin
          base_s2[p] <= base_s1[p] + dx_s1[p] * (2 * tile_col) + dy_s1[p] * (2 * tile_row);
          dx_s2[p] <= dx_s1[p];
          dy_s2[p] <= dy_s1[p];
        end
        box_s2 <= {cols_s1[2 * tile_col + 1] & rows_s1[2 * tile_row + 1], cols_s1[2 * tile_col] & rows_s1[2 * tile_row + 1],
                   cols_s1[2 * tile_col + 1] & rows_s1[2 * tile_row], cols_s1[2 * tile_col] & rows_s1[2 * tile_row]};
        zmin_s2 <= zmin_s1;
        zmax_s2 <= zmax_s1;
      end

      // stage 1
      if (win_active) begin
        for (int k = 0; k < 3; k++) begin
          e_s1[k] <= longint'(signed'(win_e[k]));
          a_s1[k] <= longint'(signed'(win_ea[k]));
          b_s1[k] <= longint'(signed'(win_eb[k]));
          base_s1[k] <= longint'(signed'(win_base[k]));
          dx_s1[k] <= longint'(signed'(win_dx[k]));
          dy_s1[k] <= longint'(signed'(win_dy[k]));
        end
        cols_s1 <= win_cols;
        rows_s1 <= win_rows;
        zmin_s1 <= win_zmin;
        zmax_s1 <= win_zmax;
      end

      // valid flags
      if (!reset_q) begin
        valid_s1 <= 1'b0;
        valid_s2 <= 1'b0;
        expected_early <= 1'b0;
      end else begin
        valid_s1 <= win_active;
        valid_s2 <= valid_s1;
        expected_early <= covered;
      end
    end
  end

  // clock and comparison
  // Cycle n ends at rising edge n + 1, counted from one, so at a falling edge the outputs are those of the cycle
  // numbered by edges.
  // reset_start is the first cycle with rst_n at 0 and reset_end the first with it back at 1, which lies far ahead
  // while the reset lasts.
  real period_ns;
  int  failures = 0;
  int  checked = 0;
  int  edges = 0;
  int  reset_start = -100;
  int  reset_end = -100;
  logic started = 1'b0;

  always @(posedge clk) begin
    edges++;
    started <= started | reset_q;
  end

  task automatic tick();
    #(period_ns / 2) clk = 1'b1;
    #(period_ns / 2) clk = 1'b0;
  endtask

  task automatic fail(string message);
    failures++;
    $error("cycle %0d: %s", edges, message);
  endtask

  // tile reset in mid-traffic
  // quad_early may still rise in the two cycles after rst_n falls, from windows that reached stage 3 first, and
  // is 0 from then on until a window of the second cycle after the reset reaches stage 3.
  always @(negedge clk) begin
    if (edges == reset_start + 1 && quad_early !== 1'b1)
      fail("the window of two cycles before the reset was not sent");
    if (edges >= reset_start + 2 && edges <= reset_end + 3 && quad_early !== 1'b0)
      fail($sformatf("quad_early %b, with rst_n falling in cycle %0d", quad_early, reset_start));
    if (edges == reset_end + 4 && quad_early !== 1'b1)
      fail("the window of the second cycle after the reset was not taken");
  end

  always @(negedge clk) begin
    if (started || reset_q) begin
      if (quad_early !== expected_early) begin
        failures++;
        $error("quad_early %b, expected %b", quad_early, expected_early);
      end
      if (expected_loaded) begin
        checked++;
        if (quad_data !== expected_data) begin
          failures++;
          for (int k = 0; k < 4; k++)
            if (quad_data[58 * k +: 58] !== expected_data[58 * k +: 58])
              $error("pixel %0d: record %h, expected %h", k, quad_data[58 * k +: 58], expected_data[58 * k +: 58]);
        end
      end
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL: %0d mismatches", failures);
        $finish;
      end
    end
  end

  // a window of the current primitive whose four pixels are all outer
  task automatic covered_window();
    new_window();
    for (int k = 0; k < 3; k++)
      win_e[k] = 42'((longint'(1) << 30) + signed_random(20));
    win_cols = 8'hFF;
    win_rows = 8'hFF;
    win_active = 1'b1;
  endtask

  // Covered windows run into the reset and arrive through it and in the two cycles after it, with hold at 0 from
  // three cycles before the reset until the quad of the last one is due.
  int resets = 0;

  task automatic reset_in_traffic();
    int length;
    length = 2 + int'(next_random() % 19);
    hold = 1'b0;
    repeat (3) begin
      covered_window();
      tick();
    end

    reset_start = edges;
    reset_end = 1 << 30;
    rst_n = 1'b0;
    for (int k = 0; k < length; k++) begin
      if (k == 0 || chance(50))
        covered_window();
      else
        win_active = 1'b0;
      tick();
    end
    rst_n = 1'b1;
    reset_end = edges;

    repeat (2) begin
      covered_window();
      tick();
    end
    win_active = 1'b0;
    repeat (3) tick();
    resets++;
  endtask

  // stream: primitives of one or more windows, back to back or apart, with hold at random
  // With +resets the tile is also reset in mid-traffic every few hundred cycles.
  initial begin
    int seed;
    int windows_left;
    int overtaken;
    int apart;
    int next_reset;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    tile_row = 2'(next_random());
    tile_col = 2'(next_random());
    for (int k = 0; k < 3; k++) begin
      win_e[k] = '0;
      win_ea[k] = '0;
      win_eb[k] = '0;
      win_base[k] = '0;
      win_dx[k] = '0;
      win_dy[k] = '0;
    end
    $display("run seed %0d tile row %0d column %0d", seed, tile_row, tile_col);

    repeat (4) tick();
    rst_n = 1'b1;

    windows_left = 0;
    overtaken = 0;
    apart = 0;
    next_reset = $test$plusargs("resets") ? 100 : CYCLES;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == next_reset) begin
        reset_in_traffic();
        next_reset = cycle + 150 + int'(next_random() % 300);
      end
      if (!hold) begin
        if (windows_left == 0 && chance(60)) begin
          new_primitive();
          windows_left = chance(50) ? 1 : 1 + int'(next_random() % 6);
        end
        if (windows_left > 0 && chance(70)) begin
          new_window();
          windows_left--;
          if (win_active)
            overtaken++;
          else
            apart++;
          win_active = 1'b1;
        end else begin
          win_active = 1'b0;
        end
      end
      hold = chance(15);
      tick();
    end
    win_active = 1'b0;
    hold = 1'b0;
    repeat (8) tick();

    $display("windows right behind another %0d, apart %0d, cycles with a record compared %0d, resets %0d", overtaken,
             apart, checked, resets);
    if (failures == 0 && checked > 0 && (resets > 0 || !$test$plusargs("resets")))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, %0d records compared", failures, checked);
    $finish;
  end

endmodule
