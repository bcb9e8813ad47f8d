// Scan shift through every chain

module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 10;
  localparam int CheckBits = 100;
  localparam int MaxLength = 4096;
  localparam real Period = 40.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        gyro_clk = 1'b0;
  logic        gyro_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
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

  logic [31:0] lengths [Chains];
  logic [MaxLength + CheckBits - 1:0] pattern [Chains];
  int checked [Chains];
  int wrong [Chains];
  int errors = 0;
  int longest = 0;

  // Shift clock on both chain clocks, in phase
  always #(Period / 2.0) begin
    core_clk = ~core_clk;
    gyro_clk = ~gyro_clk;
  end

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    string lengths_file;
    logic [31:0] state;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("ERROR: no +lengths=FILE given");
      $error("scan shift cannot run");
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++)
      lengths[chain] = 'x;
    $readmemh(lengths_file, lengths);

    // Draw a random pattern for each chain
    for (int chain = 0; chain < Chains; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MaxLength) begin
        $display("ERROR: chain %0d has no usable length in %s", chain, lengths_file);
        $error("scan shift cannot run");
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      state = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
      for (int bit_index = 0; bit_index < MaxLength + CheckBits; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[7];
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      $display("chain %0d: %0d flip-flops", chain, lengths[chain]);
    end

    // Shift on the falling edge, and compare scan_out after each rising edge
    // Bit k enters before rising edge k + 1, so it must show on scan_out
    // after rising edge k + length, not one edge sooner or later.
    for (int chain = 0; chain < Chains; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= longest + CheckBits; edges++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int bit_index;
        bit_index = edges - int'(lengths[chain]);
        if (bit_index >= 0 && bit_index < CheckBits) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("ERROR %0t: chain %0d bit %0d after %0d edges: expected %b, got %b",
                       $realtime, chain, bit_index, edges, pattern[chain][bit_index],
                       scan_out[chain]);
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 250 == 0)
        $display("%0t: %0d of %0d shift cycles", $realtime, edges, longest + CheckBits);
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], wrong[chain]);
      if (checked[chain] != CheckBits || wrong[chain] != 0)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d chains failed the shift", errors);
    end
    $finish;
  end

endmodule
