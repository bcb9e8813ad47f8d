// Index property

module index_property (
  input core_clk,
  input core_reset,
  input reset_done,
  input in_range
);

  reg first = 1'b1;

  always @(posedge core_clk) begin
    first <= 1'b0;
  end

  // Start in reset, then check the bound
  always @* begin
    if (first) begin
      assume (core_reset);
    end
    if (reset_done && !core_reset) begin
      assert (in_range);
    end
  end

endmodule
