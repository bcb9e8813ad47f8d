// Gyro fallback probe

module gyro_fallback_probe (
  input logic       core_clk,
  input logic       core_reset,
  input logic       beat_valid,
  input logic       beat_taken,
  input logic       pose_fallback,
  input logic       row_waits,
  input logic       pose_write,
  input logic       integrator_waits,
  input logic       integrator_computes,
  input logic [8:0] group
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Timeout = 16384;
  localparam int FirstFallback = Timeout + 2;
  localparam int StopLimit = 8;

  logic [31:0] timing_word [35 + 4 * StopLimit];
  int  expected_stops = -1;
  int  lead_beats = 0;
  int  stop_beat [StopLimit];
  string case_name;

  int  cycle = 0;
  int  age = 0;
  int  beats = 0;
  int  fallbacks = 0;
  int  stops = 0;
  int  stop_fallbacks = 0;
  int  flag_cycles = 0;
  int  errors = 0;
  int  longest_age = 0;
  bit  armed = 1'b0;
  bit  in_stop = 1'b0;
  bit  expected_flag = 1'b0;
  bit  taken_before = 1'b0;
  bit  due = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $error("fallback probe: cycle %0d: %s", cycle, message);
  endtask

  // Read the stops and the beats sent ahead from the case's timing words
  initial begin
    string directory;
    foreach (timing_word[i])
      timing_word[i] = '1;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name))
      case_name = "";
    $readmemh({directory, "/", case_name, "/timing.hex"}, timing_word);
    expected_stops = timing_word[34];
    lead_beats = timing_word[5];
    if (expected_stops < 0 || expected_stops > StopLimit || lead_beats < 0) begin
      fail($sformatf("case %s gives no timing words", case_name));
      expected_stops = 0;
    end
    for (int stop = 0; stop < expected_stops; stop++)
      stop_beat[stop] = lead_beats + timing_word[35 + 4 * stop];
    $display("fallback probe: case %s, %0d gyro stops expected", case_name, expected_stops);
  end

  // Follow the timeout and each fallback
  // age counts the cycles since the FIFO last held a beat on the core side or
  // the core reset was high, and that cycle is 0. The flag is high in cycle
  // n + 1 when in cycle n the next row waited for a pose without a pose write
  // and cycles n - Timeout to n - 1 were all empty. The first fallback of a
  // stop therefore comes at age Timeout + 2 where a row already waits.
  always @(posedge core_clk) begin
    int  age_now;
    bit  taken;

    cycle++;
    if (core_reset === 1'b1) begin
      armed = 1'b1;
      age = 0;
      expected_flag = 1'b0;
      taken_before = 1'b0;
      in_stop = 1'b0;
      due = 1'b0;
    end else if (armed) begin
      if (core_reset !== 1'b0 || beat_valid === 1'bx || pose_fallback === 1'bx || row_waits === 1'bx
          || integrator_waits === 1'bx || pose_write === 1'bx)
        fail("unknown control signal");

      age_now = beat_valid ? 0 : age + 1;
      longest_age = age_now > longest_age ? age_now : longest_age;

      // Check the flag against the timeout
      if (pose_fallback !== expected_flag)
        fail($sformatf("pose_fallback is %b, expected %b, %0d cycles after the FIFO last held a beat",
                       pose_fallback, expected_flag, age_now));
      if (pose_fallback)
        flag_cycles++;

      // Check the integrator's decision
      if (taken_before && !integrator_computes)
        fail("the integrator took a fallback but does not form the pose");
      taken = integrator_waits && !beat_valid && pose_fallback;

      if (taken) begin
        fallbacks++;
        if (!in_stop) begin
          in_stop = 1'b1;
          stop_fallbacks = 0;
          stops++;
          if (stops > expected_stops)
            fail($sformatf("fallback outside the %0d stops of the case", expected_stops));
          else if (beats != stop_beat[stops - 1])
            fail($sformatf("stop %0d after %0d gyro beats, expected after %0d",
                           stops, beats, stop_beat[stops - 1]));
        end
        stop_fallbacks++;
        if (age_now < FirstFallback)
          fail($sformatf("fallback %0d cycles after the FIFO last held a beat, before %0d",
                         age_now, FirstFallback));
        $display("fallback probe: fallback %0d at cycle %0d, stop %0d, group %0d, %0d cycles after the FIFO last held a beat%s",
                 fallbacks, cycle, stops, group, age_now,
                 stop_fallbacks > 1 ? "" : due ? $sformatf(" (first of the stop, due at %0d)", FirstFallback)
                                              : " (first of the stop)");
      end

      // Expect the first fallback at exactly 16386 where it is due
      if (age_now == FirstFallback && due && !taken)
        fail($sformatf("no fallback %0d cycles after the FIFO last held a beat, with a row and the integrator waiting",
                       FirstFallback));
      if (age_now == FirstFallback - 1)
        due = row_waits && !pose_write && integrator_waits;
      else if (age_now < FirstFallback - 1)
        due = 1'b0;

      if (beat_taken === 1'b1)
        beats++;
      if (beat_valid)
        in_stop = 1'b0;

      // Expect the next cycle's flag
      expected_flag = row_waits && !pose_write && age >= Timeout;
      taken_before = taken;
      age = age_now;
    end
  end

  // Summarize after the bench ends
  final begin
    if (stops != expected_stops) begin
      errors++;
      $display("fallback probe: %0d stops with fallbacks, expected %0d", stops, expected_stops);
    end
    if (!armed) begin
      errors++;
      $display("fallback probe: no core reset seen");
    end
    $display("fallback probe: %0d fallbacks in %0d stops (%0d expected), flag high for %0d cycles, longest wait for a beat %0d cycles, %0d gyro beats, %0d errors",
             fallbacks, stops, expected_stops, flag_cycles, longest_age, beats, errors);
    $display("fallback probe: %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule

bind rsc_top gyro_fallback_probe u_fallback_probe (
  .core_clk            (core_clk),
  .core_reset          (core_reset),
  .beat_valid          (u_gyro_fifo.beat_valid),
  .beat_taken          (u_gyro_fifo.beat_valid && u_gyro_fifo.beat_ready),
  .pose_fallback       (u_frame_control.pose_fallback),
  .row_waits           (u_frame_control.info_ready && !u_frame_control.poses_ready),
  .pose_write          (u_frame_control.pose_write),
  .integrator_waits    (u_gyro_integrator.state == u_gyro_integrator.CHECK && !u_gyro_integrator.restart
                        && u_gyro_integrator.group_allowed && !u_gyro_integrator.beat_covers
                        && !u_gyro_integrator.old_base),
  .integrator_computes (u_gyro_integrator.state == u_gyro_integrator.COMPUTE),
  .group               (u_gyro_integrator.group)
);
