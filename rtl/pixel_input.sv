// Pixel input and packer

module pixel_input #(
  parameter int ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [7:0]  pixel_in_tdata,
  input  logic        pixel_in_tvalid,
  output logic        pixel_in_tready,
  input  logic [1:0]  pixel_in_tuser,
  input  logic        pixel_in_tlast,

  input  logic        frame_allowed,
  input  logic [15:0] row_limit,
  input  logic [10:0] next_width,
  input  logic [9:0]  next_height,

  output logic        config_valid,
  output logic [7:0]  config_data,
  output logic        config_last,

  output logic        frame_start,
  output logic        input_in_frame,
  output logic        pixel_stored,
  output logic [15:0] row_running,
  output logic [3:0]  row_entry,
  output logic [15:0] rows_written,

  output logic        write_enable,
  output logic [2:0]  write_bank,
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  localparam int READY_DELAY = 10;

  logic        beat_valid;
  logic [7:0]  beat_data;
  logic [1:0]  beat_user;
  logic        beat_last;

  logic        pixel_beat;
  logic        frame_end;
  logic        in_frame;
  logic [10:0] column;
  logic [9:0]  row;
  logic [10:0] last_column;
  logic [9:0]  last_row;
  logic [23:0] pack;

  logic        row_end;
  logic        skip_row;
  logic        group_advance;
  logic        write_row_end;
  logic        write_skip_row;

  logic [3:0]  ready_delay;
  logic        near_row_end;
  logic        near_frame_end;
  logic [15:0] target_row;
  logic        limit_ok;
  logic        frame_ok;

  // Register the accepted beat
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pixel_in_tvalid && pixel_in_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= pixel_in_tdata;
    beat_user <= pixel_in_tuser;
    beat_last <= pixel_in_tlast;
  end

  // Classify the beat
  assign config_valid = beat_valid && beat_user[1];
  assign config_data = beat_data;
  assign config_last = beat_last;
  assign pixel_beat = beat_valid && !beat_user[1];
  assign frame_start = pixel_beat && !in_frame && beat_user[0];
  assign pixel_stored = pixel_beat && (in_frame || beat_user[0]);
  assign input_in_frame = in_frame;

  assign row_end = pixel_beat && in_frame && (column == last_column);
  assign frame_end = row_end && (row == last_row);
  assign skip_row = frame_end && !last_row[0];
  assign group_advance = row_end && (row_running[0] || skip_row);

  // Place pixels by count
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_frame <= 1'b0;
      column <= '0;
      row <= '0;
      last_column <= '0;
      last_row <= '0;
      row_running <= '0;
      row_entry <= '0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        column <= 11'd1;
        row <= '0;
        last_column <= next_width - 11'd1;
        last_row <= next_height - 10'd1;
      end else if (row_end) begin
        in_frame <= !frame_end;
        column <= '0;
        row <= row + 10'd1;
      end else if (pixel_stored) begin
        column <= column + 11'd1;
      end

      // Start every frame on an even running row
      if (row_end) begin
        row_running <= row_running + (skip_row ? 16'd2 : 16'd1);
      end

      if (group_advance) begin
        row_entry <= (row_entry == 4'(ENTRIES - 1)) ? 4'd0 : row_entry + 4'd1;
      end
    end
  end

  // Pack four pixels into a word
  always_ff @(posedge core_clk) begin
    if (pixel_stored) begin
      case (frame_start ? 2'd0 : column[1:0])
        2'd0: pack[7:0] <= beat_data;
        2'd1: pack[15:8] <= beat_data;
        2'd2: pack[23:16] <= beat_data;
        default: ;
      endcase
    end
  end

  // Write the word to its bank
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable <= 1'b0;
      write_row_end <= 1'b0;
      write_skip_row <= 1'b0;
    end else begin
      write_enable <= pixel_stored && !frame_start && (column[1:0] == 2'd3);
      write_row_end <= row_end;
      write_skip_row <= skip_row;
    end
  end

  always_ff @(posedge core_clk) begin
    write_bank <= {row_running[1:0], column[2]};
    write_address <= {row_running[4:2], column[9:3]};
    write_data <= {beat_data, pack};
  end

  // Count rows as their last word goes into the line buffer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rows_written <= '0;
    end else if (write_enable && write_row_end) begin
      rows_written <= rows_written + (write_skip_row ? 16'd2 : 16'd1);
    end
  end

  // Look ahead over the two beats that may still be in flight
  assign near_row_end = in_frame && (column >= last_column - 11'd1);
  assign near_frame_end = near_row_end && (row == last_row);

  always_comb begin
    if (!in_frame || !near_row_end) begin
      target_row = row_running;
    end else if (near_frame_end && !last_row[0]) begin
      target_row = row_running + 16'd2;
    end else begin
      target_row = row_running + 16'd1;
    end
  end

  assign limit_ok = $signed(row_limit - target_row) > 0;
  assign frame_ok = (in_frame && !near_frame_end) || frame_allowed;

  // Hold tready low after reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_delay <= 4'(READY_DELAY);
    end else if (ready_delay != '0) begin
      ready_delay <= ready_delay - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pixel_in_tready <= 1'b0;
    end else begin
      pixel_in_tready <= (ready_delay == '0) && limit_ok && frame_ok;
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Every stored pixel lies below the row limit
  a_store_below_limit: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    pixel_stored -> ($signed(row_limit - row_running) > 0));

  // A frame starts only when a frame slot is free
  a_start_allowed: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    frame_start -> frame_allowed);

endmodule
