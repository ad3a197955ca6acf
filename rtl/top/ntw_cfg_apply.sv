// Apply serializer on the core clock: one slice per cycle onto the shared
// configuration bus. The request from the control clock is taken only on the
// core edge between control edges, where it is stable, so each request is
// seen once. A control reset drops the applies not yet sent, because the
// values they would carry are about to reset. After the core reset the
// applies wait 16 core cycles, because the control clock starts only then and
// the control reset and registers are unknown until its first edges. A slice
// is reported busy from its apply request until the requests steered to it
// before its ready fell have reached its input register.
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
  output logic [ntw_pkg::CHANNEL_LINE_WIDTH-1:0]   cfg_bias_base,
  output logic [ntw_pkg::SLICES-1:0]               apply_busy
);

  import ntw_pkg::*;

  // Cycles from an apply on the bus until the slice's empty flag counts every
  // request steered to it before its ready fell: apply register 1, enable 2,
  // ready 3, the steering's ready copy 4, with a last request in the
  // steering's output register at 4, in the slice's input register at 5 and
  // in its empty flag at 6. Two cycles of margin.
  localparam int BUSY_CYCLES = 8;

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

  // Busy after an apply
  for (genvar k = 0; k < SLICES; k++) begin : g_busy
    logic [3:0] busy_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_count <= '0;
      end else if (pick[k]) begin
        busy_count <= 4'(BUSY_CYCLES);
      end else if (busy_count != '0) begin
        busy_count <= busy_count - 4'd1;
      end
    end

    assign apply_busy[k] = apply_request[k] || pending[k] || busy_count != '0;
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
