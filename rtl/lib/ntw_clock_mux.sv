// Clock multiplexer, select 1 gives clk1
module ntw_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2, so an AO22 with an inverted select does the job; it is
  // not glitch-free, which is fine because select is a static mode pin.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
