// Rolling-shutter correction engine

module rsc_top #(
  parameter int ENTRIES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        gyro_clk,
  input  logic        gyro_rst_n,

  input  logic [7:0]  pixel_in_tdata,
  input  logic        pixel_in_tvalid,
  output logic        pixel_in_tready,
  input  logic [1:0]  pixel_in_tuser,
  input  logic        pixel_in_tlast,

  output logic [7:0]  pixel_out_tdata,
  output logic        pixel_out_tvalid,
  input  logic        pixel_out_tready,
  output logic        pixel_out_tuser,
  output logic        pixel_out_tlast,

  input  logic [63:0] gyro_in_tdata,
  input  logic        gyro_in_tvalid,
  output logic        gyro_in_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out,

  input  logic        mbist_en,
  input  logic        mbist_a_men,
  input  logic        mbist_a_wen,
  input  logic [9:0]  mbist_a_addr,
  input  logic [31:0] mbist_a_din,
  input  logic [31:0] mbist_a_bm,
  input  logic        mbist_b_men,
  input  logic        mbist_b_ren,
  input  logic [9:0]  mbist_b_addr,
  input  logic [2:0]  mbist_sel,
  output logic [31:0] mbist_dout
);

  logic core_reset;
  logic gyro_reset;

  // Pixel input to configuration and sequencing
  logic        config_valid;
  logic [7:0]  config_data;
  logic        config_last;
  logic        frame_start;
  logic        pixel_stored;
  logic [15:0] row_running;
  logic [3:0]  row_entry;
  logic [15:0] rows_written;
  logic        input_tag;
  logic        frame_allowed;
  logic [15:0] row_limit;
  logic [10:0] next_width;
  logic [9:0]  next_height;

  // Line-buffer write
  logic        write_enable;
  logic [2:0]  write_bank;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  // Frame contexts
  logic [1:0][10:0] ctx_width;
  logic [1:0][9:0]  ctx_height;
  logic [1:0][15:0] ctx_cx;
  logic [1:0][15:0] ctx_cy;
  logic [1:0][15:0] ctx_focal;
  logic [1:0][15:0] ctx_inv_focal;
  logic [1:0][15:0] ctx_row_time;
  logic [1:0][31:0] ctx_frame_start;
  logic [1:0][15:0] ctx_row_base;
  logic [1:0][3:0]  ctx_entry_base;
  logic [1:0][8:0]  ctx_last_group;

  // Gyro path
  logic        gyro_beat_valid;
  logic        gyro_beat_ready;
  logic [63:0] gyro_beat_data;
  logic        gyro_reset_core;
  logic [14:0] group_limit;
  logic        pose_fallback;
  logic        input_in_frame;
  logic        beat_hold;
  logic        group_open;
  logic        group_covered;
  logic        beat_catches_up;
  logic        gyro_restart;
  logic [14:0] groups_written;
  logic        pose_write_enable;
  logic [3:0]  pose_write_entry;
  logic [127:0] pose_write_data;
  logic [3:0][3:0]   pose_read_entry;
  logic [3:0][127:0] pose_read_data;

  // Anchors
  logic        anchor_valid;
  logic        anchor_ready;
  logic [10:0] anchor_u;
  logic [9:0]  anchor_v;
  logic [9:0]  anchor_lo;
  logic [9:0]  anchor_hi;
  logic        anchor_tag;
  logic        anchor_last;

  // Solver to mapper
  logic        solved_valid;
  logic [15:0] solved_x;
  logic [15:0] solved_y;
  logic [15:0] solved_row;
  logic [3:0]  solved_entry;
  logic [3:0]  solved_next_entry;
  logic [9:0]  solved_v;
  logic [9:0]  solved_lo;
  logic [9:0]  solved_hi;
  logic        solved_tag;
  logic        solved_last;
  logic [3:0]  fifo_reserved;

  // Mapper to resampler
  logic [3:0]  anchor_fifo_count;
  logic [25:0] anchor_fifo_head;
  logic [25:0] anchor_fifo_next;
  logic [30:0] anchor_fifo_row;
  logic [1:0]  anchor_fifo_pop;

  // Resampler, line buffer and output
  logic             stall;
  logic [7:0]       read_enable;
  logic [7:0][9:0]  read_address;
  logic [7:0][31:0] capture;
  logic        row_retired;
  logic        retired_tag;
  logic        retired_last_row;
  logic        filtered_valid;
  logic [7:0]  filtered_data;
  logic        filtered_first;
  logic        filtered_last;

  // Chains are stitched in the layout, which also gates them with scan_en
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_gyro_reset (
    .clk   (gyro_clk),
    .rst_n (gyro_rst_n),
    .reset (gyro_reset)
  );

  pixel_input #(.ENTRIES(ENTRIES)) u_pixel_input (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .pixel_in_tdata  (pixel_in_tdata),
    .pixel_in_tvalid (pixel_in_tvalid),
    .pixel_in_tready (pixel_in_tready),
    .pixel_in_tuser  (pixel_in_tuser),
    .pixel_in_tlast  (pixel_in_tlast),
    .frame_allowed   (frame_allowed),
    .row_limit       (row_limit),
    .next_width      (next_width),
    .next_height     (next_height),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .config_last     (config_last),
    .frame_start     (frame_start),
    .input_in_frame  (input_in_frame),
    .pixel_stored    (pixel_stored),
    .row_running     (row_running),
    .row_entry       (row_entry),
    .rows_written    (rows_written),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  config_decoder u_config_decoder (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .config_last     (config_last),
    .frame_start     (frame_start),
    .frame_tag       (input_tag),
    .next_width      (next_width),
    .next_height     (next_height),
    .ctx_width       (ctx_width),
    .ctx_height      (ctx_height),
    .ctx_cx          (ctx_cx),
    .ctx_cy          (ctx_cy),
    .ctx_focal       (ctx_focal),
    .ctx_inv_focal   (ctx_inv_focal),
    .ctx_row_time    (ctx_row_time),
    .ctx_frame_start (ctx_frame_start)
  );

  frame_control #(.ENTRIES(ENTRIES)) u_frame_control (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .pixel_stored     (pixel_stored),
    .row_running      (row_running),
    .row_entry        (row_entry),
    .rows_written     (rows_written),
    .input_tag        (input_tag),
    .frame_allowed    (frame_allowed),
    .row_limit        (row_limit),
    .ctx_width        (ctx_width),
    .ctx_height       (ctx_height),
    .ctx_row_base     (ctx_row_base),
    .ctx_entry_base   (ctx_entry_base),
    .ctx_last_group   (ctx_last_group),
    .pose_write       (pose_write_enable),
    .groups_written   (groups_written),
    .gyro_beat_valid  (gyro_beat_valid),
    .input_ready      (pixel_in_tready),
    .input_in_frame   (input_in_frame),
    .group_limit      (group_limit),
    .pose_fallback    (pose_fallback),
    .beat_hold        (beat_hold),
    .group_open       (group_open),
    .group_covered    (group_covered),
    .beat_catches_up  (beat_catches_up),
    .gyro_restart     (gyro_restart),
    .anchor_valid     (anchor_valid),
    .anchor_ready     (anchor_ready),
    .anchor_u         (anchor_u),
    .anchor_v         (anchor_v),
    .anchor_lo        (anchor_lo),
    .anchor_hi        (anchor_hi),
    .anchor_tag       (anchor_tag),
    .anchor_last      (anchor_last),
    .row_retired      (row_retired),
    .retired_tag      (retired_tag),
    .retired_last_row (retired_last_row)
  );

  gyro_fifo u_gyro_fifo (
    .gyro_clk        (gyro_clk),
    .gyro_reset      (gyro_reset),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .gyro_in_tdata   (gyro_in_tdata),
    .gyro_in_tvalid  (gyro_in_tvalid),
    .gyro_in_tready  (gyro_in_tready),
    .beat_valid      (gyro_beat_valid),
    .beat_ready      (gyro_beat_ready),
    .beat_data       (gyro_beat_data),
    .gyro_reset_core (gyro_reset_core)
  );

  gyro_integrator #(.ENTRIES(ENTRIES)) u_gyro_integrator (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .gyro_reset      (gyro_reset_core),
    .beat_valid      (gyro_beat_valid),
    .beat_ready      (gyro_beat_ready),
    .beat_data       (gyro_beat_data),
    .frame_start     (frame_start),
    .ctx_frame_start (ctx_frame_start),
    .ctx_row_time    (ctx_row_time),
    .ctx_focal       (ctx_focal),
    .ctx_inv_focal   (ctx_inv_focal),
    .ctx_last_group  (ctx_last_group),
    .group_limit     (group_limit),
    .pose_fallback   (pose_fallback),
    .beat_hold       (beat_hold),
    .group_open      (group_open),
    .group_covered   (group_covered),
    .beat_catches_up (beat_catches_up),
    .gyro_restart    (gyro_restart),
    .groups_written  (groups_written),
    .write_enable    (pose_write_enable),
    .write_entry     (pose_write_entry),
    .write_data      (pose_write_data)
  );

  pose_file #(.ENTRIES(ENTRIES)) u_pose_file (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .write_enable (pose_write_enable),
    .write_entry  (pose_write_entry),
    .write_data   (pose_write_data),
    .read_entry   (pose_read_entry),
    .read_data    (pose_read_data)
  );

  row_time_solver #(.ENTRIES(ENTRIES)) u_row_time_solver (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .anchor_valid      (anchor_valid),
    .anchor_ready      (anchor_ready),
    .anchor_u          (anchor_u),
    .anchor_v          (anchor_v),
    .anchor_lo         (anchor_lo),
    .anchor_hi         (anchor_hi),
    .anchor_tag        (anchor_tag),
    .anchor_last       (anchor_last),
    .ctx_cx            (ctx_cx),
    .ctx_cy            (ctx_cy),
    .ctx_entry_base    (ctx_entry_base),
    .ctx_last_group    (ctx_last_group),
    .fifo_reserved     (fifo_reserved),
    .pose_entry        (pose_read_entry[1:0]),
    .pose_data         (pose_read_data[1:0]),
    .solved_valid      (solved_valid),
    .solved_x          (solved_x),
    .solved_y          (solved_y),
    .solved_row        (solved_row),
    .solved_entry      (solved_entry),
    .solved_next_entry (solved_next_entry),
    .solved_v          (solved_v),
    .solved_lo         (solved_lo),
    .solved_hi         (solved_hi),
    .solved_tag        (solved_tag),
    .solved_last       (solved_last)
  );

  column_mapper u_column_mapper (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .solved_valid      (solved_valid),
    .solved_x          (solved_x),
    .solved_y          (solved_y),
    .solved_row        (solved_row),
    .solved_entry      (solved_entry),
    .solved_next_entry (solved_next_entry),
    .solved_v          (solved_v),
    .solved_lo         (solved_lo),
    .solved_hi         (solved_hi),
    .solved_tag        (solved_tag),
    .solved_last       (solved_last),
    .ctx_cx            (ctx_cx),
    .pose_entry        (pose_read_entry[3:2]),
    .pose_data         (pose_read_data[3:2]),
    .fifo_reserved     (fifo_reserved),
    .anchor_fifo_count (anchor_fifo_count),
    .anchor_fifo_head  (anchor_fifo_head),
    .anchor_fifo_next  (anchor_fifo_next),
    .anchor_fifo_row   (anchor_fifo_row),
    .anchor_fifo_pop   (anchor_fifo_pop)
  );

  bilinear_resampler u_bilinear_resampler (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .stall             (stall),
    .anchor_fifo_count (anchor_fifo_count),
    .anchor_fifo_head  (anchor_fifo_head),
    .anchor_fifo_next  (anchor_fifo_next),
    .anchor_fifo_row   (anchor_fifo_row),
    .anchor_fifo_pop   (anchor_fifo_pop),
    .ctx_width         (ctx_width),
    .ctx_height        (ctx_height),
    .ctx_row_base      (ctx_row_base),
    .write_enable      (write_enable),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .mbist_en          (mbist_en),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .capture           (capture),
    .row_retired       (row_retired),
    .retired_tag       (retired_tag),
    .retired_last_row  (retired_last_row),
    .filtered_valid    (filtered_valid),
    .filtered_data     (filtered_data),
    .filtered_first    (filtered_first),
    .filtered_last     (filtered_last)
  );

  line_buffer u_line_buffer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .stall         (stall),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (capture),
    .mbist_en      (mbist_en),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_addr  (mbist_a_addr),
    .mbist_a_din   (mbist_a_din),
    .mbist_a_bm    (mbist_a_bm),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_b_addr  (mbist_b_addr),
    .mbist_sel     (mbist_sel),
    .mbist_dout    (mbist_dout)
  );

  pixel_output u_pixel_output (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .filtered_valid   (filtered_valid),
    .filtered_data    (filtered_data),
    .filtered_first   (filtered_first),
    .filtered_last    (filtered_last),
    .stall            (stall),
    .pixel_out_tdata  (pixel_out_tdata),
    .pixel_out_tvalid (pixel_out_tvalid),
    .pixel_out_tready (pixel_out_tready),
    .pixel_out_tuser  (pixel_out_tuser),
    .pixel_out_tlast  (pixel_out_tlast)
  );

endmodule
