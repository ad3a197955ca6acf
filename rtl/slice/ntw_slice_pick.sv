// Lowest-index request first, as a one-hot vector and as an index
module ntw_slice_pick #(
  parameter int WIDTH = 32,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       request,
  output logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   any
);

  logic [WIDTH-1:0] lower;

  // Requests below each position
  assign lower[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower
    assign lower[i] = lower[i-1] | request[i-1];
  end

  assign onehot = request & ~lower;
  assign any = |request;

  ntw_slice_encode #(
    .WIDTH(WIDTH)
  ) u_encode (
    .onehot(onehot),
    .index (index)
  );

endmodule
