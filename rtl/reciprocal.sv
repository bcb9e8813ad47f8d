// Division by table reciprocal and one Newton step

module reciprocal (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               start,
  input  logic [32:0]        denominator,
  input  logic signed [19:0] numerator,
  input  logic signed [15:0] offset,
  output logic               done,
  output logic [15:0]        quotient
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
  logic [16:0]        clamped;

  assign scaled = 22'($signed(denominator) >>> 11);

  always_comb begin
    if (scaled < 22'sd32768) begin
      clamped = 17'd32768;
    end else if (scaled > 22'sd131071) begin
      clamped = 17'd131071;
    end else begin
      clamped = scaled[16:0];
    end
  end

  // Table stage. Its registers hold for the three multiplier stages,
  // because operations start at least three cycles apart. Each factor of
  // the multiplier is a register of its own, so that no select lies in
  // front of it. The second takes the seed here and the numerator for the
  // product.
  logic               table_valid;
  logic               error_valid;
  logic               inverse_valid;
  logic               product_valid;
  logic [16:0]        loop_factor;
  logic signed [19:0] table_factor;
  logic signed [19:0] table_numerator;
  logic signed [15:0] table_offset;

  always_ff @(posedge core_clk) begin
    if (start) begin
      table_factor <= 20'(seed_table[clamped[16:10]]);
      table_numerator <= numerator;
      table_offset <= offset;
    end else if (error_valid) begin
      table_factor <= table_numerator;
    end
  end

  // Stage flags of the shared multiplier
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_valid <= 1'b0;
      error_valid <= 1'b0;
      inverse_valid <= 1'b0;
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      table_valid <= start;
      error_valid <= table_valid;
      inverse_valid <= error_valid;
      product_valid <= inverse_valid;
      done <= product_valid;
    end
  end

  // Shared multiplier with an added term, one use a cycle:
  //   error:   -(operand + 1) x seed + seed - 1, which is ~(operand x seed)
  //   inverse: ~E x seed + seed, which is seed x (2^17 - E)
  //   product: R x numerator + 2^18 + (offset << 19), rounded below
  // The first factor takes the inverted operand at the start and bits 32:16
  // of the sum after the first two uses, which are ~E and R. E lies between
  // 2^15 and 2^17 for every clamped operand.
  logic signed [39:0] addend;
  logic signed [39:0] sum;
  logic [20:0]        result;

  always_comb begin
    if (inverse_valid) begin
      addend = (40'(table_offset) <<< 19) + 40'sd262144;
    end else begin
      addend = 40'(table_factor) - 40'(table_valid);
    end
  end

  assign sum = $signed({table_valid, loop_factor}) * table_factor + addend;

  always_ff @(posedge core_clk) begin
    if (start) begin
      loop_factor <= ~clamped;
    end else if (table_valid || error_valid) begin
      loop_factor <= sum[32:16];
    end
  end

  // Keep the product's upper bits. Only the scale stage reads them, in the
  // cycle after the product use.
  always_ff @(posedge core_clk) begin
    result <= sum[39:19];
  end

  // Scale and saturate
  logic signed [20:0] scaled_result;

  assign scaled_result = $signed(result);

  always_ff @(posedge core_clk) begin
    if (product_valid) begin
      if (scaled_result > 21'sd32767) begin
        quotient <= 16'h7fff;
      end else if (scaled_result < -21'sd32768) begin
        quotient <= 16'h8000;
      end else begin
        quotient <= scaled_result[15:0];
      end
    end
  end

  // Reset seen, so that checks start after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // One multiplier use a cycle
  a_one_use: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    !start || !(table_valid || error_valid));

endmodule
