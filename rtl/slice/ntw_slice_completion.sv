// Completion queue: one tag per cycle to the top while credits last
module ntw_slice_completion #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENTRIES-1:0] completing,
  input  logic [15:0]        completing_tag [ENTRIES],
  input  logic               credit,
  output logic [ENTRIES-1:0] pop,
  output logic               cpl_valid,
  output logic [15:0]        cpl_tag
);

  localparam int CREDIT_WIDTH = $clog2(ntw_pkg::CPL_QUEUE_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0]    credits;
  logic [ENTRIES-1:0]         first;
  logic [$clog2(ENTRIES)-1:0] unused_index;
  logic                       any;
  logic                       send;
  logic [15:0]                tag;

  ntw_slice_pick #(
    .WIDTH(ENTRIES)
  ) u_pick (
    .request(completing),
    .onehot (first),
    .index  (unused_index),
    .any    (any)
  );

  assign send = any && credits != '0;
  assign pop = first & {ENTRIES{send}};

  always_comb begin
    tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      tag = tag | ({16{first[i]}} & completing_tag[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(ntw_pkg::CPL_QUEUE_DEPTH);
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
    end else begin
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit);
      cpl_valid <= send;
      if (send) begin
        cpl_tag <= tag;
      end
    end
  end

  // The top returns no more credits than it was given
  credit_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDIT_WIDTH'(ntw_pkg::CPL_QUEUE_DEPTH));

endmodule
