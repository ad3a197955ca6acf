// Top of the non-temporal write path: the spine logic around eight write-buffer
// slices. Writes enter west and are steered to a slice by addr[14:12], device
// reads enter east, completions leave west and invalidates east, each merged
// over the two column pairs. The control registers run on the divided clock.
module ntw_top (
  // Clocks, resets and test
  input  logic          clk_core,
  input  logic          clk_sens,
  input  logic          rst_core_n,
  input  logic          rst_ctrl_n,
  input  logic          rst_sens_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,
  input  logic [63:0]   scan_slice_in,
  output logic [63:0]   scan_slice_out,
  // Ingress
  input  logic          ing_valid,
  output logic          ing_ready,
  input  logic [45:6]   ing_addr,
  input  logic [15:0]   ing_tag,
  input  logic [511:0]  ing_data,
  // Completions
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [15:0]   cpl_tag,
  // Control
  input  logic          ctl_awvalid,
  output logic          ctl_awready,
  input  logic [11:0]   ctl_awaddr,
  input  logic          ctl_wvalid,
  output logic          ctl_wready,
  input  logic [31:0]   ctl_wdata,
  input  logic [3:0]    ctl_wstrb,
  output logic          ctl_bvalid,
  input  logic          ctl_bready,
  output logic [1:0]    ctl_bresp,
  input  logic          ctl_arvalid,
  output logic          ctl_arready,
  input  logic [11:0]   ctl_araddr,
  output logic          ctl_rvalid,
  input  logic          ctl_rready,
  output logic [31:0]   ctl_rdata,
  output logic [1:0]    ctl_rresp,
  output logic          ctl_phase,
  // Pass-through
  input  logic [559:0]  pt_in_data,
  output logic [559:0]  pt_out_data,
  // Device reads
  input  logic          drd_valid,
  output logic          drd_ready,
  input  logic [45:6]   drd_addr,
  input  logic [7:0]    drd_id,
  // Invalidates
  output logic          inv_valid,
  input  logic          inv_ready,
  output logic [45:12]  inv_page,
  input  logic          inv_ack,
  // Memory controller 0
  output logic          mc0_wr_valid,
  input  logic          mc0_wr_ready,
  output logic [36:0]   mc0_wr_addr,
  output logic [287:0]  mc0_wr_data,
  output logic [3:0]    mc0_wr_mask,
  output logic          mc0_wr_last,
  output logic          mc0_rd_valid,
  input  logic          mc0_rd_ready,
  output logic [36:0]   mc0_rd_addr,
  output logic [6:0]    mc0_rd_id,
  output logic [8:0]    mc0_rd_user,
  input  logic          mc0_rdc_valid,
  input  logic [6:0]    mc0_rdc_id,
  input  logic [287:0]  mc0_rdc_data,
  // Memory controller 1
  output logic          mc1_wr_valid,
  input  logic          mc1_wr_ready,
  output logic [36:0]   mc1_wr_addr,
  output logic [287:0]  mc1_wr_data,
  output logic [3:0]    mc1_wr_mask,
  output logic          mc1_wr_last,
  output logic          mc1_rd_valid,
  input  logic          mc1_rd_ready,
  output logic [36:0]   mc1_rd_addr,
  output logic [6:0]    mc1_rd_id,
  output logic [8:0]    mc1_rd_user,
  input  logic          mc1_rdc_valid,
  input  logic [6:0]    mc1_rdc_id,
  input  logic [287:0]  mc1_rdc_data,
  // Memory controller 2
  output logic          mc2_wr_valid,
  input  logic          mc2_wr_ready,
  output logic [36:0]   mc2_wr_addr,
  output logic [287:0]  mc2_wr_data,
  output logic [3:0]    mc2_wr_mask,
  output logic          mc2_wr_last,
  output logic          mc2_rd_valid,
  input  logic          mc2_rd_ready,
  output logic [36:0]   mc2_rd_addr,
  output logic [6:0]    mc2_rd_id,
  output logic [8:0]    mc2_rd_user,
  input  logic          mc2_rdc_valid,
  input  logic [6:0]    mc2_rdc_id,
  input  logic [287:0]  mc2_rdc_data,
  // Memory controller 3
  output logic          mc3_wr_valid,
  input  logic          mc3_wr_ready,
  output logic [36:0]   mc3_wr_addr,
  output logic [287:0]  mc3_wr_data,
  output logic [3:0]    mc3_wr_mask,
  output logic          mc3_wr_last,
  output logic          mc3_rd_valid,
  input  logic          mc3_rd_ready,
  output logic [36:0]   mc3_rd_addr,
  output logic [6:0]    mc3_rd_id,
  output logic [8:0]    mc3_rd_user,
  input  logic          mc3_rdc_valid,
  input  logic [6:0]    mc3_rdc_id,
  input  logic [287:0]  mc3_rdc_data,
  // Memory controller 4
  output logic          mc4_wr_valid,
  input  logic          mc4_wr_ready,
  output logic [36:0]   mc4_wr_addr,
  output logic [287:0]  mc4_wr_data,
  output logic [3:0]    mc4_wr_mask,
  output logic          mc4_wr_last,
  output logic          mc4_rd_valid,
  input  logic          mc4_rd_ready,
  output logic [36:0]   mc4_rd_addr,
  output logic [6:0]    mc4_rd_id,
  output logic [8:0]    mc4_rd_user,
  input  logic          mc4_rdc_valid,
  input  logic [6:0]    mc4_rdc_id,
  input  logic [287:0]  mc4_rdc_data,
  // Memory controller 5
  output logic          mc5_wr_valid,
  input  logic          mc5_wr_ready,
  output logic [36:0]   mc5_wr_addr,
  output logic [287:0]  mc5_wr_data,
  output logic [3:0]    mc5_wr_mask,
  output logic          mc5_wr_last,
  output logic          mc5_rd_valid,
  input  logic          mc5_rd_ready,
  output logic [36:0]   mc5_rd_addr,
  output logic [6:0]    mc5_rd_id,
  output logic [8:0]    mc5_rd_user,
  input  logic          mc5_rdc_valid,
  input  logic [6:0]    mc5_rdc_id,
  input  logic [287:0]  mc5_rdc_data,
  // Memory controller 6
  output logic          mc6_wr_valid,
  input  logic          mc6_wr_ready,
  output logic [36:0]   mc6_wr_addr,
  output logic [287:0]  mc6_wr_data,
  output logic [3:0]    mc6_wr_mask,
  output logic          mc6_wr_last,
  output logic          mc6_rd_valid,
  input  logic          mc6_rd_ready,
  output logic [36:0]   mc6_rd_addr,
  output logic [6:0]    mc6_rd_id,
  output logic [8:0]    mc6_rd_user,
  input  logic          mc6_rdc_valid,
  input  logic [6:0]    mc6_rdc_id,
  input  logic [287:0]  mc6_rdc_data,
  // Memory controller 7
  output logic          mc7_wr_valid,
  input  logic          mc7_wr_ready,
  output logic [36:0]   mc7_wr_addr,
  output logic [287:0]  mc7_wr_data,
  output logic [3:0]    mc7_wr_mask,
  output logic          mc7_wr_last,
  output logic          mc7_rd_valid,
  input  logic          mc7_rd_ready,
  output logic [36:0]   mc7_rd_addr,
  output logic [6:0]    mc7_rd_id,
  output logic [8:0]    mc7_rd_user,
  input  logic          mc7_rdc_valid,
  input  logic [6:0]    mc7_rdc_id,
  input  logic [287:0]  mc7_rdc_data
);

  import ntw_pkg::*;

  logic                                clk_ctrl;
  logic                                clk_sensor;
  logic                                core_rst_n;
  logic                                ctrl_rst_n;
  logic                                sens_rst_n;

  logic [SLICES-1:0]                   slice_ing_valid;
  logic [1:0][CHANNEL_LINE_WIDTH-1:0]  pair_ing_line;
  logic [1:0][TAG_WIDTH-1:0]           pair_ing_tag;
  logic [1:0][511:0]                   pair_ing_data;
  logic [SLICES-1:0]                   slice_ing_credit;
  logic [SLICES-1:0]                   slice_cpl_valid;
  logic [SLICES-1:0][TAG_WIDTH-1:0]    slice_cpl_tag;
  logic [SLICES-1:0]                   slice_cpl_credit;
  logic [SLICES-1:0]                   slice_drd_valid;
  logic [1:0][CHANNEL_LINE_WIDTH-1:0]  pair_drd_line;
  logic [1:0][DEVICE_ID_WIDTH-1:0]     pair_drd_id;
  logic [SLICES-1:0]                   slice_drd_credit;
  logic [SLICES-1:0]                   slice_inv_valid;
  logic [SLICES-1:0][CHANNEL_PAGE_WIDTH-1:0] slice_inv_page;
  logic [SLICES-1:0]                   slice_inv_credit;
  logic [SLICES-1:0]                   slice_inv_done;
  logic [SLICES-1:0]                   cfg_apply;
  logic                                cfg_enable;
  logic [CHANNEL_LINE_WIDTH-1:0]       cfg_bias_base;
  logic [SLICES-1:0]                   sts_ready;
  logic [SLICES-1:0]                   sts_empty;
  logic [SLICES-1:0][15:0]             sts_writes;
  logic [SLICES-1:0][15:0]             sts_merges;
  logic [SLICES-1:0][15:0]             sts_flips;
  logic [SLICES-1:0][7:0]              sts_ecc_corrected;
  logic [SLICES-1:0][7:0]              sts_ecc_uncorrectable;
  logic [SLICES-1:0]                   ready_copy;
  logic [SLICES-1:0]                   empty_copy;
  logic [SLICES-1:0][15:0]             writes_copy;
  logic [SLICES-1:0][15:0]             merges_copy;
  logic [SLICES-1:0][15:0]             flips_copy;
  logic [SLICES-1:0][7:0]              corrected_copy;
  logic [SLICES-1:0][7:0]              uncorrectable_copy;
  logic [SLICES-1:0]                   slice_enable;
  logic [SLICES-1:0][CHANNEL_LINE_WIDTH-1:0] slice_bias_base;
  logic [SLICES-1:0]                   apply_request;
  logic [SLICES-1:0]                   apply_busy;
  logic                                sensor_enable;
  logic [2:0]                          sensor_select;
  logic                                sensor_en;
  logic [2:0]                          sensor_sel;
  logic [11:0]                         sensor_code;
  logic                                sensor_valid;
  logic [11:0]                         sensor_code_hold;
  logic                                sensor_code_toggle;

  assign scan_out = '0;

  // Clocks and resets
  ntw_clock_reset u_clock_reset (
    .clk_core  (clk_core),
    .clk_sens  (clk_sens),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rst_sens_n(rst_sens_n),
    .test_mode (test_mode),
    .clk_ctrl  (clk_ctrl),
    .clk_sensor(clk_sensor),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .sens_rst_n(sens_rst_n),
    .ctl_phase (ctl_phase)
  );

  // Ingress
  ntw_ingress u_ingress (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_addr    (ing_addr),
    .ing_tag     (ing_tag),
    .ing_data    (ing_data),
    .slice_ready (sts_ready),
    .slice_credit(slice_ing_credit),
    .slice_valid (slice_ing_valid),
    .pair_line   (pair_ing_line),
    .pair_tag    (pair_ing_tag),
    .pair_data   (pair_ing_data)
  );

  // Device reads
  ntw_read_steer u_read_steer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .drd_valid   (drd_valid),
    .drd_ready   (drd_ready),
    .drd_addr    (drd_addr),
    .drd_id      (drd_id),
    .slice_ready (sts_ready),
    .slice_credit(slice_drd_credit),
    .slice_valid (slice_drd_valid),
    .pair_line   (pair_drd_line),
    .pair_id     (pair_drd_id)
  );

  // Completions
  ntw_completion_merge u_completion_merge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .slice_valid (slice_cpl_valid),
    .slice_tag   (slice_cpl_tag),
    .slice_credit(slice_cpl_credit),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag)
  );

  // Invalidates
  ntw_invalidate_merge u_invalidate_merge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .slice_valid (slice_inv_valid),
    .slice_page  (slice_inv_page),
    .slice_credit(slice_inv_credit),
    .slice_done  (slice_inv_done),
    .inv_valid   (inv_valid),
    .inv_ready   (inv_ready),
    .inv_page    (inv_page),
    .inv_ack     (inv_ack)
  );

  // Pass-through
  ntw_passthrough u_passthrough (
    .clk     (clk_core),
    .in_data (pt_in_data),
    .out_data(pt_out_data)
  );

  // Control registers
  ntw_registers u_registers (
    .clk                  (clk_ctrl),
    .rst_n                (ctrl_rst_n),
    .ctl_awvalid          (ctl_awvalid),
    .ctl_awready          (ctl_awready),
    .ctl_awaddr           (ctl_awaddr),
    .ctl_wvalid           (ctl_wvalid),
    .ctl_wready           (ctl_wready),
    .ctl_wdata            (ctl_wdata),
    .ctl_wstrb            (ctl_wstrb),
    .ctl_bvalid           (ctl_bvalid),
    .ctl_bready           (ctl_bready),
    .ctl_bresp            (ctl_bresp),
    .ctl_arvalid          (ctl_arvalid),
    .ctl_arready          (ctl_arready),
    .ctl_araddr           (ctl_araddr),
    .ctl_rvalid           (ctl_rvalid),
    .ctl_rready           (ctl_rready),
    .ctl_rdata            (ctl_rdata),
    .ctl_rresp            (ctl_rresp),
    .slice_enable         (slice_enable),
    .slice_bias_base      (slice_bias_base),
    .apply_request        (apply_request),
    .ready_copy           (ready_copy),
    .empty_copy           (empty_copy),
    .writes_copy          (writes_copy),
    .merges_copy          (merges_copy),
    .flips_copy           (flips_copy),
    .corrected_copy       (corrected_copy),
    .uncorrectable_copy   (uncorrectable_copy),
    .sensor_enable        (sensor_enable),
    .sensor_select        (sensor_select),
    .sensor_enabled       (sensor_en),
    .sensor_code_hold     (sensor_code_hold),
    .sensor_code_toggle   (sensor_code_toggle)
  );

  ntw_status_copy u_status_copy (
    .clk                  (clk_core),
    .ctl_phase            (ctl_phase),
    .sts_ready            (sts_ready),
    .sts_empty            (sts_empty),
    .apply_busy           (apply_busy),
    .sts_writes           (sts_writes),
    .sts_merges           (sts_merges),
    .sts_flips            (sts_flips),
    .sts_ecc_corrected    (sts_ecc_corrected),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable),
    .copy_ready           (ready_copy),
    .copy_empty           (empty_copy),
    .copy_writes          (writes_copy),
    .copy_merges          (merges_copy),
    .copy_flips           (flips_copy),
    .copy_corrected       (corrected_copy),
    .copy_uncorrectable   (uncorrectable_copy)
  );

  ntw_cfg_apply u_cfg_apply (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ctl_phase      (ctl_phase),
    .ctrl_rst_n     (ctrl_rst_n),
    .apply_request  (apply_request),
    .slice_enable   (slice_enable),
    .slice_bias_base(slice_bias_base),
    .cfg_apply      (cfg_apply),
    .cfg_enable     (cfg_enable),
    .cfg_bias_base  (cfg_bias_base),
    .apply_busy     (apply_busy)
  );

  // A request steered to a slice after its ready fell must reach the slice's
  // empty flag while the apply still reads as busy.
  for (genvar k = 0; k < SLICES; k++) begin : g_apply_check
    late_request_now : assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      (slice_ing_valid[k] || slice_drd_valid[k]) && !sts_ready[k] |-> apply_busy[k]);
    late_request_next : assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      $past((slice_ing_valid[k] || slice_drd_valid[k]) && !sts_ready[k]) |-> apply_busy[k]);
  end

  // Thermal sensor
  ntw_sensor_if u_sensor_if (
    .clk         (clk_sensor),
    .rst_n       (sens_rst_n),
    .ctrl_enable (sensor_enable),
    .ctrl_select (sensor_select),
    .sensor_en   (sensor_en),
    .sensor_sel  (sensor_sel),
    .sensor_code (sensor_code),
    .sensor_valid(sensor_valid),
    .code_hold   (sensor_code_hold),
    .code_toggle (sensor_code_toggle)
  );

  thermal_sensor u_sensor (
    .clk  (clk_sensor),
    .en   (sensor_en),
    .sel  (sensor_sel),
    .code (sensor_code),
    .valid(sensor_valid)
  );


  // Slice 0
  ntw_slice u_slice0 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[7:0]),
    .scan_out             (scan_slice_out[7:0]),
    .ing_valid            (slice_ing_valid[0]),
    .ing_addr             (pair_ing_line[0]),
    .ing_tag              (pair_ing_tag[0]),
    .ing_data             (pair_ing_data[0]),
    .ing_credit           (slice_ing_credit[0]),
    .cpl_valid            (slice_cpl_valid[0]),
    .cpl_tag              (slice_cpl_tag[0]),
    .cpl_credit           (slice_cpl_credit[0]),
    .drd_valid            (slice_drd_valid[0]),
    .drd_addr             (pair_drd_line[0]),
    .drd_id               (pair_drd_id[0]),
    .drd_credit           (slice_drd_credit[0]),
    .inv_valid            (slice_inv_valid[0]),
    .inv_page             (slice_inv_page[0]),
    .inv_credit           (slice_inv_credit[0]),
    .inv_done             (slice_inv_done[0]),
    .cfg_apply            (cfg_apply[0]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[0]),
    .sts_empty            (sts_empty[0]),
    .sts_writes           (sts_writes[0]),
    .sts_merges           (sts_merges[0]),
    .sts_flips            (sts_flips[0]),
    .sts_ecc_corrected    (sts_ecc_corrected[0]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[0]),
    .mc_wr_valid           (mc0_wr_valid),
    .mc_wr_ready           (mc0_wr_ready),
    .mc_wr_addr            (mc0_wr_addr),
    .mc_wr_data            (mc0_wr_data),
    .mc_wr_mask            (mc0_wr_mask),
    .mc_wr_last            (mc0_wr_last),
    .mc_rd_valid           (mc0_rd_valid),
    .mc_rd_ready           (mc0_rd_ready),
    .mc_rd_addr            (mc0_rd_addr),
    .mc_rd_id              (mc0_rd_id),
    .mc_rd_user            (mc0_rd_user),
    .mc_rdc_valid          (mc0_rdc_valid),
    .mc_rdc_id             (mc0_rdc_id),
    .mc_rdc_data           (mc0_rdc_data)
  );

  // Slice 1
  ntw_slice u_slice1 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[15:8]),
    .scan_out             (scan_slice_out[15:8]),
    .ing_valid            (slice_ing_valid[1]),
    .ing_addr             (pair_ing_line[0]),
    .ing_tag              (pair_ing_tag[0]),
    .ing_data             (pair_ing_data[0]),
    .ing_credit           (slice_ing_credit[1]),
    .cpl_valid            (slice_cpl_valid[1]),
    .cpl_tag              (slice_cpl_tag[1]),
    .cpl_credit           (slice_cpl_credit[1]),
    .drd_valid            (slice_drd_valid[1]),
    .drd_addr             (pair_drd_line[0]),
    .drd_id               (pair_drd_id[0]),
    .drd_credit           (slice_drd_credit[1]),
    .inv_valid            (slice_inv_valid[1]),
    .inv_page             (slice_inv_page[1]),
    .inv_credit           (slice_inv_credit[1]),
    .inv_done             (slice_inv_done[1]),
    .cfg_apply            (cfg_apply[1]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[1]),
    .sts_empty            (sts_empty[1]),
    .sts_writes           (sts_writes[1]),
    .sts_merges           (sts_merges[1]),
    .sts_flips            (sts_flips[1]),
    .sts_ecc_corrected    (sts_ecc_corrected[1]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[1]),
    .mc_wr_valid           (mc1_wr_valid),
    .mc_wr_ready           (mc1_wr_ready),
    .mc_wr_addr            (mc1_wr_addr),
    .mc_wr_data            (mc1_wr_data),
    .mc_wr_mask            (mc1_wr_mask),
    .mc_wr_last            (mc1_wr_last),
    .mc_rd_valid           (mc1_rd_valid),
    .mc_rd_ready           (mc1_rd_ready),
    .mc_rd_addr            (mc1_rd_addr),
    .mc_rd_id              (mc1_rd_id),
    .mc_rd_user            (mc1_rd_user),
    .mc_rdc_valid          (mc1_rdc_valid),
    .mc_rdc_id             (mc1_rdc_id),
    .mc_rdc_data           (mc1_rdc_data)
  );

  // Slice 2
  ntw_slice u_slice2 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[23:16]),
    .scan_out             (scan_slice_out[23:16]),
    .ing_valid            (slice_ing_valid[2]),
    .ing_addr             (pair_ing_line[1]),
    .ing_tag              (pair_ing_tag[1]),
    .ing_data             (pair_ing_data[1]),
    .ing_credit           (slice_ing_credit[2]),
    .cpl_valid            (slice_cpl_valid[2]),
    .cpl_tag              (slice_cpl_tag[2]),
    .cpl_credit           (slice_cpl_credit[2]),
    .drd_valid            (slice_drd_valid[2]),
    .drd_addr             (pair_drd_line[1]),
    .drd_id               (pair_drd_id[1]),
    .drd_credit           (slice_drd_credit[2]),
    .inv_valid            (slice_inv_valid[2]),
    .inv_page             (slice_inv_page[2]),
    .inv_credit           (slice_inv_credit[2]),
    .inv_done             (slice_inv_done[2]),
    .cfg_apply            (cfg_apply[2]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[2]),
    .sts_empty            (sts_empty[2]),
    .sts_writes           (sts_writes[2]),
    .sts_merges           (sts_merges[2]),
    .sts_flips            (sts_flips[2]),
    .sts_ecc_corrected    (sts_ecc_corrected[2]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[2]),
    .mc_wr_valid           (mc2_wr_valid),
    .mc_wr_ready           (mc2_wr_ready),
    .mc_wr_addr            (mc2_wr_addr),
    .mc_wr_data            (mc2_wr_data),
    .mc_wr_mask            (mc2_wr_mask),
    .mc_wr_last            (mc2_wr_last),
    .mc_rd_valid           (mc2_rd_valid),
    .mc_rd_ready           (mc2_rd_ready),
    .mc_rd_addr            (mc2_rd_addr),
    .mc_rd_id              (mc2_rd_id),
    .mc_rd_user            (mc2_rd_user),
    .mc_rdc_valid          (mc2_rdc_valid),
    .mc_rdc_id             (mc2_rdc_id),
    .mc_rdc_data           (mc2_rdc_data)
  );

  // Slice 3
  ntw_slice u_slice3 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[31:24]),
    .scan_out             (scan_slice_out[31:24]),
    .ing_valid            (slice_ing_valid[3]),
    .ing_addr             (pair_ing_line[1]),
    .ing_tag              (pair_ing_tag[1]),
    .ing_data             (pair_ing_data[1]),
    .ing_credit           (slice_ing_credit[3]),
    .cpl_valid            (slice_cpl_valid[3]),
    .cpl_tag              (slice_cpl_tag[3]),
    .cpl_credit           (slice_cpl_credit[3]),
    .drd_valid            (slice_drd_valid[3]),
    .drd_addr             (pair_drd_line[1]),
    .drd_id               (pair_drd_id[1]),
    .drd_credit           (slice_drd_credit[3]),
    .inv_valid            (slice_inv_valid[3]),
    .inv_page             (slice_inv_page[3]),
    .inv_credit           (slice_inv_credit[3]),
    .inv_done             (slice_inv_done[3]),
    .cfg_apply            (cfg_apply[3]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[3]),
    .sts_empty            (sts_empty[3]),
    .sts_writes           (sts_writes[3]),
    .sts_merges           (sts_merges[3]),
    .sts_flips            (sts_flips[3]),
    .sts_ecc_corrected    (sts_ecc_corrected[3]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[3]),
    .mc_wr_valid           (mc3_wr_valid),
    .mc_wr_ready           (mc3_wr_ready),
    .mc_wr_addr            (mc3_wr_addr),
    .mc_wr_data            (mc3_wr_data),
    .mc_wr_mask            (mc3_wr_mask),
    .mc_wr_last            (mc3_wr_last),
    .mc_rd_valid           (mc3_rd_valid),
    .mc_rd_ready           (mc3_rd_ready),
    .mc_rd_addr            (mc3_rd_addr),
    .mc_rd_id              (mc3_rd_id),
    .mc_rd_user            (mc3_rd_user),
    .mc_rdc_valid          (mc3_rdc_valid),
    .mc_rdc_id             (mc3_rdc_id),
    .mc_rdc_data           (mc3_rdc_data)
  );

  // Slice 4
  ntw_slice u_slice4 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[39:32]),
    .scan_out             (scan_slice_out[39:32]),
    .ing_valid            (slice_ing_valid[4]),
    .ing_addr             (pair_ing_line[0]),
    .ing_tag              (pair_ing_tag[0]),
    .ing_data             (pair_ing_data[0]),
    .ing_credit           (slice_ing_credit[4]),
    .cpl_valid            (slice_cpl_valid[4]),
    .cpl_tag              (slice_cpl_tag[4]),
    .cpl_credit           (slice_cpl_credit[4]),
    .drd_valid            (slice_drd_valid[4]),
    .drd_addr             (pair_drd_line[0]),
    .drd_id               (pair_drd_id[0]),
    .drd_credit           (slice_drd_credit[4]),
    .inv_valid            (slice_inv_valid[4]),
    .inv_page             (slice_inv_page[4]),
    .inv_credit           (slice_inv_credit[4]),
    .inv_done             (slice_inv_done[4]),
    .cfg_apply            (cfg_apply[4]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[4]),
    .sts_empty            (sts_empty[4]),
    .sts_writes           (sts_writes[4]),
    .sts_merges           (sts_merges[4]),
    .sts_flips            (sts_flips[4]),
    .sts_ecc_corrected    (sts_ecc_corrected[4]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[4]),
    .mc_wr_valid           (mc4_wr_valid),
    .mc_wr_ready           (mc4_wr_ready),
    .mc_wr_addr            (mc4_wr_addr),
    .mc_wr_data            (mc4_wr_data),
    .mc_wr_mask            (mc4_wr_mask),
    .mc_wr_last            (mc4_wr_last),
    .mc_rd_valid           (mc4_rd_valid),
    .mc_rd_ready           (mc4_rd_ready),
    .mc_rd_addr            (mc4_rd_addr),
    .mc_rd_id              (mc4_rd_id),
    .mc_rd_user            (mc4_rd_user),
    .mc_rdc_valid          (mc4_rdc_valid),
    .mc_rdc_id             (mc4_rdc_id),
    .mc_rdc_data           (mc4_rdc_data)
  );

  // Slice 5
  ntw_slice u_slice5 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[47:40]),
    .scan_out             (scan_slice_out[47:40]),
    .ing_valid            (slice_ing_valid[5]),
    .ing_addr             (pair_ing_line[0]),
    .ing_tag              (pair_ing_tag[0]),
    .ing_data             (pair_ing_data[0]),
    .ing_credit           (slice_ing_credit[5]),
    .cpl_valid            (slice_cpl_valid[5]),
    .cpl_tag              (slice_cpl_tag[5]),
    .cpl_credit           (slice_cpl_credit[5]),
    .drd_valid            (slice_drd_valid[5]),
    .drd_addr             (pair_drd_line[0]),
    .drd_id               (pair_drd_id[0]),
    .drd_credit           (slice_drd_credit[5]),
    .inv_valid            (slice_inv_valid[5]),
    .inv_page             (slice_inv_page[5]),
    .inv_credit           (slice_inv_credit[5]),
    .inv_done             (slice_inv_done[5]),
    .cfg_apply            (cfg_apply[5]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[5]),
    .sts_empty            (sts_empty[5]),
    .sts_writes           (sts_writes[5]),
    .sts_merges           (sts_merges[5]),
    .sts_flips            (sts_flips[5]),
    .sts_ecc_corrected    (sts_ecc_corrected[5]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[5]),
    .mc_wr_valid           (mc5_wr_valid),
    .mc_wr_ready           (mc5_wr_ready),
    .mc_wr_addr            (mc5_wr_addr),
    .mc_wr_data            (mc5_wr_data),
    .mc_wr_mask            (mc5_wr_mask),
    .mc_wr_last            (mc5_wr_last),
    .mc_rd_valid           (mc5_rd_valid),
    .mc_rd_ready           (mc5_rd_ready),
    .mc_rd_addr            (mc5_rd_addr),
    .mc_rd_id              (mc5_rd_id),
    .mc_rd_user            (mc5_rd_user),
    .mc_rdc_valid          (mc5_rdc_valid),
    .mc_rdc_id             (mc5_rdc_id),
    .mc_rdc_data           (mc5_rdc_data)
  );

  // Slice 6
  ntw_slice u_slice6 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[55:48]),
    .scan_out             (scan_slice_out[55:48]),
    .ing_valid            (slice_ing_valid[6]),
    .ing_addr             (pair_ing_line[1]),
    .ing_tag              (pair_ing_tag[1]),
    .ing_data             (pair_ing_data[1]),
    .ing_credit           (slice_ing_credit[6]),
    .cpl_valid            (slice_cpl_valid[6]),
    .cpl_tag              (slice_cpl_tag[6]),
    .cpl_credit           (slice_cpl_credit[6]),
    .drd_valid            (slice_drd_valid[6]),
    .drd_addr             (pair_drd_line[1]),
    .drd_id               (pair_drd_id[1]),
    .drd_credit           (slice_drd_credit[6]),
    .inv_valid            (slice_inv_valid[6]),
    .inv_page             (slice_inv_page[6]),
    .inv_credit           (slice_inv_credit[6]),
    .inv_done             (slice_inv_done[6]),
    .cfg_apply            (cfg_apply[6]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[6]),
    .sts_empty            (sts_empty[6]),
    .sts_writes           (sts_writes[6]),
    .sts_merges           (sts_merges[6]),
    .sts_flips            (sts_flips[6]),
    .sts_ecc_corrected    (sts_ecc_corrected[6]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[6]),
    .mc_wr_valid           (mc6_wr_valid),
    .mc_wr_ready           (mc6_wr_ready),
    .mc_wr_addr            (mc6_wr_addr),
    .mc_wr_data            (mc6_wr_data),
    .mc_wr_mask            (mc6_wr_mask),
    .mc_wr_last            (mc6_wr_last),
    .mc_rd_valid           (mc6_rd_valid),
    .mc_rd_ready           (mc6_rd_ready),
    .mc_rd_addr            (mc6_rd_addr),
    .mc_rd_id              (mc6_rd_id),
    .mc_rd_user            (mc6_rd_user),
    .mc_rdc_valid          (mc6_rdc_valid),
    .mc_rdc_id             (mc6_rdc_id),
    .mc_rdc_data           (mc6_rdc_data)
  );

  // Slice 7
  ntw_slice u_slice7 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_slice_in[63:56]),
    .scan_out             (scan_slice_out[63:56]),
    .ing_valid            (slice_ing_valid[7]),
    .ing_addr             (pair_ing_line[1]),
    .ing_tag              (pair_ing_tag[1]),
    .ing_data             (pair_ing_data[1]),
    .ing_credit           (slice_ing_credit[7]),
    .cpl_valid            (slice_cpl_valid[7]),
    .cpl_tag              (slice_cpl_tag[7]),
    .cpl_credit           (slice_cpl_credit[7]),
    .drd_valid            (slice_drd_valid[7]),
    .drd_addr             (pair_drd_line[1]),
    .drd_id               (pair_drd_id[1]),
    .drd_credit           (slice_drd_credit[7]),
    .inv_valid            (slice_inv_valid[7]),
    .inv_page             (slice_inv_page[7]),
    .inv_credit           (slice_inv_credit[7]),
    .inv_done             (slice_inv_done[7]),
    .cfg_apply            (cfg_apply[7]),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready[7]),
    .sts_empty            (sts_empty[7]),
    .sts_writes           (sts_writes[7]),
    .sts_merges           (sts_merges[7]),
    .sts_flips            (sts_flips[7]),
    .sts_ecc_corrected    (sts_ecc_corrected[7]),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable[7]),
    .mc_wr_valid           (mc7_wr_valid),
    .mc_wr_ready           (mc7_wr_ready),
    .mc_wr_addr            (mc7_wr_addr),
    .mc_wr_data            (mc7_wr_data),
    .mc_wr_mask            (mc7_wr_mask),
    .mc_wr_last            (mc7_wr_last),
    .mc_rd_valid           (mc7_rd_valid),
    .mc_rd_ready           (mc7_rd_ready),
    .mc_rd_addr            (mc7_rd_addr),
    .mc_rd_id              (mc7_rd_id),
    .mc_rd_user            (mc7_rd_user),
    .mc_rdc_valid          (mc7_rdc_valid),
    .mc_rdc_id             (mc7_rdc_id),
    .mc_rdc_data           (mc7_rdc_data)
  );

endmodule
