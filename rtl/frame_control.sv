// Frame and anchor sequencing

module frame_control #(
  parameter int ENTRIES = 16
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  frame_start,
  input  logic                  pixel_stored,
  input  logic [15:0]           row_running,
  input  logic [3:0]            row_entry,
  input  logic [15:0]           rows_written,
  output logic                  input_tag,
  output logic                  frame_allowed,
  output logic [15:0]           row_limit,

  input  logic [1:0][10:0]      ctx_width,
  input  logic [1:0][9:0]       ctx_height,
  output logic [1:0][15:0]      ctx_row_base,
  output logic [1:0][3:0]       ctx_entry_base,
  output logic [1:0][8:0]       ctx_last_group,

  input  logic                  pose_write,
  input  logic [14:0]           groups_written,
  input  logic                  gyro_beat_valid,
  input  logic                  input_ready,
  input  logic                  input_in_frame,
  output logic [14:0]           group_limit,
  output logic                  pose_fallback,
  output logic                  beat_hold,
  input  logic                  group_open,
  input  logic                  group_covered,
  input  logic                  beat_catches_up,
  input  logic                  gyro_restart,

  output logic                  anchor_valid,
  input  logic                  anchor_ready,
  output logic [10:0]           anchor_u,
  output logic [9:0]            anchor_v,
  output logic [9:0]            anchor_lo,
  output logic [9:0]            anchor_hi,
  output logic                  anchor_tag,
  output logic                  anchor_last,

  input  logic                  row_retired,
  input  logic                  retired_tag,
  input  logic                  retired_last_row
);

  localparam int HALF_WINDOW = ENTRIES - 2;
  localparam int GYRO_TIMEOUT = 16384;

  logic [1:0]  frame_valid;
  logic [14:0] gyro_wait_count;
  logic        lag_wait;
  logic        lag_beat_seen;
  logic        wait_clear;
  logic        wait_over;
  logic        lag_count_held;

  logic        issue_tag;
  logic [9:0]  issue_v;
  logic [1:0]  info_age;
  logic [9:0]  info_lo;
  logic [9:0]  info_hi;
  logic [15:0] info_lo_running;
  logic [15:0] info_rows_needed;
  logic [9:0]  info_group_need;
  logic [14:0] info_groups_needed;
  logic        info_ready;
  logic        rows_ready;
  logic        poses_ready;

  logic        row_active;
  logic [6:0]  anchor_index;
  logic        anchor_load;
  logic        row_begin;
  logic        row_finish;
  logic [6:0]  last_anchor;

  logic [1:0]  rows_in_flight;
  logic [15:0] flight_lo_first;
  logic [15:0] flight_lo_second;
  logic [15:0] oldest_needed;

  // Frame slots
  assign frame_allowed = !frame_valid[input_tag];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_valid <= '0;
      input_tag <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_valid[input_tag] <= 1'b1;
        input_tag <= !input_tag;
      end
      if (row_retired && retired_last_row) begin
        frame_valid[retired_tag] <= 1'b0;
      end
    end
  end

  // Take each frame's row and entry bases at its start
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (core_clk),
    .enable      (core_reset || frame_start),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (core_reset) begin
      ctx_row_base <= '0;
      ctx_entry_base <= '0;
    end else begin
      ctx_row_base[input_tag] <= row_running;
      ctx_entry_base[input_tag] <= row_entry;
    end
  end

  for (genvar tag = 0; tag < 2; tag++) begin : g_last_group
    assign ctx_last_group[tag] = 9'((ctx_height[tag] - 10'd1) >> 1);
  end

  // Work out the window and needs of the next row to issue
  always_ff @(posedge core_clk) begin
    if (issue_v >= 10'(HALF_WINDOW)) begin
      info_lo <= issue_v - 10'(HALF_WINDOW);
    end else begin
      info_lo <= '0;
    end
    if (issue_v + 10'(HALF_WINDOW - 1) >= ctx_height[issue_tag] - 10'd1) begin
      info_hi <= ctx_height[issue_tag] - 10'd1;
    end else begin
      info_hi <= issue_v + 10'(HALF_WINDOW - 1);
    end
  end

  always_ff @(posedge core_clk) begin
    info_lo_running <= ctx_row_base[issue_tag] + {6'd0, info_lo};
    info_rows_needed <= ctx_row_base[issue_tag] + {6'd0, info_hi} + 16'd1;
    if ({1'b0, info_hi[9:1]} + 10'd1 >= {1'b0, ctx_last_group[issue_tag]}) begin
      info_group_need <= {1'b0, ctx_last_group[issue_tag]};
    end else begin
      info_group_need <= {1'b0, info_hi[9:1]} + 10'd1;
    end
    info_groups_needed <= ctx_row_base[issue_tag][15:1] + {5'd0, info_group_need} + 15'd1;
  end

  // Restart the three-stage computation whenever its inputs change
  always_ff @(posedge core_clk) begin
    if (core_reset || frame_start || row_finish) begin
      info_age <= '0;
    end else if (info_age != 2'd3) begin
      info_age <= info_age + 2'd1;
    end
  end

  assign info_ready = (info_age == 2'd3) && frame_valid[issue_tag];
  assign rows_ready = $signed(rows_written - info_rows_needed) >= 0;
  assign poses_ready = $signed(groups_written - info_groups_needed) >= 0;

  // Issue anchors in raster order
  assign last_anchor = ctx_width[issue_tag][10:4];
  assign row_begin = !row_active && info_ready && rows_ready && poses_ready && (rows_in_flight < 2'd2);
  assign anchor_load = (!anchor_valid || anchor_ready) && (row_active || row_begin);
  assign row_finish = anchor_load && (anchor_index == last_anchor);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      anchor_valid <= 1'b0;
      row_active <= 1'b0;
      anchor_index <= '0;
      issue_tag <= 1'b0;
      issue_v <= '0;
    end else begin
      if (anchor_load) begin
        anchor_valid <= 1'b1;
      end else if (anchor_ready) begin
        anchor_valid <= 1'b0;
      end

      if (row_finish) begin
        row_active <= 1'b0;
        anchor_index <= '0;
        if (issue_v == ctx_height[issue_tag] - 10'd1) begin
          issue_v <= '0;
          issue_tag <= !issue_tag;
        end else begin
          issue_v <= issue_v + 10'd1;
        end
      end else if (anchor_load) begin
        row_active <= 1'b1;
        anchor_index <= anchor_index + 7'd1;
      end
    end
  end

  logic anchor_clk;

  clock_gate u_anchor_gate (
    .clk         (core_clk),
    .enable      (anchor_load),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  always_ff @(posedge anchor_clk) begin
    anchor_u <= {anchor_index, 4'd0};
    anchor_v <= issue_v;
    anchor_lo <= info_lo;
    anchor_hi <= info_hi;
    anchor_tag <= issue_tag;
    anchor_last <= anchor_index == last_anchor;
  end

  // Keep the window start of each row in flight, oldest first
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + {1'b0, row_begin && anchor_load} - {1'b0, row_retired};
    end
  end

  // The gate opens only for a new row or a retired one, so the last branch
  // below is a retired row.
  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (core_clk),
    .enable      ((row_begin && anchor_load) || row_retired),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (row_begin && anchor_load) begin
      if (rows_in_flight == 2'd0 || (rows_in_flight == 2'd1 && row_retired)) begin
        flight_lo_first <= info_lo_running;
      end else begin
        flight_lo_second <= info_lo_running;
        if (row_retired) begin
          flight_lo_first <= flight_lo_second;
        end
      end
    end else begin
      flight_lo_first <= flight_lo_second;
    end
  end

  // Derive the input and pose limits from the oldest needed row
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      oldest_needed <= '0;
      row_limit <= 16'd32;
      group_limit <= 15'(ENTRIES);
    end else begin
      if (rows_in_flight != 2'd0) begin
        oldest_needed <= flight_lo_first;
      end else if (!frame_valid[issue_tag]) begin
        oldest_needed <= row_running;
      end else if (info_age == 2'd3) begin
        oldest_needed <= info_lo_running;
      end
      row_limit <= oldest_needed + 16'd32;
      group_limit <= oldest_needed[15:1] + 15'(ENTRIES);
    end
  end

  // Find a row that waits for its pose while the input is held or between frames
  // The integrator may write the group, and real time has passed the group's
  // gyro time, so the wait is a lag of the gyro stream and beats that keep
  // coming must not end it.
  assign lag_wait = info_ready && !poses_ready && group_open && (!input_ready || !input_in_frame);

  // Note the first beat of each lag wait
  // Once the count has run out the note stays, within lag waits and between
  // them, until the integrator's beat covers its group again, so that a
  // lasting lag falls back at once. A gyro restart clears it, since the new
  // stream's time starts again. The count stops at the timeout, so its top
  // bit alone marks it.
  assign wait_over = gyro_wait_count[14];

  always_ff @(posedge core_clk) begin
    if (core_reset || gyro_restart) begin
      lag_beat_seen <= 1'b0;
    end else if (wait_over) begin
      lag_beat_seen <= !group_covered && (lag_beat_seen || (lag_wait && gyro_beat_valid));
    end else begin
      lag_beat_seen <= lag_wait && (lag_beat_seen || gyro_beat_valid);
    end
  end

  // Mark a count that ran out while the note was set
  // A covering beat clears the note but leaves the count at the timeout
  // until the next beat, so the mark keeps what the note held until then.
  always_ff @(posedge core_clk) begin
    if (core_reset || wait_clear) begin
      lag_count_held <= 1'b0;
    end else if (lag_beat_seen && wait_over) begin
      lag_count_held <= 1'b1;
    end
  end

  // Count the cycles since the FIFO last held a beat
  // In a lag wait only its first beat clears the count, and after it each
  // queued beat whose time runs ahead of the rows, so that the time the
  // integrator takes to empty a queue does not count against the stream. A
  // lag wait that saw a beat clears the count again as it ends, unless it
  // ran out, so that the count of a stream within the limits never carries
  // over to the next wait. A gyro restart clears it while the note or the
  // mark is set, because the count then ignored the old stream's later
  // beats.
  assign wait_clear = lag_beat_seen ? gyro_restart || (!wait_over && (!lag_wait || beat_catches_up))
                                    : gyro_beat_valid || (gyro_restart && lag_count_held);

  always_ff @(posedge core_clk) begin
    if (core_reset || wait_clear) begin
      gyro_wait_count <= '0;
    end else if (gyro_wait_count != 15'(GYRO_TIMEOUT)) begin
      gyro_wait_count <= gyro_wait_count + 15'd1;
    end
  end

  // Keep the FIFO's beats from the integrator while a lag wait falls back
  // A lagging stream can keep the FIFO full, and its beats would otherwise
  // win over every fallback. The first beat of a lag wait still wins.
  assign beat_hold = pose_fallback && lag_beat_seen;

  // Let a pose that the next row waits for fall back after the gyro timeout
  // Hold the flag low in the cycle after a pose write, because poses_ready
  // does not count that pose yet and the integrator would extrapolate the
  // next group as well.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pose_fallback <= 1'b0;
    end else begin
      pose_fallback <= info_ready && !poses_ready && !pose_write
                       && (gyro_wait_count == 15'(GYRO_TIMEOUT));
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // At most two output rows in flight
  a_rows_in_flight: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    rows_in_flight <= 2'd2);

  a_retire_in_flight: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    row_retired -> rows_in_flight != 2'd0);

  // No line-buffer write to a slot whose row is inside a window in flight
  a_write_outside_windows: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    pixel_stored ->
      (rows_in_flight == 2'd0 || $signed(row_running - 16'd32 - flight_lo_first) < 0)
      && (rows_in_flight != 2'd2 || $signed(row_running - 16'd32 - flight_lo_second) < 0));

  // No pose write over a group that a window in flight still needs
  a_pose_outside_windows: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    pose_write ->
      (rows_in_flight == 2'd0 || $signed(groups_written - 15'(ENTRIES) - flight_lo_first[15:1]) < 0)
      && (rows_in_flight != 2'd2 || $signed(groups_written - 15'(ENTRIES) - flight_lo_second[15:1]) < 0));

`ifndef SYNTHESIS
  // Gyro wait count cleared as the rule says and held at the timeout
  a_wait_cleared_by_beat: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    $past(wait_clear) -> gyro_wait_count == '0);

  a_wait_counts_empty: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    $past(!core_reset && !wait_clear && gyro_wait_count != 15'(GYRO_TIMEOUT))
      -> gyro_wait_count == $past(gyro_wait_count) + 15'd1);

  a_wait_at_most_timeout: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    gyro_wait_count <= 15'(GYRO_TIMEOUT));

  // Fallback only after the timeout and only for a pose still missing
  a_fallback_after_timeout: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    pose_fallback -> $past(gyro_wait_count) == 15'(GYRO_TIMEOUT));

  a_fallback_pose_missing: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    pose_fallback -> !poses_ready);
`endif

endmodule
