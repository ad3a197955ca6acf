// Ingress: the west port register, steering by addr[14:12] and the fan-out
// register of each column pair. A write leaves the port register only when its
// slice is ready, holds a credit and did not get a write in the last cycle.
// Credits start at zero and come back from the slices once their bias ways
// are cleared.
module ntw_ingress (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     ing_valid,
  output logic                                     ing_ready,
  input  logic [45:6]                              ing_addr,
  input  logic [ntw_pkg::TAG_WIDTH-1:0]            ing_tag,
  input  logic [511:0]                             ing_data,
  input  logic [ntw_pkg::SLICES-1:0]               slice_ready,
  input  logic [ntw_pkg::SLICES-1:0]               slice_credit,
  output logic [ntw_pkg::SLICES-1:0]               slice_valid,
  output logic [1:0][ntw_pkg::CHANNEL_LINE_WIDTH-1:0] pair_line,
  output logic [1:0][ntw_pkg::TAG_WIDTH-1:0]       pair_tag,
  output logic [1:0][511:0]                        pair_data
);

  import ntw_pkg::*;

  localparam int PORT_WIDTH = LINE_ADDR_WIDTH + TAG_WIDTH + 512;
  localparam int CREDIT_WIDTH = $clog2(MERGE_ENTRIES + 1);

  logic                            port_valid;
  logic                            port_take;
  logic [PORT_WIDTH-1:0]           port_word;
  logic [45:6]                     port_addr;
  logic [TAG_WIDTH-1:0]            port_tag;
  logic [511:0]                    port_data;
  logic [2:0]                      target;
  logic [SLICES-1:0]               ready_q;
  logic [SLICES-1:0]               credit_return_q;
  logic [SLICES-1:0]               sent_q;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credits;
  logic [SLICES-1:0]               can_send;
  logic [SLICES-1:0]               send;

  // West port register
  ntw_skid_buffer #(
    .WIDTH(PORT_WIDTH)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ing_valid),
    .in_ready (ing_ready),
    .in_data  ({ing_addr, ing_tag, ing_data}),
    .out_valid(port_valid),
    .out_ready(port_take),
    .out_data (port_word)
  );

  assign {port_addr, port_tag, port_data} = port_word;

  // Steering
  assign target = port_addr[14:12];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      can_send[k] = ready_q[k] && credits[k] != '0 && !sent_q[k];
      send[k] = port_valid && target == 3'(k) && can_send[k];
    end
  end

  assign port_take = send != '0;

  // Credits, pacing and ready per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      credit_return_q <= '0;
      sent_q <= '0;
      credits <= '0;
      slice_valid <= '0;
    end else begin
      ready_q <= slice_ready;
      credit_return_q <= slice_credit;
      sent_q <= send;
      for (int k = 0; k < SLICES; k++) begin
        if (credit_return_q[k] && !send[k]) begin
          credits[k] <= credits[k] + 1'b1;
        end else if (send[k] && !credit_return_q[k]) begin
          credits[k] <= credits[k] - 1'b1;
        end
      end
      slice_valid <= send;
    end
  end

  // Column-pair fan-out registers. Pair p serves the slices whose index has
  // bit 1 equal to p, and loads only for them so the two copies stay apart.
  for (genvar p = 0; p < 2; p++) begin : g_fanout
    always_ff @(posedge clk) begin
      if (port_addr[13] == 1'(p)) begin
        pair_line[p] <= {port_addr[45:15], port_addr[11:6]};
        pair_tag[p] <= port_tag;
        pair_data[p] <= port_data;
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_check
    credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credits[k] <= CREDIT_WIDTH'(MERGE_ENTRIES));
  end

endmodule
