// Reciprocal by table and one Newton step

module reciprocal (
  input  logic        core_clk,
  input  logic [32:0] denominator,
  output logic [16:0] result
);

  // Seed table, 2^23 / (2i + 1) rounded, for i from 32 to 127. The clamp
  // never selects an index below 32; those entries repeat the first seed so
  // that the table has a value for every index.
  logic [16:0] seed_table [128];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    localparam int INDEX = (i < 32) ? 32 : i;
    assign seed_table[i] = 17'((2 ** 24 + 2 * INDEX + 1) / (4 * INDEX + 2));
  end

  // Scale to 16 fraction bits and clamp to 0.5 .. 2
  logic signed [21:0] scaled;
  logic        below;
  logic        above;
  logic [16:0] clamped;

  assign scaled = 22'($signed(denominator) >>> 11);
  assign below = scaled < 22'sd32768;
  assign above = scaled > 22'sd131071;

  always_comb begin
    if (below) begin
      clamped = 17'd32768;
    end else if (above) begin
      clamped = 17'd131071;
    end else begin
      clamped = scaled[16:0];
    end
  end

  // Table stage
  logic [16:0] table_operand;
  logic [16:0] table_seed;

  always_ff @(posedge core_clk) begin
    table_operand <= clamped;
    table_seed <= seed_table[clamped[16:10]];
  end

  // Newton step, error term
  logic [33:0] error_product;
  logic [16:0] error_term;
  logic [16:0] error_seed;

  assign error_product = table_operand * table_seed;

  always_ff @(posedge core_clk) begin
    error_term <= 17'(error_product >> 16);
    error_seed <= table_seed;
  end

  // Newton step, correction product. The seed times (2^17 - E) is taken as
  // the seed times ~E plus the seed, so no subtraction comes before the
  // multiplier. E lies between 2^15 and 2^17 for every clamped operand.
  logic [16:0] error_complement;
  logic [33:0] correction_product;
  logic [33:0] correction;
  logic [16:0] correction_seed;

  assign error_complement = ~error_term;
  assign correction_product = error_seed * error_complement;

  always_ff @(posedge core_clk) begin
    correction <= correction_product;
    correction_seed <= error_seed;
  end

  // Newton step, sum and scale
  logic [34:0] corrected;

  assign corrected = {1'b0, correction} + {18'd0, correction_seed};

  always_ff @(posedge core_clk) begin
    result <= 17'(corrected >> 16);
  end

endmodule
