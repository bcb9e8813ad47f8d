// Top-level testbench of rsc_top

module rsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PixelDepth = 262144;
  localparam int ExpectedDepth = 262144;
  localparam int GyroDepth = 2048;
  localparam int MetaDepth = 128;
  localparam int TimingDepth = 64;
  localparam int StopDepth = 4;
  localparam int StallLimit = 30000;
  localparam int LagGapLimit = 8192;
  localparam int GyroTimeout = 16384;
  localparam int GyroBeatCycles = 10000;
  localparam int CrossingCycles = 10;
  localparam int RowPassage = 256;
  localparam int SharedStartRows = 11;
  localparam real ResetNs = 120.0;
  localparam int FullWidth = 1024;
  localparam int FullHeight = 768;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        gyro_clk = 1'b0;
  logic        gyro_rst_n = 1'b0;
  logic [7:0]  pixel_in_tdata = '0;
  logic        pixel_in_tvalid = 1'b0;
  logic        pixel_in_tready;
  logic [1:0]  pixel_in_tuser = '0;
  logic        pixel_in_tlast = 1'b0;
  logic [7:0]  pixel_out_tdata;
  logic        pixel_out_tvalid;
  logic        pixel_out_tready = 1'b0;
  logic        pixel_out_tuser;
  logic        pixel_out_tlast;
  logic [63:0] gyro_in_tdata = '0;
  logic        gyro_in_tvalid = 1'b0;
  logic        gyro_in_tready;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_a_men = 1'b0;
  logic        mbist_a_wen = 1'b0;
  logic [9:0]  mbist_a_addr = '0;
  logic [31:0] mbist_a_din = '0;
  logic [31:0] mbist_a_bm = '0;
  logic        mbist_b_men = 1'b0;
  logic        mbist_b_ren = 1'b0;
  logic [9:0]  mbist_b_addr = '0;
  logic [2:0]  mbist_sel = '0;
  logic [31:0] mbist_dout;

  rsc_top dut (.*);

  // Case data
  logic [11:0] pixel_beats    [PixelDepth];
  logic [9:0]  expected_beats [ExpectedDepth];
  logic [63:0] gyro_beats     [GyroDepth];
  logic [31:0] meta           [MetaDepth];
  logic [31:0] row_crcs       [FullHeight];
  logic [31:0] timing         [TimingDepth];
  logic [63:0] gyro_gates     [GyroDepth];

  int pixel_count = 0;
  int gyro_count = 1;
  int expected_count = 0;
  bit gyro_segment_end = 1'b0;
  int last_frame_start = 0;
  int pause_index = -1;
  int segment_count = 0;
  int trigger_count = 0;
  int stepped_from = 0;

  // Run settings
  string test_name;
  string case_name;
  string inject;
  int    seed = 1;
  int    report_limit = 20;
  real   core_period = 10.0;
  real   core_half = 0.0;
  int    pixel_percent = 100;
  int    sink_percent = 100;
  bit    sink_hold = 1'b0;
  int    gyro_percent = 100;
  logic [31:0] pixel_random = 32'h1;
  logic [31:0] sink_random = 32'h2;
  logic [31:0] gyro_random = 32'h3;
  logic [31:0] jitter_random = 32'h4;

  // Stream state
  int  pixel_index = 0;
  int  pixel_end = 0;
  bit  pixel_pending = 1'b0;
  bit  pixel_restart = 1'b0;
  bit  pixel_enable = 1'b0;
  bit  pause_done = 1'b0;
  int  gyro_index = 0;
  int  gyro_end = 0;
  bit  gyro_pending = 1'b0;
  bit  gyro_restart = 1'b0;
  bit  gyro_enable = 1'b0;
  int  gyro_transfers = 0;
  real gyro_transfer_time = 0.0;
  int  out_index = 0;
  int  out_end = 0;
  bit  out_check = 1'b0;
  int  cycle = 0;
  int  last_pixel_cycle = 0;
  int  last_progress_cycle = 0;
  int  first_cycle = 0;
  int  final_cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  finished = 1'b0;
  bit  watchdog_hold = 1'b0;

  // Full-size frame
  int  formula_start = -1;
  bit  crc_check = 1'b0;
  int  crc_rows = 0;
  int  crc_column = 0;
  logic [31:0] crc = '1;

  // Gyro timing runs
  bit  timed = 1'b0;
  int  full_rate_from = -1;
  int  prefix_frames = 0;
  int  prefix_width = 0;
  int  prefix_height = 0;
  int  prefix_beats = 0;
  int  prefix_outputs = 0;
  int  lead_gyro = 0;
  int  lead_delta = 0;
  int  measure_first = 0;
  int  measure_end = 0;
  int  measure_first_cycle = 0;
  int  measure_last_cycle = 0;
  int  late_first = 0;
  int  late_end = 0;
  int  widest = 0;
  int  stop_count = 0;
  int  stop_beat        [StopDepth];
  int  stop_blocked     [StopDepth];
  int  stop_pause       [StopDepth];
  int  stop_wait        [StopDepth];
  int  stop_last_cycle  [StopDepth];
  int  stop_block_cycle [StopDepth];
  int  stop_pause_cycle [StopDepth];
  int  gate_beat = -1;
  bit  gate_reached = 1'b0;
  int  gate_cycle = 0;
  bit  gate_open = 1'b1;
  int  last_gyro_cycle = -1;
  int  gyro_gap_max = 0;
  int  low_run = 0;
  int  low_max = 0;
  int  late_low_max = 0;

  // Lagging gyro runs
  logic [31:0] lag_words [4];
  int  lag_groups = 0;

  // Output position
  int frame_number = 0;
  int row_number = 0;
  int column_number = 0;
  int frame_width = 0;

  // Reset monitors
  int  core_reset_age = 0;
  int  core_release_age = 0;
  int  gyro_block_age = 0;
  int  gyro_release_age = 0;
  bit  core_reset_seen = 1'b0;
  bit  gyro_reset_seen = 1'b0;
  bit  previous_out_stalled = 1'b0;
  logic [9:0] previous_out_beat = '0;

  // Memory test monitors
  logic [4:0] bist_en_history = '0;
  logic [4:0] bist_men_history = '0;
  logic [7:0] core_reset_history = '1;
  int bist_low_cycles = 0;

  // Random numbers
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(int value, int stream);
    logic [31:0] state;
    state = 32'h9E3779B9 ^ (value * 32'h85EBCA6B) ^ (stream * 32'hC2B2AE35);
    if (state == 0)
      state = 32'h1;
    repeat (4) state = xorshift(state);
    return state;
  endfunction

  // Frames ahead of the counter wrap case: a packet, then frames that no
  // beat rotates, whose pixels follow a formula and pass unchanged
  function automatic logic [9:0] prefix_pixel(int offset);
    int size;
    int frame;
    int row;
    int column;
    logic [7:0] value;
    size = prefix_width * prefix_height;
    frame = offset / size;
    row = (offset % size) / prefix_width;
    column = offset % prefix_width;
    value = 8'(7 * column + 13 * row + (column ^ row) + 29 * frame);
    return {column == prefix_width - 1, row == 0 && column == 0, value};
  endfunction

  function automatic logic [9:0] expected_beat(int index);
    if (index < prefix_outputs)
      return prefix_pixel(index);
    return expected_beats[index - prefix_outputs];
  endfunction

  // Full-size frame source and checksum
  // Pixel (row, column) of the full-size frame is (7 column + 13 row + (column
  // xor row)) mod 256, the formula of the case generator, which keeps only
  // the CRC-32 of each expected output row.
  function automatic logic [11:0] pixel_beat(int index);
    int offset;
    int row;
    int column;
    logic [7:0] value;
    logic [9:0] beat;
    if (index < 22 && prefix_frames > 0)
      return {1'b0, index == 21, 2'b10, timing[7 + index][7:0]};
    if (index < prefix_beats) begin
      beat = prefix_pixel(index - 22);
      return {1'b0, beat[9], 1'b0, beat[8:0]};
    end
    index = index - prefix_beats;
    if (formula_start < 0 || index < formula_start)
      return pixel_beats[index];
    offset = index - formula_start;
    row = offset / FullWidth;
    column = offset % FullWidth;
    value = 8'(7 * column + 13 * row + (column ^ row));
    return {1'b0, column == FullWidth - 1, 1'b0, offset == 0, value};
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] value);
    state = state ^ 32'(value);
    repeat (8) state = (state >> 1) ^ (state[0] ? 32'hEDB8_8320 : 32'h0);
    return state;
  endfunction

  // Failure report
  task automatic fail(string message);
    errors++;
    if (errors <= report_limit)
      $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
    if (errors == report_limit)
      $display("further errors are counted but not shown");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("%s: %0d output beats checked, %0d cycles", test_name, checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    wait (core_half > 0.0);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // The gyro clock runs about 0.2% slow with jitter, so its phase against core_clk drifts
  initial begin
    real half;
    wait (core_half > 0.0);
    #3.1;
    forever begin
      jitter_random = xorshift(jitter_random);
      half = 10.023 + (real'(jitter_random % 101) - 50.0) * 0.001;
      #(half);
      gyro_clk = ~gyro_clk;
    end
  end

  // Pixel source
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (pixel_in_tvalid === 1'b1 && pixel_in_tready === 1'b1) begin
      pixel_pending = 1'b0;
      pixel_index = pixel_index + 1;
      last_pixel_cycle = cycle;
      last_progress_cycle = cycle;
    end
  end

  always @(negedge core_clk) begin
    logic [11:0] beat;
    if (pixel_restart) begin
      pixel_pending = 1'b0;
      pixel_restart = 1'b0;
    end
    if (!pixel_pending) begin
      pixel_random = xorshift(pixel_random);
      if (pixel_enable && pixel_index < pixel_end
          && !(pixel_index == pause_index && !pause_done)
          && pixel_random % 100 < pixel_percent) begin
        beat            = pixel_beat(pixel_index);
        pixel_in_tdata  = beat[7:0];
        pixel_in_tuser  = beat[9:8];
        pixel_in_tlast  = beat[10];
        pixel_in_tvalid = 1'b1;
        pixel_pending   = 1'b1;
      end else begin
        pixel_in_tvalid = 1'b0;
      end
    end
    sink_random = xorshift(sink_random);
    pixel_out_tready = !sink_hold && sink_random % 100 < sink_percent;
  end

  // Gyro source
  always @(posedge gyro_clk) begin
    if (gyro_in_tvalid === 1'b1 && gyro_in_tready === 1'b1) begin
      gyro_pending = 1'b0;
      last_gyro_cycle = cycle;
      gyro_transfer_time = $realtime;
      if (!repeat_beat(gyro_index))
        gyro_index = gyro_index + 1;
      gyro_transfers = gyro_transfers + 1;
      for (int stop = 0; stop < stop_count; stop++)
        if (gyro_index == stop_beat[stop])
          stop_last_cycle[stop] = cycle;
    end
  end

  // Beats of rate 0 sent with the frames ahead of the case come first
  function automatic logic [63:0] gyro_beat(int index);
    if (index < lead_gyro)
      return {16'(lead_delta), 48'd0};
    return gyro_beats[index - lead_gyro];
  endfunction

  function automatic int gate_pixel(int index);
    if (index < lead_gyro)
      return 22 + lead_delta * (index + 1);
    return prefix_beats + int'(gyro_gates[index - lead_gyro][31:0]);
  endfunction

  function automatic int gate_delay(int index);
    if (index < lead_gyro)
      return 0;
    return int'(gyro_gates[index - lead_gyro][62:32]);
  endfunction

  // A repeated beat goes out again until the next beat's gate is reached,
  // as from a sender whose time stands still
  function automatic bit repeat_beat(int index);
    if (!timed || index < lead_gyro || index >= gyro_count)
      return 1'b0;
    if (!gyro_gates[index - lead_gyro][63])
      return 1'b0;
    return index + 1 >= gyro_count || pixel_index < gate_pixel(index + 1);
  endfunction

  function automatic bit is_restart(int index);
    for (int stop = 0; stop < stop_count; stop++)
      if (index == stop_beat[stop])
        return 1'b1;
    return 1'b0;
  endfunction

  // Offer each gated beat once the input reaches its gate, after its delay
  always @(posedge core_clk) begin
    if (timed) begin
      if (gate_beat != gyro_index) begin
        gate_beat = gyro_index;
        gate_reached = 1'b0;
      end
      if (!gate_reached && gyro_index < gyro_count && pixel_index >= gate_pixel(gyro_index)) begin
        gate_reached = 1'b1;
        gate_cycle = cycle;
      end
      // Like a real sender, never wait longer than the beat interval, even
      // where the input runs slow
      gate_open = (gate_reached && cycle - gate_cycle >= gate_delay(gyro_index))
                  || (last_gyro_cycle >= 0 && cycle - last_gyro_cycle >= GyroBeatCycles - 4
                      && !is_restart(gyro_index));
    end
  end

  always @(negedge gyro_clk) begin
    if (gyro_restart) begin
      gyro_pending = 1'b0;
      gyro_restart = 1'b0;
    end
    if (!gyro_pending) begin
      gyro_random = xorshift(gyro_random);
      if (gyro_enable && gyro_index < gyro_end && gate_open
          && gyro_random % 100 < gyro_percent) begin
        gyro_in_tdata  = gyro_beat(gyro_index);
        if (timed) begin
          if (last_gyro_cycle >= 0 && cycle - last_gyro_cycle > gyro_gap_max
              && !is_restart(gyro_index))
            gyro_gap_max = cycle - last_gyro_cycle;
        end
        gyro_in_tvalid = 1'b1;
        gyro_pending   = 1'b1;
      end else begin
        gyro_in_tvalid = 1'b0;
      end
    end
  end

  // Output checker
  always @(posedge core_clk) begin
    logic [9:0] actual;
    logic [9:0] expected;
    actual = {pixel_out_tlast, pixel_out_tuser, pixel_out_tdata};

    if (core_rst_n === 1'b1 && core_reset_seen) begin
      if (pixel_out_tvalid === 1'bx || pixel_in_tready === 1'bx)
        fail("unknown tvalid or tready on the pixel ports");
      if (previous_out_stalled && core_release_age > 10
          && (pixel_out_tvalid !== 1'b1 || actual !== previous_out_beat))
        fail($sformatf("output beat changed or dropped while stalled: %03h -> %03h, tvalid %b",
                       previous_out_beat, actual, pixel_out_tvalid));
    end
    previous_out_stalled = pixel_out_tvalid === 1'b1 && pixel_out_tready !== 1'b1;
    previous_out_beat = actual;

    if (pixel_out_tvalid === 1'b1 && pixel_out_tready === 1'b1) begin
      last_progress_cycle = cycle;
      if (crc_check && core_rst_n === 1'b1) begin
        if (crc_rows >= FullHeight) begin
          fail($sformatf("output beat %03h beyond the full-size frame", actual));
        end else begin
          if (crc_rows == 0 && crc_column == 0)
            first_cycle = cycle;
          if (pixel_out_tuser !== (crc_rows == 0 && crc_column == 0)
              || pixel_out_tlast !== (crc_column == FullWidth - 1))
            fail($sformatf("full frame row %0d column %0d: tuser %b tlast %b",
                           crc_rows, crc_column, pixel_out_tuser, pixel_out_tlast));
          crc = crc_byte(crc, pixel_out_tdata);
          checked = checked + 1;
          crc_column = crc_column + 1;
          if (crc_column == FullWidth) begin
            if (~crc !== row_crcs[crc_rows])
              fail($sformatf("full frame row %0d: expected CRC %08h, got %08h",
                             crc_rows, row_crcs[crc_rows], ~crc));
            crc = '1;
            crc_column = 0;
            crc_rows = crc_rows + 1;
            final_cycle = cycle;
            if (crc_rows % 128 == 0)
              $display("%0t: full frame, %0d rows checked, %0d errors so far",
                       $realtime, crc_rows, errors);
          end
        end
      end else if (out_check && core_rst_n === 1'b1) begin
        if (out_index >= out_end) begin
          fail($sformatf("output beat %03h beyond the %0d expected", actual, out_end));
        end else begin
          expected = expected_beat(out_index);
          if (expected[8]) begin
            frame_number = frame_number + 1;
            row_number = 0;
            column_number = 0;
          end
          checked = checked + 1;
          if (actual !== expected)
            fail($sformatf("%s frame %0d row %0d column %0d (beat %0d): expected data %02h user %b last %b, got data %02h user %b last %b",
                           case_name, frame_number, row_number, column_number, out_index,
                           expected[7:0], expected[8], expected[9],
                           actual[7:0], actual[8], actual[9]));
          if (out_index == last_frame_start)
            first_cycle = cycle;
          for (int stop = 0; stop < stop_count; stop++)
            if (out_index == stop_blocked[stop]) begin
              stop_block_cycle[stop] = cycle;
              $display("%0t: stop %0d, waiting row leaves at cycle %0d, last gyro beat at cycle %0d",
                       $realtime, stop, cycle, stop_last_cycle[stop]);
            end
          if (out_index == measure_first)
            measure_first_cycle = cycle;
          if (out_index == measure_end - 1)
            measure_last_cycle = cycle;
          final_cycle = cycle;
          column_number = column_number + 1;
          if (expected[9]) begin
            frame_width = column_number;
            column_number = 0;
            row_number = row_number + 1;
          end
          out_index = out_index + 1;
          expected = expected_beat(out_index);
          if ((out_index == out_end || expected[8])
              && (out_index > prefix_outputs || frame_number % 256 == 0))
            $display("%0t: frame %0d done, %0d x %0d, %0d errors so far",
                     $realtime, frame_number, frame_width, row_number, errors);
        end
      end
    end
  end

  // Reset monitors, core side
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_reset_age = core_reset_age + 1;
      core_release_age = 0;
      if (core_reset_age >= 4) begin
        core_reset_seen = 1'b1;
        if (pixel_in_tready !== 1'b0)
          fail($sformatf("pixel_in_tready is %b in core reset", pixel_in_tready));
        if (pixel_out_tvalid !== 1'b0)
          fail($sformatf("pixel_out_tvalid is %b in core reset", pixel_out_tvalid));
      end
    end else begin
      core_reset_age = 0;
      if (core_release_age < 1000)
        core_release_age = core_release_age + 1;
      if (core_reset_seen && core_release_age <= 10) begin
        if (pixel_in_tready !== 1'b0)
          fail($sformatf("pixel_in_tready is %b in cycle %0d after core reset",
                         pixel_in_tready, core_release_age));
        if (pixel_out_tvalid !== 1'b0)
          fail($sformatf("pixel_out_tvalid is %b in cycle %0d after core reset",
                         pixel_out_tvalid, core_release_age));
      end
    end
  end

  // Reset monitors, gyro side
  always @(posedge gyro_clk) begin
    if (gyro_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      gyro_block_age = gyro_block_age + 1;
      gyro_release_age = 0;
      if (gyro_block_age >= 4) begin
        gyro_reset_seen = 1'b1;
        if (gyro_in_tready !== 1'b0)
          fail($sformatf("gyro_in_tready is %b in reset", gyro_in_tready));
      end
    end else begin
      gyro_block_age = 0;
      if (gyro_release_age < 1000)
        gyro_release_age = gyro_release_age + 1;
      if (gyro_reset_seen) begin
        if (gyro_release_age <= 2 && gyro_in_tready !== 1'b0)
          fail($sformatf("gyro_in_tready is %b in gyro cycle %0d after reset",
                         gyro_in_tready, gyro_release_age));
        if (gyro_in_tready === 1'bx)
          fail("gyro_in_tready is unknown");
      end
    end
  end

  // Release timing
  // A count starts at the first edge at or after the release, so an edge in
  // the same time step is edge 1. A release within ReleaseWindow of that
  // edge can be taken there or at the next edge, so the rise may then come
  // one edge late.
  localparam int  PixelReadyEdge = 13;
  localparam int  CoreSyncEdges = 2;
  localparam int  GyroReadyEdge = 3;
  localparam int  EdgeLimit = 1000;
  localparam real ReleaseWindow = 0.005;

  real core_edge_time = -1.0;
  real gyro_edge_time = -1.0;
  bit  core_low_sampled = 1'b0;
  bit  gyro_low_sampled = 1'b0;

  // Core release, counted in core_clk edges
  bit  core_release_armed = 1'b0;
  real core_release_time = 0.0;
  int  core_release_edges = EdgeLimit;
  bit  core_release_close = 1'b0;

  // Gyro side, counted in gyro_clk edges from the gyro release and from the
  // core side's release (its early and late edge)
  bit  gyro_rise_armed = 1'b0;
  real gyro_release_time = 0.0;
  int  gyro_release_edges = EdgeLimit;
  bit  gyro_release_close = 1'b0;
  bit  crossing_pending = 1'b0;
  real crossing_early_time = 0.0;
  real crossing_late_time = 0.0;
  int  crossing_early_edges = EdgeLimit;
  int  crossing_late_edges = EdgeLimit;
  bit  crossing_late_close = 1'b0;

  // Count one more edge after a reference time, noting a close first edge
  function automatic int next_count(int count, real reference, real edge_time, inout bit close);
    if (count >= EdgeLimit || edge_time <= reference - ReleaseWindow)
      return count;
    if (count == 0 && edge_time < reference + ReleaseWindow)
      close = 1'b1;
    return count + 1;
  endfunction

  // Start a count, taking an edge already seen in this time step or just before
  function automatic int first_count(real edge_time, inout bit close);
    close = 1'b0;
    if (edge_time > $realtime - ReleaseWindow) begin
      close = 1'b1;
      return 1;
    end
    return 0;
  endfunction

  // Follow the resets as the bench drives them
  always @(core_rst_n) begin
    if (core_rst_n === 1'b1) begin
      core_release_armed = core_low_sampled;
      core_low_sampled   = 1'b0;
      core_release_time  = $realtime;
      core_release_edges = first_count(core_edge_time, core_release_close);
      if (core_release_armed)
        gyro_rise_armed = 1'b1;
    end else begin
      core_release_armed = 1'b0;
      crossing_pending   = 1'b0;
    end
  end

  always @(gyro_rst_n) begin
    if (gyro_rst_n === 1'b1) begin
      if (gyro_low_sampled)
        gyro_rise_armed = 1'b1;
      gyro_low_sampled   = 1'b0;
      gyro_release_time  = $realtime;
      gyro_release_edges = first_count(gyro_edge_time, gyro_release_close);
    end else begin
      gyro_release_edges = 0;
    end
  end

  // Count core edges, and mark the core side's release two edges in
  always @(posedge core_clk) begin
    bit close;
    core_edge_time = $realtime;
    if (core_rst_n === 1'b0)
      core_low_sampled = 1'b1;
    if (core_rst_n === 1'b1) begin
      close = core_release_close;
      core_release_edges = next_count(core_release_edges, core_release_time, $realtime, close);
      core_release_close = close;
      if (core_release_edges == CoreSyncEdges) begin
        crossing_early_time  = $realtime;
        crossing_early_edges = first_count(gyro_edge_time, close);
        crossing_pending     = core_release_close;
        crossing_late_time   = $realtime;
        crossing_late_edges  = crossing_early_edges;
        crossing_late_close  = close;
      end else if (core_release_edges == CoreSyncEdges + 1 && crossing_pending) begin
        crossing_pending    = 1'b0;
        crossing_late_time  = $realtime;
        crossing_late_edges = first_count(gyro_edge_time, close);
        crossing_late_close = close;
      end
    end
  end

  always @(posedge gyro_clk) begin
    bit close;
    gyro_edge_time = $realtime;
    if (gyro_rst_n === 1'b0)
      gyro_low_sampled = 1'b1;
    if (gyro_rst_n === 1'b1) begin
      close = gyro_release_close;
      gyro_release_edges = next_count(gyro_release_edges, gyro_release_time, $realtime, close);
      gyro_release_close = close;
    end
    if (core_rst_n === 1'b1 && core_release_edges >= CoreSyncEdges) begin
      close = 1'b0;
      crossing_early_edges = next_count(crossing_early_edges, crossing_early_time, $realtime, close);
      if (!crossing_pending) begin
        close = crossing_late_close;
        crossing_late_edges = next_count(crossing_late_edges, crossing_late_time, $realtime, close);
        crossing_late_close = close;
      end
    end
  end

  // pixel_in_tready after each core_clk edge of a core release
  // Nothing is in flight after a core reset, so no line-buffer slot holds the rise back.
  always @(negedge core_clk) begin
    int last_low;
    if (core_release_armed && core_rst_n === 1'b1 && core_release_edges >= 1) begin
      last_low = PixelReadyEdge - 1 + int'(core_release_close);
      if (core_release_edges < PixelReadyEdge && pixel_in_tready !== 1'b0)
        fail($sformatf("pixel_in_tready is %b after core_clk edge %0d of the core reset release, expected low until after edge %0d",
                       pixel_in_tready, core_release_edges, PixelReadyEdge));
      if (core_release_edges > last_low) begin
        if (pixel_in_tready !== 1'b1)
          fail($sformatf("pixel_in_tready is %b after core_clk edge %0d of the core reset release, expected high after edge %0d%s",
                         pixel_in_tready, core_release_edges, PixelReadyEdge,
                         core_release_close ? " or, with the release close to an edge, the next" : ""));
        else
          $display("%0t: pixel_in_tready high after core_clk edge %0d of the core reset release%s",
                   $realtime, core_release_edges, core_release_close ? ", released close to an edge" : "");
        core_release_armed = 1'b0;
      end
    end
  end

  // gyro_in_tready after each gyro_clk edge of a release of either reset
  // Both resets empty the FIFO, so a full FIFO never holds it low here.
  always @(negedge gyro_clk) begin
    bit core_early;
    bit core_late;
    bit gyro_early;
    bit gyro_late;
    string counts;
    if (gyro_rise_armed && core_rst_n === 1'b1 && gyro_rst_n === 1'b1
        && core_release_edges >= CoreSyncEdges && !crossing_pending && gyro_release_edges >= 1) begin
      core_early = crossing_early_edges >= GyroReadyEdge;
      core_late  = crossing_late_edges >= GyroReadyEdge + int'(crossing_late_close);
      gyro_early = gyro_release_edges >= GyroReadyEdge;
      gyro_late  = gyro_release_edges >= GyroReadyEdge + int'(gyro_release_close);
      counts = "gyro_clk edge";
      if (gyro_release_edges < EdgeLimit)
        counts = {counts, $sformatf(" %0d of the gyro reset release", gyro_release_edges)};
      if (gyro_release_edges < EdgeLimit && crossing_late_edges < EdgeLimit)
        counts = {counts, " and"};
      if (crossing_late_edges < EdgeLimit)
        counts = {counts, $sformatf(" %0d of the core side's release", crossing_late_edges)};
      if (!(core_early && gyro_early) && gyro_in_tready !== 1'b0)
        fail($sformatf("gyro_in_tready is %b after %s, expected low until after edge %0d of the later release",
                       gyro_in_tready, counts, GyroReadyEdge));
      if (core_late && gyro_late) begin
        if (gyro_in_tready !== 1'b1)
          fail($sformatf("gyro_in_tready is %b after %s, expected high after edge %0d of the later release%s",
                         gyro_in_tready, counts, GyroReadyEdge,
                         gyro_release_close || crossing_late_close ? " or, with a release close to an edge, the next" : ""));
        else
          $display("%0t: gyro_in_tready high after %s%s", $realtime, counts,
                   gyro_release_close || crossing_late_close ? ", released close to an edge" : "");
        gyro_rise_armed = 1'b0;
      end
    end
  end

  // BIST read of the word written at the same edge
  // Every bank takes the write, so the bank that mbist_sel reads does not matter.
  always @(posedge core_clk) begin
    if (mbist_a_men && mbist_a_wen && mbist_b_men && mbist_b_ren && mbist_a_addr == mbist_b_addr)
      fail($sformatf("BIST read of address %0d of bank %0d at the edge that writes it",
                     mbist_b_addr, mbist_sel));
  end

  // Test ports
  always @(negedge core_clk) begin
    if (core_reset_seen) begin
      if (scan_out !== 10'd0)
        fail($sformatf("scan_out is %h with scan_en low", scan_out));
      if (bist_low_cycles >= 2 && !mbist_en && mbist_dout !== 32'd0)
        fail($sformatf("mbist_dout is %h with mbist_en low", mbist_dout));
    end
  end

  // BIST_EN rule
  // A change first seen at edge k - 2 needs both MEN pins low at edges k - 4
  // to k - 1, and core_rst_n low at the four edges before the change and
  // the two from it on.
  always @(posedge core_clk) begin
    bist_en_history    = {bist_en_history[3:0], mbist_en};
    bist_men_history   = {bist_men_history[3:0], mbist_a_men | mbist_b_men};
    core_reset_history = {core_reset_history[6:0], core_rst_n === 1'b0};
    bist_low_cycles    = mbist_en ? 0 : bist_low_cycles + 1;
    if (bist_en_history[2] !== bist_en_history[3] && cycle > 8) begin
      if (bist_men_history[4:1] != 4'b0000)
        fail("mbist_a_men or mbist_b_men high within two cycles of a mbist_en change");
      if (core_reset_history[6:1] != 6'b111111)
        fail("mbist_en changed less than 4 cycles after core_rst_n fell or 2 before it rose");
    end
  end

  // Lag runs: the bound once, then every lag fallback at once
  // The first lag wait of a lag run lasts the gyro timeout. After its
  // fallback every pose that a row waits for falls back at once, so no later
  // gap between two output beats may come near the timeout.
  int  lag_long_gaps = 0;
  int  last_out_cycle = -1;

  always @(posedge core_clk) begin
    if (lag_groups > 0 && out_check && core_rst_n === 1'b1
        && pixel_out_tvalid === 1'b1 && pixel_out_tready === 1'b1) begin
      if (last_out_cycle >= 0 && cycle - last_out_cycle > LagGapLimit) begin
        lag_long_gaps = lag_long_gaps + 1;
        $display("gyro lag: output beat %0d came %0d cycles after the one before", out_index,
                 cycle - last_out_cycle);
        if (lag_long_gaps > 1)
          fail($sformatf("output waited %0d cycles again after a lag fallback", cycle - last_out_cycle));
      end
      last_out_cycle = cycle;
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (!finished && !watchdog_hold && cycle - last_progress_cycle > StallLimit) begin
      fail($sformatf("no transfer for %0d cycles: input beat %0d of %0d, output beat %0d of %0d",
                     StallLimit, pixel_index, pixel_end, out_index, out_end));
      finish_run();
    end
  end

  // Case loading
  task automatic load_case();
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    directory = {directory, "/", case_name, "/"};
    $readmemh({directory, "meta.hex"}, meta);
    $readmemh({directory, "pixels.hex"}, pixel_beats);
    $readmemh({directory, "expected.hex"}, expected_beats);
    $readmemh({directory, "gyro.hex"}, gyro_beats);
    if (test_name == "full_frame")
      $readmemh({directory, "rows.hex"}, row_crcs);
    pixel_count       = meta[0];
    gyro_count        = meta[1];
    expected_count    = meta[2];
    gyro_segment_end  = meta[3][0];
    last_frame_start  = meta[5];
    segment_count     = meta[6];
    trigger_count     = meta[7];
    stepped_from      = meta[8];
    if (pixel_count <= 0 || pixel_count > PixelDepth || expected_count > ExpectedDepth
        || gyro_count <= 0 || gyro_count > GyroDepth || segment_count <= 0) begin
      $display("case %s is missing or malformed", case_name);
      fail("cannot read the case");
      finish_run();
    end
    if (test_name == "gyro_ahead_stop" || test_name == "counter_wrap" || is_lag_test())
      load_timing(directory);
    if (is_lag_test())
      load_lag(directory);
    $display("case %s: %0d input beats, %0d expected output beats, %0d gyro beats, %0d segments, ENTRIES %0d",
             case_name, pixel_count, expected_count, gyro_count, segment_count, meta[4]);
  endtask

  function automatic bit is_lag_test();
    return test_name == "gyro_lag_still" || test_name == "gyro_lag_slow" || test_name == "gyro_lag_gap";
  endfunction

  // Groups that fall back under the lag bound
  task automatic load_lag(string directory);
    foreach (lag_words[index])
      lag_words[index] = '1;
    $readmemh({directory, "lag.hex"}, lag_words);
    lag_groups = lag_words[0];
    if (lag_words[0] === '1 || lag_groups <= 0) begin
      $display("case %s has no valid lag.hex", case_name);
      fail("cannot read the lag groups");
      finish_run();
    end
    $display("gyro lag: %0d groups fall back under the lag bound", lag_groups);
  endtask

  // Gyro timing settings, gates and stops
  task automatic load_timing(string directory);
    for (int index = 0; index < TimingDepth; index++)
      timing[index] = '1;
    $readmemh({directory, "timing.hex"}, timing);
    $readmemh({directory, "gates.hex"}, gyro_gates);
    timed          = timing[0] == 1;
    full_rate_from = timing[1] == '1 ? -1 : int'(timing[1]);
    prefix_frames  = timing[2];
    prefix_width   = timing[3];
    prefix_height  = timing[4];
    lead_gyro      = timing[5];
    lead_delta     = timing[6];
    measure_first  = timing[29];
    measure_end    = timing[30];
    late_first     = timing[31];
    late_end       = timing[32];
    widest         = timing[33];
    stop_count     = timing[34];
    if (!timed || widest == 0 || stop_count > StopDepth || timing[35 + 4 * stop_count] !== '1) begin
      $display("case %s has no valid timing.hex", case_name);
      fail("cannot read the gyro timing");
      finish_run();
    end
    if (prefix_frames > 0) begin
      prefix_outputs = prefix_frames * prefix_width * prefix_height;
      prefix_beats = 22 + prefix_outputs;
    end
    for (int stop = 0; stop < stop_count; stop++) begin
      stop_beat[stop]        = lead_gyro + int'(timing[35 + 4 * stop]);
      stop_blocked[stop]     = prefix_outputs + int'(timing[36 + 4 * stop]);
      stop_pause[stop]       = prefix_beats + int'(timing[37 + 4 * stop]);
      stop_wait[stop]        = timing[38 + 4 * stop];
      stop_last_cycle[stop]  = -1;
      stop_block_cycle[stop] = -1;
      stop_pause_cycle[stop] = -1;
    end
    if (full_rate_from >= 0)
      full_rate_from = full_rate_from + prefix_beats;
    measure_first = measure_first + prefix_outputs;
    measure_end   = measure_end + prefix_outputs;
    late_first    = late_first + prefix_beats;
    late_end      = late_end + prefix_beats;
    last_frame_start = last_frame_start + prefix_outputs;
    gyro_count = gyro_count + lead_gyro;
    $display("gyro timing: %0d frames of %0d x %0d and %0d beats of rate 0 ahead of the case, %0d stops, widest frame %0d",
             prefix_frames, prefix_width, prefix_height, lead_gyro, stop_count, widest);
  endtask

  // Segment 0 starts with the frames ahead of the case
  function automatic int segment_pixel_start(int segment);
    if (segment == 0)
      return 0;
    return segment < segment_count ? prefix_beats + int'(meta[9 + 3 * segment]) : prefix_beats + pixel_count;
  endfunction

  function automatic int segment_output_start(int segment);
    if (segment == 0)
      return 0;
    return segment < segment_count ? prefix_outputs + int'(meta[10 + 3 * segment]) : prefix_outputs + expected_count;
  endfunction

  function automatic int segment_gyro_start(int segment);
    return int'(meta[11 + 3 * segment]);
  endfunction

  function automatic int segment_gyro_end(int segment);
    if (gyro_segment_end && segment + 1 < segment_count)
      return segment_gyro_start(segment + 1);
    return gyro_count;
  endfunction

  function automatic int trigger_at(int index);
    return meta[9 + 3 * segment_count + index];
  endfunction

  // Call only while the ports take no beats, since both sources start over
  task automatic start_segment(int segment);
    gyro_index    = segment_gyro_start(segment);
    gyro_end      = segment_gyro_end(segment);
    gyro_restart  = 1'b1;
    pixel_index   = segment_pixel_start(segment);
    pixel_end     = segment_pixel_start(segment + 1);
    out_index     = segment_output_start(segment);
    out_end       = segment_output_start(segment + 1);
    pixel_restart = 1'b1;
    pixel_enable  = 1'b1;
    out_check     = 1'b1;
    frame_number  = 0;
    $display("%0t: segment %0d, input beats %0d to %0d, output beats %0d to %0d",
             $realtime, segment, pixel_index, pixel_end, out_index, out_end);
  endtask

  // Wait tasks
  // Keep inputs that the initial block drives off the rising edge of
  // core_clk, where they would race with the SRAM model's clock mux.
  task automatic leave_rising_edge();
    real phase;
    phase = $realtime - core_half;
    phase = phase - core_period * $floor(phase / core_period);
    if (phase < 0.5 || phase > core_period - 0.5)
      #1.0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_output(int index);
    while (out_index < index && !finished)
      @(posedge core_clk);
  endtask

  task automatic wait_gyro_transfer();
    int count_then;
    int waited;
    count_then = gyro_transfers;
    waited = 0;
    while (gyro_transfers == count_then && waited < 400) begin
      @(posedge gyro_clk);
      waited++;
    end
  endtask

  // Wait for a gyro transfer, then until phase ns after its clock edge
  task automatic after_gyro_transfer(real phase, output bit seen, output real transfer_time);
    int count_then;
    real limit;
    count_then = gyro_transfers;
    limit = $realtime + 400.0 * 20.0;
    while (gyro_transfers == count_then && $realtime < limit)
      @(gyro_transfers or posedge gyro_clk);
    seen = gyro_transfers != count_then;
    transfer_time = seen ? gyro_transfer_time : $realtime;
    if (phase > $realtime - transfer_time)
      #(phase - ($realtime - transfer_time));
  endtask

  task automatic drain();
    core_cycles(400);
    if (pixel_index != pixel_end)
      fail($sformatf("input stopped at beat %0d of %0d", pixel_index, pixel_end));
  endtask

  // Resets
  // Offer no beat before the first release, because a port may still take one in the first cycles of reset
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    gyro_rst_n = 1'b0;
    #(ResetNs + 33.7);
    core_rst_n = 1'b1;
    gyro_rst_n = 1'b1;
    gyro_enable = test_name != "memory_test";
  endtask

  task automatic core_reset(int segment, bit with_gyro, real phase, real hold, int order);
    bit seen;
    real transfer_time;
    after_gyro_transfer(phase, seen, transfer_time);
    leave_rising_edge();
    if (!seen && segment >= stepped_from)
      fail($sformatf("no gyro transfer within 400 gyro_clk cycles to place the reset after, segment %0d",
                     segment));
    $display("%0t: %s reset, %0.1f ns after %s, held %0.1f ns",
             $realtime, with_gyro ? string'("core and gyro") : string'("core"),
             $realtime - transfer_time, seen ? string'("a gyro transfer") : string'("waiting for one"), hold);
    out_check = 1'b0;
    core_rst_n = 1'b0;
    if (with_gyro)
      gyro_rst_n = 1'b0;
    #(hold);
    leave_rising_edge();
    start_segment(segment + 1);
    out_check = 1'b1;
    case (order)
      1: begin
        core_rst_n = 1'b1;
        #31.3;
        leave_rising_edge();
        gyro_rst_n = 1'b1;
      end
      2: begin
        gyro_rst_n = 1'b1;
        #28.9;
        leave_rising_edge();
        core_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b1;
        gyro_rst_n = 1'b1;
      end
    endcase
  endtask

  // Start the next epoch's gyro stream in reset, since the sender restarts
  // its time count with the reset, then let its frames in
  task automatic gyro_reset(int segment, real phase, bit stepped);
    bit seen;
    real transfer_time;
    transfer_time = gyro_transfer_time;
    if (stepped) begin
      gyro_end = gyro_end + 1;
      after_gyro_transfer(phase, seen, transfer_time);
      if (!seen)
        fail($sformatf("the held-back beat of epoch %0d was not taken", segment - 1));
    end else if (gyro_index < gyro_end) begin
      wait_gyro_transfer();
      #(phase);
    end else begin
      #(phase);
    end
    leave_rising_edge();
    $display("%0t: gyro reset, %0.1f ns after a gyro transfer, output beat %0d, gyro beat %0d of %0d",
             $realtime, $realtime - transfer_time, out_index, gyro_index, gyro_end);
    gyro_rst_n = 1'b0;
    #(ResetNs);
    gyro_index   = segment_gyro_start(segment);
    gyro_end     = segment_gyro_end(segment) - held_back(segment);
    gyro_restart = 1'b1;
    leave_rising_edge();
    gyro_rst_n = 1'b1;
    pixel_end = segment_pixel_start(segment + 1);
    $display("%0t: epoch %0d, input beats to %0d, gyro beats %0d to %0d",
             $realtime, segment, pixel_end, gyro_index, gyro_end);
  endtask

  // Runs
  task automatic run_stream();
    power_on_reset();
    start_segment(0);
    if (trigger_count % 3 != 0)
      fail($sformatf("%0d output hold words, not a multiple of three", trigger_count));
    for (int hold = 0; hold + 2 < trigger_count; hold += 3)
      hold_output(trigger_at(hold), trigger_at(hold + 1), trigger_at(hold + 2));
    wait_output(out_end);
    drain();
  endtask

  // Hold the sink at a beat for some cycles and until the input gets to its beat
  task automatic hold_output(int from_beat, int hold_cycles, int input_beat);
    int start;
    wait_output(from_beat);
    sink_hold = 1'b1;
    start = cycle;
    $display("%0t: output held at beat %0d, input at beat %0d", $realtime, out_index, pixel_index);
    while ((pixel_index < input_beat || cycle - start < hold_cycles)
           && cycle - start < StallLimit / 2 && !finished)
      @(posedge core_clk);
    if (pixel_index < input_beat)
      fail($sformatf("input at beat %0d, short of beat %0d, %0d cycles into the output hold",
                     pixel_index, input_beat, cycle - start));
    sink_hold = 1'b0;
    $display("%0t: output released after %0d cycles, input at beat %0d", $realtime, cycle - start,
             pixel_index);
  endtask

  task automatic run_workload();
    real ratio;
    int  cycles;
    run_stream();
    cycles = final_cycle - first_cycle + 1;
    ratio = real'(expected_count - last_frame_start) / real'(cycles);
    $display("last frame: %0d transfers in %0d cycles", expected_count - last_frame_start, cycles);
    $display("FIGURE pixels_per_cycle %0.6f", ratio);
    $display("FIGURE cycles %0d", cycles);
    if (ratio < 0.999)
      fail($sformatf("throughput %0.6f pixels per cycle is below 0.999", ratio));
  endtask

  // Gyro stream on time, late, stopped and restarted
  task automatic run_gyro_timing();
    int cycles;
    int waited;
    power_on_reset();
    start_segment(0);
    fork
      hold_input_at_stops();
    join_none
    wait_output(out_end);
    drain();
    if (finished)
      return;

    // Each stop: the first waiting row leaves once the timeout has run out
    for (int stop = 0; stop < stop_count; stop++) begin
      waited = stop_block_cycle[stop] - stop_last_cycle[stop];
      if (stop_last_cycle[stop] < 0 || stop_block_cycle[stop] < 0)
        fail($sformatf("stop %0d was not seen: last beat at cycle %0d, waiting row at cycle %0d",
                       stop, stop_last_cycle[stop], stop_block_cycle[stop]));
      else if (waited < GyroTimeout)
        fail($sformatf("stop %0d: pose fell back %0d cycles after the last gyro beat, before the timeout of %0d",
                       stop, waited, GyroTimeout));
      else if (waited > GyroTimeout + CrossingCycles + RowPassage)
        fail($sformatf("stop %0d: waiting row left %0d cycles after the last gyro beat, over %0d",
                       stop, waited, GyroTimeout + CrossingCycles + RowPassage));
      else
        $display("stop %0d: waiting row left %0d cycles after the last gyro beat (%0d to %0d allowed)",
                 stop, waited, GyroTimeout, GyroTimeout + CrossingCycles + RowPassage);
      if (stop_pause_cycle[stop] >= 0 && stop_pause_cycle[stop] < stop_block_cycle[stop])
        fail($sformatf("stop %0d: input reached its pause before the first fallback", stop));
    end

    // Beats within the sender's limit, so no fallback is due outside the stops
    $display("longest wait from a gyro transfer to the next beat offered, outside the stops: %0d cycles (at most %0d)",
             gyro_gap_max, GyroBeatCycles);
    if (gyro_gap_max > GyroBeatCycles)
      fail($sformatf("gyro beats %0d cycles apart, over the limit of %0d", gyro_gap_max, GyroBeatCycles));
    $display("longest pixel_in_tready low after the last gyro beat: %0d cycles (at most %0d)",
             low_max, tready_bound());
    if (late_end > late_first)
      $display("longest pixel_in_tready low while beats were late: %0d cycles", late_low_max);
    if (late_end > late_first && late_low_max < widest)
      fail($sformatf("late beats held pixel_in_tready low for only %0d cycles, so the line buffers never filled",
                     late_low_max));
    if (measure_end > measure_first) begin
      cycles = measure_last_cycle - measure_first_cycle + 1;
      $display("gyro on time: %0d transfers in %0d cycles, %0.6f pixels per cycle",
               measure_end - measure_first, cycles, real'(measure_end - measure_first) / real'(cycles));
    end
  endtask

  // Hold the input at each stop's pause until the restart is due
  task automatic hold_input_at_stops();
    for (int stop = 0; stop < stop_count; stop++) begin
      pause_index = stop_pause[stop];
      pause_done = 1'b0;
      while (pixel_index < pause_index && !finished)
        @(posedge core_clk);
      stop_pause_cycle[stop] = cycle;
      $display("%0t: input paused at beat %0d for %0d cycles, gyro beat %0d of %0d",
               $realtime, pixel_index, stop_wait[stop], gyro_index, gyro_count);
      core_cycles(stop_wait[stop]);
      pause_done = 1'b1;
    end
  endtask

  // Near a frame's top the rows that share the waiting row's window start
  // leave before the input may go on, up to S/2 + 1 of them
  function automatic int tready_bound();
    return GyroTimeout + CrossingCycles + SharedStartRows * widest + RowPassage;
  endfunction

  // Longest pixel_in_tready low while input is pending, in timed runs
  // A stretch counts from its start or from the last gyro beat, whichever
  // is later, because a stopped stream may hold the input from the timeout on.
  always @(posedge core_clk) begin
    int held;
    if (timed && core_rst_n === 1'b1 && core_release_age > 10 && pixel_index < pixel_end
        && pixel_in_tready === 1'b0) begin
      low_run = low_run + 1;
    end else begin
      held = low_run;
      if (last_gyro_cycle >= 0 && cycle - last_gyro_cycle < held)
        held = cycle - last_gyro_cycle;
      if (low_run > 4 * widest)
        $display("%0t: pixel_in_tready was low for %0d cycles from cycle %0d, %0d after the last gyro beat, input beat %0d",
                 $realtime, low_run, cycle - low_run, held, pixel_index);
      if (held > tready_bound())
        fail($sformatf("pixel_in_tready low for %0d cycles after the last gyro beat, over %0d, at input beat %0d",
                       held, tready_bound(), pixel_index));
      if (held > low_max)
        low_max = held;
      if (low_run > late_low_max && pixel_index >= late_first && pixel_index < late_end)
        late_low_max = low_run;
      low_run = 0;
    end
  end

  // Both streams at full rate from the given input beat on
  always @(posedge core_clk) begin
    if (full_rate_from >= 0 && pixel_index >= full_rate_from) begin
      pixel_percent = 100;
      sink_percent = 100;
    end
  end

  task automatic run_core_resets(bit with_gyro);
    real phase;
    if (with_gyro) begin
      // Start from whatever state the design powers up in: unknown in four
      // states, random with +verilator+rand+reset+2
      core_rst_n = 1'b1;
      gyro_rst_n = 1'b1;
      #73.3;
      $display("%0t: start state, pixel_in_tready %b, pixel_out_tvalid %b, gyro_in_tready %b, before any reset",
               $realtime, pixel_in_tready, pixel_out_tvalid, gyro_in_tready);
      core_rst_n = 1'b0;
      gyro_rst_n = 1'b0;
      #(ResetNs);
      core_rst_n = 1'b1;
      gyro_rst_n = 1'b1;
      gyro_enable = 1'b1;
    end else begin
      power_on_reset();
    end
    start_segment(0);
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment < trigger_count) begin
        wait_output(trigger_at(segment));
        if (with_gyro && segment >= stepped_from) begin
          core_reset(segment, 1'b1, 20.0 * (segment - stepped_from) + 3.0, ResetNs, 0);
        end else if (with_gyro) begin
          jitter_random = xorshift(jitter_random);
          phase = real'(jitter_random % 4000) / 100.0;
          core_reset(segment, 1'b1, phase, ResetNs + 10.0 * segment, segment % 3);
        end else if (segment >= stepped_from) begin
          core_reset(segment, 1'b0, 10.0 * (segment - stepped_from) + 1.7, ResetNs, 0);
        end else begin
          core_reset(segment, 1'b0, 13.1 * segment, ResetNs, 0);
        end
      end else begin
        wait_output(out_end);
      end
    end
    drain();
  endtask

  // The input stops at each epoch's start of frame until the gyro reset
  // Epochs from stepped_from on hold back their last beat until their reset
  function automatic int held_back(int segment);
    return segment >= stepped_from && segment < trigger_count ? 1 : 0;
  endfunction

  task automatic run_gyro_resets();
    int step;
    power_on_reset();
    start_segment(0);
    gyro_end = gyro_end - held_back(0);
    out_end = expected_count;
    for (int trigger = 0; trigger < trigger_count; trigger++) begin
      wait_output(trigger_at(trigger));
      while (pixel_index < pixel_end && !finished)
        @(posedge core_clk);
      step = trigger - stepped_from;
      if (step >= 0)
        gyro_reset(trigger + 1, 20.0 * step + 3.0, 1'b1);
      else
        gyro_reset(trigger + 1, 11.0 * trigger, 1'b0);
    end
    wait_output(out_end);
    drain();
  endtask

  // Full-size frame in the reset configuration, after a core reset and with
  // no complete packet since. The case's second segment, if any, goes first.
  task automatic run_full_frame();
    int cycles;
    run_stream();

    // Leave the cut frame waiting in mid-word for a while before the reset
    core_cycles(1500);
    leave_rising_edge();
    $display("%0t: core reset, then a %0d x %0d frame without a packet",
             $realtime, FullWidth, FullHeight);
    out_check = 1'b0;
    pixel_enable = 1'b0;
    core_rst_n = 1'b0;
    #(ResetNs);
    leave_rising_edge();
    formula_start = pixel_count;
    pixel_index = segment_pixel_start(1);
    pixel_end = pixel_count + FullWidth * FullHeight;
    pixel_restart = 1'b1;
    pixel_enable = 1'b1;
    crc_check = 1'b1;
    core_rst_n = 1'b1;

    // Hold the input two pixels into word 3 of row 1, after a write to bank 2
    pause_index = formula_start + FullWidth + 14;
    pause_done = 1'b0;
    while (pixel_index < pause_index && !finished)
      @(posedge core_clk);
    core_cycles(1500);
    pause_done = 1'b1;
    while (crc_rows < FullHeight && !finished)
      @(posedge core_clk);
    drain();
    cycles = final_cycle - first_cycle + 1;
    $display("full frame: %0d transfers in %0d cycles", FullWidth * FullHeight, cycles);
  endtask

  // Memory test
  function automatic logic [31:0] bist_pattern(int address, int pass);
    logic [31:0] value;
    value = xorshift(32'h1234_5678 + address * 32'h0101_0101 + pass);
    return pass[0] ? ~value : value;
  endfunction

  task automatic bist_enable(bit value);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(inject == "mbist_early" ? 2 : 13);
    @(negedge core_clk);
    mbist_en = value;
    if (inject == "mbist_men")
      mbist_a_men = 1'b1;
    @(negedge core_clk);
    mbist_a_men = 1'b0;
    core_cycles(13);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(12);
  endtask

  task automatic bist_write(int pass, logic [31:0] mask);
    for (int address = 0; address < 1024; address++) begin
      @(negedge core_clk);
      mbist_a_men  = 1'b1;
      mbist_a_wen  = 1'b1;
      mbist_a_addr = address[9:0];
      mbist_a_din  = bist_pattern(address, pass);
      mbist_a_bm   = mask;
    end
    @(negedge core_clk);
    mbist_a_men = 1'b0;
    mbist_a_wen = 1'b0;
  endtask

  // Read addresses first to first + count - 1 of one bank; data shows two edges after each read
  task automatic bist_read(int bank, int first, int count, int pass, logic [31:0] mask, int old_pass);
    logic [31:0] expected;
    int address;
    @(negedge core_clk);
    mbist_sel = bank[2:0];
    for (int step = 0; step < count + 3; step++) begin
      @(negedge core_clk);
      if (step >= 3) begin
        address = first + step - 3;
        expected = (bist_pattern(address, pass) & mask) | (bist_pattern(address, old_pass) & ~mask);
        if (mbist_dout !== expected)
          fail($sformatf("bank %0d address %0d: expected %08h, got %08h",
                         bank, address, expected, mbist_dout));
      end
      if (step < count) begin
        mbist_b_men  = 1'b1;
        mbist_b_ren  = 1'b1;
        mbist_b_addr = 10'(first + step);
      end else begin
        mbist_b_men = 1'b0;
        mbist_b_ren = 1'b0;
      end
    end
  endtask

  task automatic run_memory_test();
    watchdog_hold = 1'b1;
    power_on_reset();
    core_cycles(20);
    bist_enable(1'b1);

    // Write every address of every bank, then read it back from each bank
    bist_write(0, 32'hFFFF_FFFF);
    for (int bank = 0; bank < 8; bank++)
      bist_read(bank, 0, 1024, 0, 32'hFFFF_FFFF, 0);
    $display("%0t: memory test pass 0 done, %0d errors", $realtime, errors);

    // Rewrite under a bit mask and read each address from one bank
    bist_write(1, 32'h00FF_F00F);
    for (int bank = 0; bank < 8; bank++)
      bist_read(bank, bank * 128, 128, 1, 32'h00FF_F00F, 0);
    $display("%0t: memory test pass 1 done, %0d errors", $realtime, errors);

    bist_enable(1'b0);
    core_cycles(4);
    if (mbist_dout !== 32'd0)
      fail($sformatf("mbist_dout is %h after memory test", mbist_dout));
    last_progress_cycle = cycle;
    watchdog_hold = 1'b0;

    // Functional frame after the memory test
    gyro_enable = 1'b1;
    start_segment(0);
    wait_output(out_end);
    drain();
  endtask

  // Gyro restart runs
  localparam int SettleCycles = 2000;

  int  restart_reset_cycle = 0;
  int  stall_length = 0;
  int  longest_stall = 0;
  int  stall_bound = 0;
  bit  stall_watch = 1'b0;

  // Measure each stretch in which the input offers a beat and is held
  always @(posedge core_clk) begin
    if (stall_watch && core_rst_n === 1'b1 && pixel_in_tvalid === 1'b1
        && pixel_in_tready !== 1'b1) begin
      stall_length = stall_length + 1;
      if (stall_length > longest_stall)
        longest_stall = stall_length;
      if (stall_bound > 0 && stall_length == stall_bound + 1)
        fail($sformatf("pixel_in_tready held low for more than %0d cycles", stall_bound));
    end else begin
      stall_length = 0;
    end
  end

  function automatic int case_width();
    for (int index = 0; index < expected_count; index++)
      if (expected_beats[index][9])
        return index + 1;
    return 0;
  endfunction

  // The old stream ends with the last beat that the groups before the
  // restart group need, so the output stops at a known beat with the FIFO
  // empty. With three segments the middle one is taken while the reset is
  // held, and the last one after the release, with the new stream.
  task automatic run_gyro_restart();
    int stop_output;
    int start_input;
    int hold_cycles;
    int release_output;
    int last;
    int width;
    int resume_bound;
    int index_then;
    stop_output    = trigger_at(0);
    start_input    = trigger_at(1);
    hold_cycles    = trigger_at(2);
    release_output = trigger_at(3);
    last           = segment_count - 1;
    width          = case_width();
    out_end        = expected_count;
    longest_stall  = 0;
    stall_bound    = 0;
    stall_watch    = 1'b1;

    // Check that the integrator waits where the case says
    wait_output(stop_output);
    core_cycles(SettleCycles);
    if (out_index != stop_output)
      fail($sformatf("output went on to beat %0d past beat %0d without the gyro",
                     out_index, stop_output));
    if (pixel_index <= start_input)
      fail($sformatf("input at beat %0d has not taken the start of frame at beat %0d",
                     pixel_index, start_input));
    if (gyro_index != gyro_end)
      fail($sformatf("gyro beat %0d of %0d taken before the reset", gyro_index, gyro_end));
    if (cycle - last_gyro_cycle > GyroTimeout / 2)
      fail($sformatf("last gyro beat %0d cycles ago, too near the gyro timeout",
                     cycle - last_gyro_cycle));

    // Reset the gyro side and offer the new stream
    leave_rising_edge();
    gyro_rst_n = 1'b0;
    restart_reset_cycle = cycle;
    index_then = pixel_index;
    $display("%0t: gyro reset, output stopped at beat %0d, input at beat %0d, %0d cycles after the last gyro beat",
             $realtime, out_index, pixel_index, cycle - last_gyro_cycle);
    #(ResetNs);
    gyro_index   = segment_gyro_start(last);
    gyro_end     = segment_gyro_end(last);
    gyro_restart = 1'b1;

    if (hold_cycles == 0) begin
      // The held groups are formed at once, so the input must go on within
      // one row's passage (W + 256 cycles) and 256 cycles for the reset
      // synchronizer and the groups left in the frame.
      resume_bound = width + 512;
      leave_rising_edge();
      gyro_rst_n = 1'b1;
      pixel_end = pixel_count;
      while (pixel_index == index_then && cycle - restart_reset_cycle <= resume_bound && !finished)
        @(posedge core_clk);
      if (pixel_index == index_then)
        fail($sformatf("input still held %0d cycles after the gyro reset", resume_bound));
      else
        $display("%0t: input took beat %0d, %0d cycles after the gyro reset (bound %0d)",
                 $realtime, index_then, cycle - restart_reset_cycle, resume_bound);
      stall_bound = resume_bound;
    end else begin
      // Poses fall back 16,386 cycles after the FIFO last held a beat, which
      // was before the reset, and the input waits one row's passage more.
      stall_bound = GyroTimeout + 2 + width + 256;
      pixel_end = segment_pixel_start(last);
      while (out_index < release_output && cycle - restart_reset_cycle < hold_cycles
             && !finished)
        @(posedge core_clk);
      if (out_index < release_output)
        fail($sformatf("output at beat %0d, not %0d, %0d cycles into the held reset",
                       out_index, release_output, hold_cycles));
      else
        $display("%0t: frames of the held reset out, %0d cycles after the reset",
                 $realtime, cycle - restart_reset_cycle);
      while (cycle - restart_reset_cycle < hold_cycles && !finished)
        @(posedge core_clk);
      leave_rising_edge();
      gyro_rst_n = 1'b1;
      $display("%0t: gyro reset released after %0d cycles", $realtime, cycle - restart_reset_cycle);

      // Let the next frame in once the FIFO holds new beats, since a pose
      // needed before the first beat reaches the core still falls back
      while (gyro_index < segment_gyro_start(last) + 4 && gyro_index < gyro_end && !finished)
        @(posedge core_clk);
      pixel_end = pixel_count;
    end

    wait_output(out_end);
    drain();
    stall_watch = 1'b0;
    $display("%s: longest pixel_in_tready low %0d cycles", case_name, longest_stall);
  endtask

  // Run a gyro restart case after a core and gyro reset
  task automatic run_next_restart_case(string name);
    leave_rising_edge();
    $display("%0t: core and gyro reset, then case %s", $realtime, name);
    out_check = 1'b0;
    core_rst_n = 1'b0;
    gyro_rst_n = 1'b0;
    #(ResetNs);
    case_name = name;
    load_case();
    start_segment(0);
    leave_rising_edge();
    core_rst_n = 1'b1;
    gyro_rst_n = 1'b1;
    run_gyro_restart();
  endtask

  // Both gyro restart cases, with a core and gyro reset between them
  task automatic run_gyro_restarts();
    power_on_reset();
    start_segment(0);
    run_gyro_restart();
    run_next_restart_case("gyro_reset_held");
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "gyro_restarts" ? "gyro_restart_mid_frame" : test_name;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("report_limit=%d", report_limit));

    // Only the run from a random start state begins out of reset
    core_rst_n = test_name == "reset_both";
    gyro_rst_n = test_name == "reset_both";

    // Draw the handshake rates
    pixel_random  = seed_state(seed, 1);
    sink_random   = seed_state(seed, 2);
    gyro_random   = seed_state(seed, 3);
    jitter_random = seed_state(seed, 4);
    case (test_name)
      "random_handshake": begin
        pixel_percent = 35 + int'(seed_state(seed, 5) % 50);
        sink_percent  = 35 + int'(seed_state(seed, 6) % 50);
        gyro_percent  = 40 + int'(seed_state(seed, 7) % 40);
      end
      "gyro_ahead_stop": begin
        pixel_percent = 45;
        sink_percent  = 70;
      end
      default: ;
    endcase
    $display("test %s, seed %0d, core_clk %0.3f ns, valid %0d%% ready %0d%% gyro %0d%%",
             test_name, seed, core_period, pixel_percent, sink_percent, gyro_percent);

    if (test_name != "workload" && test_name != "random_handshake"
        && test_name != "config_change" && test_name != "clamp_edges"
        && test_name != "bad_config" && test_name != "gyro_ahead_stop"
        && test_name != "reset_core" && test_name != "reset_gyro"
        && test_name != "reset_both" && test_name != "memory_test"
        && test_name != "full_frame" && test_name != "counter_wrap"
        && test_name != "gyro_restart_mid_frame" && test_name != "gyro_reset_held"
        && test_name != "gyro_restarts" && !is_lag_test()) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    load_case();
    core_half = core_period / 2.0;

    // Bound the run by the case size
    fork
      begin
        #(core_period * (8.0 * (pixel_count + expected_count) + 60000.0
                         + (test_name == "full_frame" ? 4.0 * FullWidth * FullHeight : 0.0)
                         + 3.0 * prefix_beats + 40000.0 * stop_count + 30000.0 * lag_groups
                         + (test_name == "reset_gyro" ? 200000.0 : 0.0)));
        fail("run time limit reached");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":        run_workload();
      "gyro_ahead_stop": run_gyro_timing();
      "counter_wrap":    run_gyro_timing();
      "gyro_lag_still", "gyro_lag_slow", "gyro_lag_gap": run_gyro_timing();
      "reset_core":      run_core_resets(1'b0);
      "reset_both":      run_core_resets(1'b1);
      "reset_gyro": begin
        run_gyro_resets();
        run_next_restart_case("gyro_restart_mid_frame");
        run_next_restart_case("gyro_reset_held");
      end
      "memory_test":     run_memory_test();
      "full_frame":      run_full_frame();
      "gyro_restart_mid_frame", "gyro_reset_held": begin
        power_on_reset();
        start_segment(0);
        run_gyro_restart();
      end
      "gyro_restarts":   run_gyro_restarts();
      default:           run_stream();
    endcase
    finish_run();
  end

endmodule
