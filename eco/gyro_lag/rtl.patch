--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -24,8 +24,13 @@
   input  logic                  pose_write,
   input  logic [14:0]           groups_written,
   input  logic                  gyro_beat_valid,
+  input  logic                  input_ready,
+  input  logic                  input_in_frame,
   output logic [14:0]           group_limit,
   output logic                  pose_fallback,
+  output logic                  beat_hold,
+  input  logic                  group_open,
+  input  logic                  group_covered,
 
   output logic                  anchor_valid,
   input  logic                  anchor_ready,
@@ -46,6 +51,10 @@
 
   logic [1:0]  frame_valid;
   logic [14:0] gyro_wait_count;
+  logic        lag_wait;
+  logic        lag_beat_seen;
+  logic        wait_clear;
+  logic        wait_over;
 
   logic        issue_tag;
   logic [9:0]  issue_v;
@@ -226,15 +235,48 @@
     end
   end
 
-  // Count the cycles without a gyro beat in the FIFO
+  // Find a row that waits for its pose while the input is held or between frames
+  // The integrator may write the group, and real time has passed the group's
+  // gyro time, so the wait is a lag of the gyro stream and beats that keep
+  // coming must not end it.
+  assign lag_wait = info_ready && !poses_ready && group_open && (!input_ready || !input_in_frame);
+
+  // Note the first beat of each lag wait
+  // Once the count has run out the note stays, within lag waits and between
+  // them, until the integrator's beat covers its group again, so that a
+  // lasting lag falls back at once. The count stops at the timeout, so its
+  // top bit alone marks it.
+  assign wait_over = gyro_wait_count[14];
+
   always_ff @(posedge core_clk) begin
-    if (core_reset || gyro_beat_valid) begin
+    if (core_reset) begin
+      lag_beat_seen <= 1'b0;
+    end else if (wait_over) begin
+      lag_beat_seen <= !group_covered && (lag_beat_seen || (lag_wait && gyro_beat_valid));
+    end else begin
+      lag_beat_seen <= lag_wait && (lag_beat_seen || gyro_beat_valid);
+    end
+  end
+
+  // Count the cycles since the FIFO last held a beat
+  // In a lag wait only its first beat clears the count. A lag wait that saw a
+  // beat clears it again as it ends, unless it ran out, so that the count of
+  // a stream within the limits never carries over to the next wait.
+  assign wait_clear = lag_beat_seen ? !lag_wait && !wait_over : gyro_beat_valid;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset || wait_clear) begin
       gyro_wait_count <= '0;
     end else if (gyro_wait_count != 15'(GYRO_TIMEOUT)) begin
       gyro_wait_count <= gyro_wait_count + 15'd1;
     end
   end
 
+  // Keep the FIFO's beats from the integrator while a lag wait falls back
+  // A lagging stream can keep the FIFO full, and its beats would otherwise
+  // win over every fallback. The first beat of a lag wait still wins.
+  assign beat_hold = pose_fallback && lag_beat_seen;
+
   // Let a pose that the next row waits for fall back after the gyro timeout
   // Hold the flag low in the cycle after a pose write, because poses_ready
   // does not count that pose yet and the integrator would extrapolate the
@@ -277,12 +319,12 @@
       && (rows_in_flight != 2'd2 || $signed(groups_written - 15'(ENTRIES) - flight_lo_second[15:1]) < 0));
 
 `ifndef SYNTHESIS
-  // Gyro wait count cleared by a beat and held at the timeout
+  // Gyro wait count cleared as the rule says and held at the timeout
   a_wait_cleared_by_beat: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
-    $past(gyro_beat_valid) -> gyro_wait_count == '0);
+    $past(wait_clear) -> gyro_wait_count == '0);
 
   a_wait_counts_empty: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
-    $past(!core_reset && !gyro_beat_valid && gyro_wait_count != 15'(GYRO_TIMEOUT))
+    $past(!core_reset && !wait_clear && gyro_wait_count != 15'(GYRO_TIMEOUT))
       -> gyro_wait_count == $past(gyro_wait_count) + 15'd1);
 
   a_wait_at_most_timeout: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
--- a/rtl/gyro_integrator.sv
+++ b/rtl/gyro_integrator.sv
@@ -20,6 +20,9 @@
 
   input  logic [14:0]           group_limit,
   input  logic                  pose_fallback,
+  input  logic                  beat_hold,
+  output logic                  group_open,
+  output logic                  group_covered,
   output logic [14:0]           groups_written,
 
   output logic                  write_enable,
@@ -93,7 +96,12 @@
   assign group_allowed = $signed(groups_written - group_limit) < 0;
   assign beat_covers = $signed(time_end - group_time) >= 0;
   assign frame_done = group == ctx_last_group[integrator_tag];
-  assign beat_ready = (state == CHECK) && group_allowed && !beat_covers && !restart_pending && !old_base;
+
+  // Tell the frame control whether the group may be written, and whether the beat covers it
+  assign group_open = group_allowed;
+  assign group_covered = beat_covers;
+  assign beat_ready = (state == CHECK) && group_allowed && !beat_covers && !restart_pending && !old_base
+                      && !beat_hold;
 
   // Restart gyro time once for each gyro reset, between two groups only
   // The restart follows the reset's first cycle, so that poses can fall back
@@ -230,7 +238,7 @@
           end else if (group_allowed) begin
             if (beat_covers || old_base) begin
               state <= COMPUTE;
-            end else if (beat_valid) begin
+            end else if (beat_valid && !beat_hold) begin
               state <= ADVANCE;
             end else if (pose_fallback) begin
               state <= COMPUTE;
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -22,6 +22,7 @@
   output logic        config_last,
 
   output logic        frame_start,
+  output logic        input_in_frame,
   output logic        pixel_stored,
   output logic [15:0] row_running,
   output logic [3:0]  row_entry,
@@ -84,6 +85,7 @@
   assign pixel_beat = beat_valid && !beat_user[1];
   assign frame_start = pixel_beat && !in_frame && beat_user[0];
   assign pixel_stored = pixel_beat && (in_frame || beat_user[0]);
+  assign input_in_frame = in_frame;
 
   assign row_end = pixel_beat && in_frame && (column == last_column);
   assign frame_end = row_end && (row == last_row);
--- a/rtl/rsc_top.sv
+++ b/rtl/rsc_top.sv
@@ -87,6 +87,10 @@
   logic        gyro_reset_core;
   logic [14:0] group_limit;
   logic        pose_fallback;
+  logic        input_in_frame;
+  logic        beat_hold;
+  logic        group_open;
+  logic        group_covered;
   logic [14:0] groups_written;
   logic        pose_write_enable;
   logic [3:0]  pose_write_entry;
@@ -169,6 +173,7 @@
     .config_data     (config_data),
     .config_last     (config_last),
     .frame_start     (frame_start),
+    .input_in_frame  (input_in_frame),
     .pixel_stored    (pixel_stored),
     .row_running     (row_running),
     .row_entry       (row_entry),
@@ -218,8 +223,13 @@
     .pose_write       (pose_write_enable),
     .groups_written   (groups_written),
     .gyro_beat_valid  (gyro_beat_valid),
+    .input_ready      (pixel_in_tready),
+    .input_in_frame   (input_in_frame),
     .group_limit      (group_limit),
     .pose_fallback    (pose_fallback),
+    .beat_hold        (beat_hold),
+    .group_open       (group_open),
+    .group_covered    (group_covered),
     .anchor_valid     (anchor_valid),
     .anchor_ready     (anchor_ready),
     .anchor_u         (anchor_u),
@@ -262,6 +272,9 @@
     .ctx_last_group  (ctx_last_group),
     .group_limit     (group_limit),
     .pose_fallback   (pose_fallback),
+    .beat_hold       (beat_hold),
+    .group_open      (group_open),
+    .group_covered   (group_covered),
     .groups_written  (groups_written),
     .write_enable    (pose_write_enable),
     .write_entry     (pose_write_entry),
