--- a/tb/rsc_tb.sv
+++ b/tb/rsc_tb.sv
@@ -11,6 +11,7 @@
   localparam int TimingDepth = 64;
   localparam int StopDepth = 4;
   localparam int StallLimit = 30000;
+  localparam int LagGapLimit = 8192;
   localparam int GyroTimeout = 16384;
   localparam int GyroBeatCycles = 10000;
   localparam int CrossingCycles = 10;
@@ -160,6 +161,10 @@
   int  low_max = 0;
   int  late_low_max = 0;
 
+  // Lagging gyro runs
+  logic [31:0] lag_words [4];
+  int  lag_groups = 0;
+
   // Output position
   int frame_number = 0;
   int row_number = 0;
@@ -343,7 +348,8 @@
       gyro_pending = 1'b0;
       last_gyro_cycle = cycle;
       gyro_transfer_time = $realtime;
-      gyro_index = gyro_index + 1;
+      if (!repeat_beat(gyro_index))
+        gyro_index = gyro_index + 1;
       gyro_transfers = gyro_transfers + 1;
       for (int stop = 0; stop < stop_count; stop++)
         if (gyro_index == stop_beat[stop])
@@ -367,7 +373,17 @@
   function automatic int gate_delay(int index);
     if (index < lead_gyro)
       return 0;
-    return int'(gyro_gates[index - lead_gyro][63:32]);
+    return int'(gyro_gates[index - lead_gyro][62:32]);
+  endfunction
+
+  // A repeated beat goes out again until the next beat's gate is reached,
+  // as from a sender whose time stands still
+  function automatic bit repeat_beat(int index);
+    if (!timed || index < lead_gyro || index >= gyro_count)
+      return 1'b0;
+    if (!gyro_gates[index - lead_gyro][63])
+      return 1'b0;
+    return index + 1 >= gyro_count || pixel_index < gate_pixel(index + 1);
   endfunction
 
   function automatic bit is_restart(int index);
@@ -783,6 +799,27 @@
     end
   end
 
+  // Lag runs: the bound once, then every lag fallback at once
+  // The first lag wait of a lag run lasts the gyro timeout. After its
+  // fallback every pose that a row waits for falls back at once, so no later
+  // gap between two output beats may come near the timeout.
+  int  lag_long_gaps = 0;
+  int  last_out_cycle = -1;
+
+  always @(posedge core_clk) begin
+    if (lag_groups > 0 && out_check && core_rst_n === 1'b1
+        && pixel_out_tvalid === 1'b1 && pixel_out_tready === 1'b1) begin
+      if (last_out_cycle >= 0 && cycle - last_out_cycle > LagGapLimit) begin
+        lag_long_gaps = lag_long_gaps + 1;
+        $display("gyro lag: output beat %0d came %0d cycles after the one before", out_index,
+                 cycle - last_out_cycle);
+        if (lag_long_gaps > 1)
+          fail($sformatf("output waited %0d cycles again after a lag fallback", cycle - last_out_cycle));
+      end
+      last_out_cycle = cycle;
+    end
+  end
+
   // Watchdog
   always @(posedge core_clk) begin
     if (!finished && !watchdog_hold && cycle - last_progress_cycle > StallLimit) begin
@@ -818,12 +855,32 @@
       fail("cannot read the case");
       finish_run();
     end
-    if (test_name == "gyro_ahead_stop" || test_name == "counter_wrap")
+    if (test_name == "gyro_ahead_stop" || test_name == "counter_wrap" || is_lag_test())
       load_timing(directory);
+    if (is_lag_test())
+      load_lag(directory);
     $display("case %s: %0d input beats, %0d expected output beats, %0d gyro beats, %0d segments, ENTRIES %0d",
              case_name, pixel_count, expected_count, gyro_count, segment_count, meta[4]);
   endtask
 
+  function automatic bit is_lag_test();
+    return test_name == "gyro_lag_still" || test_name == "gyro_lag_slow" || test_name == "gyro_lag_gap";
+  endfunction
+
+  // Groups that fall back under the lag bound
+  task automatic load_lag(string directory);
+    foreach (lag_words[index])
+      lag_words[index] = '1;
+    $readmemh({directory, "lag.hex"}, lag_words);
+    lag_groups = lag_words[0];
+    if (lag_words[0] === '1 || lag_groups <= 0) begin
+      $display("case %s has no valid lag.hex", case_name);
+      fail("cannot read the lag groups");
+      finish_run();
+    end
+    $display("gyro lag: %0d groups fall back under the lag bound", lag_groups);
+  endtask
+
   // Gyro timing settings, gates and stops
   task automatic load_timing(string directory);
     for (int index = 0; index < TimingDepth; index++)
@@ -1601,7 +1658,7 @@
         && test_name != "reset_both" && test_name != "memory_test"
         && test_name != "full_frame" && test_name != "counter_wrap"
         && test_name != "gyro_restart_mid_frame" && test_name != "gyro_reset_held"
-        && test_name != "gyro_restarts") begin
+        && test_name != "gyro_restarts" && !is_lag_test()) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1614,7 +1671,7 @@
       begin
         #(core_period * (8.0 * (pixel_count + expected_count) + 60000.0
                          + (test_name == "full_frame" ? 4.0 * FullWidth * FullHeight : 0.0)
-                         + 3.0 * prefix_beats + 40000.0 * stop_count
+                         + 3.0 * prefix_beats + 40000.0 * stop_count + 30000.0 * lag_groups
                          + (test_name == "reset_gyro" ? 200000.0 : 0.0)));
         fail("run time limit reached");
         finish_run();
@@ -1625,6 +1682,7 @@
       "workload":        run_workload();
       "gyro_ahead_stop": run_gyro_timing();
       "counter_wrap":    run_gyro_timing();
+      "gyro_lag_still", "gyro_lag_slow", "gyro_lag_gap": run_gyro_timing();
       "reset_core":      run_core_resets(1'b0);
       "reset_both":      run_core_resets(1'b1);
       "reset_gyro": begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -918,6 +918,254 @@
 CASES += [case_gyro_restart_mid_frame, case_gyro_reset_held]
 
 
+# Gyro streams that lag the rows
+# Each case runs two frames of 128 x 32 with gyro time one unit per pixel.
+# Every beat carries its true end time, at which the sender samples, and is
+# offered once the input reaches the pixel read then. Its delta is what the
+# sender gets wrong: time that runs slow, stands still, or a gap sent as one
+# beat. A beat whose true time lies past the input is offered only by the
+# sender's beat interval. The generator works out which groups fall back,
+# and stops on a group that the bound's timing could tip either way.
+#
+# The outcome must not hang on how many lagging beats the integrator took
+# before each fallback. Every beat that it can have taken by then carries
+# the same rates, and no extrapolation reaches the 65,535 clamp, so the
+# angle is the same straight line in time from any of them. The generator
+# checks this for every count of beats from the fewest to the most that
+# can have arrived.
+
+LAG_WIDTH = 128
+LAG_HEIGHT = 32
+UNREACHED = 0x7FFFFFFF
+
+# Beats beyond those that the input's progress lets through before a group
+# can cover it only after the lag bound (three beat intervals or more)
+LAG_MARGIN_BEATS = 8
+
+
+def lag_frames(case, blank_time=0):
+    """Two frames with packets; the second starts blank_time units late."""
+    lens = dict(focal=0x0E00, inv_focal=0x4925)
+    first = frame_config(LAG_WIDTH, LAG_HEIGHT, 384, LAG_WIDTH, **lens)
+    second = frame_config(LAG_WIDTH, LAG_HEIGHT,
+                          first.frame_start + LAG_HEIGHT * LAG_WIDTH + blank_time,
+                          LAG_WIDTH, **lens)
+    for config in (first, second):
+        case.config(config)
+        case.frame(config, noise_image(case.rng, LAG_WIDTH, LAG_HEIGHT))
+    return first, second
+
+
+def true_gate(case, time):
+    last, config = case.frame_starts[-1]
+    if time > config.frame_start + config.height * config.row_time:
+        return UNREACHED
+    return on_time_gate(case, time)
+
+
+def input_reach(case, frame, group):
+    """Input beats that the block can take while `group` of `frame` is missing."""
+    offset, config = case.frame_starts[frame]
+    row = next(v for v in range(config.height)
+               if needed_group(config, v, case.entries) >= group)
+    low = max(0, row - (case.entries - 2))
+    return min(len(case.beats), offset + (low + 32) * config.width)
+
+
+def classify_lag(case, frame, first_group):
+    """Groups of `frame` from `first_group` on that fall back, with the
+    fewest and most beats that can be taken before each fallback."""
+    config = case.frame_starts[frame][1]
+    ends = beat_ends(case.gyro)
+    gates = [gate for gate, _, _ in case.gates]
+    lags = {}
+    for group in range(first_group, (config.height + 1) // 2):
+        time = group_time(config, group)
+        cover = next((i for i, end in enumerate(ends) if end >= time), len(ends))
+        reach = input_reach(case, frame, group)
+        through = sum(1 for gate in gates if gate <= reach)
+        if cover == len(ends):
+            lags[group] = (min(through, len(ends)), len(ends))
+            continue
+        if cover < through:
+            slack = reach - gates[cover]
+            if slack < 2 * config.width:
+                raise SystemExit(f"{case.name}: beat {cover} reaches group {group} "
+                                 f"only {slack} input beats before the input stops")
+            continue
+        if cover < through + LAG_MARGIN_BEATS:
+            raise SystemExit(f"{case.name}: group {group} is covered by beat {cover}, "
+                             f"{cover - through} beats past the input's reach")
+        lags[group] = (through, min(len(ends), through + LAG_MARGIN_BEATS))
+    return lags
+
+
+def check_lag_outcome(case, frame, lags):
+    """Every count of beats taken gives each lag fallback the same pose."""
+    frames, _ = model.parse_input(case.beats)
+    for group, (fewest, most) in lags.items():
+        angles = set()
+        for taken in range(fewest, most + 1):
+            integrator = Integrator(case.gyro)
+            poses = {}
+            for index in range(frame + 1):
+                chosen = {(frame, g): (taken if g == group else bounds[1])
+                          for g, bounds in lags.items()} if index == frame else {}
+                poses = model.frame_poses(
+                    frames[index].config, integrator,
+                    lags={g: n for (f, g), n in chosen.items()})
+            angles.add(poses[group])
+        if len(angles) != 1:
+            raise SystemExit(f"{case.name}: pose of group {group} hangs on the beats "
+                             f"taken ({fewest} to {most})")
+
+
+def finish_lag_case(case, first_group, honest):
+    """Set the lag fallbacks and check them against a sender within the rules."""
+    lags = classify_lag(case, 1, first_group)
+    if not lags:
+        raise SystemExit(f"{case.name}: no group falls back")
+    check_lag_outcome(case, 1, lags)
+    case.lags = {(1, group): bounds[0] for group, bounds in lags.items()}
+
+    # A sender within the rules would give other poses, so the fallbacks show
+    results = model.run(case.beats, Integrator(case.gyro), case.entries,
+                        lags=case.lags)
+    within = model.run(case.beats, Integrator(honest), case.entries)
+    if results[1][1] == within[1][1]:
+        raise SystemExit(f"{case.name}: the lag fallbacks do not show in the output")
+    case.timing = dict(width=LAG_WIDTH)
+    print(f"{case.name}: groups {sorted(lags)} of frame 1 fall back under the "
+          f"lag bound, {len(case.gyro)} gyro beats")
+
+
+def on_time_beats(case, until, rates, first=0):
+    """Beats of delta 256 from `first` to `until`, each with its rates."""
+    beats = []
+    time = first
+    while time < until:
+        beats.append((*rates(len(beats)), 256))
+        time += 256
+    return beats
+
+
+def case_gyro_lag_still():
+    """The sender's time stands still from group 13 of frame 1 on: it repeats
+    one beat of delta 0 for as long as the FIFO takes it, so the FIFO stays
+    full while the rows wait. The row that waits for group 13 has its window
+    start at row 5, so the input takes the whole frame and then lies between
+    frames with pixel_in_tready high, and only that makes the wait a lag
+    wait. Groups 13 to 15 fall back, each meeting a beat offered in the same
+    cycle."""
+    case = Case("gyro_lag_still", 24)
+    _, second = lag_frames(case)
+    still_from = group_time(second, 13) - 128
+    steady = (2400, -1800, 900)
+    wander = alternating(case.rng, still_from - 2048, 3000, 300, [256])
+    case.gyro = wander + [(*steady, 256)] * ((still_from - stream_time(wander)) // 256)
+    if stream_time(case.gyro) != still_from:
+        raise SystemExit(f"{case.name}: stream does not end at {still_from}")
+    ends = beat_ends(case.gyro)
+    case.gates = [(on_time_gate(case, end), 0, 0) for end in ends]
+    case.gyro.append((*steady, 0))
+    case.gates.append((on_time_gate(case, still_from + 256), 0, 1))
+    honest = case.gyro[:-1] + alternating(case.rng, 8192, 3000, 300, [256])
+    finish_lag_case(case, 13, honest)
+    case.collisions = (1, 0)
+    return case
+
+
+def case_gyro_lag_slow():
+    """The sender's clock runs 16 times slow from group 6 of frame 1 on:
+    beats still come every 256 units of true time, but each carries a delta
+    of 16. The rows soon wait longer than the input can run ahead, and the
+    later groups fall back under the bound while the slow beats keep coming."""
+    case = Case("gyro_lag_slow", 25)
+    _, second = lag_frames(case)
+    slow_from = group_time(second, 6) - 128
+    steady = (-2000, 2600, -700)
+    wander = alternating(case.rng, slow_from - 1024, 3000, 300, [256])
+    case.gyro = wander + [(*steady, 256)] * ((slow_from - stream_time(wander)) // 256)
+    true_ends = beat_ends(case.gyro)
+    slow = [(*steady, 16)] * 64
+    case.gyro += slow
+    true_ends += [slow_from + 256 * (i + 1) for i in range(len(slow))]
+    case.gates = [(true_gate(case, end), 0, 0) for end in true_ends]
+    honest = case.gyro[:-len(slow)] + alternating(case.rng, 8192, 3000, 300, [256])
+    finish_lag_case(case, 6, honest)
+    case.collisions = (0, 0)
+    return case
+
+
+def case_gyro_lag_gap():
+    """The gyro stops between the frames for 100,000 units of true time, and
+    the sender then sends the gap as one beat clamped to 65,535. Gyro time
+    stays 34,465 units behind the rows for good, so every group of frame 1
+    falls back under the bound while beats keep coming."""
+    case = Case("gyro_lag_gap", 26)
+    gap = 100000
+    first, second = lag_frames(case, blank_time=gap)
+    steady = (1500, 2200, -2600)
+    wander = alternating(case.rng, first.frame_start + 30 * LAG_WIDTH, 3000, 300,
+                         [256])
+    case.gyro = wander + [(*steady, 256)] * 8
+    true_ends = beat_ends(case.gyro)
+    stop = true_ends[-1]
+    case.gyro.append((*steady, 65535))
+    true_ends.append(stop + gap)
+    while true_ends[-1] < second.frame_start + 40 * LAG_WIDTH:
+        case.gyro.append((*steady, 256))
+        true_ends.append(true_ends[-1] + 256)
+    case.gates = [(true_gate(case, end), 0, 0) for end in true_ends]
+    honest = case.gyro[:-(len(true_ends) - len(wander) - 8)] + \
+        [(*steady, 65535), (*steady, gap - 65535)] + \
+        alternating(case.rng, 12000, 3000, 300, [256])
+    finish_lag_case(case, 0, honest)
+    case.collisions = (0, 0)
+    return case
+
+
+LAG_CASES = [case_gyro_lag_still, case_gyro_lag_slow, case_gyro_lag_gap]
+CASES += LAG_CASES
+
+
+def generate_lag(case, directory):
+    """Write a lag case: the usual files, gates.hex and lag.hex.
+
+    gates.hex holds, for each beat, the input beat from which it is offered
+    (low word), its delay in cycles (bits 62 to 32) and bit 63, which has
+    the sender repeat the beat for as long as the next one is not due.
+    lag.hex holds the groups that fall back under the bound, then the
+    fewest fallbacks that must meet an offered beat and wait, and the
+    fewest that must meet one and lose to it.
+    """
+    stats = Counter()
+    integrator = Integrator(case.gyro)
+    results = model.run(case.beats, integrator, case.entries, stats,
+                        lags=case.lags)
+    expected = expected_of(results)
+    starts = []
+    position = 0
+    for config, pixels in results:
+        starts.append(position)
+        position += len(pixels)
+    if integrator.fallbacks != integrator.lag_fallbacks:
+        raise SystemExit(f"{case.name}: {integrator.fallbacks - integrator.lag_fallbacks} "
+                         "fallbacks outside the lag bound")
+    write_case_files(directory, case, expected, [0], [], 0, starts[-1], 0)
+    write_hex(os.path.join(directory, "gates.hex"), 16,
+              (repeat << 63 | delay << 32 | gate for gate, delay, repeat in case.gates),
+              case.entries)
+    write_hex(os.path.join(directory, "timing.hex"), 8,
+              timing_words(case, len(expected)), case.entries)
+    write_hex(os.path.join(directory, "lag.hex"), 8,
+              [len(case.lags), *case.collisions], case.entries)
+    print(f"{case.name}: {len(case.beats)} input beats, {len(results)} frames, "
+          f"{len(expected)} output beats, {len(case.gyro)} gyro beats, "
+          f"{integrator.lag_fallbacks} lag fallbacks")
+    return stats
+
+
 # Checks of the generated stimulus
 
 def beat_ends(beats):
@@ -1320,6 +1568,8 @@
             continue
         print(f"generating {case.name}", flush=True)
         writer = generate_restart if hasattr(case, "streams") else generate
+        if make in LAG_CASES:
+            writer = generate_lag
         totals = writer(case, os.path.join(arguments.out, case.name))
         if case.name == "clamp_edges":
             for key in ("left_clamps", "right_clamps", "row_top_clamps",
--- /dev/null
+++ b/tb/gyro_lag_probe.sv
@@ -0,0 +1,280 @@
+// Gyro lag probe
+
+module gyro_lag_probe (
+  input logic core_clk,
+  input logic core_reset,
+  input logic beat_valid,
+  input logic beat_taken,
+  input logic pose_fallback,
+  input logic row_waits,
+  input logic input_ready,
+  input logic input_in_frame,
+  input logic pose_write,
+  input logic integrator_waits,
+  input logic integrator_computes,
+  input logic group_covered,
+  input logic output_beat
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int LagBound = 16386;
+  localparam int FormingCycles = 15;
+  localparam int WriteGap = 2;
+  localparam int AtOnceLimit = 1000;
+
+  logic [31:0] lag_word [4];
+  int  expected_groups = -1;
+  int  expected_held = 0;
+  int  expected_taken = 0;
+  string case_name;
+
+  int  cycle = 0;
+  int  errors = 0;
+  bit  armed = 1'b0;
+  int  last_beat = -1;
+
+  // Current lag wait
+  bit  in_lag = 1'b0;
+  bit  lag_beat_seen = 1'b0;
+  int  lag_start = 0;
+  int  lag_reference = 0;
+  int  lag_deadline = 0;
+  int  lag_waits = 0;
+  int  longest_lag = 0;
+  int  longest_to_write = 0;
+  int  writes_in_lag = 0;
+
+  // Current wait of the next row, and the lag waits inside it
+  bit  in_row_wait = 1'b0;
+  int  row_lag_waits = 0;
+  int  most_lag_waits = 0;
+  int  longest_row_wait = 0;
+  int  row_wait_start = 0;
+
+  // Fallbacks and collisions of the flag with an offered beat
+  int  fallbacks = 0;
+  int  lag_fallbacks = 0;
+  int  held_collisions = 0;
+  int  taken_collisions = 0;
+  bit  expect_compute = 1'b0;
+
+  // Waits of poses after a lag fallback, until a beat covers a group again
+  bit  after_lag = 1'b0;
+  int  pose_wait_start = -1;
+  int  longest_after_lag = 0;
+  int  poses_after_lag = 0;
+
+  // Output rate
+  int  output_beats = 0;
+  int  first_output = -1;
+  int  last_output = 0;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20)
+      $error("lag probe: cycle %0d: %s", cycle, message);
+  endtask
+
+  // Read the expected fallbacks and collisions of the case
+  initial begin
+    string directory;
+    foreach (lag_word[index])
+      lag_word[index] = '1;
+    if (!$value$plusargs("cases=%s", directory))
+      directory = "tests/cases";
+    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name))
+      case_name = "";
+    $readmemh({directory, "/", case_name, "/lag.hex"}, lag_word);
+    if (lag_word[0] === '1 || lag_word[1] === '1 || lag_word[2] === '1) begin
+      fail($sformatf("case %s gives no lag words", case_name));
+    end else begin
+      expected_groups = lag_word[0];
+      expected_held = lag_word[1];
+      expected_taken = lag_word[2];
+    end
+    $display("lag probe: case %s, %0d lag fallbacks expected, bound %0d + %0d cycles",
+             case_name, expected_groups, LagBound, FormingCycles);
+  end
+
+  // Follow each lag wait and the writes inside it
+  always @(posedge core_clk) begin
+    bit lag_now;
+    bit collision;
+
+    cycle++;
+    if (core_reset === 1'b1) begin
+      armed = 1'b1;
+      after_lag = 1'b0;
+      pose_wait_start = -1;
+      in_lag = 1'b0;
+      in_row_wait = 1'b0;
+      lag_beat_seen = 1'b0;
+      last_beat = cycle;
+      expect_compute = 1'b0;
+    end else if (armed) begin
+      if (core_reset !== 1'b0 || beat_valid === 1'bx || pose_fallback === 1'bx || row_waits === 1'bx
+          || input_ready === 1'bx || input_in_frame === 1'bx || pose_write === 1'bx
+          || integrator_waits === 1'bx)
+        fail("unknown control signal");
+
+      // Check the choice made in the cycle before
+      if (expect_compute && !integrator_computes)
+        fail("the integrator met a beat after the lag wait's first one but did not fall back");
+      expect_compute = 1'b0;
+
+      lag_now = row_waits && (!input_ready || !input_in_frame);
+
+      // Open a lag wait, counting from the last beat before it
+      if (lag_now && !in_lag) begin
+        in_lag = 1'b1;
+        lag_start = cycle;
+        lag_reference = last_beat;
+        lag_deadline = lag_reference + LagBound + FormingCycles;
+        if (lag_deadline < cycle + WriteGap + FormingCycles)
+          lag_deadline = cycle + WriteGap + FormingCycles;
+        writes_in_lag = 0;
+        lag_waits++;
+        row_lag_waits++;
+      end
+
+      // Move the reference to the wait's first beat
+      if (in_lag && lag_now && beat_valid && !lag_beat_seen) begin
+        lag_reference = cycle;
+        lag_deadline = lag_reference + LagBound + FormingCycles;
+      end
+
+      // Check the flag against an offered beat
+      collision = pose_fallback && beat_valid && integrator_waits;
+      if (collision && lag_beat_seen) begin
+        held_collisions++;
+        if (beat_taken)
+          fail("a beat after the lag wait's first one was taken against the fallback flag");
+        expect_compute = 1'b1;
+      end else if (collision) begin
+        taken_collisions++;
+        if (!beat_taken)
+          fail("a beat outside a lag wait, or a lag wait's first one, lost to the fallback flag");
+      end
+      if (pose_fallback && integrator_waits && !beat_taken) begin
+        fallbacks++;
+        if (in_lag) begin
+          lag_fallbacks++;
+          after_lag = 1'b1;
+        end
+      end
+
+      // Time each pose that the next row waits for after a lag fallback
+      if (after_lag && row_waits && pose_wait_start < 0)
+        pose_wait_start = cycle;
+      if (pose_wait_start >= 0 && cycle - pose_wait_start == AtOnceLimit + 1)
+        fail($sformatf("after a lag fallback a pose waited over %0d cycles from cycle %0d", AtOnceLimit,
+                       pose_wait_start));
+      if (pose_wait_start >= 0 && (pose_write || !row_waits)) begin
+        if (pose_write) begin
+          poses_after_lag++;
+          if (cycle - pose_wait_start > longest_after_lag)
+            longest_after_lag = cycle - pose_wait_start;
+        end
+        pose_wait_start = -1;
+      end
+      if (group_covered)
+        after_lag = 1'b0;
+
+      // Check each pose write against the bound
+      if (in_lag && pose_write) begin
+        if (writes_in_lag == 0 && cycle - lag_reference > longest_to_write)
+          longest_to_write = cycle - lag_reference;
+        writes_in_lag++;
+        if (cycle + WriteGap + FormingCycles > lag_deadline)
+          lag_deadline = cycle + WriteGap + FormingCycles;
+      end
+      if (in_lag && lag_now && cycle > lag_deadline && !pose_write)
+        fail($sformatf("lag wait from cycle %0d: no pose written by cycle %0d", lag_start, lag_deadline));
+
+      // Close the lag wait
+      if (in_lag && !lag_now) begin
+        in_lag = 1'b0;
+        if (cycle - lag_start > longest_lag)
+          longest_lag = cycle - lag_start;
+        if (cycle - lag_start > 1000)
+          $display("lag probe: lag wait from cycle %0d lasted %0d cycles, %0d pose writes",
+                   lag_start, cycle - lag_start, writes_in_lag);
+      end
+      lag_beat_seen = lag_now && (lag_beat_seen || beat_valid);
+
+      // Follow the wait of the next row
+      if (row_waits && !in_row_wait) begin
+        in_row_wait = 1'b1;
+        row_wait_start = cycle;
+        row_lag_waits = lag_now ? 1 : 0;
+      end else if (!row_waits && in_row_wait) begin
+        in_row_wait = 1'b0;
+        if (row_lag_waits > most_lag_waits)
+          most_lag_waits = row_lag_waits;
+        if (cycle - row_wait_start > longest_row_wait)
+          longest_row_wait = cycle - row_wait_start;
+      end
+
+      if (beat_valid)
+        last_beat = cycle;
+      if (output_beat) begin
+        if (first_output < 0)
+          first_output = cycle;
+        last_output = cycle;
+        output_beats++;
+      end
+    end
+  end
+
+  // Summarize after the bench ends
+  final begin
+    if (!armed) begin
+      errors++;
+      $display("lag probe: no core reset seen");
+    end
+    if (expected_groups >= 0 && fallbacks != expected_groups) begin
+      errors++;
+      $display("lag probe: %0d fallbacks, expected %0d", fallbacks, expected_groups);
+    end
+    if (held_collisions < expected_held) begin
+      errors++;
+      $display("lag probe: %0d beats met the flag after a lag wait's first beat, expected at least %0d",
+               held_collisions, expected_held);
+    end
+    if (taken_collisions < expected_taken) begin
+      errors++;
+      $display("lag probe: %0d beats met the flag and won, expected at least %0d",
+               taken_collisions, expected_taken);
+    end
+    $display("lag probe: %0d lag waits, longest %0d cycles, longest to its first pose write %0d cycles (bound %0d), at most %0d lag waits in one row's wait, longest row wait %0d cycles",
+             lag_waits, longest_lag, longest_to_write, LagBound + FormingCycles, most_lag_waits, longest_row_wait);
+    $display("lag probe: %0d fallbacks, %0d in lag waits, %0d beats held and %0d taken at the flag",
+             fallbacks, lag_fallbacks, held_collisions, taken_collisions);
+    $display("lag probe: after a lag fallback, %0d poses waited for, longest wait %0d cycles",
+             poses_after_lag, longest_after_lag);
+    $display("lag probe: %0d output beats in %0d cycles, %0.4f pixels per cycle, %0d errors",
+             output_beats, last_output - first_output + 1,
+             real'(output_beats) / real'(last_output - first_output + 1), errors);
+    $display("lag probe: %s", errors == 0 ? "PASS" : "FAIL");
+  end
+
+endmodule
+
+bind rsc_top gyro_lag_probe u_lag_probe (
+  .core_clk            (core_clk),
+  .core_reset          (core_reset),
+  .beat_valid          (u_gyro_fifo.beat_valid),
+  .beat_taken          (u_gyro_fifo.beat_valid && u_gyro_fifo.beat_ready),
+  .pose_fallback       (u_frame_control.pose_fallback),
+  .row_waits           (u_frame_control.info_ready && !u_frame_control.poses_ready),
+  .input_ready         (pixel_in_tready),
+  .input_in_frame      (u_pixel_input.in_frame),
+  .pose_write          (u_frame_control.pose_write),
+  .integrator_waits    (u_gyro_integrator.state == u_gyro_integrator.CHECK && !u_gyro_integrator.restart
+                        && u_gyro_integrator.group_allowed && !u_gyro_integrator.beat_covers
+                        && !u_gyro_integrator.old_base),
+  .integrator_computes (u_gyro_integrator.state == u_gyro_integrator.COMPUTE),
+  .group_covered       (u_gyro_integrator.state == u_gyro_integrator.CHECK && u_gyro_integrator.beat_covers),
+  .output_beat         (pixel_out_tvalid && pixel_out_tready)
+);
