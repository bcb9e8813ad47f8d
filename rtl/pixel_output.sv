// Pixel output stage

module pixel_output (
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  logic                  filtered_valid,
  input  logic [7:0]            filtered_data,
  input  logic                  filtered_first,
  input  logic                  filtered_last,

  output logic                  stall,

  output logic [7:0]            pixel_out_tdata,
  output logic                  pixel_out_tvalid,
  input  logic                  pixel_out_tready,
  output logic                  pixel_out_tuser,
  output logic                  pixel_out_tlast
);

  localparam int DEPTH = 8;
  localparam int STALL_FILL = 4;

  // Skid FIFO, written while the pipeline advances
  logic [7:0] fifo_data  [DEPTH];
  logic       fifo_first [DEPTH];
  logic       fifo_last  [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fill;
  logic       push;
  logic       pop;

  assign push = filtered_valid && !stall;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (write_pointer == 3'(e))) begin
        fifo_data[e] <= filtered_data;
        fifo_first[e] <= filtered_first;
        fifo_last[e] <= filtered_last;
      end
    end
  end

  // Load the port registers when they are empty or taken. The sink's
  // ready reaches only these registers and the FIFO's read side.
  logic load;

  assign load = !pixel_out_tvalid || pixel_out_tready;
  assign pop = load && (fill != 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pixel_out_tvalid <= 1'b0;
      pixel_out_tdata <= '0;
      pixel_out_tuser <= 1'b0;
      pixel_out_tlast <= 1'b0;
    end else if (load) begin
      pixel_out_tvalid <= fill != 4'd0;
      if (fill != 4'd0) begin
        pixel_out_tdata <= fifo_data[read_pointer];
        pixel_out_tuser <= fifo_first[read_pointer];
        pixel_out_tlast <= fifo_last[read_pointer];
      end
    end
  end

  // Stall from the fill after this cycle's write. The read is left out, so
  // the sink's ready stays off this path and the stall comes at most one
  // entry early.
  logic [3:0] fill_written;

  assign fill_written = fill + 4'(push);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stall <= 1'b0;
    end else begin
      stall <= fill_written >= 4'(STALL_FILL);
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    fill <= 4'(STALL_FILL));

  a_push_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !push || (fill < 4'(DEPTH)));

  // Hold a beat that was offered and not taken
  logic       check_waiting;
  logic [9:0] check_beat;

  always_ff @(posedge core_clk) begin
    check_waiting <= !core_reset && pixel_out_tvalid && !pixel_out_tready;
    check_beat <= {pixel_out_tuser, pixel_out_tlast, pixel_out_tdata};
  end

  a_hold_beat: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !check_waiting || (pixel_out_tvalid && (check_beat == {pixel_out_tuser, pixel_out_tlast, pixel_out_tdata})));

endmodule
