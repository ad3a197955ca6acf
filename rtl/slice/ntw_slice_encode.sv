// Index of the set bit of a one-hot vector
module ntw_slice_encode #(
  parameter int WIDTH = 32,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_WIDTH{onehot[i]}} & INDEX_WIDTH'(i));
    end
  end

endmodule
