// Clock gate with one copy behind a buffer and an inverter pair
module top (clk, enable, test, d, q);
  input clk;
  input enable;
  input test;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire enable_buffered;
  wire enable_low;
  wire enable_high;
  wire u_gate_copy1_clk;
 sg13g2_buf_2 enable_buffer (.A(enable),
    .X(enable_buffered));
 sg13g2_inv_1 enable_first (.A(enable_buffered),
    .Y(enable_low));
 sg13g2_inv_1 enable_second (.A(enable_low),
    .Y(enable_high));
 sg13g2_slgcp_1 u_gate (.GATE(enable),
    .SCE(test),
    .CLK(clk),
    .GCLK(gclk));
 sg13g2_slgcp_1 u_gate_copy1 (.GATE(enable_high),
    .SCE(test),
    .CLK(clk),
    .GCLK(u_gate_copy1_clk));
 sg13g2_dfrbpq_1 first (.D(d[0]),
    .CLK(gclk),
    .RESET_B(1'b1),
    .Q(q[0]));
 sg13g2_dfrbpq_1 second (.D(d[1]),
    .CLK(u_gate_copy1_clk),
    .RESET_B(1'b1),
    .Q(q[1]));
endmodule
