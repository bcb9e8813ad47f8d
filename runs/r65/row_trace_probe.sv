// Row and group trace

module row_trace_probe (
  input logic        core_clk,
  input logic        core_reset,
  input logic        row_issue,
  input logic [9:0]  issue_v,
  input logic        issue_tag,
  input logic        anchor_taken,
  input logic        row_retired,
  input logic        group_open,
  input logic [14:0] groups_written,
  input logic        pose_write,
  input logic        beat_taken,
  input logic        solved,
  input logic        committed,
  input logic        pair_row_end,
  input logic        pair_row_start,
  input logic [3:0]  fifo_count,
  input logic        out_transfer,
  input logic        out_last
);
  timeunit 1ns;
  timeprecision 1ps;

  int  cycle = 0;
  bit  open_before = 1'b0;
  bit  row_start = 1'b1;

  // Print one line for each event
  always @(posedge core_clk) begin
    cycle++;
    if (core_reset !== 1'b0) begin
      open_before = 1'b0;
      row_start = 1'b1;
    end else begin
      if (row_issue)
        $display("row trace: %0d issue %0d %0d", cycle, issue_tag, issue_v);
      if (anchor_taken)
        $display("row trace: %0d anchor", cycle);
      if (row_retired)
        $display("row trace: %0d retire", cycle);
      if (group_open && !open_before)
        $display("row trace: %0d open %0d", cycle, groups_written);
      if (pose_write)
        $display("row trace: %0d write %0d", cycle, groups_written);
      if (beat_taken)
        $display("row trace: %0d beat", cycle);
      if (solved)
        $display("row trace: %0d solved", cycle);
      if (committed)
        $display("row trace: %0d mapped", cycle);
      if (pair_row_end)
        $display("row trace: %0d row end %0d", cycle, fifo_count);
      if (pair_row_start)
        $display("row trace: %0d row start %0d", cycle, fifo_count);
      if (out_transfer && row_start)
        $display("row trace: %0d first", cycle);
      if (out_transfer && out_last)
        $display("row trace: %0d last", cycle);
      if (out_transfer)
        row_start = out_last;
      open_before = group_open;
    end
  end

endmodule

bind rsc_top row_trace_probe u_row_trace_probe (
  .core_clk       (core_clk),
  .core_reset     (core_reset),
  .row_issue      (u_frame_control.row_begin && u_frame_control.anchor_load),
  .issue_v        (u_frame_control.issue_v),
  .issue_tag      (u_frame_control.issue_tag),
  .anchor_taken   (anchor_valid && anchor_ready),
  .row_retired    (row_retired),
  .group_open     (u_gyro_integrator.group_allowed),
  .groups_written (groups_written),
  .pose_write     (pose_write_enable),
  .beat_taken     (gyro_beat_valid && gyro_beat_ready),
  .solved         (u_row_time_solver.solved_valid),
  .committed      (u_column_mapper.commit),
  .pair_row_end   (!stall && u_bilinear_resampler.finishing && u_bilinear_resampler.pair_end_last),
  .pair_row_start (u_bilinear_resampler.load_two),
  .fifo_count     (anchor_fifo_count),
  .out_transfer   (pixel_out_tvalid && pixel_out_tready),
  .out_last       (pixel_out_tlast)
);
