// Bilinear resampler

module bilinear_resampler (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  stall,

  input  logic [3:0]            anchor_fifo_count,
  input  logic [25:0]           anchor_fifo_head,
  input  logic [25:0]           anchor_fifo_next,
  input  logic [30:0]           anchor_fifo_row,
  output logic [1:0]            anchor_fifo_pop,

  input  logic [1:0][10:0]      ctx_width,
  input  logic [1:0][9:0]       ctx_height,
  input  logic [1:0][15:0]      ctx_row_base,

  input  logic                  write_enable,
  input  logic [2:0]            write_bank,
  input  logic [9:0]            write_address,
  input  logic                  mbist_en,

  output logic [7:0]            read_enable,
  output logic [7:0][9:0]       read_address,
  input  logic [7:0][31:0]      capture,

  output logic                  row_retired,
  output logic                  retired_tag,
  output logic                  retired_last_row,

  output logic                  filtered_valid,
  output logic [7:0]            filtered_data,
  output logic                  filtered_first,
  output logic                  filtered_last
);

  localparam int PHASES = 4;
  localparam int BANKS = 8;

  // A row that starts from idle waits for this many of its anchors. The
  // solver hands out anchors in groups of four, one group per loop of its
  // slots, so a row that started on its first two would run out at pixel
  // 48. A row that follows another without a break needs only two.
  localparam int ROW_START_ANCHORS = 6;

  logic advance;

  assign advance = !stall;

  // Anchor fields
  logic [15:0] head_xs;
  logic [8:0]  head_row;
  logic [9:0]  head_v;
  logic [9:0]  head_lo;
  logic [9:0]  head_hi;
  logic        head_tag;
  logic        head_last;
  logic [15:0] next_xs;
  logic [8:0]  next_row;
  logic        next_last;

  assign head_xs = anchor_fifo_head[15:0];
  assign head_row = anchor_fifo_head[24:16];
  assign head_last = anchor_fifo_head[25];
  assign next_xs = anchor_fifo_next[15:0];
  assign next_row = anchor_fifo_next[24:16];
  assign next_last = anchor_fifo_next[25];
  assign head_v = anchor_fifo_row[9:0];
  assign head_lo = anchor_fifo_row[19:10];
  assign head_hi = anchor_fifo_row[29:20];
  assign head_tag = anchor_fifo_row[30];


  // Anchor pair sequencer
  logic        pair_active;
  logic        pair_have_start;
  logic        pair_row_start;
  logic [3:0]  pair_step;
  logic [15:0] pair_start_x;
  logic [8:0]  pair_start_y;
  logic [15:0] pair_end_x;
  logic [8:0]  pair_end_y;
  logic        pair_end_last;
  logic [9:0]  pair_v;
  logic [9:0]  pair_lo;
  logic [9:0]  pair_hi;
  logic        pair_tag;

  logic finishing;
  logic need_pair;
  logic continue_row;
  logic load_one;
  logic load_two;

  assign finishing = pair_active && (pair_step == 4'd15);
  assign need_pair = !pair_active || finishing;
  assign continue_row = pair_active ? !pair_end_last : pair_have_start;
  assign load_one = advance && need_pair && continue_row && (anchor_fifo_count >= 4'd1);
  logic [3:0] start_need;

  assign start_need = pair_active ? 4'd2 : 4'(ROW_START_ANCHORS);
  assign load_two = advance && need_pair && !continue_row && (anchor_fifo_count >= start_need);
  assign anchor_fifo_pop = load_two ? 2'd2 : (load_one ? 2'd1 : 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pair_active <= 1'b0;
      pair_have_start <= 1'b0;
      pair_step <= '0;
    end else if (advance) begin
      pair_active <= load_one || load_two || (pair_active && !finishing);
      if (pair_active) begin
        pair_step <= pair_step + 4'd1;
      end
      if (load_one || load_two) begin
        pair_have_start <= 1'b0;
      end else if (finishing) begin
        pair_have_start <= continue_row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (finishing && continue_row) begin
        pair_start_x <= pair_end_x;
        pair_start_y <= pair_end_y;
      end
      if (load_one) begin
        pair_end_x <= head_xs;
        pair_end_y <= head_row;
        pair_end_last <= head_last;
        pair_row_start <= 1'b0;
      end
      if (load_two) begin
        pair_start_x <= head_xs;
        pair_start_y <= head_row;
        pair_v <= head_v;
        pair_lo <= head_lo;
        pair_hi <= head_hi;
        pair_tag <= head_tag;
        pair_end_x <= next_xs;
        pair_end_y <= next_row;
        pair_end_last <= next_last;
        pair_row_start <= 1'b1;
      end
    end
  end

  // Step stage: offsets from the first anchor of the pair. The offset of
  // pixel j is the difference times j, kept as a running sum of the
  // difference.
  logic signed [16:0] pair_delta_x;
  logic signed [9:0]  pair_delta_y;

  assign pair_delta_x = 17'($signed(pair_end_x)) - 17'($signed(pair_start_x));
  assign pair_delta_y = $signed({1'b0, pair_end_y}) - $signed({1'b0, pair_start_y});

  logic        step_valid;
  logic [15:0] step_start_x;
  logic [8:0]  step_start_y;
  logic signed [20:0] step_offset_x;
  logic signed [13:0] step_offset_y;
  logic [9:0]  step_lo;
  logic [9:0]  step_hi;
  logic        step_tag;
  logic        step_first;
  logic        step_row_end;
  logic        step_last_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= pair_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      step_start_x <= pair_start_x;
      step_start_y <= pair_start_y;
      if (pair_step == 4'd0) begin
        step_offset_x <= '0;
        step_offset_y <= '0;
      end else begin
        step_offset_x <= step_offset_x + 21'(pair_delta_x);
        step_offset_y <= step_offset_y + 14'(pair_delta_y);
      end
      step_lo <= pair_lo;
      step_hi <= pair_hi;
      step_tag <= pair_tag;
      step_first <= pair_row_start && (pair_step == 4'd0) && (pair_v == 10'd0);
      step_row_end <= pair_end_last && (pair_step == 4'd15);
      step_last_row <= pair_v == (ctx_height[pair_tag] - 10'd1);
    end
  end

  // Position stage: interpolate between the anchors
  logic        position_valid;
  logic [15:0] position_x;
  logic [8:0]  position_y;
  logic [9:0]  position_lo;
  logic [9:0]  position_hi;
  logic        position_tag;
  logic        position_first;
  logic        position_row_end;
  logic        position_last_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= step_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      position_x <= step_start_x + 16'(step_offset_x >>> 4);
      position_y <= step_start_y + 9'(step_offset_y >>> 4);
      position_lo <= step_lo;
      position_hi <= step_hi;
      position_tag <= step_tag;
      position_first <= step_first;
      position_row_end <= step_row_end;
      position_last_row <= step_last_row;
    end
  end

  // Clamp stage: clamp x to the frame. The row already lies inside the
  // window and is taken back from its offset to the first row.
  logic [15:0] x_limit;
  logic [15:0] x_clamped;

  assign x_limit = {1'b0, ctx_width[position_tag] - 11'd1, 4'b0000};

  always_comb begin
    if ($signed(position_x) < 16'sd0) begin
      x_clamped = '0;
    end else if ($signed(position_x) > $signed(x_limit)) begin
      x_clamped = x_limit;
    end else begin
      x_clamped = position_x;
    end
  end

  logic        clamp_valid;
  logic [9:0]  clamp_xi;
  logic [3:0]  clamp_fx;
  logic [9:0]  clamp_yi;
  logic [3:0]  clamp_fy;
  logic [9:0]  clamp_hi;
  logic        clamp_tag;
  logic        clamp_first;
  logic        clamp_row_end;
  logic        clamp_last_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clamp_valid <= 1'b0;
    end else if (advance) begin
      clamp_valid <= position_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      clamp_xi <= 10'(x_clamped >> 4);
      clamp_fx <= x_clamped[3:0];
      clamp_yi <= position_lo + 10'(position_y >> 4);
      clamp_fy <= position_y[3:0];
      clamp_hi <= position_hi;
      clamp_tag <= position_tag;
      clamp_first <= position_first;
      clamp_row_end <= position_row_end;
      clamp_last_row <= position_last_row;
    end
  end

  // Fetch stage: banks and addresses of the 2x2 neighbourhood. Only the low
  // five bits of the running row select the bank phase and the row slot.
  logic [4:0] running_top;
  logic [4:0] running_bottom;
  logic [7:0] word;
  logic [7:0] last_word;
  logic       bottom_inside;
  logic       right_inside;
  logic [6:0] even_address;
  logic [6:0] odd_address;

  assign running_top = 5'(ctx_row_base[clamp_tag]) + 5'(clamp_yi);
  assign running_bottom = running_top + 5'd1;
  assign word = 8'(clamp_xi >> 2);
  assign last_word = 8'(ctx_width[clamp_tag] >> 2) - 8'd1;
  assign bottom_inside = clamp_yi != clamp_hi;
  assign right_inside = word != last_word;
  assign even_address = 7'((9'(word) + 9'd1) >> 1);
  assign odd_address = 7'(word >> 1);

  // Read a bank only for a word that its output does not hold
  logic [7:0]      bank_needed;
  logic [7:0][9:0] bank_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_fetch
    assign bank_needed[b] = clamp_valid
                            && ((running_top[1:0] == 2'(b / 2))
                                || ((running_bottom[1:0] == 2'(b / 2)) && bottom_inside))
                            && ((word[0] == 1'(b % 2)) || right_inside);
    assign bank_address[b][9:7] = (running_top[1:0] == 2'(b / 2)) ? running_top[4:2] : running_bottom[4:2];
    assign bank_address[b][6:0] = (b % 2 == 1) ? odd_address : even_address;

    bank_reader u_reader (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .mbist_en       (mbist_en),
      .advance        (advance),
      .needed         (bank_needed[b]),
      .address        (bank_address[b]),
      .write_hit_bank (write_enable && (write_bank == 3'(b))),
      .write_address  (write_address),
      .read_enable    (read_enable[b]),
      .read_address   (read_address[b])
    );
  end

  logic       fetch_valid;
  logic [1:0] fetch_phase;
  logic       fetch_bottom_inside;
  logic       fetch_right_inside;
  logic       fetch_parity;
  logic [1:0] fetch_byte;
  logic [3:0] fetch_fx;
  logic [3:0] fetch_fy;
  logic       fetch_tag;
  logic       fetch_first;
  logic       fetch_row_end;
  logic       fetch_last_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= clamp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      fetch_phase <= running_top[1:0];
      fetch_bottom_inside <= bottom_inside;
      fetch_right_inside <= right_inside;
      fetch_parity <= word[0];
      fetch_byte <= clamp_xi[1:0];
      fetch_fx <= clamp_fx;
      fetch_fy <= clamp_fy;
      fetch_tag <= clamp_tag;
      fetch_first <= clamp_first;
      fetch_row_end <= clamp_row_end;
      fetch_last_row <= clamp_last_row;
    end
  end

  // Retire a row at the edge where the read of its last pixel is made
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_retired <= 1'b0;
    end else begin
      row_retired <= advance && fetch_valid && fetch_row_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && fetch_valid && fetch_row_end) begin
      retired_tag <= fetch_tag;
      retired_last_row <= fetch_last_row;
    end
  end

  // Macro read and capture stages
  logic       wait_valid;
  logic [1:0] wait_phase;
  logic       wait_bottom_inside;
  logic       wait_right_inside;
  logic       wait_parity;
  logic [1:0] wait_byte;
  logic [3:0] wait_fx;
  logic [3:0] wait_fy;
  logic       wait_first;
  logic       wait_row_end;

  logic       capture_valid;
  logic [1:0] capture_phase;
  logic       capture_bottom_inside;
  logic       capture_right_inside;
  logic       capture_parity;
  logic [1:0] capture_byte;
  logic [3:0] capture_fx;
  logic [3:0] capture_fy;
  logic       capture_first;
  logic       capture_row_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wait_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else if (advance) begin
      wait_valid <= fetch_valid;
      capture_valid <= wait_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      wait_phase <= fetch_phase;
      wait_bottom_inside <= fetch_bottom_inside;
      wait_right_inside <= fetch_right_inside;
      wait_parity <= fetch_parity;
      wait_byte <= fetch_byte;
      wait_fx <= fetch_fx;
      wait_fy <= fetch_fy;
      wait_first <= fetch_first;
      wait_row_end <= fetch_row_end;
      capture_phase <= wait_phase;
      capture_bottom_inside <= wait_bottom_inside;
      capture_right_inside <= wait_right_inside;
      capture_parity <= wait_parity;
      capture_byte <= wait_byte;
      capture_fx <= wait_fx;
      capture_fy <= wait_fy;
      capture_first <= wait_first;
      capture_row_end <= wait_row_end;
    end
  end

  // The capture registers follow the macro, which changes its read data at
  // the next read. Their data belongs to the capture stage only in the cycle
  // after that stage advanced, so it is kept in a holding register then and
  // taken from there while a stall lasts.
  logic fresh;

  always_ff @(posedge core_clk) begin
    fresh <= advance;
  end

  // Select two pixels beside each column pair of banks
  logic [15:0] column_pixels [PHASES];
  logic [15:0] held_pixels   [PHASES];
  logic [15:0] chosen_pixels [PHASES];

  for (genvar k = 0; k < PHASES; k++) begin : g_column
    logic [31:0] near_word;
    logic [7:0]  far_byte;
    logic [1:0]  right_byte;
    logic [7:0]  left;
    logic [7:0]  right;

    assign near_word = capture_parity ? capture[2*k+1] : capture[2*k];
    assign far_byte = capture_parity ? capture[2*k][7:0] : capture[2*k+1][7:0];
    assign right_byte = capture_byte + 2'd1;
    assign left = near_word[8*capture_byte +: 8];

    always_comb begin
      if (capture_byte != 2'd3) begin
        right = near_word[8*right_byte +: 8];
      end else if (capture_right_inside) begin
        right = far_byte;
      end else begin
        right = left;
      end
    end

    assign column_pixels[k] = {right, left};
    assign chosen_pixels[k] = fresh ? column_pixels[k] : held_pixels[k];

    always_ff @(posedge core_clk) begin
      if (fresh) begin
        held_pixels[k] <= column_pixels[k];
      end
    end
  end

  logic        select_valid;
  logic [15:0] select_pixels [PHASES];
  logic [1:0]  select_phase;
  logic        select_bottom_inside;
  logic [3:0]  select_fx;
  logic [3:0]  select_fy;
  logic        select_first;
  logic        select_row_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int k = 0; k < PHASES; k++) begin
        select_pixels[k] <= chosen_pixels[k];
      end
      select_phase <= capture_phase;
      select_bottom_inside <= capture_bottom_inside;
      select_fx <= capture_fx;
      select_fy <= capture_fy;
      select_first <= capture_first;
      select_row_end <= capture_row_end;
    end
  end

  // Horizontal filter
  logic [15:0] top_pair;
  logic [15:0] bottom_pair;
  logic [4:0]  weight_left;
  logic [4:0]  weight_right;

  assign top_pair = select_pixels[select_phase];
  assign bottom_pair = select_bottom_inside ? select_pixels[select_phase + 2'd1] : top_pair;
  assign weight_left = 5'd16 - 5'(select_fx);
  assign weight_right = 5'(select_fx);

  logic        horizontal_valid;
  logic [11:0] horizontal_top;
  logic [11:0] horizontal_bottom;
  logic [3:0]  horizontal_fy;
  logic        horizontal_first;
  logic        horizontal_row_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      horizontal_valid <= 1'b0;
    end else if (advance) begin
      horizontal_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      horizontal_top <= 12'(top_pair[7:0]) * 12'(weight_left) + 12'(top_pair[15:8]) * 12'(weight_right);
      horizontal_bottom <= 12'(bottom_pair[7:0]) * 12'(weight_left) + 12'(bottom_pair[15:8]) * 12'(weight_right);
      horizontal_fy <= select_fy;
      horizontal_first <= select_first;
      horizontal_row_end <= select_row_end;
    end
  end

  // Vertical filter, rounded half up
  logic [4:0]  weight_top;
  logic [4:0]  weight_bottom;
  logic [15:0] vertical_sum;

  assign weight_top = 5'd16 - 5'(horizontal_fy);
  assign weight_bottom = 5'(horizontal_fy);
  assign vertical_sum = 16'(horizontal_top) * 16'(weight_top) + 16'(horizontal_bottom) * 16'(weight_bottom) + 16'd128;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      filtered_valid <= 1'b0;
    end else if (advance) begin
      filtered_valid <= horizontal_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      filtered_data <= 8'(vertical_sum >> 8);
      filtered_first <= horizontal_first;
      filtered_last <= horizontal_row_end;
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The row lies inside the window
  a_row_window: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !position_valid || (10'(position_y >> 4) <= position_hi - position_lo));

  // Pop only what is there, read at most four banks
  a_pop_available: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    4'(anchor_fifo_pop) <= anchor_fifo_count);

  a_four_reads: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    $countones(read_enable) <= 4);

endmodule
