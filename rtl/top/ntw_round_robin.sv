// Round-robin arbiter for a power-of-two count, the last winner has the lowest priority
module ntw_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_WIDTH = N > 1 ? $clog2(N) : 1;

  logic [INDEX_WIDTH-1:0] last;
  logic [INDEX_WIDTH-1:0] winner;
  logic [INDEX_WIDTH-1:0] candidate;

  always_comb begin
    grant = '0;
    winner = last;
    candidate = last;
    for (int offset = N; offset >= 1; offset--) begin
      candidate = last + INDEX_WIDTH'(offset);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        winner = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_WIDTH'(N - 1);
    end else if (advance && request != '0) begin
      last <= winner;
    end
  end

endmodule
