// Beat against fallback in the integrator

// Signals of the integrator's choice in CHECK
bind gyro_integrator beat_order_property u_beat_order (
  .core_clk,
  .core_reset,
  .waiting((state == CHECK) && !restart && group_allowed && !beat_covers && !old_base),
  .beat_valid,
  .beat_ready,
  .beat_hold,
  .pose_fallback,
  .advancing(state == ADVANCE),
  .computing(state == COMPUTE)
);

// Port shell of the property
// The frontend that reads the RTL drops every assertion, so the script reads
// the body from beat_order_property.v.
(* blackbox *)
module beat_order_property (
  input logic core_clk,
  input logic core_reset,
  input logic waiting,
  input logic beat_valid,
  input logic beat_ready,
  input logic beat_hold,
  input logic pose_fallback,
  input logic advancing,
  input logic computing
);
endmodule
