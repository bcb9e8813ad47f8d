// Line buffers

module line_buffer (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 write_enable,
  input  logic [2:0]           write_bank,
  input  logic [9:0]           write_address,
  input  logic [31:0]          write_data,

  input  logic                 stall,
  input  logic [7:0]           read_enable,
  input  logic [7:0][9:0]      read_address,
  output logic [7:0][31:0]     read_data,

  input  logic                 mbist_en,
  input  logic                 mbist_a_men,
  input  logic                 mbist_a_wen,
  input  logic [9:0]           mbist_a_addr,
  input  logic [31:0]          mbist_a_din,
  input  logic [31:0]          mbist_a_bm,
  input  logic                 mbist_b_men,
  input  logic                 mbist_b_ren,
  input  logic [9:0]           mbist_b_addr,
  input  logic [2:0]           mbist_sel,
  output logic [31:0]          mbist_dout
);

  logic [31:0] mbist_capture;

  // Share port A's pins between the write path and memory test
  // One bus of data, address and mask reaches the eight macros. Functional
  // mode's mbist_en of 0 takes the test ports off every functional path.
  logic [9:0]  port_a_address;
  logic [31:0] port_a_data;
  logic [31:0] port_a_mask;

  assign port_a_address = mbist_en ? mbist_a_addr : write_address;
  assign port_a_data    = mbist_en ? mbist_a_din : write_data;
  assign port_a_mask    = mbist_en ? mbist_a_bm : '1;

  // Hold port B's test inputs and the test select low outside memory test
  // The macros ignore their port B BIST inputs while B_BIST_EN is low, so
  // this changes nothing in operation.
  logic       bist_b_men;
  logic       bist_b_ren;
  logic [9:0] bist_b_addr;
  logic [2:0] bist_sel;

  assign bist_b_men  = mbist_b_men && mbist_en;
  assign bist_b_ren  = mbist_b_ren && mbist_en;
  assign bist_b_addr = mbist_b_addr & {10{mbist_en}};
  assign bist_sel    = mbist_sel & {3{mbist_en}};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        write_hit;
    logic        write_clk;
    logic [31:0] macro_dout;
    logic [31:0] capture;

    assign write_hit = write_enable && (write_bank == 3'(b));

    // Gate port A on writes, and keep it running in memory test and reset
    clock_gate u_write_gate (
      .clk         (core_clk),
      .enable      (write_hit || mbist_en || core_reset),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    sram_2p_1024x32 u_sram (
      .write_clk     (write_clk),
      .write_select  (mbist_en ? mbist_a_men : write_hit),
      .write_enable  (mbist_en ? mbist_a_wen : write_hit),
      .write_address (port_a_address),
      .write_data    (port_a_data),
      .write_mask    (port_a_mask),
      .read_clk      (core_clk),
      .read_enable   (read_enable[b] && !stall),
      .read_address  (read_address[b]),
      .read_data     (macro_dout),
      .mbist_en      (mbist_en),
      .mbist_b_men   (bist_b_men),
      .mbist_b_ren   (bist_b_ren),
      .mbist_b_addr  (bist_b_addr)
    );

    // Capture the read data at the macro's pins. Nothing else may load
    // macro_dout and no enable may sit in front of this register, because
    // the read path leaves about 1.5 ns after the macro's access time.
    always_ff @(posedge core_clk) begin
      capture <= macro_dout;
    end

    assign read_data[b] = capture;
  end

  // Register the selected bank for memory test
  always_ff @(posedge core_clk) begin
    mbist_capture <= read_data[bist_sel];
  end

  assign mbist_dout = mbist_capture & {32{mbist_en}};

  // Change memory test mode only inside a core reset
  a_mbist_en_in_reset: assert property (@(posedge core_clk)
    ((core_reset === 1'b0) || ($past(core_reset) === 1'b0)) -> (mbist_en === $past(mbist_en)));

endmodule
