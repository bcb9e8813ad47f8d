// Pose interpolation and projection

module pose_projection #(
  parameter int NUMERATOR_ROW = 0
) (
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  logic [6:2]            stage_valid,

  input  logic [1:0][127:0]     pose_data,
  input  logic [4:0]            fraction,

  input  logic                  point_load,
  input  logic [15:0]           point_x,
  input  logic [15:0]           point_y,

  input  logic [15:0]           offset,

  output logic                  done,
  output logic [15:0]           quotient
);

  // Interpolation, differences of the numerator row and of h20, h21
  localparam int COEFS = 5;
  localparam int FIRST_COEF = 3 * NUMERATOR_ROW;

  // Queue the differences in the order of use: h20 and h21 for stage 3,
  // the numerator's first two for stage 4 and its third for stage 5. The
  // two multipliers read the head of the queue, which moves on by two in
  // stages 3 and 4, so that no select lies in front of them.
  localparam int USE_ORDER [COEFS] = '{6, 7, FIRST_COEF, FIRST_COEF + 1, FIRST_COEF + 2};

  logic [4:0]  difference_fraction;
  logic [15:0] difference_base  [COEFS];
  logic [16:0] difference_delta [COEFS];

  always_ff @(posedge core_clk) begin
    if (stage_valid[2]) begin
      difference_fraction <= fraction;
      for (int k = 0; k < COEFS; k++) begin
        difference_base[k] <= pose_data[0][16 * USE_ORDER[k] +: 16];
        difference_delta[k] <= 17'($signed(pose_data[1][16 * USE_ORDER[k] +: 16]))
                               - 17'($signed(pose_data[0][16 * USE_ORDER[k] +: 16]));
      end
    end else if (stage_valid[3] || stage_valid[4]) begin
      for (int k = 0; k < COEFS - 2; k++) begin
        difference_base[k] <= difference_base[k + 2];
        difference_delta[k] <= difference_delta[k + 2];
      end
    end
  end

  // Interpolation on two multipliers over three stages. Each coefficient
  // is read in the stage after its own, so two registers hold them all.
  logic signed [22:0] blend_step [2];
  logic signed [15:0] blend_coef [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      blend_step[m] = $signed(difference_delta[m]) * $signed({1'b0, difference_fraction});
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid[3] || stage_valid[4] || stage_valid[5]) begin
      blend_coef[0] <= $signed(difference_base[0]) + 16'(blend_step[0] >>> 5);
    end
    if (stage_valid[3] || stage_valid[4]) begin
      blend_coef[1] <= $signed(difference_base[1]) + 16'(blend_step[1] >>> 5);
    end
  end

  // Hold the point for the dot products
  logic signed [15:0] blend_x;
  logic signed [15:0] blend_y;

  always_ff @(posedge core_clk) begin
    if (point_load) begin
      blend_x <= $signed(point_x);
      blend_y <= $signed(point_y);
    end
  end

  // Dot products on two multipliers: the denominator's two products in
  // stage 5, the numerator's two in stage 6
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;

  always_ff @(posedge core_clk) begin
    if (stage_valid[4] || stage_valid[5]) begin
      product_x <= blend_coef[0] * blend_x;
      product_y <= blend_coef[1] * blend_y;
    end
  end

  // Denominator sum with 27 fraction bits, in stage 6
  logic signed [32:0] sum_denominator;

  always_ff @(posedge core_clk) begin
    if (stage_valid[5]) begin
      sum_denominator <= 33'(product_x) + 33'(product_y) + 33'sd134217728;
    end
  end

  // Numerator sum, saturated to 20 bits, into the divider in stage 7
  logic signed [32:0] sum_numerator;
  logic signed [21:0] numerator_scaled;
  logic signed [19:0] numerator_short;

  assign sum_numerator = 33'(product_x) + 33'(product_y) + (33'(blend_coef[0]) <<< 13);
  assign numerator_scaled = 22'(sum_numerator >>> 11);

  always_comb begin
    if (numerator_scaled > 22'sd524287) begin
      numerator_short = 20'sh7ffff;
    end else if (numerator_scaled < -22'sd524288) begin
      numerator_short = 20'sh80000;
    end else begin
      numerator_short = numerator_scaled[19:0];
    end
  end

  // Reciprocal and product on one multiplier, stages 7 to 11
  reciprocal u_reciprocal (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .start       (stage_valid[6]),
    .denominator (sum_denominator),
    .numerator   (numerator_short),
    .offset      (offset),
    .done        (done),
    .quotient    (quotient)
  );

endmodule
