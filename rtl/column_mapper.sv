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
  output logic [63:0]           anchor_fifo_head,
  output logic [63:0]           anchor_fifo_next,
  input  logic [1:0]            anchor_fifo_pop
);

  localparam int DEPTH = 12;
  localparam int STAGES = 11;

  // Anchor FIFO. An entry is reserved when its anchor enters the mapper,
  // filled with the row fields at once, and committed when xs is known.
  logic [15:0] fifo_xs   [DEPTH];
  logic [15:0] fifo_row  [DEPTH];
  logic [9:0]  fifo_v    [DEPTH];
  logic [9:0]  fifo_lo   [DEPTH];
  logic [9:0]  fifo_hi   [DEPTH];
  logic        fifo_tag  [DEPTH];
  logic        fifo_last [DEPTH];

  logic [3:0]  reserve_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  read_after;
  logic        commit;
  logic [15:0] commit_xs;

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
        fifo_row[e] <= solved_row;
        fifo_v[e] <= solved_v;
        fifo_lo[e] <= solved_lo;
        fifo_hi[e] <= solved_hi;
        fifo_tag[e] <= solved_tag;
        fifo_last[e] <= solved_last;
      end
      if (commit && (commit_pointer == 4'(e))) begin
        fifo_xs[e] <= commit_xs;
      end
    end
  end

  // Read side, the two oldest entries
  assign anchor_fifo_head = {fifo_last[read_pointer], fifo_tag[read_pointer], fifo_hi[read_pointer],
                             fifo_lo[read_pointer], fifo_v[read_pointer], fifo_row[read_pointer],
                             fifo_xs[read_pointer]};
  assign anchor_fifo_next = {fifo_last[read_next], fifo_tag[read_next], fifo_hi[read_next],
                             fifo_lo[read_next], fifo_v[read_next], fifo_row[read_next],
                             fifo_xs[read_next]};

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

  // Address stage, the entries come from the solver
  logic [4:0]  address_fraction;
  logic [15:0] address_x;
  logic [15:0] address_y;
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
      address_fraction <= solved_row[4:0];
      address_x <= solved_x;
      address_y <= solved_y;
      address_tag <= solved_tag;
    end
  end

  // Interpolation, differences of h00, h01, h02, h20, h21, in stage 3
  localparam int COEFS = 5;
  localparam int COEF_INDEX [COEFS] = '{0, 1, 2, 6, 7};

  logic [15:0] difference_base  [COEFS];
  logic [16:0] difference_delta [COEFS];

  always_ff @(posedge core_clk) begin
    if (stage_valid[2]) begin
      for (int c = 0; c < COEFS; c++) begin
        difference_base[c] <= pose_data[0][16 * COEF_INDEX[c] +: 16];
        difference_delta[c] <= 17'($signed(pose_data[1][16 * COEF_INDEX[c] +: 16]))
                               - 17'($signed(pose_data[0][16 * COEF_INDEX[c] +: 16]));
      end
    end
  end

  // Interpolation, weighted sum, in stage 4. The address stage's fraction
  // and point are still held in stage 3.
  logic signed [15:0] blend_coef [COEFS];
  logic signed [22:0] blend_step [COEFS];
  logic signed [15:0] blend_x;
  logic signed [15:0] blend_y;
  logic               blend_tag;

  always_comb begin
    for (int c = 0; c < COEFS; c++) begin
      blend_step[c] = $signed(difference_delta[c]) * $signed({1'b0, address_fraction});
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid[3]) begin
      for (int c = 0; c < COEFS; c++) begin
        blend_coef[c] <= $signed(difference_base[c]) + 16'(blend_step[c] >>> 5);
      end
      blend_x <= $signed(address_x);
      blend_y <= $signed(address_y);
      blend_tag <= address_tag;
    end
  end

  // Dot products on two multipliers: the denominator's two products in
  // stage 5, the numerator's two in stage 6
  logic               numerator_turn;
  logic signed [15:0] coef_x;
  logic signed [15:0] coef_y;
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;

  assign numerator_turn = stage_valid[5];
  assign coef_x = numerator_turn ? blend_coef[0] : blend_coef[3];
  assign coef_y = numerator_turn ? blend_coef[1] : blend_coef[4];

  always_ff @(posedge core_clk) begin
    if (stage_valid[4] || stage_valid[5]) begin
      product_x <= coef_x * blend_x;
      product_y <= coef_y * blend_y;
    end
  end

  // Denominator sum with 27 fraction bits, in stage 6
  logic signed [32:0] sum_denominator;

  always_ff @(posedge core_clk) begin
    if (stage_valid[5]) begin
      sum_denominator <= 33'(product_x) + 33'(product_y) + 33'sd134217728;
    end
  end

  // Numerator sum, saturated to 20 bits, into the divider in stage 7
  logic signed [32:0] sum_numerator;
  logic signed [21:0] numerator_scaled;
  logic signed [19:0] numerator_short;

  assign sum_numerator = 33'(product_x) + 33'(product_y) + (33'(blend_coef[2]) <<< 13);
  assign numerator_scaled = 22'(sum_numerator >>> 11);

  always_comb begin
    if (numerator_scaled > 22'sd524287) begin
      numerator_short = 20'sh7ffff;
    end else if (numerator_scaled < -22'sd524288) begin
      numerator_short = 20'sh80000;
    end else begin
      numerator_short = numerator_scaled[19:0];
    end
  end

  // Reciprocal and column product on one multiplier, stages 7 to 11
  reciprocal u_reciprocal (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .start       (stage_valid[6]),
    .denominator (sum_denominator),
    .numerator   (numerator_short),
    .offset      (ctx_cx[blend_tag]),
    .done        (commit),
    .quotient    (commit_xs)
  );

  // Reset seen, so that checks start after the first reset
  logic reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Anchors three cycles apart or more
  a_spacing: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !solved_valid || !(stage_valid[1] || stage_valid[2]));

  // FIFO checks
  a_reserve_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !solved_valid || (fifo_reserved < 4'(DEPTH)));

  a_pop_count: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    4'(anchor_fifo_pop) <= anchor_fifo_count);

  a_commit_order: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !commit || (anchor_fifo_count < fifo_reserved));

  a_commit_stage: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    commit == stage_valid[STAGES]);

endmodule
