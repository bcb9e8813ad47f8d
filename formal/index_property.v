// Index property

module index_property (
  input core_clk,
  input core_reset,
  input in_range
);

  reg first = 1'b1;
  reg reset_done = 1'b0;

  always @(posedge core_clk) begin
    first <= 1'b0;
    if (core_reset) begin
      reset_done <= 1'b1;
    end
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
