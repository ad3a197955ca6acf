// AXI4-Lite registers on the control clock. The port serves one write and one
// read at a time, each on its own, and AW and W may come in either order.
// Slice status and counters are read from core clock copies that are stable at
// every control edge. The enable toward the sensor changes only after the
// sensor side has returned its last level, so every 0 written between two
// enables reaches the sensor, and a code counts only once the sensor side has
// taken the new select.
module ntw_registers (
  input  logic                                     clk,
  input  logic                                     rst_n,
  // AXI4-Lite; the two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                     ctl_awvalid,
  output logic                                     ctl_awready,
  input  logic [11:0]                              ctl_awaddr,
  input  logic                                     ctl_wvalid,
  output logic                                     ctl_wready,
  input  logic [31:0]                              ctl_wdata,
  input  logic [3:0]                               ctl_wstrb,
  output logic                                     ctl_bvalid,
  input  logic                                     ctl_bready,
  output logic [1:0]                               ctl_bresp,
  input  logic                                     ctl_arvalid,
  output logic                                     ctl_arready,
  input  logic [11:0]                              ctl_araddr,
  output logic                                     ctl_rvalid,
  input  logic                                     ctl_rready,
  output logic [31:0]                              ctl_rdata,
  output logic [1:0]                               ctl_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  // Slice configuration
  output logic [ntw_pkg::SLICES-1:0]               slice_enable,
  output logic [ntw_pkg::SLICES-1:0][ntw_pkg::CHANNEL_LINE_WIDTH-1:0] slice_bias_base,
  output logic [ntw_pkg::SLICES-1:0]               apply_request,
  // Slice status copies
  input  logic [ntw_pkg::SLICES-1:0]               ready_copy,
  input  logic [ntw_pkg::SLICES-1:0]               empty_copy,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         writes_copy,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         merges_copy,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         flips_copy,
  input  logic [ntw_pkg::SLICES-1:0][7:0]          corrected_copy,
  input  logic [ntw_pkg::SLICES-1:0][7:0]          uncorrectable_copy,
  // Sensor
  output logic                                     sensor_enable,
  output logic [2:0]                               sensor_select,
  input  logic                                     sensor_enabled,
  input  logic [11:0]                              sensor_code_hold,
  input  logic                                     sensor_code_toggle
);

  import ntw_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4E54_5701;
  // Writes wait this many control cycles after an apply. The serializer on
  // the core clock reads the last slice's CTRL and BIAS_BASE nine core cycles
  // after the apply edge, so the next write must land on the fifth edge or later.
  localparam int APPLY_HOLD = 4;

  logic                         aw_accept;
  logic                         w_accept;
  logic                         aw_have;
  logic                         w_have;
  logic                         write_now;
  logic                         aw_have_next;
  logic                         w_have_next;
  logic                         bvalid_next;
  logic [11:2]                  write_address;
  logic [31:0]                  write_data;
  logic [3:0]                   write_strobe;
  logic [2:0]                   apply_hold;
  logic                         ar_accept;
  logic                         ar_have;
  logic                         read_now;
  logic                         ar_have_next;
  logic                         rvalid_next;
  logic [11:2]                  read_address;
  logic [31:0]                  read_value;
  logic                         sens_ctrl_enable;
  logic [2:0]                   sens_ctrl_select;
  logic                         sens_ctrl_write;
  logic                         sens_ctrl_enable_next;
  logic [2:0]                   sens_ctrl_select_next;
  logic                         enabled_synced;
  logic                         sensor_enable_next;
  logic                         restart_pending;
  logic                         select_wait;
  logic                         code_toggle_synced;
  logic                         code_toggle_seen;
  logic [11:0]                  sensor_code;
  logic                         sensor_arrived;
  logic                         sensor_enable_rise;
  logic [7:0]                   sensor_count;

  assign ctl_bresp = 2'b00;
  assign ctl_rresp = 2'b00;

  // Write channel handshakes
  assign aw_accept = ctl_awvalid && ctl_awready;
  assign w_accept = ctl_wvalid && ctl_wready;
  assign write_now = aw_have && w_have && !ctl_bvalid && apply_hold == '0;
  assign aw_have_next = !write_now && (aw_have || aw_accept);
  assign w_have_next = !write_now && (w_have || w_accept);
  assign bvalid_next = write_now || (ctl_bvalid && !ctl_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ctl_awready <= 1'b0;
      ctl_wready <= 1'b0;
      ctl_bvalid <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ctl_awready <= !aw_have_next && !bvalid_next;
      ctl_wready <= !w_have_next && !bvalid_next;
      ctl_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_address <= ctl_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= ctl_wdata;
      write_strobe <= ctl_wstrb;
    end
  end

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_enable <= '0;
      slice_bias_base <= '0;
      apply_request <= '0;
      apply_hold <= '0;
      sens_ctrl_enable <= 1'b0;
      sens_ctrl_select <= '0;
    end else begin
      apply_request <= '0;
      if (apply_hold != '0) begin
        apply_hold <= apply_hold - 3'd1;
      end

      if (write_now) begin
        if (sens_ctrl_write) begin
          sens_ctrl_enable <= write_data[0];
          sens_ctrl_select <= write_data[6:4];
        end
        if (write_address == 10'h004 && write_strobe[0]) begin
          apply_request <= write_data[SLICES-1:0];
          if (write_data[SLICES-1:0] != '0) begin
            apply_hold <= 3'(APPLY_HOLD);
          end
        end
        for (int k = 0; k < SLICES; k++) begin
          if (write_address[11:6] == 6'(4 + k)) begin
            if (write_address[5:2] == 4'h0 && write_strobe[0]) begin
              slice_enable[k] <= write_data[0];
            end
            if (write_address[5:2] == 4'h1) begin
              for (int b = 0; b < 4; b++) begin
                if (write_strobe[b]) begin
                  slice_bias_base[k][8*b +: 8] <= write_data[8*b +: 8];
                end
              end
            end
            if (write_address[5:2] == 4'h2 && write_strobe[0]) begin
              slice_bias_base[k][36:32] <= write_data[4:0];
            end
          end
        end
      end
    end
  end

  // Read channel
  assign ar_accept = ctl_arvalid && ctl_arready;
  assign read_now = ar_have && !ctl_rvalid;
  assign ar_have_next = !read_now && (ar_have || ar_accept);
  assign rvalid_next = read_now || (ctl_rvalid && !ctl_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_have <= 1'b0;
      ctl_arready <= 1'b0;
      ctl_rvalid <= 1'b0;
    end else begin
      ar_have <= ar_have_next;
      ctl_arready <= !ar_have_next && !rvalid_next;
      ctl_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      read_address <= ctl_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else if (read_now) begin
      ctl_rdata <= read_value;
    end
  end

  // Read decode
  always_comb begin
    read_value = '0;
    case (read_address[11:2])
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {16'h0000, empty_copy, ready_copy};
      10'h002: read_value = {25'h0, sens_ctrl_select, 3'b000, sens_ctrl_enable};
      10'h003: read_value = {sensor_count, 7'h00, sensor_arrived, 4'h0, sensor_code};
      default: read_value = '0;
    endcase
    for (int k = 0; k < SLICES; k++) begin
      if (read_address[11:6] == 6'(4 + k)) begin
        case (read_address[5:2])
          4'h0: read_value = {31'h0, slice_enable[k]};
          4'h1: read_value = slice_bias_base[k][31:0];
          4'h2: read_value = {27'h0, slice_bias_base[k][36:32]};
          4'h3: read_value = {30'h0, empty_copy[k], ready_copy[k]};
          4'h4: read_value = {16'h0000, writes_copy[k]};
          4'h5: read_value = {16'h0000, merges_copy[k]};
          4'h6: read_value = {16'h0000, flips_copy[k]};
          4'h7: read_value = {16'h0000, uncorrectable_copy[k], corrected_copy[k]};
          default: read_value = '0;
        endcase
      end
    end
  end

  // Sensor enable handshake
  // A 0 written between two enables can be shorter than a sensor cycle, so
  // the enable toward the sensor moves only when the sensor side's enable,
  // synchronized back, matches it. A 0 written while a rise is still on its
  // way is kept pending and sent once the rise has been returned. The select
  // is loaded as the enable rises and holds until the sensor side has seen it
  // fall, so it is stable whenever the sensor side takes it.
  assign sens_ctrl_write = write_now && write_address == 10'h002 && write_strobe[0];
  assign sens_ctrl_enable_next = sens_ctrl_write ? write_data[0] : sens_ctrl_enable;
  assign sens_ctrl_select_next = sens_ctrl_write ? write_data[6:4] : sens_ctrl_select;
  assign sensor_enable_next = sensor_enable == enabled_synced
                              ? sens_ctrl_enable_next && !restart_pending
                              : sensor_enable;
  assign sensor_enable_rise = sens_ctrl_write && write_data[0] && !sens_ctrl_enable;

  ntw_sync u_enabled_sync (
    .clk(clk),
    .d  (sensor_enabled),
    .q  (enabled_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      sensor_select <= '0;
      restart_pending <= 1'b0;
    end else begin
      sensor_enable <= sensor_enable_next;
      if (sensor_enable_next && !sensor_enable) begin
        sensor_select <= sens_ctrl_select_next;
      end
      restart_pending <= sensor_enable_next && (restart_pending || !sens_ctrl_enable_next);
    end
  end

  // Sensor code
  // After an enable is written from 0 to 1, codes are dropped until the
  // sensor side has returned the enable that carries the new select. A code
  // taken before the sensor side's enable fell reaches this side through its
  // own synchronizer at least two sensor cycles before that return.
  ntw_sync u_code_sync (
    .clk(clk),
    .d  (sensor_code_toggle),
    .q  (code_toggle_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_toggle_seen <= code_toggle_synced;
      select_wait <= 1'b0;
      sensor_code <= '0;
      sensor_arrived <= 1'b0;
      sensor_count <= '0;
    end else begin
      code_toggle_seen <= code_toggle_synced;
      if (sensor_enable && enabled_synced && !restart_pending) begin
        select_wait <= 1'b0;
      end
      if (code_toggle_synced != code_toggle_seen && !select_wait) begin
        sensor_code <= sensor_code_hold;
        sensor_arrived <= 1'b1;
        sensor_count <= sensor_count + 8'd1;
      end
      if (sensor_enable_rise) begin
        select_wait <= 1'b1;
        sensor_arrived <= 1'b0;
      end
    end
  end

endmodule
