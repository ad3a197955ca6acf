// Extended Hamming SEC-DED encoder
module ntw_secded_enc #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_BITS = CHECK_WIDTH - 1;

  // Data bit i sits at the i-th codeword position that is not a power of two,
  // counting from position 3, and check bit j covers positions with bit j set.
  function automatic logic [DATA_WIDTH-1:0] coverage(input int check_index);
    int data_index;
    coverage = '0;
    data_index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && data_index < DATA_WIDTH) begin
        coverage[data_index] = ((position >> check_index) & 1) == 1;
        data_index++;
      end
    end
  endfunction

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    for (int j = 0; j < HAMMING_BITS; j++) begin
      hamming[j] = ^(data & coverage(j));
    end
  end

  assign check = {^data ^ ^hamming, hamming};

endmodule
