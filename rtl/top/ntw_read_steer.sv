// Device-read steering: the east port register, steering by addr[14:12] with a
// read credit per free tracker slot, and the stage register of each column pair
module ntw_read_steer (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     drd_valid,
  output logic                                     drd_ready,
  input  logic [45:6]                              drd_addr,
  input  logic [ntw_pkg::DEVICE_ID_WIDTH-1:0]      drd_id,
  input  logic [ntw_pkg::SLICES-1:0]               slice_ready,
  input  logic [ntw_pkg::SLICES-1:0]               slice_credit,
  output logic [ntw_pkg::SLICES-1:0]               slice_valid,
  output logic [1:0][ntw_pkg::CHANNEL_LINE_WIDTH-1:0] pair_line,
  output logic [1:0][ntw_pkg::DEVICE_ID_WIDTH-1:0] pair_id
);

  import ntw_pkg::*;

  localparam int PORT_WIDTH = LINE_ADDR_WIDTH + DEVICE_ID_WIDTH;
  localparam int CREDIT_WIDTH = $clog2(TRACKER_DEPTH + 1);

  logic                            port_valid;
  logic                            port_take;
  logic [PORT_WIDTH-1:0]           port_word;
  logic [45:6]                     port_addr;
  logic [DEVICE_ID_WIDTH-1:0]      port_id;
  logic [2:0]                      target;
  logic [SLICES-1:0]               ready_q;
  logic [SLICES-1:0]               credit_return_q;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credits;
  logic [SLICES-1:0]               send;

  // East port register
  ntw_skid_buffer #(
    .WIDTH(PORT_WIDTH)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (drd_valid),
    .in_ready (drd_ready),
    .in_data  ({drd_addr, drd_id}),
    .out_valid(port_valid),
    .out_ready(port_take),
    .out_data (port_word)
  );

  assign {port_addr, port_id} = port_word;

  // Steering
  assign target = port_addr[14:12];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      send[k] = port_valid && target == 3'(k) && ready_q[k] && credits[k] != '0;
    end
  end

  assign port_take = send != '0;

  // Credits and ready per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      credit_return_q <= '0;
      credits <= '0;
      slice_valid <= '0;
    end else begin
      ready_q <= slice_ready;
      credit_return_q <= slice_credit;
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

  // Column-pair stage registers
  for (genvar p = 0; p < 2; p++) begin : g_stage
    always_ff @(posedge clk) begin
      if (port_addr[13] == 1'(p)) begin
        pair_line[p] <= {port_addr[45:15], port_addr[11:6]};
        pair_id[p] <= port_id;
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_check
    credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credits[k] <= CREDIT_WIDTH'(TRACKER_DEPTH));
  end

endmodule
