// Gyro stream testbench of rsc_top

module gyro_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int InputDepth = 65536;
  localparam int ExpectedDepth = 65536;
  localparam int GyroDepth = 8192;
  localparam int MetaDepth = 256;
  localparam int SegmentDepth = 4;
  localparam int BurstDepth = 16;
  localparam int FrameDepth = 8;
  localparam int StallLimit = 200000;
  localparam int ProgressCycles = 1000000;
  localparam int ShownPixels = 8;
  localparam int DrainCycles = 400;
  localparam int CoverWait = 300;
  localparam real ResetNs = 150.0;
  localparam real GyroHalfNs = 10.0;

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
  logic        pixel_out_tready = 1'b1;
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
  logic [11:0] input_beats    [InputDepth];
  logic [9:0]  expected_beats [ExpectedDepth];
  logic [63:0] gyro_beats     [GyroDepth];
  logic [31:0] gyro_due       [GyroDepth];
  logic [31:0] meta           [MetaDepth];

  int input_count = 0;
  int gyro_count = 0;
  int expected_count = 0;
  int frame_count = 0;
  logic [31:0] compared_frames = '0;
  int segment_count = 0;
  int burst_count = 0;
  int least_hold = 0;
  int segment_input  [SegmentDepth];
  int segment_gyro   [SegmentDepth];
  int segment_output [SegmentDepth];
  int segment_idle   [SegmentDepth];
  int burst_first    [BurstDepth];
  int burst_time     [BurstDepth];
  int frame_first    [FrameDepth];
  int frame_width    [FrameDepth];
  int frame_height   [FrameDepth];

  // Run settings
  string test_name;
  string case_name;
  real   core_period = 10.0;
  real   core_half = 0.0;

  // Stream state
  int  cycle = 0;
  int  base_cycle = 0;
  int  segment = 0;
  int  input_index = 0;
  int  input_end = 0;
  bit  input_pending = 1'b0;
  int  pixels_taken = 0;
  int  gyro_index = 0;
  int  gyro_end = 0;
  bit  gyro_pending = 1'b0;
  bit  gyro_restart = 1'b0;
  bit  gyro_enable = 1'b0;
  int  gyro_due_index = 0;
  int  gyro_transfers = 0;
  int  queue_max = 0;
  int  queue_max_cycle = 0;
  int  hold_run = 0;
  int  hold_max = 0;
  int  out_index = 0;
  int  out_frame = 0;
  int  frame_pixels = 0;
  int  frame_differ = 0;
  int  last_output_cycle = 0;
  int  cover_cycle = -1;
  int  last_progress_cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  finished = 1'b0;

  // Failure report
  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
    if (errors == 20)
      $display("further errors are counted but not shown");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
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

  // Gyro time of the current segment, one unit a core_clk cycle
  function automatic int stream_time();
    return cycle - base_cycle;
  endfunction

  function automatic int input_due(int index);
    int due;
    due = 0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_first[burst] <= index)
        due = burst_time[burst] + index - burst_first[burst];
    return due;
  endfunction

  // Clocks
  initial begin
    wait (core_half > 0.0);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (core_half > 0.0);
    #3.1;
    forever begin
      #(GyroHalfNs);
      gyro_clk = ~gyro_clk;
    end
  end

  // Pixel source
  // Each beat is offered from its time on, and beats that the block holds
  // back wait in order, as in a sensor's line store.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (pixel_in_tvalid === 1'b1 && pixel_in_tready === 1'b1) begin
      input_pending = 1'b0;
      if (!pixel_in_tuser[1])
        pixels_taken = pixels_taken + 1;
      input_index = input_index + 1;
      last_progress_cycle = cycle;
    end
  end

  always @(negedge core_clk) begin
    logic [11:0] beat;
    if (!input_pending) begin
      if (input_index < input_end && input_due(input_index) <= stream_time()) begin
        beat            = input_beats[input_index];
        pixel_in_tdata  = beat[7:0];
        pixel_in_tuser  = beat[9:8];
        pixel_in_tlast  = beat[10];
        pixel_in_tvalid = 1'b1;
        input_pending   = 1'b1;
      end else begin
        pixel_in_tvalid = 1'b0;
      end
    end
  end

  // Longest hold of an offered input beat in the first segment
  always @(posedge core_clk) begin
    if (segment == 0 && pixel_in_tvalid === 1'b1 && pixel_in_tready !== 1'b1) begin
      hold_run = hold_run + 1;
      if (hold_run > hold_max)
        hold_max = hold_run;
    end else begin
      hold_run = 0;
    end
  end

  // Gyro source
  // A beat is offered from its end time on. While gyro_in_tready is low the
  // sender queues its samples and offers them in order as soon as it can.
  always @(posedge gyro_clk) begin
    if (gyro_in_tvalid === 1'b1 && gyro_in_tready === 1'b1) begin
      gyro_pending = 1'b0;
      gyro_index = gyro_index + 1;
      gyro_transfers = gyro_transfers + 1;
      if (test_name == "gyro_reset_covered" && segment == 0 && gyro_beats[gyro_index - 1][63:48] == 16'hFFFF)
        check_covering_beat();
    end
  end

  always @(negedge gyro_clk) begin
    if (gyro_restart) begin
      gyro_pending = 1'b0;
      gyro_restart = 1'b0;
    end
    if (!gyro_pending) begin
      if (gyro_enable && gyro_index < gyro_end && int'(gyro_due[gyro_index]) <= stream_time()) begin
        gyro_in_tdata  = gyro_beats[gyro_index];
        gyro_in_tvalid = 1'b1;
        gyro_pending   = 1'b1;
      end else begin
        gyro_in_tvalid = 1'b0;
      end
    end
  end

  // Count the samples due and not yet sent
  always @(posedge core_clk) begin
    int queued;
    while (gyro_due_index < gyro_end && int'(gyro_due[gyro_due_index]) <= stream_time())
      gyro_due_index = gyro_due_index + 1;
    queued = gyro_due_index - gyro_index;
    if (gyro_enable && queued > queue_max) begin
      queue_max = queued;
      queue_max_cycle = cycle;
    end
  end

  // Output checker
  // Every beat's tuser and tlast are checked. The pixel values are compared
  // in the frames that the case marks, and counted in the others.
  always @(posedge core_clk) begin
    logic [9:0] actual;
    logic [9:0] expected;
    int row;
    int column;
    actual = {pixel_out_tlast, pixel_out_tuser, pixel_out_tdata};
    if (core_rst_n === 1'b1 && (pixel_out_tvalid === 1'bx || pixel_in_tready === 1'bx))
      fail("unknown tvalid or tready on the pixel ports");

    if (pixel_out_tvalid === 1'b1 && pixel_out_tready === 1'b1) begin
      last_progress_cycle = cycle;
      last_output_cycle = cycle;
      if (out_index >= expected_count) begin
        fail($sformatf("output beat %03h beyond the %0d expected", actual, expected_count));
      end else begin
        expected = expected_beats[out_index];
        row = (out_index - frame_first[out_frame]) / frame_width[out_frame];
        column = (out_index - frame_first[out_frame]) % frame_width[out_frame];
        checked = checked + 1;
        frame_pixels = frame_pixels + 1;
        if (actual[9:8] !== expected[9:8])
          fail($sformatf("frame %0d row %0d column %0d: expected user %b last %b, got user %b last %b",
                         out_frame, row, column, expected[8], expected[9], actual[8], actual[9]));
        if (compared_frames[out_frame] && actual[7:0] !== expected[7:0]) begin
          frame_differ = frame_differ + 1;
          if (frame_differ <= ShownPixels)
            $display("frame %0d row %0d column %0d: expected %02h, got %02h",
                     out_frame, row, column, expected[7:0], actual[7:0]);
        end
        out_index = out_index + 1;
        if (out_index == frame_first[out_frame] + frame_width[out_frame] * frame_height[out_frame])
          end_frame();
      end
    end
  end

  task automatic end_frame();
    if (compared_frames[out_frame]) begin
      $display("stream bench: frame %0d done at cycle %0d, %0d x %0d, %0d of %0d pixels differ from the model",
               out_frame, cycle, frame_width[out_frame], frame_height[out_frame], frame_differ, frame_pixels);
      if (frame_differ > 0)
        fail($sformatf("frame %0d: %0d of %0d pixels differ from the model",
                       out_frame, frame_differ, frame_pixels));
    end else begin
      $display("stream bench: frame %0d done at cycle %0d, %0d x %0d, %0d pixels counted, values not compared",
               out_frame, cycle, frame_width[out_frame], frame_height[out_frame], frame_pixels);
    end
    out_frame = out_frame + 1;
    frame_pixels = 0;
    frame_differ = 0;
  endtask

  // Watchdog
  // The bench waits for the block while it offers an input beat or owes
  // output for the pixels taken, and any pixel transfer is progress.
  always @(posedge core_clk) begin
    if (!(pixel_in_tvalid === 1'b1 || out_index < pixels_taken))
      last_progress_cycle = cycle;
    if (!finished && cycle - last_progress_cycle > StallLimit) begin
      fail($sformatf("no pixel transfer for %0d cycles: input beat %0d of %0d, output beat %0d of %0d",
                     StallLimit, input_index, input_count, out_index, expected_count));
      finish_run();
    end
  end

  // Progress
  always @(posedge core_clk) begin
    if (cycle > 0 && cycle % ProgressCycles == 0)
      $display("stream bench: cycle %0d, gyro time %0d, input beat %0d of %0d, output beat %0d of %0d, gyro beat %0d of %0d, %0d queued",
               cycle, stream_time(), input_index, input_count, out_index, expected_count,
               gyro_index, gyro_count, gyro_due_index - gyro_index);
  end

  // Case loading
  task automatic load_case();
    string directory;
    int word;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    directory = {directory, "/", case_name, "/"};
    foreach (meta[index])
      meta[index] = '1;
    $readmemh({directory, "meta.hex"}, meta);
    $readmemh({directory, "pixels.hex"}, input_beats);
    $readmemh({directory, "expected.hex"}, expected_beats);
    $readmemh({directory, "gyro.hex"}, gyro_beats);
    $readmemh({directory, "gyro_due.hex"}, gyro_due);
    input_count     = meta[0];
    gyro_count      = meta[1];
    expected_count  = meta[2];
    frame_count     = meta[4];
    compared_frames = meta[5];
    segment_count   = meta[6];
    burst_count     = meta[7];
    least_hold      = meta[8];
    if (meta[0] === '1 || input_count <= 0 || input_count > InputDepth
        || expected_count <= 0 || expected_count > ExpectedDepth
        || gyro_count <= 0 || gyro_count > GyroDepth
        || segment_count <= 0 || segment_count > SegmentDepth
        || burst_count <= 0 || burst_count > BurstDepth
        || frame_count <= 0 || frame_count > FrameDepth) begin
      $display("case %s is missing or malformed", case_name);
      fail("cannot read the case");
      finish_run();
    end
    word = 9;
    for (int index = 0; index < segment_count; index++) begin
      segment_input[index]  = meta[word];
      segment_gyro[index]   = meta[word + 1];
      segment_output[index] = meta[word + 2];
      segment_idle[index]   = meta[word + 3];
      word += 4;
    end
    for (int index = 0; index < burst_count; index++) begin
      burst_first[index] = meta[word];
      burst_time[index]  = meta[word + 1];
      word += 2;
    end
    for (int index = 0; index < frame_count; index++) begin
      frame_first[index]  = meta[word];
      frame_width[index]  = meta[word + 1];
      frame_height[index] = meta[word + 2];
      word += 3;
    end
    if (meta[word] !== '1) begin
      fail($sformatf("case %s has more meta words than its counts give", case_name));
      finish_run();
    end
    $display("case %s: %0d input beats, %0d expected output beats, %0d gyro beats, %0d segments, %0d frames, ENTRIES %0d",
             case_name, input_count, expected_count, gyro_count, segment_count, frame_count, meta[3]);
  endtask

  function automatic int segment_input_end(int index);
    return index + 1 < segment_count ? segment_input[index + 1] : input_count;
  endfunction

  function automatic int segment_gyro_end(int index);
    return index + 1 < segment_count ? segment_gyro[index + 1] : gyro_count;
  endfunction

  // Bound the run by the times of the case
  // Each segment lasts until its last input beat is due, and then at most
  // the input's and the output's beats and a stall each
  function automatic real run_limit();
    real cycles;
    int last;
    int latest;
    cycles = 8.0 * (input_count + expected_count);
    for (int index = 0; index < segment_count; index++) begin
      latest = 0;
      for (int burst = 0; burst < burst_count; burst++) begin
        last = burst + 1 < burst_count ? burst_first[burst + 1] : input_count;
        if (burst_first[burst] >= segment_input[index] && burst_first[burst] < segment_input_end(index)
            && burst_time[burst] + last - burst_first[burst] > latest)
          latest = burst_time[burst] + last - burst_first[burst];
      end
      cycles = cycles + latest + segment_idle[index] + 2.0 * StallLimit;
    end
    return cycles * core_period;
  endfunction

  // Resets
  // Keep the bench's resets off the rising edge of core_clk, where they
  // would race with the SRAM model's clock mux.
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    gyro_rst_n = 1'b0;
    #(ResetNs);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    gyro_rst_n = 1'b1;
    base_cycle = cycle;
    $display("%0t: core and gyro reset released, gyro time 0 at cycle %0d", $realtime, base_cycle);
  endtask

  // Reset the gyro side once the segment before is out, and start the
  // sender's time count again at the release
  task automatic gyro_reset(int index);
    while ((input_index < segment_input[index] || out_index < segment_output[index]) && !finished)
      @(posedge core_clk);
    repeat (segment_idle[index]) @(posedge core_clk);
    @(negedge core_clk);
    $display("%0t: gyro reset for %0.1f ns after %0d idle cycles, gyro beat %0d of %0d sent",
             $realtime, ResetNs, segment_idle[index], gyro_index, segment_gyro[index]);
    gyro_enable = 1'b0;
    gyro_restart = 1'b1;
    gyro_rst_n = 1'b0;
    #(ResetNs);
    gyro_index = segment_gyro[index];
    gyro_due_index = gyro_index;
    gyro_end = segment_gyro_end(index);
    gyro_rst_n = 1'b1;
    base_cycle = cycle;
    gyro_enable = 1'b1;
  endtask

  // Check that the covering beat came while the output waited for a held row
  // The beat must reach the integrator with frame 0 still in the input and
  // no row waiting for a pose, so the lag note clears while the count stays
  // at its limit.
  task automatic check_covering_beat();
    int held_first;
    held_first = 0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_first[burst] < segment_input[1])
        held_first = burst_first[burst];
    cover_cycle = cycle;
    $display("stream bench: covering beat sent at cycle %0d, input at beat %0d with beat %0d held, output waiting since cycle %0d",
             cycle, input_index, held_first, last_output_cycle);
    if (input_index != held_first || pixel_in_tvalid === 1'b1)
      fail($sformatf("the covering beat was sent after the held rows came, at input beat %0d", input_index));
    if (out_index >= pixels_taken || cycle - last_output_cycle < CoverWait)
      fail($sformatf("the covering beat came %0d cycles into the output's wait, under the %0d that the case needs",
                     cycle - last_output_cycle, CoverWait));
  endtask

  task automatic run_segment(int index);
    if (index > 0)
      gyro_reset(index);
    segment = index;
    input_end = segment_input_end(index);
    gyro_end = segment_gyro_end(index);
    gyro_enable = 1'b1;
    $display("%0t: segment %0d, input beats %0d to %0d, gyro beats %0d to %0d, output from beat %0d",
             $realtime, index, input_index, input_end, gyro_index, gyro_end, segment_output[index]);
  endtask

  // Checks of the stimulus
  // The sender's queue hangs on when the block takes beats, so it is only
  // reported. A lag fallback holds the input for the gyro timeout at least,
  // so a first segment that never does so has not reached the lag state.
  task automatic check_stimulus();
    if (test_name == "gyro_reset_covered" && cover_cycle < 0)
      fail("the covering beat was never sent in segment 0");
    $display("stream bench: longest sender queue %0d beats at cycle %0d, %0d gyro transfers",
             queue_max, queue_max_cycle, gyro_transfers);
    if (least_hold > 0) begin
      $display("stream bench: longest input hold in segment 0 %0d cycles", hold_max);
      if (hold_max < least_hold)
        fail($sformatf("segment 0 held the input for at most %0d cycles, fewer than the %0d of a lag fallback",
                       hold_max, least_hold));
    end
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gyro_pause_queue";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("test %s, case %s, core_clk %0.3f ns, gyro_clk %0.3f ns", test_name, case_name,
             core_period, 2.0 * GyroHalfNs);
    if (test_name != "gyro_pause_queue" && test_name != "gyro_reset_lag" && test_name != "gyro_reset_covered") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    load_case();
    core_half = core_period / 2.0;
    fork
      begin
        #(run_limit());
        fail("run time limit reached");
        finish_run();
      end
    join_none

    power_on_reset();
    for (int index = 0; index < segment_count; index++)
      run_segment(index);
    while (out_index < expected_count && !finished)
      @(posedge core_clk);
    repeat (DrainCycles) @(posedge core_clk);
    if (input_index != input_count)
      fail($sformatf("input stopped at beat %0d of %0d", input_index, input_count));
    check_stimulus();
    finish_run();
  end

endmodule

// Gyro restart rules of frame_control
module gyro_restart_rules (
  input logic        core_clk,
  input logic        core_reset,
  input logic        gyro_restart,
  input logic        lag_beat_seen,
  input logic [14:0] gyro_wait_count,
  input logic        pose_fallback,
  input logic        pose_write,
  input logic        gyro_beat_valid
);
  localparam int GyroTimeout = 16384;

  logic  restart_before = 1'b0;
  logic  note_before = 1'b0;
  logic  held_before = 1'b0;
  logic  beat_before = 1'b0;
  logic  [14:0] count_before = '0;
  logic  note_seen = 1'b0;
  logic  count_held = 1'b0;
  logic  held_now;
  logic  poses_seen = 1'b0;
  logic  new_stream = 1'b0;
  int    restarts = 0;
  int    covered_restarts = 0;
  int    cleared_restarts = 0;
  int    late_fallbacks = 0;
  string case_name;

  initial
    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name))
      case_name = "";

  // Follow a count that the lag rules hold at its limit
  // The note holds the count at the timeout, and a covering beat clears the
  // note but not the count, so the hold lasts until the count next clears.
  // A count of 0 shows a clear at the edge before.
  assign held_now = (count_held && gyro_wait_count != '0)
                    || (lag_beat_seen === 1'b1 && gyro_wait_count == 15'(GyroTimeout));

  always @(posedge core_clk) begin
    if (core_reset !== 1'b0)
      count_held <= 1'b0;
    else
      count_held <= held_now;
  end

  // Check the lag note and the count in the cycle after each restart
  // The restart ends the state that follows a lag fallback, so the note is
  // low, and a count that the note or the hold kept has started again.
  always @(posedge core_clk) begin
    if (core_reset === 1'b0 && restart_before === 1'b1) begin
      restarts++;
      if (lag_beat_seen !== 1'b0)
        $error("restart rules: lag_beat_seen is %b after gyro restart %0d", lag_beat_seen, restarts);
      if ((note_before === 1'b1 || held_before === 1'b1) && gyro_wait_count !== '0)
        $error("restart rules: gyro wait count %0d after gyro restart %0d, which the lag rules held",
               gyro_wait_count, restarts);
      else
        $display("restart rules: gyro restart %0d, lag note %s, count %s before it", restarts,
                 note_before ? "set" : "clear", held_before ? "held by the lag rules" : "free");
      if (note_before === 1'b0 && held_before === 1'b1)
        covered_restarts++;

      // Leave a count that no lag rule held to run on
      if (note_before === 1'b0 && held_before === 1'b0 && beat_before === 1'b0) begin
        if (note_seen)
          cleared_restarts++;
        if (gyro_wait_count !== (count_before == 15'(GyroTimeout) ? count_before : count_before + 15'd1))
          $error("restart rules: gyro wait count %0d after gyro restart %0d from %0d, which no lag rule held",
                 gyro_wait_count, restarts, count_before);
      end
    end
    if (core_reset !== 1'b0)
      note_seen <= 1'b0;
    else if (lag_beat_seen === 1'b1)
      note_seen <= 1'b1;
    restart_before <= gyro_restart;
    note_before <= lag_beat_seen;
    held_before <= held_now;
    beat_before <= gyro_beat_valid;
    count_before <= gyro_wait_count;
  end

  // Check that the fallback flag stays low on a new stream
  // Every stream that a gyro reset starts in this bench keeps within the
  // sender's rules, so its count never reaches the timeout. The restart of
  // the power-on reset comes before any pose write and is left out.
  always @(posedge core_clk) begin
    if (core_reset !== 1'b0) begin
      poses_seen <= 1'b0;
      new_stream <= 1'b0;
    end else begin
      if (pose_write === 1'b1)
        poses_seen <= 1'b1;
      if (gyro_restart === 1'b1 && poses_seen)
        new_stream <= 1'b1;
      if (new_stream && pose_fallback !== 1'b0) begin
        late_fallbacks++;
        if (late_fallbacks <= 8)
          $error("restart rules: fallback flag %b on the stream of gyro restart %0d", pose_fallback, restarts);
      end
    end
  end

  // Require the state that each covered case is made for
  // The bench's last line must stay its verdict, so only a failure prints here.
  final begin
    if (case_name == "gyro_reset_covered" && covered_restarts == 0)
      $error("restart rules: no gyro restart came with the lag note clear and the count held");
    if (case_name == "gyro_reset_cleared" && cleared_restarts == 0)
      $error("restart rules: no gyro restart came after a lag note with the count free");
  end
endmodule

bind frame_control gyro_restart_rules u_restart_rules (.*);
