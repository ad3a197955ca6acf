// Port stage of a merge: a queue per column pair, round-robin over the two
// pairs, and the two-entry port register. The queues are bypassed when empty
// and return a credit to their pair for every entry that leaves.
module ntw_merge_port #(
  parameter int WIDTH = 18,
  parameter int PAIR_QUEUE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            pair_valid,
  input  logic [1:0][WIDTH-1:0] pair_data,
  output logic [1:0]            pair_credit,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data
);

  logic [1:0]            head_valid;
  logic [1:0][WIDTH-1:0] head_data;
  logic [1:0]            grant;
  logic [1:0]            pop;
  logic                  port_ready;
  logic                  send;

  // Pair queues
  for (genvar p = 0; p < 2; p++) begin : g_queue
    ntw_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(PAIR_QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (pair_valid[p]),
      .push_data (pair_data[p]),
      .pop       (pop[p]),
      .head_valid(head_valid[p]),
      .head_data (head_data[p])
    );
  end

  // Arbitration
  ntw_round_robin #(
    .N(2)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .advance(send),
    .grant  (grant)
  );

  assign send = port_ready && head_valid != '0;
  assign pop = send ? grant : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_credit <= '0;
    end else begin
      pair_credit <= pop;
    end
  end

  // Port register
  ntw_skid_buffer #(
    .WIDTH(WIDTH + 1)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (head_valid != '0),
    .in_ready (port_ready),
    .in_data  (grant[1] ? {1'b1, head_data[1]} : {1'b0, head_data[0]}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

endmodule
