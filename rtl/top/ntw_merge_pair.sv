// Merge of one column pair's four slice streams into one per cycle. Each slice
// has a queue it fills on credits, a round-robin picks one head per cycle while
// the pair holds a credit for the port stage, and the pick goes into the pair
// register tagged with its local slice index. A queue is bypassed when empty,
// so an uncontended entry spends one cycle here.
module ntw_merge_pair #(
  parameter int WIDTH = 16,
  parameter int SLICE_QUEUE_DEPTH = 4,
  parameter int PORT_CREDITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slice_valid,
  input  logic [3:0][WIDTH-1:0] slice_data,
  output logic [3:0]           slice_credit,
  output logic                 out_valid,
  output logic [WIDTH+1:0]     out_data,
  input  logic                 port_credit
);

  localparam int CREDIT_WIDTH = $clog2(PORT_CREDITS + 1);

  logic [3:0]             head_valid;
  logic [3:0][WIDTH-1:0]  head_data;
  logic [3:0]             grant;
  logic [3:0]             pop;
  logic                   send;
  logic                   credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [1:0]             winner;
  logic [WIDTH-1:0]       winner_data;

  // Slice queues
  for (genvar i = 0; i < 4; i++) begin : g_queue
    ntw_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(SLICE_QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (slice_valid[i]),
      .push_data (slice_data[i]),
      .pop       (pop[i]),
      .head_valid(head_valid[i]),
      .head_data (head_data[i])
    );
  end

  // Arbitration
  ntw_round_robin #(
    .N(4)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .advance(send),
    .grant  (grant)
  );

  assign send = credits != '0 && head_valid != '0;
  assign pop = send ? grant : 4'b0000;

  always_comb begin
    winner = 2'd0;
    winner_data = head_data[0];
    for (int i = 1; i < 4; i++) begin
      if (grant[i]) begin
        winner = 2'(i);
        winner_data = head_data[i];
      end
    end
  end

  // Pair register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slice_credit <= '0;
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(PORT_CREDITS);
    end else begin
      out_valid <= send;
      slice_credit <= pop;
      credit_return <= port_credit;
      if (credit_return && !send) begin
        credits <= credits + 1'b1;
      end else if (send && !credit_return) begin
        credits <= credits - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {winner, winner_data};
  end

endmodule
