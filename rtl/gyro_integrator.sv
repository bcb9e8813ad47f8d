// Gyro integrator

module gyro_integrator #(
  parameter int ENTRIES = 16
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  gyro_reset,

  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,

  input  logic                  frame_start,
  input  logic [1:0][31:0]      ctx_frame_start,
  input  logic [1:0][15:0]      ctx_row_time,
  input  logic [1:0][15:0]      ctx_focal,
  input  logic [1:0][15:0]      ctx_inv_focal,
  input  logic [1:0][8:0]       ctx_last_group,

  input  logic [14:0]           group_limit,
  input  logic                  pose_fallback,
  input  logic                  beat_hold,
  output logic                  group_open,
  output logic                  group_covered,
  output logic                  beat_catches_up,
  output logic                  gyro_restart,
  output logic [14:0]           groups_written,

  output logic                  write_enable,
  output logic [3:0]            write_entry,
  output logic [127:0]          write_data
);

  localparam logic [15:0] UNITY = 16'h4000;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ADVANCE,
    COMPUTE,
    WRITE
  } state_t;

  state_t state;
  logic        integrator_tag;
  logic [3:0]  step;
  logic [1:0]  frames_pending;
  logic [8:0]  group;
  logic [31:0] group_time;

  logic [31:0] time_prev;
  logic [31:0] time_end;
  logic [2:0][31:0] angle_prev;
  logic [2:0][15:0] rate;
  logic [2:0][15:0] next_rate;
  logic [15:0] next_delta;

  logic [2:0][31:0] angle_base;
  logic [2:0][15:0] angle_rel;
  logic [15:0] h02;
  logic [15:0] h12;
  logic [15:0] h20;
  logic [15:0] h21;

  logic signed [16:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [33:0] product;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;

  logic        group_allowed;
  logic        beat_covers;
  logic signed [31:0] span_full;
  logic [15:0] span;
  logic [15:0] beat_delta;
  logic [31:0] angle_sum;
  logic [1:0]  axis;
  logic [15:0] relative;
  logic        frame_done;
  logic        restart_pending;
  logic        restart;
  logic        gyro_reset_seen;
  logic [1:0]  old_frames;
  logic        old_base;

  function automatic logic [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Decide what the next group needs
  assign group_allowed = $signed(groups_written - group_limit) < 0;
  assign beat_covers = $signed(time_end - group_time) >= 0;
  assign frame_done = group == ctx_last_group[integrator_tag];

  // Tell the frame control whether the group may be written, and whether the beat covers it
  assign group_open = group_allowed;
  assign group_covered = beat_covers;
  assign beat_ready = (state == CHECK) && group_allowed && !beat_covers && !restart_pending && !old_base
                      && !beat_hold;

  // Note a backlog that built while no beat could be taken
  // Between frames and at the group limit the sender's samples queue behind
  // the FIFO. The backlog lasts until the integrator wants a beat and finds
  // the FIFO empty, or a gyro restart drops it. A burst that the sender
  // sends while the integrator can take beats makes no backlog.
  logic backlog;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart || (beat_ready && !beat_valid)) begin
      backlog <= 1'b0;
    end else if (beat_valid && (state == IDLE || (state == CHECK && !group_allowed))) begin
      backlog <= 1'b1;
    end
  end

  // Flag a backlog beat whose time runs ahead of the rows
  // A beat taken in the first cycle after the last one closed comes six
  // cycles after it. Gyro time then runs faster than the rows can when the
  // closed beat's delta over six cycles exceeds a row time over 128 cycles,
  // the shortest row.
  logic [17:0] row_time_triple;

  assign row_time_triple = {1'b0, ctx_row_time[integrator_tag], 1'b0} + {2'b0, ctx_row_time[integrator_tag]};
  assign beat_catches_up = backlog && beat_ready && beat_valid && (step == 4'd5)
                           && ({next_delta, 6'd0} > {4'd0, row_time_triple});

  // Restart gyro time once for each gyro reset, between two groups only
  // The restart follows the reset's first cycle, so that poses can fall back
  // while a long gyro reset is held.
  assign restart = restart_pending && (state == IDLE || state == CHECK);
  assign gyro_restart = restart;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restart_pending <= 1'b0;
      gyro_reset_seen <= 1'b0;
    end else begin
      gyro_reset_seen <= gyro_reset;
      if (gyro_reset && !gyro_reset_seen) begin
        restart_pending <= 1'b1;
      end else if (restart) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // Count the frames whose start came before the restart
  // Their groups lie on the old time base, which the new beats never reach,
  // so they take the held angles at once.
  assign old_base = old_frames != '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      old_frames <= '0;
    end else if (restart) begin
      old_frames <= frames_pending + 2'(state == CHECK);
    end else if (state == WRITE && frame_done && old_base) begin
      old_frames <= old_frames - 2'd1;
    end
  end

  // Clamp the time into the current beat
  assign span_full = $signed(group_time - time_prev);
  always_comb begin
    if (span_full < 0) begin
      span = '0;
    end else if (span_full > 32'sd65535) begin
      span = 16'hffff;
    end else begin
      span = span_full[15:0];
    end
  end

  assign beat_delta = time_end[15:0] - time_prev[15:0];

  // Select the multiplier operands for each step
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (step)
      4'd0, 4'd1, 4'd2: begin
        operand_a = {rate[step[1:0]][15], rate[step[1:0]]};
        operand_b = (state == ADVANCE) ? {1'b0, beat_delta} : {1'b0, span};
      end
      4'd3: begin
        operand_a = {1'b0, ctx_focal[integrator_tag]};
        operand_b = {angle_rel[0][15], angle_rel[0]};
      end
      4'd4: begin
        operand_a = {1'b0, ctx_inv_focal[integrator_tag]};
        operand_b = {angle_rel[0][15], angle_rel[0]};
      end
      4'd5: begin
        operand_a = {1'b0, ctx_focal[integrator_tag]};
        operand_b = {angle_rel[1][15], angle_rel[1]};
      end
      4'd6: begin
        operand_a = {1'b0, ctx_inv_focal[integrator_tag]};
        operand_b = {angle_rel[1][15], angle_rel[1]};
      end
      default: ;
    endcase
  end

  // Share one multiplier, two cycles from operands to product
  always_ff @(posedge core_clk) begin
    mul_a <= operand_a;
    mul_b <= operand_b;
    product <= mul_a * mul_b;
  end

  // Form the angle of the axis whose product is ready
  assign axis = 2'(step - 4'd2);
  assign angle_sum = angle_prev[axis] + product[31:0];
  assign relative = sat16(34'($signed(angle_sum - angle_base[axis]) >>> 14));

  // Sequence the group
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      step <= '0;
      frames_pending <= '0;
      integrator_tag <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;

      if (frame_start && !(state == IDLE && frames_pending != '0)) begin
        frames_pending <= frames_pending + 2'd1;
      end else if (!frame_start && state == IDLE && frames_pending != '0) begin
        frames_pending <= frames_pending - 2'd1;
      end

      case (state)
        IDLE: begin
          if (frames_pending != '0) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          step <= '0;
          if (!restart && group_allowed) begin
            if (beat_covers || old_base) begin
              state <= COMPUTE;
            end else if (beat_valid && !beat_hold) begin
              state <= ADVANCE;
            end else if (pose_fallback) begin
              state <= COMPUTE;
            end
          end
        end

        // Close the current beat and take the next one
        ADVANCE: begin
          step <= step + 4'd1;
          if (step == 4'd4) begin
            state <= CHECK;
          end
        end

        COMPUTE: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            state <= WRITE;
            write_enable <= 1'b1;
          end
        end

        WRITE: begin
          if (frame_done) begin
            state <= IDLE;
            integrator_tag <= !integrator_tag;
          end else begin
            state <= CHECK;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Clock the group's time, rates and angles only when one of them changes
  // The gate opens in CHECK only for a restart, and in no state that the
  // case below leaves out.
  logic pose_update;
  logic pose_clk;

  assign pose_update = core_reset || (state == ADVANCE) || (state == WRITE)
                       || ((state == IDLE || state == CHECK) && restart)
                       || ((state == IDLE) && (frames_pending != '0));

  clock_gate u_pose_gate (
    .clk         (core_clk),
    .enable      (pose_update),
    .test_enable (scan_en),
    .gated_clk   (pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    if (core_reset) begin
      group <= '0;
      group_time <= '0;
      time_prev <= '0;
      time_end <= '0;
      angle_prev <= '0;
      rate <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (restart) begin
            time_prev <= '0;
            time_end <= '0;
            rate <= '0;
          end
          if (frames_pending != '0) begin
            group <= '0;
            group_time <= ctx_frame_start[integrator_tag];
          end
        end

        CHECK: begin
          time_prev <= '0;
          time_end <= '0;
          rate <= '0;
        end

        ADVANCE: begin
          if (step >= 4'd2) begin
            angle_prev[axis] <= angle_sum;
          end
          if (step == 4'd4) begin
            time_prev <= time_end;
            time_end <= time_end + {16'd0, next_delta};
            rate <= next_rate;
          end
        end

        WRITE: begin
          group <= group + 9'd1;
          group_time <= group_time + {15'd0, ctx_row_time[integrator_tag], 1'b0};
        end
      endcase
    end
  end

  // Hold the beat taken from the FIFO
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_ready && beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    next_rate[0] <= beat_data[15:0];
    next_rate[1] <= beat_data[31:16];
    next_rate[2] <= beat_data[47:32];
    next_delta <= beat_data[63:48];
  end

  // Take the angles relative to group 0 and form the coefficients
  logic compute_clk;

  clock_gate u_compute_gate (
    .clk         (core_clk),
    .enable      (state == COMPUTE),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    case (step)
      4'd2, 4'd3, 4'd4: begin
        if (group == '0) begin
          angle_base[axis] <= angle_sum;
          angle_rel[axis] <= '0;
        end else begin
          angle_rel[axis] <= relative;
        end
      end
      4'd5: h12 <= sat16(34'((-product) >>> 12));
      4'd6: h21 <= sat16(34'(product >>> 14));
      4'd7: h02 <= sat16(34'(product >>> 12));
      4'd8: h20 <= sat16(34'((-product) >>> 14));
      default: ;
    endcase
  end

  // Count the groups written
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      groups_written <= '0;
      write_entry <= '0;
    end else if (write_enable) begin
      groups_written <= groups_written + 15'd1;
      write_entry <= (write_entry == 4'(ENTRIES - 1)) ? 4'd0 : write_entry + 4'd1;
    end
  end

  // Pack h00, h01, h02, h10, h11, h12, h20 and h21
  assign write_data = {h21, h20, h12, UNITY, angle_rel[2], h02, sat16(-34'($signed(angle_rel[2]))), UNITY};

endmodule
