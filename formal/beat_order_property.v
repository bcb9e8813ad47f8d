// Beat against fallback property

module beat_order_property (
  input core_clk,
  input core_reset,
  input waiting,
  input beat_valid,
  input beat_ready,
  input beat_hold,
  input pose_fallback,
  input advancing,
  input computing
);

  reg first = 1'b1;
  reg reset_done = 1'b0;
  reg expect_advance = 1'b0;
  reg expect_compute = 1'b0;

  // Note the choice due in the next cycle
  always @(posedge core_clk) begin
    first <= 1'b0;
    if (core_reset) begin
      reset_done <= 1'b1;
    end
    expect_advance <= reset_done && !core_reset && waiting && beat_valid && !beat_hold;
    expect_compute <= reset_done && !core_reset && waiting && pose_fallback && (!beat_valid || beat_hold);
  end

  // Start in reset, hold the beat only with the flag, as the frame control does
  always @* begin
    if (first) begin
      assume (core_reset);
    end
    assume (!beat_hold || pose_fallback);
  end

  // Check the choice, and reach both meetings of a beat and the flag
  always @* begin
    if (reset_done && !core_reset) begin
      if (waiting && beat_valid && !beat_hold) begin
        assert (beat_ready);
      end
      if (beat_hold) begin
        assert (!beat_ready);
      end
      if (expect_advance) begin
        assert (advancing);
      end
      if (expect_compute) begin
        assert (computing);
      end
      cover (waiting && beat_valid && pose_fallback && !beat_hold);
      cover (waiting && beat_valid && pose_fallback && beat_hold);
    end
  end

endmodule
