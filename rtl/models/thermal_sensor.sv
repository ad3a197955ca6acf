// Simulation model of the thermal and droop sensor, without output delays
module thermal_sensor (
  input  logic        clk,
  input  logic        en,
  input  logic [2:0]  sel,
  output logic [11:0] code,
  output logic        valid
);

  logic [3:0] interval;
  logic [8:0] count;

  // A new code every 16 clocks while enabled, valid for one clock with it
  always_ff @(posedge clk) begin
    if (!en) begin
      interval <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      interval <= interval + 4'd1;
      valid <= interval == 4'd15;
      if (interval == 4'd15) begin
        code <= {sel, count};
        count <= count + 9'd1;
      end
    end
  end

endmodule
