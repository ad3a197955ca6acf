// Cache-response bus across the die: west, centre and east registers
module ntw_passthrough (
  input  logic                            clk,
  input  logic [ntw_pkg::PASS_WIDTH-1:0]  in_data,
  output logic [ntw_pkg::PASS_WIDTH-1:0]  out_data
);

  logic [ntw_pkg::PASS_WIDTH-1:0] west_q;
  logic [ntw_pkg::PASS_WIDTH-1:0] centre_q;

  always_ff @(posedge clk) begin
    west_q <= in_data;
    centre_q <= west_q;
    out_data <= centre_q;
  end

endmodule
