// Extended Hamming SEC-DED decoder: corrects one bit, detects two
module ntw_secded_dec #(
  parameter int DATA_WIDTH = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected,
  output logic                   single_error,
  output logic                   double_error
);

  localparam int HAMMING_BITS = CHECK_WIDTH - 1;

  // Codeword position of data bit i
  function automatic int position_of(input int data_bit);
    int data_index;
    position_of = 0;
    data_index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == data_bit) begin
          position_of = position;
        end
        data_index++;
      end
    end
  endfunction

  logic [CHECK_WIDTH-1:0]  expected;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    overall;

  ntw_secded_enc #(
    .DATA_WIDTH (DATA_WIDTH),
    .CHECK_WIDTH(CHECK_WIDTH)
  ) u_encoder (
    .data (data),
    .check(expected)
  );

  assign syndrome = expected[HAMMING_BITS-1:0] ^ check[HAMMING_BITS-1:0];
  assign overall = expected[HAMMING_BITS] ^ check[HAMMING_BITS] ^ ^syndrome;

  // Flip the data bit the syndrome points at. A syndrome on a check position
  // or zero means the error was in the check field, so the data is left alone.
  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      corrected[i] = data[i] ^ (overall && syndrome == HAMMING_BITS'(position_of(i)));
    end
  end

  assign single_error = overall;
  assign double_error = !overall && syndrome != '0;

endmodule
