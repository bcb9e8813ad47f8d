// Unknown control outputs after reset

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Width = 128;
  localparam int Height = 32;
  localparam int Pixels = Width * Height;
  localparam int ResetCycles = 12;
  localparam int CycleLimit = 40000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        gyro_clk = 1'b0;
  logic        gyro_rst_n = 1'b0;
  logic [7:0]  pixel_in_tdata = '0;
  logic        pixel_in_tvalid = 1'b0;
  logic        pixel_in_tready;
  logic [1:0]  pixel_in_tuser = '0;
  logic        pixel_in_tlast = 1'b0;
  logic [7:0]  pixel_out_tdata;
  logic        pixel_out_tvalid;
  logic        pixel_out_tready = 1'b0;
  logic        pixel_out_tuser;
  logic        pixel_out_tlast;
  logic [63:0] gyro_in_tdata = '0;
  logic        gyro_in_tvalid = 1'b0;
  logic        gyro_in_tready;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_a_men = 1'b0;
  logic        mbist_a_wen = 1'b0;
  logic [9:0]  mbist_a_addr = '0;
  logic [31:0] mbist_a_din = '0;
  logic [31:0] mbist_a_bm = '0;
  logic        mbist_b_men = 1'b0;
  logic        mbist_b_ren = 1'b0;
  logic [9:0]  mbist_b_addr = '0;
  logic [2:0]  mbist_sel = '0;
  logic [31:0] mbist_dout;

  rsc_top dut (.*);

  // Input beats: one configuration packet, then one frame
  localparam int PacketBeats = 22;
  logic [7:0] packet [PacketBeats] = '{
    8'(Width), 8'(Width >> 8), 8'(Height), 8'(Height >> 8),
    8'h00, 8'h04, 8'h00, 8'h01,    // cx 64.0, cy 16.0
    8'h00, 8'h10, 8'h00, 8'h40,    // focal and inverse focal 1.0
    8'd40, 8'd0,                   // row_time
    8'd100, 8'd0, 8'd0, 8'd0,      // frame_start
    8'd0, 8'd0, 8'd0, 8'd0};       // frame_period

  int cycle = 0;
  int core_reset_cycles = 0;
  int gyro_reset_cycles = 0;
  bit core_reset_done = 1'b0;
  bit gyro_reset_done = 1'b0;
  int input_index = 0;
  int outputs = 0;
  int unknown_count = 0;
  int errors = 0;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #10.0 gyro_clk = ~gyro_clk;
  end

  // Release both resets away from the clock edges
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(ResetCycles * 10.0 + 2.0);
    core_rst_n = 1'b1;
    gyro_rst_n = 1'b1;
    $display("%0t: resets released", $realtime);
  end

  // Drive the pixel input on the falling edge
  always @(negedge core_clk) begin
    pixel_in_tvalid = core_rst_n && input_index < PacketBeats + Pixels;
    if (input_index < PacketBeats) begin
      pixel_in_tdata = packet[input_index];
      pixel_in_tuser = 2'b10;
      pixel_in_tlast = input_index == PacketBeats - 1;
    end else begin
      pixel_in_tdata = 8'(input_index * 7);
      pixel_in_tuser = {1'b0, input_index == PacketBeats};
      pixel_in_tlast = (input_index - PacketBeats) % Width == Width - 1;
    end
    pixel_out_tready = cycle % 7 != 3;
  end

  // Drive small constant rates on the gyro input
  always @(negedge gyro_clk) begin
    gyro_in_tvalid = gyro_rst_n;
    gyro_in_tdata = {16'd64, 16'sd900, -16'sd700, 16'sd500};
  end

  // Check the core-domain control outputs once the reset has acted
  always @(posedge core_clk) begin
    cycle++;
    if (pixel_in_tvalid && pixel_in_tready === 1'b1)
      input_index++;
    core_reset_cycles = core_rst_n ? core_reset_cycles : core_reset_cycles + 1;
    if (core_reset_cycles >= 4)
      core_reset_done = 1'b1;
    if (core_reset_done) begin
      if ($isunknown({pixel_in_tready, pixel_out_tvalid, pixel_out_tuser, pixel_out_tlast,
                      scan_out, mbist_dout})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("ERROR %0t: unknown control output: pixel_in_tready %b pixel_out_tvalid %b tuser %b tlast %b scan_out %b mbist_dout %h",
                   $realtime, pixel_in_tready, pixel_out_tvalid, pixel_out_tuser, pixel_out_tlast,
                   scan_out, mbist_dout);
      end
      if (pixel_out_tvalid === 1'b1 && pixel_out_tready)
        outputs++;
    end
  end

  // Check the gyro-domain control output
  always @(posedge gyro_clk) begin
    gyro_reset_cycles = gyro_rst_n ? gyro_reset_cycles : gyro_reset_cycles + 1;
    if (gyro_reset_cycles >= 4)
      gyro_reset_done = 1'b1;
    if (gyro_reset_done && $isunknown(gyro_in_tready)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("ERROR %0t: gyro_in_tready is unknown", $realtime);
    end
  end

  // Run one frame through, then report
  initial begin
    wait (outputs == Pixels || cycle == CycleLimit);
    repeat (20) @(posedge core_clk);
    $display("%0d input beats, %0d output beats in %0d cycles, %0d cycles with an unknown control output",
             input_index, outputs, cycle, unknown_count);
    if (outputs != Pixels) begin
      $display("ERROR: %0d of %0d output beats arrived", outputs, Pixels);
      errors++;
    end
    if (unknown_count != 0)
      errors++;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
