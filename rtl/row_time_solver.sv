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
  localparam int FIFO_DEPTH = 12;
  localparam int LOOP_LIMIT = 14;

  // Clock gate
  logic gated_clk;
  logic gate_enable;
  logic [SLOTS-1:0] slot_busy;
  logic intake_valid;
  logic start_valid;

  assign gate_enable = core_reset || anchor_valid || intake_valid || start_valid || (|slot_busy)
                       || solved_valid;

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
  logic [10:0] intake_u;
  logic [9:0]  intake_v;
  logic [9:0]  intake_lo;
  logic [9:0]  intake_hi;
  logic        intake_tag;
  logic        intake_last;
  logic [9:0]  intake_entry_sum;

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

  // A new anchor takes a position that arrives empty or whose anchor leaves
  // in that cycle, and the slot of the leaving anchor. Loop positions are three cycles apart: a new anchor enters only on
  // the first cycle of three, and estimates return on it because the loop
  // is 12 cycles long. The multipliers rely on this spacing.
  logic [1:0] loop_beat;

  always_ff @(posedge gated_clk) begin
    if (core_reset || (loop_beat == 2'd2)) begin
      loop_beat <= '0;
    end else begin
      loop_beat <= loop_beat + 2'd1;
    end
  end

  assign exiting = estimate_valid && (slot_passes[estimate_slot] == 3'(ITERATIONS));
  assign starting = start_valid && (loop_beat == 2'd0)
                    && (estimate_valid ? exiting : (occupied != 3'(SLOTS)));
  assign intake_moves = intake_valid && (!start_valid || starting);

  // Admit an anchor when a slot is free and the anchor FIFO has room for it
  // and for every anchor already in the solver and the mapper
  logic [4:0] committed;
  logic       accept;
  logic [1:0] entry_slot;

  assign committed = 5'(fifo_reserved) + 5'(occupied) + 5'(intake_valid) + 5'(start_valid)
                     + 5'(solved_valid);
  assign anchor_ready = !core_reset && (committed < 5'(FIFO_DEPTH)) && (!intake_valid || intake_moves);
  assign accept = anchor_valid && anchor_ready;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (starting && (entry_slot == 2'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (exiting && (estimate_slot == 2'(s))) begin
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
      if (starting && (entry_slot == 2'(s))) begin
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
      if (starting && (entry_slot == 2'(s))) begin
        slot_passes[s] <= 3'd1;
      end else if (estimate_valid && !exiting && (estimate_slot == 2'(s))) begin
        slot_passes[s] <= slot_passes[s] + 3'd1;
      end
    end
  end

  // Address stage: group, fraction and the two bracketing entries
  logic [1:0]  address_in_slot;
  logic [15:0] address_row;
  logic [9:0]  address_lo;
  logic [3:0]  address_lo_entry;
  logic        address_tag;

  assign entry_slot = exiting ? estimate_slot : free_slot;

  always_comb begin
    if (starting) begin
      address_in_slot = entry_slot;
      address_row = start_row;
      address_lo = start_lo;
      address_lo_entry = start_lo_entry;
      address_tag = start_tag;
    end else begin
      address_in_slot = estimate_slot;
      address_row = estimate_row;
      address_lo = slot_lo[estimate_slot];
      address_lo_entry = slot_lo_entry[estimate_slot];
      address_tag = slot_tag[estimate_slot];
    end
  end

  // Map a row to the entries of its two bracketing groups. The clamped row
  // lies inside the window, so the group's offset from the window's first
  // group is below ENTRIES and five bits of it suffice.
  function automatic logic [7:0] bracket(input logic [15:0] row, input logic [9:0] lo,
                                         input logic [3:0] lo_entry, input logic [8:0] last_group);
    logic [8:0] group;
    logic [4:0] offset;
    logic [4:0] sum;
    logic [3:0] first;
    logic [3:0] second;

    group = 9'(row >> 5);
    offset = group[4:0] - 5'(lo >> 1);
    sum = 5'(lo_entry) + offset;
    first = (sum >= 5'(ENTRIES)) ? 4'(sum - 5'(ENTRIES)) : sum[3:0];
    if (group == last_group) begin
      second = first;
    end else if (first == 4'(ENTRIES - 1)) begin
      second = '0;
    end else begin
      second = first + 4'd1;
    end
    return {second, first};
  endfunction

  logic [7:0] address_entries;
  logic [7:0] exit_entries;

  assign address_entries = bracket(address_row, address_lo, address_lo_entry, ctx_last_group[address_tag]);
  assign exit_entries = bracket(estimate_row, slot_lo[estimate_slot], slot_lo_entry[estimate_slot],
                                ctx_last_group[slot_tag[estimate_slot]]);

  logic       address_valid;
  logic [1:0] address_slot;
  logic [4:0] address_fraction;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= starting || (estimate_valid && !exiting);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      pose_entry <= '0;
    end else if (starting || estimate_valid) begin
      pose_entry[0] <= address_entries[3:0];
      pose_entry[1] <= address_entries[7:4];
    end
  end

  always_ff @(posedge gated_clk) begin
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
      solved_x <= slot_x[estimate_slot];
      solved_y <= slot_y[estimate_slot];
      solved_row <= estimate_row;
      solved_entry <= exit_entries[3:0];
      solved_next_entry <= exit_entries[7:4];
      solved_v <= slot_v[estimate_slot];
      solved_lo <= slot_lo[estimate_slot];
      solved_hi <= slot_hi[estimate_slot];
      solved_tag <= slot_tag[estimate_slot];
      solved_last <= slot_last[estimate_slot];
    end
  end

  // Loop stages after the address stage. Anchors sit three cycles apart,
  // so a register that is read within three cycles of its write needs no
  // copy per anchor.
  localparam int STAGES = 12;

  logic [STAGES:2]  stage_valid;
  logic [1:0]       stage_slot  [2:STAGES];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= address_valid;
      for (int k = 3; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_slot[2] <= address_slot;
    for (int k = 3; k <= STAGES; k++) begin
      stage_slot[k] <= stage_slot[k-1];
    end
  end

  // Read stage, the register file's own output register
  logic [4:0] read_fraction;

  always_ff @(posedge gated_clk) begin
    read_fraction <= address_fraction;
  end

  // Projection onto the row, stages 2 to 11
  logic        divide_done;
  logic [15:0] divide_quotient;

  pose_projection #(.NUMERATOR_ROW(1)) u_projection (
    .core_clk    (gated_clk),
    .core_reset  (core_reset),
    .stage_valid (stage_valid[6:2]),
    .pose_data   (pose_data),
    .fraction    (read_fraction),
    .point_load  (stage_valid[3]),
    .point_x     (slot_x[stage_slot[3]]),
    .point_y     (slot_y[stage_slot[3]]),
    .offset      (ctx_cy[slot_tag[stage_slot[6]]]),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  // Clamp the row to the window, stage 12
  logic [1:0]  row_slot;
  logic [15:0] row_clamped;
  logic [15:0] row_lo;
  logic [15:0] row_hi;

  assign row_slot = stage_slot[11];
  assign row_lo = {2'b00, slot_lo[row_slot], 4'b0000};
  assign row_hi = {2'b00, slot_hi[row_slot], 4'b0000};

  always_comb begin
    if ($signed(divide_quotient) < $signed(row_lo)) begin
      row_clamped = row_lo;
    end else if ($signed(divide_quotient) > $signed(row_hi)) begin
      row_clamped = row_hi;
    end else begin
      row_clamped = divide_quotient;
    end
  end

  assign estimate_valid = stage_valid[STAGES];
  assign estimate_slot = stage_slot[STAGES];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[11]) begin
      estimate_row <= row_clamped;
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Loop checks, kept beside the design for the testbench
  logic [1:0] check_issued;
  logic [1:0] check_retired;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      check_issued <= '0;
      check_retired <= '0;
    end else begin
      if (starting) begin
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
      if (starting && (entry_slot == 2'(s))) begin
        ticket <= check_issued;
      end
      if (starting && (entry_slot == 2'(s))) begin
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
    a_loop_length: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
      !estimated || (since < 4'(LOOP_LIMIT)));

    // Exactly four iterations
    a_iterations: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
      !estimated || ((count < 3'(ITERATIONS)) && (!exiting || (count == 3'(ITERATIONS - 1)))));

    // Leave in the order of entry
    a_order: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
      !(exiting && (estimate_slot == 2'(s))) || (ticket == check_retired));
  end

  a_slot_busy: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !estimate_valid || slot_busy[estimate_slot]);

  a_loop_beat: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !estimate_valid || (loop_beat == 2'd0));

  a_divide_done: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    divide_done == stage_valid[11]);

  a_fifo_room: assert property (@(posedge gated_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    committed <= 5'(FIFO_DEPTH));

endmodule
