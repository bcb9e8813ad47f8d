// Column mapper and anchor FIFO

module column_mapper (
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  logic                  solved_valid,
  input  logic [15:0]           solved_x,
  input  logic [15:0]           solved_y,
  input  logic [15:0]           solved_row,
  input  logic [3:0]            solved_entry,
  input  logic [3:0]            solved_next_entry,
  input  logic [9:0]            solved_v,
  input  logic [9:0]            solved_lo,
  input  logic [9:0]            solved_hi,
  input  logic                  solved_tag,
  input  logic                  solved_last,

  input  logic [1:0][15:0]      ctx_cx,

  output logic [1:0][3:0]       pose_entry,
  input  logic [1:0][127:0]     pose_data,

  output logic [3:0]            fifo_reserved,

  output logic [3:0]            anchor_fifo_count,
  output logic [25:0]           anchor_fifo_head,
  output logic [25:0]           anchor_fifo_next,
  output logic [30:0]           anchor_fifo_row,
  input  logic [1:0]            anchor_fifo_pop
);

  localparam int DEPTH = 12;
  localparam int STAGES = 11;

  // Anchor FIFO. An entry is reserved when its anchor enters the mapper,
  // filled with the row at once, and committed when xs is known.
  logic [15:0] fifo_xs    [DEPTH];
  logic [8:0]  fifo_row   [DEPTH];
  logic        fifo_last  [DEPTH];
  logic        fifo_index [DEPTH];

  logic [3:0]  reserve_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  read_after;
  logic        commit;
  logic [15:0] commit_xs;

  // Row queue. The fields of an output row are written with its first
  // anchor and read when the resampler starts the row on two anchors. At
  // most two rows are in flight, so two entries are enough.
  localparam int ROWS = 2;

  logic [9:0]  queue_v   [ROWS];
  logic [9:0]  queue_lo  [ROWS];
  logic [9:0]  queue_hi  [ROWS];
  logic        queue_tag [ROWS];

  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        row_first;
  logic        row_start;

  assign row_start = anchor_fifo_pop == 2'd2;

  // Keep the row as its offset from the window's first row. The converged
  // row lies inside the window, which spans fewer than 32 rows, so five
  // integer bits hold the offset.
  logic [8:0] row_offset;

  assign row_offset = {5'(solved_row[15:4]) - 5'(solved_lo), solved_row[3:0]};

  // Advance the pointers modulo DEPTH
  function automatic logic [3:0] wrap_next(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign read_next = wrap_next(read_pointer);
  assign read_after = wrap_next(read_next);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserve_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      fifo_reserved <= '0;
      anchor_fifo_count <= '0;
    end else begin
      if (solved_valid) begin
        reserve_pointer <= wrap_next(reserve_pointer);
      end
      if (commit) begin
        commit_pointer <= wrap_next(commit_pointer);
      end
      if (anchor_fifo_pop == 2'd1) begin
        read_pointer <= read_next;
      end else if (anchor_fifo_pop == 2'd2) begin
        read_pointer <= read_after;
      end
      fifo_reserved <= fifo_reserved + 4'(solved_valid) - 4'(anchor_fifo_pop);
      anchor_fifo_count <= anchor_fifo_count + 4'(commit) - 4'(anchor_fifo_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (solved_valid && (reserve_pointer == 4'(e))) begin
        fifo_row[e] <= row_offset;
        fifo_last[e] <= solved_last;
        fifo_index[e] <= queue_write ^ !row_first;
      end
      if (commit && (commit_pointer == 4'(e))) begin
        fifo_xs[e] <= commit_xs;
      end
    end
  end

  // Write the row fields with the first anchor of each row
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_first <= 1'b1;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (solved_valid) begin
        row_first <= solved_last;
      end
      if (solved_valid && row_first) begin
        queue_write <= !queue_write;
      end
      if (row_start) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(solved_valid && row_first) - 2'(row_start);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < ROWS; q++) begin
      if (solved_valid && row_first && (queue_write == 1'(q))) begin
        queue_v[q] <= solved_v;
        queue_lo[q] <= solved_lo;
        queue_hi[q] <= solved_hi;
        queue_tag[q] <= solved_tag;
      end
    end
  end

  // Read side, the two oldest anchors and the oldest row
  assign anchor_fifo_head = {fifo_last[read_pointer], fifo_row[read_pointer], fifo_xs[read_pointer]};
  assign anchor_fifo_next = {fifo_last[read_next], fifo_row[read_next], fifo_xs[read_next]};
  assign anchor_fifo_row = {queue_tag[queue_read], queue_hi[queue_read], queue_lo[queue_read],
                            queue_v[queue_read]};

  // Stage flags. Anchors arrive at least three cycles apart, so a register
  // written in one stage holds for the two stages after it.
  logic [STAGES:1] stage_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= solved_valid;
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // Address stage, the entries come from the solver. The solver holds its
  // other outputs until the anchor's stage 2, so the row's fraction and the
  // point are taken from there directly.
  logic        address_tag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pose_entry <= '0;
    end else if (solved_valid) begin
      pose_entry[0] <= solved_entry;
      pose_entry[1] <= solved_next_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (solved_valid) begin
      address_tag <= solved_tag;
    end
  end

  // Frame tag of the anchor, for the principal point
  logic blend_tag;

  always_ff @(posedge core_clk) begin
    if (stage_valid[3]) begin
      blend_tag <= address_tag;
    end
  end

  // Projection onto the column, stages 2 to 11
  pose_projection #(.NUMERATOR_ROW(0)) u_projection (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .stage_valid (stage_valid[6:2]),
    .pose_data   (pose_data),
    .fraction    (solved_row[4:0]),
    .point_load  (stage_valid[2]),
    .point_x     (solved_x),
    .point_y     (solved_y),
    .offset      (ctx_cx[blend_tag]),
    .done        (commit),
    .quotient    (commit_xs)
  );

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Anchors three cycles apart or more
  a_spacing: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !solved_valid || !(stage_valid[1] || stage_valid[2]));

  // Solver outputs held until stage 2
  a_solved_hold: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !(stage_valid[1] || stage_valid[2]) || ($stable(solved_x) && $stable(solved_y) && $stable(solved_row)));

  // FIFO checks
  a_reserve_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !solved_valid || (fifo_reserved < 4'(DEPTH)));

  a_pop_count: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    4'(anchor_fifo_pop) <= anchor_fifo_count);

  a_commit_order: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !commit || (anchor_fifo_count < fifo_reserved));

  // Row queue checks, and a row starts on two anchors of its own
  a_row_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !(solved_valid && row_first) || (queue_count < 2'(ROWS)));

  a_row_start: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !row_start || ((queue_count != 2'd0) && (fifo_index[read_pointer] == queue_read)
                   && (fifo_index[read_next] == queue_read) && !fifo_last[read_pointer]));

  a_commit_stage: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    commit == stage_valid[STAGES]);

endmodule
