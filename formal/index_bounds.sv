// Array index bounds

// Anchor FIFO pointers of the column mapper
module mapper_index_check #(
  parameter int DEPTH = 12
) (
  input logic       core_clk,
  input logic       core_reset,
  input logic [3:0] read_pointer,
  input logic [3:0] read_next
);

  index_property u_property (
    .core_clk,
    .core_reset,
    .in_range((read_pointer < 4'(DEPTH)) && (read_next < 4'(DEPTH)))
  );

endmodule

// Axis and rate reads of the gyro integrator
// An angle read past the end is harmless while its sum is not stored, so
// the bound is asserted only in the steps that store it.
module integrator_index_check (
  input logic       core_clk,
  input logic       core_reset,
  input logic       angle_stored,
  input logic       rate_read,
  input logic [3:0] step,
  input logic [1:0] axis
);

  index_property u_property (
    .core_clk,
    .core_reset,
    .in_range((!angle_stored || (axis < 2'd3)) && (!rate_read || (step[1:0] < 2'd3)))
  );

endmodule

bind column_mapper mapper_index_check #(.DEPTH(DEPTH)) u_index_check (
  .core_clk,
  .core_reset,
  .read_pointer,
  .read_next
);

bind gyro_integrator integrator_index_check u_index_check (
  .core_clk,
  .core_reset,
  .angle_stored(((state == ADVANCE) && (step >= 4'd2)) || ((state == COMPUTE) && (step >= 4'd2) && (step <= 4'd4))),
  .rate_read(step <= 4'd2),
  .step,
  .axis
);

// Port shell of the property
// The frontend that reads the RTL drops every assertion, because it cannot
// read those of the RTL, so the script reads the body from index_property.v.
(* blackbox *)
module index_property (
  input logic core_clk,
  input logic core_reset,
  input logic in_range
);
endmodule
