// Completion merge: tags from the eight slices to the west completion port
module ntw_completion_merge (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [ntw_pkg::SLICES-1:0]              slice_valid,
  input  logic [ntw_pkg::SLICES-1:0][ntw_pkg::TAG_WIDTH-1:0] slice_tag,
  output logic [ntw_pkg::SLICES-1:0]              slice_credit,
  output logic                                    cpl_valid,
  input  logic                                    cpl_ready,
  output logic [ntw_pkg::TAG_WIDTH-1:0]           cpl_tag
);

  import ntw_pkg::*;

  localparam int PAIR_QUEUE_DEPTH = 4;

  logic [1:0]                  pair_valid;
  logic [1:0][TAG_WIDTH+1:0]   pair_data;
  logic [1:0]                  pair_credit;
  // The slice index travels with the tag but is not needed at the port
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_WIDTH+2:0]        port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Column pairs: pair p holds slices p*2, p*2+1, p*2+4, p*2+5
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [3:0]                 local_valid;
    logic [3:0][TAG_WIDTH-1:0]  local_tag;
    logic [3:0]                 local_credit;

    for (genvar i = 0; i < 4; i++) begin : g_slice
      localparam int SLICE = (i / 2) * 4 + p * 2 + (i % 2);
      assign local_valid[i] = slice_valid[SLICE];
      assign local_tag[i] = slice_tag[SLICE];
      assign slice_credit[SLICE] = local_credit[i];
    end

    ntw_merge_pair #(
      .WIDTH            (TAG_WIDTH),
      .SLICE_QUEUE_DEPTH(CPL_QUEUE_DEPTH),
      .PORT_CREDITS     (PAIR_QUEUE_DEPTH)
    ) u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .slice_valid (local_valid),
      .slice_data  (local_tag),
      .slice_credit(local_credit),
      .out_valid   (pair_valid[p]),
      .out_data    (pair_data[p]),
      .port_credit (pair_credit[p])
    );
  end

  // West port
  ntw_merge_port #(
    .WIDTH           (TAG_WIDTH + 2),
    .PAIR_QUEUE_DEPTH(PAIR_QUEUE_DEPTH)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_credit(pair_credit),
    .out_valid  (cpl_valid),
    .out_ready  (cpl_ready),
    .out_data   (port_data)
  );

  assign cpl_tag = port_data[TAG_WIDTH-1:0];

endmodule
