// Table line of a bias block, bias_base + block / 8, added over three register stages
module ntw_slice_table_line (
  input  logic        clk,
  input  logic [36:0] base,
  input  logic [22:0] block_line,
  output logic [36:0] line
);

  logic [12:0] lower;
  logic [11:0] middle;

  // The inputs are held for the whole sum, so each stage reads them directly
  always_ff @(posedge clk) begin
    lower <= {1'b0, base[11:0]} + {1'b0, block_line[11:0]};
    middle <= {1'b0, base[22:12]} + {1'b0, block_line[22:12]} + 12'(lower[12]);
    line <= {base[36:23] + 14'(middle[11]), middle[10:0], lower[11:0]};
  end

endmodule
