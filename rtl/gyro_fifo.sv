// Gyro beat FIFO between gyro_clk and core_clk

module gyro_fifo (
  input  logic        gyro_clk,
  input  logic        gyro_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [63:0] gyro_in_tdata,
  input  logic        gyro_in_tvalid,
  output logic        gyro_in_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        gyro_reset_core
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] storage;

  logic       core_reset_gyro;
  logic [1:0] gyro_reset_age;
  logic       write_flush;
  logic       write_clear;
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] write_gray_next;
  logic [2:0] read_gray_gyro;
  logic       push;
  logic       full_next;
  logic       room;

  logic       read_flush;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_core;
  logic       pop;

  // Cross each domain's reset into the other
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (gyro_clk),
    .clear (1'b0),
    .d     (core_reset),
    .q     (core_reset_gyro)
  );

  sync_2ff #(.WIDTH(1)) u_gyro_reset_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (gyro_reset),
    .q     (gyro_reset_core)
  );

  // Write side
  assign write_flush = gyro_reset || core_reset_gyro;

  // Clear the write pointer two cycles into a gyro reset, so the core side
  // already holds its copy at zero when the Gray code jumps.
  always_ff @(posedge gyro_clk) begin
    gyro_reset_age <= {gyro_reset_age[0], gyro_reset} & {2{gyro_reset}};
  end

  assign write_clear = gyro_reset_age[1] || core_reset_gyro;

  assign push = gyro_in_tvalid && gyro_in_tready;
  assign write_binary_next = write_binary + {2'b00, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_gyro[2:1], read_gray_gyro[0]};

  always_ff @(posedge gyro_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // Drop tready in the first cycle of a flush, not one cycle later
  always_ff @(posedge gyro_clk) begin
    if (write_flush) begin
      room <= 1'b0;
    end else begin
      room <= !full_next;
    end
  end

  assign gyro_in_tready = room && !write_flush;

  // Clock each word only when it is written
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (gyro_clk),
      .enable      (push && (write_binary[1:0] == 2'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[w] <= gyro_in_tdata;
    end
  end

  sync_2ff #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (gyro_clk),
    .clear (write_flush),
    .d     (read_gray),
    .q     (read_gray_gyro)
  );

  // Read side
  assign read_flush = core_reset || gyro_reset_core;

  sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (core_clk),
    .clear (read_flush),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign beat_valid = !read_flush && (read_gray != write_gray_core);
  assign beat_data = storage[read_binary[1:0]];
  assign pop = beat_valid && beat_ready;
  assign read_binary_next = read_binary + {2'b00, pop};

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Push nothing during a flush
  a_no_push_in_flush: assert property (@(posedge gyro_clk) disable iff (gyro_reset !== 1'b0)
    write_flush -> !push);

endmodule
