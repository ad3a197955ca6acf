// Apply serializer on the core clock: one slice per cycle onto the shared
// configuration bus. The request from the control clock is taken only on the
// core edge between control edges, where it is stable, so each request is
// seen once. A control reset drops the applies not yet sent, because the
// values they would carry are about to reset. After the core reset the
// applies wait 16 core cycles, because the control clock starts only then and
// the control reset and registers are unknown until its first edges.
module ntw_cfg_apply (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     ctl_phase,
  input  logic                                     ctrl_rst_n,
  input  logic [ntw_pkg::SLICES-1:0]               apply_request,
  input  logic [ntw_pkg::SLICES-1:0]               slice_enable,
  input  logic [ntw_pkg::SLICES-1:0][ntw_pkg::CHANNEL_LINE_WIDTH-1:0] slice_bias_base,
  output logic [ntw_pkg::SLICES-1:0]               cfg_apply,
  output logic                                     cfg_enable,
  output logic [ntw_pkg::CHANNEL_LINE_WIDTH-1:0]   cfg_bias_base
);

  import ntw_pkg::*;

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] pick;
  logic [2:0]        pick_index;
  logic [4:0]        settle_count;
  logic              settled;

  // Lowest pending slice first
  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (pending[k]) begin
        pick = '0;
        pick[k] = 1'b1;
        pick_index = 3'(k);
      end
    end
  end

  // Control settle time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settle_count[4]) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = settle_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n || !settled || !ctrl_rst_n) begin
      pending <= '0;
      cfg_apply <= '0;
    end else begin
      pending <= (pending & ~pick) | (ctl_phase ? '0 : apply_request);
      cfg_apply <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_bias_base <= '0;
    end else if (pending != '0) begin
      cfg_enable <= slice_enable[pick_index];
      cfg_bias_base <= slice_bias_base[pick_index];
    end
  end

endmodule
