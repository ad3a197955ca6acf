// Reset synchronizer, assertion and release both taken on the clock
module ntw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first;

  always_ff @(posedge clk) begin
    first <= rst_in_n;
    rst_out_n <= first;
  end

endmodule
