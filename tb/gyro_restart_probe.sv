// Gyro restart probe

module gyro_restart_probe (
  input logic       core_clk,
  input logic       core_reset,
  input logic       gyro_reset,
  input logic       restart,
  input logic [8:0] group
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RestartLimit = 64;

  logic [31:0] restart_word [1];
  int  expected_group = -1;
  int  resets = 0;
  int  restarts = 0;
  int  reset_age = 0;
  int  cycle = 0;
  bit  armed = 1'b0;
  bit  reset_before = 1'b0;

  // Read the restart group from the case
  initial begin
    string directory;
    string name;
    restart_word[0] = '1;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    if (!$value$plusargs("case=%s", name) && !$value$plusargs("test=%s", name))
      name = "";
    $readmemh({directory, "/", name, "/restart.hex"}, restart_word);
    if (restart_word[0] === '1 || restart_word[0] > 511)
      $error("restart probe: case %s gives no restart group", name);
    expected_group = restart_word[0];
    $display("restart probe: case %s, restart expected at group %0d", name, expected_group);
  end

  // Count the synchronized gyro resets and the restarts
  // Start once the core is out of reset and the gyro reset has been low,
  // since the power-on reset releases both in either order.
  always @(posedge core_clk) begin
    cycle++;
    if (core_reset !== 1'b0) begin
      armed = 1'b0;
    end else if (!armed) begin
      armed = gyro_reset === 1'b0;
    end else begin
      if (gyro_reset === 1'b1 && !reset_before) begin
        if (resets != restarts)
          $error("restart probe: gyro reset %0d came before the restart of the one before", resets + 1);
        resets++;
        reset_age = 0;
      end else begin
        reset_age++;
      end

      if (restart === 1'b1) begin
        restarts++;
        if (restarts <= 10)
          $display("restart probe: restart %0d at cycle %0d, %0d cycles after gyro reset %0d, group %0d",
                   restarts, cycle, reset_age, resets, group);
        if (restarts > resets)
          $error("restart probe: restart %0d for %0d gyro resets", restarts, resets);
        if (group !== 9'(expected_group))
          $error("restart probe: restart at group %0d, expected %0d", group, expected_group);
      end else if (restart !== 1'b0) begin
        $error("restart probe: restart is %b", restart);
      end

      if (resets > restarts && reset_age == RestartLimit)
        $error("restart probe: no restart %0d cycles after gyro reset %0d", RestartLimit, resets);
    end
    reset_before = gyro_reset === 1'b1;
  end

endmodule

bind gyro_integrator gyro_restart_probe u_restart_probe (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .gyro_reset (gyro_reset),
  .restart    (restart),
  .group      (group)
);
