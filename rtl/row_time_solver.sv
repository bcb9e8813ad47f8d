// Row-time solver

module row_time_solver #(
  parameter int ENTRIES = 16
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  anchor_valid,
  output logic                  anchor_ready,
  input  logic [10:0]           anchor_u,
  input  logic [9:0]            anchor_v,
  input  logic [9:0]            anchor_lo,
  input  logic [9:0]            anchor_hi,
  input  logic                  anchor_tag,
  input  logic                  anchor_last,

  input  logic [1:0][15:0]      ctx_cx,
  input  logic [1:0][15:0]      ctx_cy,
  input  logic [1:0][3:0]       ctx_entry_base,
  input  logic [1:0][8:0]       ctx_last_group,

  input  logic [3:0]            fifo_reserved,

  output logic [1:0][3:0]       pose_entry,
  input  logic [1:0][127:0]     pose_data,

  output logic                  solved_valid,
  output logic [15:0]           solved_x,
  output logic [15:0]           solved_y,
  output logic [15:0]           solved_row,
  output logic [3:0]            solved_entry,
  output logic [3:0]            solved_next_entry,
  output logic [9:0]            solved_v,
  output logic [9:0]            solved_lo,
  output logic [9:0]            solved_hi,
  output logic                  solved_tag,
  output logic                  solved_last
);

  localparam int SLOTS = 4;
  localparam int ITERATIONS = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int LOOP_LIMIT = 14;

  // Clock gate
  logic gated_clk;
  logic gate_enable;
  logic [SLOTS-1:0] slot_busy;

  assign gate_enable = core_reset || anchor_valid || (|slot_busy) || solved_valid;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slot table
  logic [15:0] slot_x        [SLOTS];
  logic [15:0] slot_y        [SLOTS];
  logic [9:0]  slot_v        [SLOTS];
  logic [9:0]  slot_lo       [SLOTS];
  logic [9:0]  slot_hi       [SLOTS];
  logic        slot_tag      [SLOTS];
  logic        slot_last     [SLOTS];
  logic [3:0]  slot_lo_entry [SLOTS];
  logic [2:0]  slot_passes   [SLOTS];

  // Intake and loop stage registers, declared ahead of the admission logic
  logic        intake_valid;
  logic [1:0]  intake_slot;
  logic [10:0] intake_u;
  logic [9:0]  intake_v;
  logic [9:0]  intake_lo;
  logic [9:0]  intake_hi;
  logic        intake_tag;
  logic        intake_last;
  logic [9:0]  intake_entry_sum;

  logic        start_valid;
  logic [1:0]  start_slot;
  logic [15:0] start_x;
  logic [15:0] start_y;
  logic [15:0] start_row;
  logic [9:0]  start_v;
  logic [9:0]  start_lo;
  logic [9:0]  start_hi;
  logic        start_tag;
  logic        start_last;
  logic [3:0]  start_lo_entry;

  logic        estimate_valid;
  logic [1:0]  estimate_slot;
  logic [15:0] estimate_row;

  logic [1:0]  solved_slot;

  // Count busy slots and find a free one
  logic [2:0] occupied;
  logic [1:0] free_slot;

  always_comb begin
    occupied = '0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      occupied = occupied + 3'(slot_busy[s]);
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // Route the loop's returning estimate back in, out, or let a new anchor in
  logic exiting;
  logic starting;
  logic intake_moves;

  // A new anchor takes only a position that arrives empty, so the address
  // logic serves one anchor a cycle, also in a cycle where another leaves.
  assign exiting = estimate_valid && (slot_passes[estimate_slot] == 3'(ITERATIONS));
  assign starting = start_valid && !estimate_valid;
  assign intake_moves = intake_valid && (!start_valid || starting);

  // Admit an anchor when a slot is free and the anchor FIFO has room for it
  // and for every anchor already in the solver and the mapper
  logic [4:0] committed;
  logic       accept;

  assign committed = 5'(fifo_reserved) + 5'(occupied);
  assign anchor_ready = !core_reset && (occupied != 3'(SLOTS)) && (committed < 5'(FIFO_DEPTH))
                        && (!intake_valid || intake_moves);
  assign accept = anchor_valid && anchor_ready;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && (free_slot == 2'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (solved_valid && (solved_slot == 2'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Intake stage
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      intake_valid <= 1'b0;
    end else if (accept) begin
      intake_valid <= 1'b1;
    end else if (intake_moves) begin
      intake_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      intake_slot <= free_slot;
      intake_u <= anchor_u;
      intake_v <= anchor_v;
      intake_lo <= anchor_lo;
      intake_hi <= anchor_hi;
      intake_tag <= anchor_tag;
      intake_last <= anchor_last;
      intake_entry_sum <= 10'(ctx_entry_base[anchor_tag]) + 10'(anchor_lo[9:1]);
    end
  end

  // Normalize the output point
  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  logic [15:0]        x_normal;
  logic [15:0]        y_normal;

  assign x_wide = $signed({3'b000, intake_u, 4'b0000}) - 18'($signed(ctx_cx[intake_tag]));
  assign y_wide = $signed({4'b0000, intake_v, 4'b0000}) - 18'($signed(ctx_cy[intake_tag]));

  always_comb begin
    if (x_wide > 18'sd32767) begin
      x_normal = 16'h7fff;
    end else if (x_wide < -18'sd32768) begin
      x_normal = 16'h8000;
    end else begin
      x_normal = x_wide[15:0];
    end
    if (y_wide > 18'sd32767) begin
      y_normal = 16'h7fff;
    end else if (y_wide < -18'sd32768) begin
      y_normal = 16'h8000;
    end else begin
      y_normal = y_wide[15:0];
    end
  end

  // Reduce the window's first group to an entry by conditional subtraction
  logic [9:0] lo_entry_wide;

  always_comb begin
    lo_entry_wide = intake_entry_sum;
    for (int k = 5; k >= 0; k--) begin
      if (lo_entry_wide >= 10'(ENTRIES << k)) begin
        lo_entry_wide = lo_entry_wide - 10'(ENTRIES << k);
      end
    end
  end

  // Clamp the first estimate, 16 v, to the window
  logic [15:0] first_row;
  logic [15:0] intake_lo_row;
  logic [15:0] intake_hi_row;

  assign intake_lo_row = {2'b00, intake_lo, 4'b0000};
  assign intake_hi_row = {2'b00, intake_hi, 4'b0000};

  always_comb begin
    first_row = {2'b00, intake_v, 4'b0000};
    if (first_row < intake_lo_row) begin
      first_row = intake_lo_row;
    end else if (first_row > intake_hi_row) begin
      first_row = intake_hi_row;
    end
  end

  // Start stage, waits for a free position in the loop
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      start_valid <= 1'b0;
    end else if (intake_moves) begin
      start_valid <= 1'b1;
    end else if (starting) begin
      start_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (intake_moves) begin
      start_slot <= intake_slot;
      start_x <= x_normal;
      start_y <= y_normal;
      start_row <= first_row;
      start_v <= intake_v;
      start_lo <= intake_lo;
      start_hi <= intake_hi;
      start_tag <= intake_tag;
      start_last <= intake_last;
      start_lo_entry <= lo_entry_wide[3:0];
    end
  end

  // Fill the slot table as an anchor enters the loop
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (starting && (start_slot == 2'(s))) begin
        slot_x[s] <= start_x;
        slot_y[s] <= start_y;
        slot_v[s] <= start_v;
        slot_lo[s] <= start_lo;
        slot_hi[s] <= start_hi;
        slot_tag[s] <= start_tag;
        slot_last[s] <= start_last;
        slot_lo_entry[s] <= start_lo_entry;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (starting && (start_slot == 2'(s))) begin
        slot_passes[s] <= 3'd1;
      end else if (estimate_valid && !exiting && (estimate_slot == 2'(s))) begin
        slot_passes[s] <= slot_passes[s] + 3'd1;
      end
    end
  end

  // Address stage: group, fraction and the two bracketing entries
  logic        address_in_valid;
  logic [1:0]  address_in_slot;
  logic [15:0] address_row;
  logic [9:0]  address_lo;
  logic [3:0]  address_lo_entry;
  logic        address_tag;

  assign address_in_valid = estimate_valid || starting;

  always_comb begin
    if (estimate_valid) begin
      address_in_slot = estimate_slot;
      address_row = estimate_row;
      address_lo = slot_lo[estimate_slot];
      address_lo_entry = slot_lo_entry[estimate_slot];
      address_tag = slot_tag[estimate_slot];
    end else begin
      address_in_slot = start_slot;
      address_row = start_row;
      address_lo = start_lo;
      address_lo_entry = start_lo_entry;
      address_tag = start_tag;
    end
  end

  // The clamped row lies inside the window, so the group's offset from the
  // window's first group is below ENTRIES and five bits of it suffice.
  logic [8:0] address_group;
  logic [4:0] group_offset;
  logic [4:0] entry_sum;
  logic [3:0] entry_first;
  logic [3:0] entry_second;
  logic       at_last_group;

  assign address_group = 9'(address_row >> 5);
  assign group_offset = address_group[4:0] - 5'(address_lo >> 1);
  assign entry_sum = 5'(address_lo_entry) + group_offset;
  assign entry_first = (entry_sum >= 5'(ENTRIES)) ? 4'(entry_sum - 5'(ENTRIES)) : entry_sum[3:0];
  assign at_last_group = address_group == ctx_last_group[address_tag];

  always_comb begin
    if (at_last_group) begin
      entry_second = entry_first;
    end else if (entry_first == 4'(ENTRIES - 1)) begin
      entry_second = '0;
    end else begin
      entry_second = entry_first + 4'd1;
    end
  end

  logic       address_valid;
  logic [1:0] address_slot;
  logic [4:0] address_fraction;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= address_in_valid && !exiting;
    end
  end

  always_ff @(posedge gated_clk) begin
    pose_entry[0] <= entry_first;
    pose_entry[1] <= entry_second;
    address_slot <= address_in_slot;
    address_fraction <= address_row[4:0];
  end

  // Hand the converged anchor to the mapper
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      solved_valid <= 1'b0;
    end else begin
      solved_valid <= exiting;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (exiting) begin
      solved_slot <= estimate_slot;
      solved_x <= slot_x[estimate_slot];
      solved_y <= slot_y[estimate_slot];
      solved_row <= estimate_row;
      solved_entry <= entry_first;
      solved_next_entry <= entry_second;
      solved_v <= slot_v[estimate_slot];
      solved_lo <= slot_lo[estimate_slot];
      solved_hi <= slot_hi[estimate_slot];
      solved_tag <= slot_tag[estimate_slot];
      solved_last <= slot_last[estimate_slot];
    end
  end

  // Read stage, the register file's own output register
  logic       read_valid;
  logic [1:0] read_slot;
  logic [4:0] read_fraction;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_slot <= address_slot;
    read_fraction <= address_fraction;
  end

  // Interpolation, differences of h10, h11, h12, h20, h21
  localparam int COEFS = 5;
  localparam int FIRST_COEF = 3;

  logic              difference_valid;
  logic [1:0]        difference_slot;
  logic [4:0]        difference_fraction;
  logic [15:0]       difference_base  [COEFS];
  logic [16:0]       difference_delta [COEFS];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    difference_slot <= read_slot;
    difference_fraction <= read_fraction;
    for (int c = 0; c < COEFS; c++) begin
      difference_base[c] <= pose_data[0][16 * (FIRST_COEF + c) +: 16];
      difference_delta[c] <= 17'($signed(pose_data[1][16 * (FIRST_COEF + c) +: 16]))
                             - 17'($signed(pose_data[0][16 * (FIRST_COEF + c) +: 16]));
    end
  end

  // Interpolation, weighted sum
  logic               blend_valid;
  logic [1:0]         blend_slot;
  logic signed [15:0] blend_coef [COEFS];
  logic signed [22:0] blend_step [COEFS];

  always_comb begin
    for (int c = 0; c < COEFS; c++) begin
      blend_step[c] = $signed(difference_delta[c]) * $signed({1'b0, difference_fraction});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= difference_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    blend_slot <= difference_slot;
    for (int c = 0; c < COEFS; c++) begin
      blend_coef[c] <= $signed(difference_base[c]) + 16'(blend_step[c] >>> 5);
    end
  end

  // Dot products, multiplies
  logic               product_valid;
  logic [1:0]         product_slot;
  logic signed [31:0] product_h10;
  logic signed [31:0] product_h11;
  logic signed [31:0] product_h20;
  logic signed [31:0] product_h21;
  logic signed [15:0] product_h12;
  logic signed [15:0] point_x;
  logic signed [15:0] point_y;

  assign point_x = $signed(slot_x[blend_slot]);
  assign point_y = $signed(slot_y[blend_slot]);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= blend_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_slot <= blend_slot;
    product_h10 <= blend_coef[0] * point_x;
    product_h11 <= blend_coef[1] * point_y;
    product_h12 <= blend_coef[2];
    product_h20 <= blend_coef[3] * point_x;
    product_h21 <= blend_coef[4] * point_y;
  end

  // Dot products, sums with 27 fraction bits
  logic               sum_valid;
  logic [1:0]         sum_slot;
  logic signed [32:0] sum_numerator;
  logic signed [32:0] sum_denominator;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_slot <= product_slot;
    sum_numerator <= 33'(product_h10) + 33'(product_h11) + (33'(product_h12) <<< 13);
    sum_denominator <= 33'(product_h20) + 33'(product_h21) + 33'sd134217728;
  end

  // Reciprocal of the denominator, four stages
  localparam int RECIPROCAL_STAGES = 4;

  logic [16:0] reciprocal_result;

  reciprocal u_reciprocal (
    .core_clk    (gated_clk),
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
  logic [1:0]         divide_slot      [RECIPROCAL_STAGES];
  logic signed [19:0] divide_numerator [RECIPROCAL_STAGES];

  always_ff @(posedge gated_clk) begin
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

  always_ff @(posedge gated_clk) begin
    divide_slot[0] <= sum_slot;
    divide_numerator[0] <= numerator_short;
    for (int k = 1; k < RECIPROCAL_STAGES; k++) begin
      divide_slot[k] <= divide_slot[k-1];
      divide_numerator[k] <= divide_numerator[k-1];
    end
  end

  // Row product, split into two partial products
  localparam int LAST = RECIPROCAL_STAGES - 1;

  logic               partial_valid;
  logic [1:0]         partial_slot;
  logic signed [29:0] partial_low;
  logic signed [28:0] partial_high;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= divide_valid[LAST];
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_slot <= divide_slot[LAST];
    partial_low <= divide_numerator[LAST] * $signed({1'b0, reciprocal_result[8:0]});
    partial_high <= divide_numerator[LAST] * $signed({1'b0, reciprocal_result[16:9]});
  end

  // Row conversion: scale, add cy, saturate, clamp to the window
  logic signed [39:0] row_sum;
  logic signed [20:0] row_scaled;
  logic [15:0]        row_saturated;
  logic [15:0]        row_clamped;
  logic [15:0]        partial_lo_row;
  logic [15:0]        partial_hi_row;
  logic               partial_tag;

  assign partial_tag = slot_tag[partial_slot];
  assign row_sum = 40'(partial_low) + (40'(partial_high) <<< 9)
                   + (40'($signed(ctx_cy[partial_tag])) <<< 19);
  assign row_scaled = 21'(row_sum >>> 19);
  assign partial_lo_row = {2'b00, slot_lo[partial_slot], 4'b0000};
  assign partial_hi_row = {2'b00, slot_hi[partial_slot], 4'b0000};

  always_comb begin
    if (row_scaled > 21'sd32767) begin
      row_saturated = 16'h7fff;
    end else if (row_scaled < -21'sd32768) begin
      row_saturated = 16'h8000;
    end else begin
      row_saturated = row_scaled[15:0];
    end
    if ($signed(row_saturated) < $signed(partial_lo_row)) begin
      row_clamped = partial_lo_row;
    end else if ($signed(row_saturated) > $signed(partial_hi_row)) begin
      row_clamped = partial_hi_row;
    end else begin
      row_clamped = row_saturated;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= partial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    estimate_slot <= partial_slot;
    estimate_row <= row_clamped;
  end

  // Loop checks, kept beside the design for the testbench
  logic [1:0] check_issued;
  logic [1:0] check_retired;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      check_issued <= '0;
      check_retired <= '0;
    end else begin
      if (accept) begin
        check_issued <= check_issued + 2'd1;
      end
      if (exiting) begin
        check_retired <= check_retired + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    logic       estimated;
    logic [3:0] since;
    logic [2:0] count;
    logic [1:0] ticket;

    assign estimated = estimate_valid && (estimate_slot == 2'(s));

    always_ff @(posedge gated_clk) begin
      if (accept && (free_slot == 2'(s))) begin
        ticket <= check_issued;
      end
      if (starting && (start_slot == 2'(s))) begin
        since <= '0;
        count <= '0;
      end else if (estimated) begin
        since <= '0;
        count <= count + 3'd1;
      end else if (since != 4'hf) begin
        since <= since + 4'd1;
      end
    end

    // Next estimate within the loop limit
    a_loop_length: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0)
      !estimated || (since < 4'(LOOP_LIMIT)));

    // Exactly four iterations
    a_iterations: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0)
      !estimated || ((count < 3'(ITERATIONS)) && (!exiting || (count == 3'(ITERATIONS - 1)))));

    // Leave in the order of entry
    a_order: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0)
      !(exiting && (estimate_slot == 2'(s))) || (ticket == check_retired));
  end

  a_slot_busy: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0)
    !estimate_valid || slot_busy[estimate_slot]);

  a_fifo_room: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0)
    committed <= 5'(FIFO_DEPTH));

endmodule
