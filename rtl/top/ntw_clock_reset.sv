// Control clock divider, test clock muxes, reset synchronizers and ctl_phase.
// The divider starts one cycle after the core reset ends, so ctl_phase can be
// 1 in the cycle before the first control edge and 0 while the clock is stopped.
module ntw_clock_reset (
  input  logic clk_core,
  input  logic clk_sens,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic rst_sens_n,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic clk_sensor,
  output logic core_rst_n,
  output logic ctrl_rst_n,
  output logic sens_rst_n,
  output logic ctl_phase
);

  logic running;
  logic divider;

  // Core reset
  ntw_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  // Control clock
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      divider <= 1'b0;
      ctl_phase <= 1'b0;
    end else begin
      running <= 1'b1;
      divider <= running && !divider;
      ctl_phase <= !running || divider;
    end
  end

  ntw_clock_mux u_ctrl_clock_mux (
    .clk0   (divider),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_ctrl)
  );

  ntw_reset_sync u_ctrl_reset (
    .clk      (clk_ctrl),
    .rst_in_n (rst_ctrl_n),
    .rst_out_n(ctrl_rst_n)
  );

  // Sensor clock
  ntw_clock_mux u_sensor_clock_mux (
    .clk0   (clk_sens),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_sensor)
  );

  ntw_reset_sync u_sensor_reset (
    .clk      (clk_sensor),
    .rst_in_n (rst_sens_n),
    .rst_out_n(sens_rst_n)
  );

endmodule
