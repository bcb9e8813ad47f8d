// Two-port 1024x32 SRAM

module sram_2p_1024x32 (
  input  logic        write_clk,
  input  logic        write_select,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        mbist_en,
  input  logic        mbist_b_men,
  input  logic        mbist_b_ren,
  input  logic [9:0]  mbist_b_addr
);

  // Port A writes only, port B reads only. The BIST clocks share the
  // functional clock nets, so the macro's internal clock mux never
  // switches between two different clocks. Port A's functional and BIST
  // inputs take the same nets, which carry memory test's values while
  // mbist_en is high, so the macro writes alike whichever set it selects.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_select),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        (write_mask),
    .A_BIST_CLK  (write_clk),
    .A_BIST_EN   (mbist_en),
    .A_BIST_MEN  (write_select),
    .A_BIST_WEN  (write_enable),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (write_address),
    .A_BIST_DIN  (write_data),
    .A_BIST_BM   (write_mask),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (read_clk),
    .B_BIST_EN   (mbist_en),
    .B_BIST_MEN  (mbist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (mbist_b_ren),
    .B_BIST_ADDR (mbist_b_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
