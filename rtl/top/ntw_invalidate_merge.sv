// Invalidate merge: pages from the eight slices to the east invalidate port.
// The slice index of every invalidate taken at the pin is queued, and each
// inv_ack sends inv_done to the slice at the head of that queue.
module ntw_invalidate_merge (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [ntw_pkg::SLICES-1:0]              slice_valid,
  input  logic [ntw_pkg::SLICES-1:0][ntw_pkg::CHANNEL_PAGE_WIDTH-1:0] slice_page,
  output logic [ntw_pkg::SLICES-1:0]              slice_credit,
  output logic [ntw_pkg::SLICES-1:0]              slice_done,
  output logic                                    inv_valid,
  input  logic                                    inv_ready,
  output logic [45:12]                            inv_page,
  input  logic                                    inv_ack
);

  import ntw_pkg::*;

  localparam int PAIR_QUEUE_DEPTH = 4;

  logic [1:0]                          pair_valid;
  logic [1:0][CHANNEL_PAGE_WIDTH+1:0]  pair_data;
  logic [1:0]                          pair_credit;
  logic [CHANNEL_PAGE_WIDTH+2:0]       port_data;
  logic [2:0]                          port_slice;
  logic                                accepted;
  logic [2:0]                          accepted_slice;
  logic                                order_valid;
  logic [2:0]                          order_slice;

  // Column pairs: pair p holds slices p*2, p*2+1, p*2+4, p*2+5
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [3:0]                          local_valid;
    logic [3:0][CHANNEL_PAGE_WIDTH-1:0]  local_page;
    logic [3:0]                          local_credit;

    for (genvar i = 0; i < 4; i++) begin : g_slice
      localparam int SLICE = (i / 2) * 4 + p * 2 + (i % 2);
      assign local_valid[i] = slice_valid[SLICE];
      assign local_page[i] = slice_page[SLICE];
      assign slice_credit[SLICE] = local_credit[i];
    end

    ntw_merge_pair #(
      .WIDTH            (CHANNEL_PAGE_WIDTH),
      .SLICE_QUEUE_DEPTH(INV_QUEUE_DEPTH),
      .PORT_CREDITS     (PAIR_QUEUE_DEPTH)
    ) u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .slice_valid (local_valid),
      .slice_data  (local_page),
      .slice_credit(local_credit),
      .out_valid   (pair_valid[p]),
      .out_data    (pair_data[p]),
      .port_credit (pair_credit[p])
    );
  end

  // East port
  ntw_merge_port #(
    .WIDTH           (CHANNEL_PAGE_WIDTH + 2),
    .PAIR_QUEUE_DEPTH(PAIR_QUEUE_DEPTH)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_credit(pair_credit),
    .out_valid  (inv_valid),
    .out_ready  (inv_ready),
    .out_data   (port_data)
  );

  // Port data is {pair, local index, page}; local index bit 1 selects the north row
  assign port_slice = {port_data[CHANNEL_PAGE_WIDTH+1], port_data[CHANNEL_PAGE_WIDTH+2],
                       port_data[CHANNEL_PAGE_WIDTH]};
  assign inv_page = {port_data[CHANNEL_PAGE_WIDTH-1:0], port_slice};

  // Order of accepted invalidates. A slice has at most one flip, and so one
  // invalidate, waiting for its inv_done, so eight entries always suffice. The
  // push is registered to keep the port register's load small, which is why
  // inv_ack may come in the cycle after the handshake at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= inv_valid && inv_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slice <= port_slice;
  end

  // An inv_ack with no invalidate open is ignored, so it never pops the queue.
  // One in the cycle after the transfer finds the push through the queue's
  // bypass.
  ntw_fifo #(
    .WIDTH(3),
    .DEPTH(SLICES)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accepted),
    .push_data (accepted_slice),
    .pop       (inv_ack && order_valid),
    .head_valid(order_valid),
    .head_data (order_slice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_done[k] <= inv_ack && order_valid && order_slice == 3'(k);
      end
    end
  end

endmodule
