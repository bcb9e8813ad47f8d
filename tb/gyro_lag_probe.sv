// Gyro lag probe

module gyro_lag_probe (
  input logic core_clk,
  input logic core_reset,
  input logic beat_valid,
  input logic beat_taken,
  input logic [15:0] beat_delta,
  input logic [15:0] row_time,
  input logic gyro_restart,
  input logic integrator_blocked,
  input logic integrator_wants,
  input logic pose_fallback,
  input logic row_waits,
  input logic row_served,
  input logic input_ready,
  input logic input_in_frame,
  input logic pose_write,
  input logic integrator_waits,
  input logic integrator_computes,
  input logic group_covered,
  input logic output_beat
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LagBound = 16386;
  localparam int FormingCycles = 15;
  localparam int WriteGap = 2;
  localparam int AtOnceLimit = 1000;
  localparam int QueuedTakeCycles = 6;
  localparam int ShortestRow = 128;
  localparam int GyroTimeout = 16384;

  logic [31:0] lag_word [4];
  int  expected_groups = -1;
  int  expected_held = 0;
  int  expected_taken = 0;
  int  expected_row_lag_waits = 0;
  string case_name;

  int  cycle = 0;
  int  errors = 0;
  bit  armed = 1'b0;
  int  last_beat = -1;

  // Beats taken from a backlog whose time runs ahead of the rows
  bit  backlog = 1'b0;
  int  last_take = -1;
  int  last_take_delta = 0;
  int  ahead_beats = 0;

  // Current lag wait
  bit  in_lag = 1'b0;
  bit  lag_beat_seen = 1'b0;
  int  lag_start = 0;
  int  lag_reference = 0;
  int  lag_deadline = 0;
  int  lag_waits = 0;
  int  longest_lag = 0;
  int  longest_to_write = 0;
  int  writes_in_lag = 0;

  // Current wait of the next row, and the lag waits inside it
  bit  in_row_wait = 1'b0;
  int  row_lag_waits = 0;
  int  most_lag_waits = 0;
  int  longest_row_wait = 0;
  int  row_wait_start = 0;

  // Fallbacks and collisions of the flag with an offered beat
  int  fallbacks = 0;
  int  lag_fallbacks = 0;
  int  held_collisions = 0;
  int  taken_collisions = 0;
  bit  expect_compute = 1'b0;

  // Waits of poses after a lag fallback, until a beat covers a group again
  bit  after_lag = 1'b0;
  bit  count_held = 1'b0;
  int  restarts = 0;
  int  held_restarts = 0;
  int  pose_wait_start = -1;
  int  longest_after_lag = 0;
  int  poses_after_lag = 0;

  // Output rate
  int  output_beats = 0;
  int  first_output = -1;
  int  last_output = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $error("lag probe: cycle %0d: %s", cycle, message);
  endtask

  // Read the expected fallbacks and collisions of the case
  initial begin
    string directory;
    foreach (lag_word[index])
      lag_word[index] = '1;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name))
      case_name = "";
    $readmemh({directory, "/", case_name, "/lag.hex"}, lag_word);
    if (lag_word[0] === '1 || lag_word[1] === '1 || lag_word[2] === '1) begin
      fail($sformatf("case %s gives no lag words", case_name));
    end else begin
      expected_groups = lag_word[0];
      expected_held = lag_word[1];
      expected_taken = lag_word[2];
      if (lag_word[3] !== '1)
        expected_row_lag_waits = lag_word[3];
    end
    $display("lag probe: case %s, %0d lag fallbacks expected, bound %0d + %0d cycles",
             case_name, expected_groups, LagBound, FormingCycles);
  end

  // Follow each lag wait and the writes inside it
  always @(posedge core_clk) begin
    bit lag_now;
    bit collision;

    cycle++;
    if (core_reset === 1'b1) begin
      armed = 1'b1;
      after_lag = 1'b0;
      count_held = 1'b0;
      backlog = 1'b0;
      pose_wait_start = -1;
      in_lag = 1'b0;
      in_row_wait = 1'b0;
      lag_beat_seen = 1'b0;
      last_beat = cycle;
      expect_compute = 1'b0;
    end else if (armed) begin
      if (core_reset !== 1'b0 || beat_valid === 1'bx || pose_fallback === 1'bx || row_waits === 1'bx
          || input_ready === 1'bx || input_in_frame === 1'bx || pose_write === 1'bx
          || integrator_waits === 1'bx)
        fail("unknown control signal");

      // Restart the count at a gyro restart in a lag wait or while the lag rules hold it
      // After a lag fallback the count stands at its limit until the first
      // beat after a covering one, and a gyro restart also ends that state.
      if (gyro_restart)
        restarts++;
      if (gyro_restart && (lag_beat_seen || after_lag || count_held)) begin
        held_restarts++;
        last_beat = cycle;
        if (in_lag) begin
          lag_reference = cycle;
          lag_deadline = lag_reference + LagBound + FormingCycles;
        end
      end
      if (gyro_restart) begin
        after_lag = 1'b0;
        count_held = 1'b0;
      end
      if (beat_valid && !after_lag && !lag_beat_seen)
        count_held = 1'b0;

      // Check the choice made in the cycle before
      if (expect_compute && !integrator_computes)
        fail("the integrator met a beat after the lag wait's first one but did not fall back");
      expect_compute = 1'b0;

      lag_now = row_waits && (!input_ready || !input_in_frame);

      // Open a lag wait, counting from the last beat before it
      if (lag_now && !in_lag) begin
        in_lag = 1'b1;
        lag_start = cycle;
        lag_reference = last_beat;
        lag_deadline = lag_reference + LagBound + FormingCycles;
        if (lag_deadline < cycle + WriteGap + FormingCycles)
          lag_deadline = cycle + WriteGap + FormingCycles;
        writes_in_lag = 0;
        lag_waits++;
        row_lag_waits++;
      end

      // Move the reference to the wait's first beat
      if (in_lag && lag_now && beat_valid && !lag_beat_seen) begin
        lag_reference = cycle;
        lag_deadline = lag_reference + LagBound + FormingCycles;
      end

      // Move the reference to a backlog beat that runs ahead of the rows
      // The backlog built while the integrator could take no beat, the beat
      // before it was taken six cycles earlier, and its delta over those
      // cycles is more than a row time over the shortest row.
      if (backlog && beat_taken && last_take >= 0 && cycle - last_take == QueuedTakeCycles
          && last_take_delta * ShortestRow > QueuedTakeCycles * int'(row_time)) begin
        ahead_beats++;
        if (in_lag && lag_now && lag_beat_seen && cycle - lag_reference <= GyroTimeout) begin
          lag_reference = cycle;
          lag_deadline = lag_reference + LagBound + FormingCycles;
        end
      end
      if (beat_taken) begin
        last_take = cycle;
        last_take_delta = int'(beat_delta);
      end
      if (gyro_restart || (integrator_wants && !beat_valid))
        backlog = 1'b0;
      else if (beat_valid && integrator_blocked)
        backlog = 1'b1;

      // Check the flag against an offered beat
      // After a lag fallback the flag wins until a beat covers a group
      // again, also between lag waits.
      collision = pose_fallback && beat_valid && integrator_waits;
      if (collision && (lag_beat_seen || after_lag)) begin
        held_collisions++;
        if (beat_taken)
          fail("a beat after the lag wait's first one, or after a lag fallback, was taken against the fallback flag");
        expect_compute = 1'b1;
      end else if (collision) begin
        taken_collisions++;
        if (!beat_taken)
          fail("a beat outside a lag wait, or a lag wait's first one, lost to the fallback flag");
      end
      if (pose_fallback && integrator_waits && !beat_taken) begin
        fallbacks++;
        if (in_lag) begin
          lag_fallbacks++;
          after_lag = 1'b1;
          count_held = 1'b1;
        end
      end

      // Time each pose that the next row waits for after a lag fallback
      if (after_lag && row_waits && pose_wait_start < 0)
        pose_wait_start = cycle;
      if (pose_wait_start >= 0 && cycle - pose_wait_start == AtOnceLimit + 1)
        fail($sformatf("after a lag fallback a pose waited over %0d cycles from cycle %0d", AtOnceLimit,
                       pose_wait_start));
      if (pose_wait_start >= 0 && (pose_write || !row_waits)) begin
        if (pose_write) begin
          poses_after_lag++;
          if (cycle - pose_wait_start > longest_after_lag)
            longest_after_lag = cycle - pose_wait_start;
        end
        pose_wait_start = -1;
      end
      if (group_covered)
        after_lag = 1'b0;

      // Check each pose write against the bound
      if (in_lag && pose_write) begin
        if (writes_in_lag == 0 && cycle - lag_reference > longest_to_write)
          longest_to_write = cycle - lag_reference;
        writes_in_lag++;
        if (cycle + WriteGap + FormingCycles > lag_deadline)
          lag_deadline = cycle + WriteGap + FormingCycles;
      end
      if (in_lag && lag_now && cycle > lag_deadline && !pose_write)
        fail($sformatf("lag wait from cycle %0d: no pose written by cycle %0d", lag_start, lag_deadline));

      // Close the lag wait
      if (in_lag && !lag_now) begin
        in_lag = 1'b0;
        if (cycle - lag_start > longest_lag)
          longest_lag = cycle - lag_start;
        if (cycle - lag_start > 1000)
          $display("lag probe: lag wait from cycle %0d lasted %0d cycles, %0d pose writes",
                   lag_start, cycle - lag_start, writes_in_lag);
      end
      lag_beat_seen = lag_now && (lag_beat_seen || beat_valid);

      // Follow the wait of the next row
      // The wait ends once its poses are ready. At a start of frame the row's
      // information is reloaded for a few cycles, which does not end it.
      if (row_waits && !in_row_wait) begin
        in_row_wait = 1'b1;
        row_wait_start = cycle;
        row_lag_waits = lag_now ? 1 : 0;
      end else if (row_served && in_row_wait) begin
        in_row_wait = 1'b0;
        if (row_lag_waits > most_lag_waits)
          most_lag_waits = row_lag_waits;
        if (cycle - row_wait_start > longest_row_wait)
          longest_row_wait = cycle - row_wait_start;
      end

      if (beat_valid)
        last_beat = cycle;
      if (output_beat) begin
        if (first_output < 0)
          first_output = cycle;
        last_output = cycle;
        output_beats++;
      end
    end
  end

  // Summarize after the bench ends
  final begin
    if (!armed) begin
      errors++;
      $display("lag probe: no core reset seen");
    end
    if (expected_groups >= 0 && fallbacks != expected_groups) begin
      errors++;
      $display("lag probe: %0d fallbacks, expected %0d", fallbacks, expected_groups);
    end
    if (held_collisions < expected_held) begin
      errors++;
      $display("lag probe: %0d beats met the flag after a lag wait's first beat, expected at least %0d",
               held_collisions, expected_held);
    end
    if (most_lag_waits < expected_row_lag_waits) begin
      errors++;
      $display("lag probe: at most %0d lag waits in one row's wait, expected at least %0d",
               most_lag_waits, expected_row_lag_waits);
    end
    if (taken_collisions < expected_taken) begin
      errors++;
      $display("lag probe: %0d beats met the flag and won, expected at least %0d",
               taken_collisions, expected_taken);
    end
    $display("lag probe: %0d lag waits, longest %0d cycles, longest to its first pose write %0d cycles (bound %0d), at most %0d lag waits in one row's wait, longest row wait %0d cycles",
             lag_waits, longest_lag, longest_to_write, LagBound + FormingCycles, most_lag_waits, longest_row_wait);
    $display("lag probe: %0d fallbacks, %0d in lag waits, %0d beats held and %0d taken at the flag",
             fallbacks, lag_fallbacks, held_collisions, taken_collisions);
    $display("lag probe: after a lag fallback, %0d poses waited for, longest wait %0d cycles",
             poses_after_lag, longest_after_lag);
    $display("lag probe: %0d backlog beats ran ahead of the rows", ahead_beats);
    $display("lag probe: %0d gyro restarts, %0d of them in a lag wait or with the count held",
             restarts, held_restarts);
    $display("lag probe: %0d output beats in %0d cycles, %0.4f pixels per cycle, %0d errors",
             output_beats, last_output - first_output + 1,
             real'(output_beats) / real'(last_output - first_output + 1), errors);
    $display("lag probe: %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule

bind rsc_top gyro_lag_probe u_lag_probe (
  .core_clk            (core_clk),
  .core_reset          (core_reset),
  .beat_valid          (u_gyro_fifo.beat_valid),
  .beat_taken          (u_gyro_fifo.beat_valid && u_gyro_fifo.beat_ready),
  .beat_delta          (u_gyro_fifo.beat_data[63:48]),
  .row_time            (u_gyro_integrator.ctx_row_time[u_gyro_integrator.integrator_tag]),
  .gyro_restart        (u_gyro_integrator.restart),
  .integrator_blocked  (u_gyro_integrator.state == u_gyro_integrator.IDLE
                        || (u_gyro_integrator.state == u_gyro_integrator.CHECK && !u_gyro_integrator.group_allowed)),
  .integrator_wants    (u_gyro_integrator.beat_ready),
  .pose_fallback       (u_frame_control.pose_fallback),
  .row_waits           (u_frame_control.info_ready && !u_frame_control.poses_ready),
  .row_served          (u_frame_control.info_ready && u_frame_control.poses_ready),
  .input_ready         (pixel_in_tready),
  .input_in_frame      (u_pixel_input.in_frame),
  .pose_write          (u_frame_control.pose_write),
  .integrator_waits    (u_gyro_integrator.state == u_gyro_integrator.CHECK && !u_gyro_integrator.restart
                        && u_gyro_integrator.group_allowed && !u_gyro_integrator.beat_covers
                        && !u_gyro_integrator.old_base),
  .integrator_computes (u_gyro_integrator.state == u_gyro_integrator.COMPUTE),
  .group_covered       (u_gyro_integrator.state == u_gyro_integrator.CHECK && u_gyro_integrator.beat_covers),
  .output_beat         (pixel_out_tvalid && pixel_out_tready)
);
