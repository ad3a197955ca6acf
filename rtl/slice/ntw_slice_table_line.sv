// Table line of a bias block, bias_base + block / 8, added over two register stages
module ntw_slice_table_line (
  input  logic        clk,
  input  logic [36:0] base,
  input  logic [22:0] block_line,
  output logic [36:0] line
);

  logic [23:0] lower;

  always_ff @(posedge clk) begin
    lower <= {1'b0, base[22:0]} + {1'b0, block_line};
    line <= {base[36:23] + 14'(lower[23]), lower[22:0]};
  end

endmodule
