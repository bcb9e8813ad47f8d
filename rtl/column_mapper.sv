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

  localparam int DEPTH = 8;

  // Anchor FIFO. An entry is reserved when its anchor enters the mapper,
  // filled with the row fields at once, and committed when xs is known.
  logic [15:0] fifo_xs   [DEPTH];
  logic [15:0] fifo_row  [DEPTH];
  logic [9:0]  fifo_v    [DEPTH];
  logic [9:0]  fifo_lo   [DEPTH];
  logic [9:0]  fifo_hi   [DEPTH];
  logic        fifo_tag  [DEPTH];
  logic        fifo_last [DEPTH];

  logic [3:0] reserve_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] read_pointer;
  logic       commit;
  logic [15:0] commit_xs;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserve_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (solved_valid) begin
        reserve_pointer <= reserve_pointer + 4'd1;
      end
      if (commit) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
      read_pointer <= read_pointer + 4'(anchor_fifo_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (solved_valid && (reserve_pointer[2:0] == 3'(e))) begin
        fifo_row[e] <= solved_row;
        fifo_v[e] <= solved_v;
        fifo_lo[e] <= solved_lo;
        fifo_hi[e] <= solved_hi;
        fifo_tag[e] <= solved_tag;
        fifo_last[e] <= solved_last;
      end
      if (commit && (commit_pointer[2:0] == 3'(e))) begin
        fifo_xs[e] <= commit_xs;
      end
    end
  end

  assign fifo_reserved = reserve_pointer - read_pointer;
  assign anchor_fifo_count = commit_pointer - read_pointer;

  // Read side, the two oldest entries
  logic [2:0] head_index;
  logic [2:0] next_index;

  assign head_index = read_pointer[2:0];
  assign next_index = read_pointer[2:0] + 3'd1;
  assign anchor_fifo_head = {fifo_last[head_index], fifo_tag[head_index], fifo_hi[head_index],
                             fifo_lo[head_index], fifo_v[head_index], fifo_row[head_index],
                             fifo_xs[head_index]};
  assign anchor_fifo_next = {fifo_last[next_index], fifo_tag[next_index], fifo_hi[next_index],
                             fifo_lo[next_index], fifo_v[next_index], fifo_row[next_index],
                             fifo_xs[next_index]};

  // Address stage, the entries come from the solver
  logic        address_valid;
  logic [4:0]  address_fraction;
  logic [15:0] address_x;
  logic [15:0] address_y;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= solved_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pose_entry[0] <= solved_entry;
    pose_entry[1] <= solved_next_entry;
    address_fraction <= solved_row[4:0];
    address_x <= solved_x;
    address_y <= solved_y;
  end

  // Read stage, the register file's own output register
  logic        read_valid;
  logic [4:0]  read_fraction;
  logic [15:0] read_x;
  logic [15:0] read_y;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_fraction <= address_fraction;
    read_x <= address_x;
    read_y <= address_y;
  end

  // Interpolation, differences of h00, h01, h02, h20, h21
  localparam int COEFS = 5;
  localparam int COEF_INDEX [COEFS] = '{0, 1, 2, 6, 7};

  logic        difference_valid;
  logic [4:0]  difference_fraction;
  logic [15:0] difference_x;
  logic [15:0] difference_y;
  logic [15:0] difference_base  [COEFS];
  logic [16:0] difference_delta [COEFS];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    difference_fraction <= read_fraction;
    difference_x <= read_x;
    difference_y <= read_y;
    for (int c = 0; c < COEFS; c++) begin
      difference_base[c] <= pose_data[0][16 * COEF_INDEX[c] +: 16];
      difference_delta[c] <= 17'($signed(pose_data[1][16 * COEF_INDEX[c] +: 16]))
                             - 17'($signed(pose_data[0][16 * COEF_INDEX[c] +: 16]));
    end
  end

  // Interpolation, weighted sum
  logic               blend_valid;
  logic signed [15:0] blend_x;
  logic signed [15:0] blend_y;
  logic signed [15:0] blend_coef [COEFS];
  logic signed [22:0] blend_step [COEFS];

  always_comb begin
    for (int c = 0; c < COEFS; c++) begin
      blend_step[c] = $signed(difference_delta[c]) * $signed({1'b0, difference_fraction});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= difference_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    blend_x <= $signed(difference_x);
    blend_y <= $signed(difference_y);
    for (int c = 0; c < COEFS; c++) begin
      blend_coef[c] <= $signed(difference_base[c]) + 16'(blend_step[c] >>> 5);
    end
  end

  // Dot products, multiplies
  logic               product_valid;
  logic signed [31:0] product_h00;
  logic signed [31:0] product_h01;
  logic signed [31:0] product_h20;
  logic signed [31:0] product_h21;
  logic signed [15:0] product_h02;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= blend_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_h00 <= blend_coef[0] * blend_x;
    product_h01 <= blend_coef[1] * blend_y;
    product_h02 <= blend_coef[2];
    product_h20 <= blend_coef[3] * blend_x;
    product_h21 <= blend_coef[4] * blend_y;
  end

  // Dot products, sums with 27 fraction bits
  logic               sum_valid;
  logic signed [32:0] sum_numerator;
  logic signed [32:0] sum_denominator;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_numerator <= 33'(product_h00) + 33'(product_h01) + (33'(product_h02) <<< 13);
    sum_denominator <= 33'(product_h20) + 33'(product_h21) + 33'sd134217728;
  end

  // Reciprocal of the denominator, four stages
  localparam int RECIPROCAL_STAGES = 4;
  localparam int LAST = RECIPROCAL_STAGES - 1;

  logic [16:0] reciprocal_result;

  reciprocal u_reciprocal (
    .core_clk    (core_clk),
    .denominator (sum_denominator),
    .result      (reciprocal_result)
  );

  // Saturate the numerator to 20 bits and carry it beside the reciprocal
  logic signed [21:0] numerator_scaled;
  logic signed [19:0] numerator_short;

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

  logic               divide_valid     [RECIPROCAL_STAGES];
  logic signed [19:0] divide_numerator [RECIPROCAL_STAGES];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < RECIPROCAL_STAGES; k++) begin
        divide_valid[k] <= 1'b0;
      end
    end else begin
      divide_valid[0] <= sum_valid;
      for (int k = 1; k < RECIPROCAL_STAGES; k++) begin
        divide_valid[k] <= divide_valid[k-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    divide_numerator[0] <= numerator_short;
    for (int k = 1; k < RECIPROCAL_STAGES; k++) begin
      divide_numerator[k] <= divide_numerator[k-1];
    end
  end

  // Column product, split into two partial products
  logic               partial_valid;
  logic signed [29:0] partial_low;
  logic signed [28:0] partial_high;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= divide_valid[LAST];
    end
  end

  always_ff @(posedge core_clk) begin
    partial_low <= divide_numerator[LAST] * $signed({1'b0, reciprocal_result[8:0]});
    partial_high <= divide_numerator[LAST] * $signed({1'b0, reciprocal_result[16:9]});
  end

  // Column conversion: scale, add cx, saturate, commit to the FIFO. Anchors
  // leave the mapper in order, so the entry at the commit pointer is theirs.
  logic signed [39:0] column_sum;
  logic signed [20:0] column_scaled;
  logic               commit_tag;

  assign commit = partial_valid;
  assign commit_tag = fifo_tag[commit_pointer[2:0]];
  assign column_sum = 40'(partial_low) + (40'(partial_high) <<< 9)
                      + (40'($signed(ctx_cx[commit_tag])) <<< 19);
  assign column_scaled = 21'(column_sum >>> 19);

  always_comb begin
    if (column_scaled > 21'sd32767) begin
      commit_xs = 16'h7fff;
    end else if (column_scaled < -21'sd32768) begin
      commit_xs = 16'h8000;
    end else begin
      commit_xs = column_scaled[15:0];
    end
  end

  // FIFO checks
  a_reserve_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !solved_valid || (fifo_reserved < 4'(DEPTH)));

  a_pop_count: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    4'(anchor_fifo_pop) <= anchor_fifo_count);

  a_commit_order: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !commit || (commit_pointer != reserve_pointer));

endmodule
