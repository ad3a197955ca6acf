// Sensor side of the thermal sensor interface, on the sensor clock. The
// enable crosses through a synchronizer, and the select is taken when the
// synchronized enable rises. The control side changes the select only while
// its enable is 0 and returned so by sensor_en. A new code is held and
// announced by a toggle that the control side synchronizes before it copies
// the held code.
module ntw_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_enable,
  input  logic [2:0]  ctrl_select,
  output logic        sensor_en,
  output logic [2:0]  sensor_sel,
  input  logic [11:0] sensor_code,
  input  logic        sensor_valid,
  output logic [11:0] code_hold,
  output logic        code_toggle
);

  logic enable_synced;
  logic valid_q;
  logic new_code;

  // Enable and select
  ntw_sync u_enable_sync (
    .clk(clk),
    .d  (ctrl_enable),
    .q  (enable_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_en <= 1'b0;
      sensor_sel <= '0;
    end else begin
      sensor_en <= enable_synced;
      if (enable_synced && !sensor_en) begin
        sensor_sel <= ctrl_select;
      end
    end
  end

  // Code capture on the first clock of valid
  assign new_code = sensor_valid && !valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      code_hold <= '0;
      code_toggle <= 1'b0;
    end else begin
      valid_q <= sensor_valid;
      if (new_code) begin
        code_hold <= sensor_code;
      end
      code_toggle <= code_toggle ^ new_code;
    end
  end

endmodule
