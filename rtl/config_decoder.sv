// Configuration packet decoder

module config_decoder (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  config_valid,
  input  logic [7:0]            config_data,
  input  logic                  config_last,

  input  logic                  frame_start,
  input  logic                  frame_tag,

  output logic [10:0]           next_width,
  output logic [9:0]            next_height,

  output logic [1:0][10:0]      ctx_width,
  output logic [1:0][9:0]       ctx_height,
  output logic [1:0][15:0]      ctx_cx,
  output logic [1:0][15:0]      ctx_cy,
  output logic [1:0][15:0]      ctx_focal,
  output logic [1:0][15:0]      ctx_inv_focal,
  output logic [1:0][15:0]      ctx_row_time,
  output logic [1:0][31:0]      ctx_frame_start
);

  localparam int PACKET_BYTES = 22;

  localparam logic [10:0] RESET_WIDTH = 11'd1024;
  localparam logic [9:0]  RESET_HEIGHT = 10'd768;
  localparam logic [15:0] RESET_CX = 16'h2000;
  localparam logic [15:0] RESET_CY = 16'h1800;
  localparam logic [15:0] RESET_FOCAL = 16'h1000;
  localparam logic [15:0] RESET_INV_FOCAL = 16'h4000;

  logic [4:0]   byte_count;
  logic         discarding;
  logic [167:0] shadow;

  logic [15:0]  packet_width;
  logic [15:0]  packet_height;
  logic         size_valid;
  logic         packet_done;
  logic         packet_commit;

  logic [10:0]  pending_width;
  logic [9:0]   pending_height;
  logic [15:0]  pending_cx;
  logic [15:0]  pending_cy;
  logic [15:0]  pending_focal;
  logic [15:0]  pending_inv_focal;
  logic [15:0]  pending_row_time;
  logic [31:0]  pending_frame_start;
  logic [31:0]  pending_frame_period;
  logic         packet_new;
  logic [31:0]  start_time;

  // Check the size fields of a complete packet
  assign packet_width = shadow[15:0];
  assign packet_height = shadow[31:16];
  assign size_valid = (packet_width[3:0] == 4'd0)
                   && (packet_width >= 16'd128)
                   && (packet_width <= 16'd1024)
                   && (packet_height >= 16'd32)
                   && (packet_height <= 16'd768);
  assign packet_done = config_valid && !discarding && (byte_count == 5'(PACKET_BYTES - 1));
  assign packet_commit = packet_done && config_last && size_valid;

  // Track the packet length
  always_ff @(posedge core_clk) begin
    if (core_reset || frame_start) begin
      byte_count <= '0;
      discarding <= 1'b0;
    end else if (config_valid) begin
      if (discarding) begin
        discarding <= !config_last;
      end else if (packet_done) begin
        byte_count <= '0;
        discarding <= !config_last;
      end else if (config_last) begin
        byte_count <= '0;
      end else begin
        byte_count <= byte_count + 5'd1;
      end
    end
  end

  // Shift in the first 21 bytes, least significant first
  logic shadow_shift;
  logic shadow_clk;

  assign shadow_shift = config_valid && !discarding && !packet_done;

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {config_data, shadow[167:8]};
  end

  // Hold the last complete packet
  // The gate opens only in reset, for a packet and at the start of frame,
  // so the last branch below is the start of frame.
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (core_reset || packet_commit || frame_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_reset) begin
      pending_width <= RESET_WIDTH;
      pending_height <= RESET_HEIGHT;
      pending_cx <= RESET_CX;
      pending_cy <= RESET_CY;
      pending_focal <= RESET_FOCAL;
      pending_inv_focal <= RESET_INV_FOCAL;
      pending_row_time <= '0;
      pending_frame_start <= '0;
      pending_frame_period <= '0;
    end else if (packet_commit) begin
      pending_width <= packet_width[10:0];
      pending_height <= packet_height[9:0];
      pending_cx <= shadow[47:32];
      pending_cy <= shadow[63:48];
      pending_focal <= shadow[79:64];
      pending_inv_focal <= shadow[95:80];
      pending_row_time <= shadow[111:96];
      pending_frame_start <= shadow[143:112];
      pending_frame_period <= {config_data, shadow[167:144]};
    end else begin
      pending_frame_start <= start_time;
    end
  end

  // Advance the start time by one period for a frame without a new packet
  always_ff @(posedge core_clk) begin
    if (core_reset || frame_start) begin
      packet_new <= 1'b0;
    end else if (packet_commit) begin
      packet_new <= 1'b1;
    end
  end

  assign start_time = packet_new ? pending_frame_start : pending_frame_start + pending_frame_period;

  assign next_width = pending_width;
  assign next_height = pending_height;

  // Load the new frame's bank at the start of frame
  for (genvar tag = 0; tag < 2; tag++) begin : g_bank
    logic bank_load;
    logic bank_clk;

    assign bank_load = frame_start && (frame_tag == 1'(tag));

    clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (core_reset || bank_load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (core_reset) begin
        ctx_width[tag] <= RESET_WIDTH;
        ctx_height[tag] <= RESET_HEIGHT;
        ctx_cx[tag] <= RESET_CX;
        ctx_cy[tag] <= RESET_CY;
        ctx_focal[tag] <= RESET_FOCAL;
        ctx_inv_focal[tag] <= RESET_INV_FOCAL;
        ctx_row_time[tag] <= '0;
        ctx_frame_start[tag] <= '0;
      end else begin
        ctx_width[tag] <= pending_width;
        ctx_height[tag] <= pending_height;
        ctx_cx[tag] <= pending_cx;
        ctx_cy[tag] <= pending_cy;
        ctx_focal[tag] <= pending_focal;
        ctx_inv_focal[tag] <= pending_inv_focal;
        ctx_row_time[tag] <= pending_row_time;
        ctx_frame_start[tag] <= start_time;
      end
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Configuration and pixel beats come one at a time
  a_no_commit_at_start: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !(packet_commit && frame_start));

endmodule
