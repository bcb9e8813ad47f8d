// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic sampled;

  // Sample the raw reset on the clock, no asynchronous path
  always_ff @(posedge clk) begin
    sampled <= !rst_n;
    reset <= sampled;
  end

endmodule
