// Self-checking top-level testbench of the non-temporal write path
module ntw_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ntw_ref_model::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SLICE_STATUS = 12'h004;
  localparam logic [11:0] REG_SENS_CTRL = 12'h008;
  localparam logic [11:0] REG_SENS_CODE = 12'h00C;
  localparam logic [11:0] REG_APPLY = 12'h010;
  localparam int REG_CTRL = 'h00;
  localparam int REG_BASE_LO = 'h04;
  localparam int REG_BASE_HI = 'h08;
  localparam int REG_STATUS = 'h0C;
  localparam int REG_WRITES = 'h10;
  localparam int REG_MERGES = 'h14;
  localparam int REG_FLIPS = 'h18;
  localparam int REG_ECC = 'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4E54_5701;

  // Bias blocks used by the directed tests, each in its own table line
  localparam logic [25:0] HOST_BLOCK = 26'h000_0011;
  localparam logic [25:0] DEVICE_BLOCK = 26'h000_0122;
  localparam logic [25:0] MIXED_BLOCK = 26'h000_0233;
  localparam logic [31:0] MIXED_BIAS = 32'hAAAA_AAAA;
  localparam logic [25:0] COUNT_BLOCK = 26'h000_0344;
  localparam logic [36:0] SECOND_TABLE_OFFSET = 37'h1_0000_8000;

  // Clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_sens = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_sens_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [63:0] scan_slice_in = '0;
  logic [63:0] scan_slice_out;

  // Ingress and completions
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [45:6] ing_addr = '0;
  logic [15:0] ing_tag = '0;
  logic [511:0] ing_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [15:0] cpl_tag;

  // Control port
  logic ctl_awvalid = 1'b0;
  logic ctl_awready;
  logic [11:0] ctl_awaddr = '0;
  logic ctl_wvalid = 1'b0;
  logic ctl_wready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0] ctl_wstrb = '0;
  logic ctl_bvalid;
  logic ctl_bready = 1'b0;
  logic [1:0] ctl_bresp;
  logic ctl_arvalid = 1'b0;
  logic ctl_arready;
  logic [11:0] ctl_araddr = '0;
  logic ctl_rvalid;
  logic ctl_rready = 1'b0;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_phase;

  // Pass-through
  logic [559:0] pt_in_data = '0;
  logic [559:0] pt_out_data;

  // Device reads and invalidates
  logic drd_valid = 1'b0;
  logic drd_ready;
  logic [45:6] drd_addr = '0;
  logic [7:0] drd_id = '0;
  logic inv_valid;
  logic inv_ready;
  logic [45:12] inv_page;
  logic inv_ack;

  // Memory controllers
  logic [7:0] mc_wr_valid;
  logic [7:0] mc_wr_ready;
  logic [7:0][36:0] mc_wr_addr;
  logic [7:0][287:0] mc_wr_data;
  logic [7:0][3:0] mc_wr_mask;
  logic [7:0] mc_wr_last;
  logic [7:0] mc_rd_valid;
  logic [7:0] mc_rd_ready;
  logic [7:0][36:0] mc_rd_addr;
  logic [7:0][6:0] mc_rd_id;
  logic [7:0][8:0] mc_rd_user;
  logic [7:0] mc_rdc_valid;
  logic [7:0][6:0] mc_rdc_id;
  logic [7:0][287:0] mc_rdc_data;

  ntw_top dut (
    .clk_core       (clk_core),
    .clk_sens       (clk_sens),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .rst_sens_n     (rst_sens_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_slice_in  (scan_slice_in),
    .scan_slice_out (scan_slice_out),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_addr       (ing_addr),
    .ing_tag        (ing_tag),
    .ing_data       (ing_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .ctl_awvalid    (ctl_awvalid),
    .ctl_awready    (ctl_awready),
    .ctl_awaddr     (ctl_awaddr),
    .ctl_wvalid     (ctl_wvalid),
    .ctl_wready     (ctl_wready),
    .ctl_wdata      (ctl_wdata),
    .ctl_wstrb      (ctl_wstrb),
    .ctl_bvalid     (ctl_bvalid),
    .ctl_bready     (ctl_bready),
    .ctl_bresp      (ctl_bresp),
    .ctl_arvalid    (ctl_arvalid),
    .ctl_arready    (ctl_arready),
    .ctl_araddr     (ctl_araddr),
    .ctl_rvalid     (ctl_rvalid),
    .ctl_rready     (ctl_rready),
    .ctl_rdata      (ctl_rdata),
    .ctl_rresp      (ctl_rresp),
    .ctl_phase      (ctl_phase),
    .pt_in_data     (pt_in_data),
    .pt_out_data    (pt_out_data),
    .drd_valid      (drd_valid),
    .drd_ready      (drd_ready),
    .drd_addr       (drd_addr),
    .drd_id         (drd_id),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_page       (inv_page),
    .inv_ack        (inv_ack),
    .mc0_wr_valid  (mc_wr_valid[0]),
    .mc0_wr_ready  (mc_wr_ready[0]),
    .mc0_wr_addr   (mc_wr_addr[0]),
    .mc0_wr_data   (mc_wr_data[0]),
    .mc0_wr_mask   (mc_wr_mask[0]),
    .mc0_wr_last   (mc_wr_last[0]),
    .mc0_rd_valid  (mc_rd_valid[0]),
    .mc0_rd_ready  (mc_rd_ready[0]),
    .mc0_rd_addr   (mc_rd_addr[0]),
    .mc0_rd_id     (mc_rd_id[0]),
    .mc0_rd_user   (mc_rd_user[0]),
    .mc0_rdc_valid (mc_rdc_valid[0]),
    .mc0_rdc_id    (mc_rdc_id[0]),
    .mc0_rdc_data  (mc_rdc_data[0]),
    .mc1_wr_valid  (mc_wr_valid[1]),
    .mc1_wr_ready  (mc_wr_ready[1]),
    .mc1_wr_addr   (mc_wr_addr[1]),
    .mc1_wr_data   (mc_wr_data[1]),
    .mc1_wr_mask   (mc_wr_mask[1]),
    .mc1_wr_last   (mc_wr_last[1]),
    .mc1_rd_valid  (mc_rd_valid[1]),
    .mc1_rd_ready  (mc_rd_ready[1]),
    .mc1_rd_addr   (mc_rd_addr[1]),
    .mc1_rd_id     (mc_rd_id[1]),
    .mc1_rd_user   (mc_rd_user[1]),
    .mc1_rdc_valid (mc_rdc_valid[1]),
    .mc1_rdc_id    (mc_rdc_id[1]),
    .mc1_rdc_data  (mc_rdc_data[1]),
    .mc2_wr_valid  (mc_wr_valid[2]),
    .mc2_wr_ready  (mc_wr_ready[2]),
    .mc2_wr_addr   (mc_wr_addr[2]),
    .mc2_wr_data   (mc_wr_data[2]),
    .mc2_wr_mask   (mc_wr_mask[2]),
    .mc2_wr_last   (mc_wr_last[2]),
    .mc2_rd_valid  (mc_rd_valid[2]),
    .mc2_rd_ready  (mc_rd_ready[2]),
    .mc2_rd_addr   (mc_rd_addr[2]),
    .mc2_rd_id     (mc_rd_id[2]),
    .mc2_rd_user   (mc_rd_user[2]),
    .mc2_rdc_valid (mc_rdc_valid[2]),
    .mc2_rdc_id    (mc_rdc_id[2]),
    .mc2_rdc_data  (mc_rdc_data[2]),
    .mc3_wr_valid  (mc_wr_valid[3]),
    .mc3_wr_ready  (mc_wr_ready[3]),
    .mc3_wr_addr   (mc_wr_addr[3]),
    .mc3_wr_data   (mc_wr_data[3]),
    .mc3_wr_mask   (mc_wr_mask[3]),
    .mc3_wr_last   (mc_wr_last[3]),
    .mc3_rd_valid  (mc_rd_valid[3]),
    .mc3_rd_ready  (mc_rd_ready[3]),
    .mc3_rd_addr   (mc_rd_addr[3]),
    .mc3_rd_id     (mc_rd_id[3]),
    .mc3_rd_user   (mc_rd_user[3]),
    .mc3_rdc_valid (mc_rdc_valid[3]),
    .mc3_rdc_id    (mc_rdc_id[3]),
    .mc3_rdc_data  (mc_rdc_data[3]),
    .mc4_wr_valid  (mc_wr_valid[4]),
    .mc4_wr_ready  (mc_wr_ready[4]),
    .mc4_wr_addr   (mc_wr_addr[4]),
    .mc4_wr_data   (mc_wr_data[4]),
    .mc4_wr_mask   (mc_wr_mask[4]),
    .mc4_wr_last   (mc_wr_last[4]),
    .mc4_rd_valid  (mc_rd_valid[4]),
    .mc4_rd_ready  (mc_rd_ready[4]),
    .mc4_rd_addr   (mc_rd_addr[4]),
    .mc4_rd_id     (mc_rd_id[4]),
    .mc4_rd_user   (mc_rd_user[4]),
    .mc4_rdc_valid (mc_rdc_valid[4]),
    .mc4_rdc_id    (mc_rdc_id[4]),
    .mc4_rdc_data  (mc_rdc_data[4]),
    .mc5_wr_valid  (mc_wr_valid[5]),
    .mc5_wr_ready  (mc_wr_ready[5]),
    .mc5_wr_addr   (mc_wr_addr[5]),
    .mc5_wr_data   (mc_wr_data[5]),
    .mc5_wr_mask   (mc_wr_mask[5]),
    .mc5_wr_last   (mc_wr_last[5]),
    .mc5_rd_valid  (mc_rd_valid[5]),
    .mc5_rd_ready  (mc_rd_ready[5]),
    .mc5_rd_addr   (mc_rd_addr[5]),
    .mc5_rd_id     (mc_rd_id[5]),
    .mc5_rd_user   (mc_rd_user[5]),
    .mc5_rdc_valid (mc_rdc_valid[5]),
    .mc5_rdc_id    (mc_rdc_id[5]),
    .mc5_rdc_data  (mc_rdc_data[5]),
    .mc6_wr_valid  (mc_wr_valid[6]),
    .mc6_wr_ready  (mc_wr_ready[6]),
    .mc6_wr_addr   (mc_wr_addr[6]),
    .mc6_wr_data   (mc_wr_data[6]),
    .mc6_wr_mask   (mc_wr_mask[6]),
    .mc6_wr_last   (mc_wr_last[6]),
    .mc6_rd_valid  (mc_rd_valid[6]),
    .mc6_rd_ready  (mc_rd_ready[6]),
    .mc6_rd_addr   (mc_rd_addr[6]),
    .mc6_rd_id     (mc_rd_id[6]),
    .mc6_rd_user   (mc_rd_user[6]),
    .mc6_rdc_valid (mc_rdc_valid[6]),
    .mc6_rdc_id    (mc_rdc_id[6]),
    .mc6_rdc_data  (mc_rdc_data[6]),
    .mc7_wr_valid  (mc_wr_valid[7]),
    .mc7_wr_ready  (mc_wr_ready[7]),
    .mc7_wr_addr   (mc_wr_addr[7]),
    .mc7_wr_data   (mc_wr_data[7]),
    .mc7_wr_mask   (mc_wr_mask[7]),
    .mc7_wr_last   (mc_wr_last[7]),
    .mc7_rd_valid  (mc_rd_valid[7]),
    .mc7_rd_ready  (mc_rd_ready[7]),
    .mc7_rd_addr   (mc_rd_addr[7]),
    .mc7_rd_id     (mc_rd_id[7]),
    .mc7_rd_user   (mc_rd_user[7]),
    .mc7_rdc_valid (mc_rdc_valid[7]),
    .mc7_rdc_id    (mc_rdc_id[7]),
    .mc7_rdc_data  (mc_rdc_data[7])
  );

  // Run settings
  real period_ns = 0.9434;
  longint unsigned seed = 1;
  string test_name = "workload";
  bit trace = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  ntw_random random;
  ntw_reference model;
  logic [36:0] configured_base[SLICES];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // A test may delay the sensor clock by sensor_shift_ns, which lengthens one
  // low half and moves every later edge.
  real sensor_shift_ns = 0.0;
  realtime sensor_edge_time = 0.0;

  initial begin
    #3.7;
    forever begin
      #10.0;
      clk_sens = ~clk_sens;
      if (!clk_sens && sensor_shift_ns != 0.0) begin
        #(sensor_shift_ns);
        sensor_shift_ns = 0.0;
      end
    end
  end

  always @(posedge clk_sens)
    sensor_edge_time = $realtime;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test_name);
    $fatal(1, "BENCH FAIL %s", reason);
  endfunction

  // Watchdogs
  always @(posedge clk_core)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

  initial begin
    #200000.0;
    fail("watchdog on simulated time");
  end

  // Monitor state
  longint ingress_accepts = 0;
  int ingress_accepts_slice[SLICES];
  longint read_accepts = 0;
  int read_accepts_slice[SLICES];
  bit first_beat_seen[SLICES];
  logic [287:0] first_beat_data[SLICES];
  logic [3:0] first_beat_mask[SLICES];
  logic [36:0] first_beat_addr[SLICES];
  bit completion_beat[SLICES];
  logic [6:0] completion_id[SLICES];
  bit inv_presented = 1'b0;
  longint refills_seen[logic [39:0]];
  longint read_issue_cycle[logic [7:0]];
  longint completion_cycle[logic [15:0]];
  longint read_done_cycle[logic [7:0]];
  bit read_issue_uncached[logic [7:0]];

  // Table move, from its enable's apply to the end of its trial
  int move_slice = -1;
  logic [36:0] move_old_line;
  string move_trial = "";

  // BIAS_BASE_HI is written only when it differs from what we wrote last
  logic [4:0] base_high_written[SLICES];

  // Environment knobs
  int write_ready_percent[SLICES];
  int read_ready_percent[SLICES];
  logic [SLICES-1:0] write_hold = '0;
  logic [SLICES-1:0] read_hold = '0;
  logic [SLICES-1:0] done_hold = '0;
  int read_latency_min[SLICES];
  int read_latency_max[SLICES];
  int refill_latency[SLICES];
  int completion_delay_max[SLICES];
  int inv_ready_percent = 100;
  logic inv_hold = 1'b0;
  int ack_delay_min = 8;
  int ack_delay_max = 12;
  int line_delay_max = 2;
  int cpl_ready_percent = 100;
  logic cpl_hold = 1'b0;
  logic spurious_ack = 1'b0;

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ingress_accepts_slice[slice] = 0;
      read_accepts_slice[slice] = 0;
      first_beat_seen[slice] = 1'b0;
      completion_beat[slice] = 1'b0;
      completion_id[slice] = '0;
      base_high_written[slice] = '0;
      configured_base[slice] = '0;
      write_ready_percent[slice] = 100;
      read_ready_percent[slice] = 100;
      read_latency_min[slice] = 10;
      read_latency_max[slice] = 30;
      refill_latency[slice] = 0;
      completion_delay_max[slice] = 4;
    end
  end

  // Memory controllers and device cache
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_memory
    ntw_mc_model u_mc (
      .clk                 (clk_core),
      .rst_n               (rst_core_n),
      .slice               (3'(slice)),
      .seed                (64'(seed)),
      .write_ready_percent (write_ready_percent[slice]),
      .read_ready_percent  (read_ready_percent[slice]),
      .write_hold          (write_hold[slice]),
      .read_hold           (read_hold[slice]),
      .done_hold           (done_hold[slice]),
      .read_latency_min    (read_latency_min[slice]),
      .read_latency_max    (read_latency_max[slice]),
      .refill_latency      (refill_latency[slice]),
      .completion_delay_max(completion_delay_max[slice]),
      .wr_valid            (mc_wr_valid[slice]),
      .wr_ready            (mc_wr_ready[slice]),
      .wr_addr             (mc_wr_addr[slice]),
      .wr_data             (mc_wr_data[slice]),
      .wr_mask             (mc_wr_mask[slice]),
      .wr_last             (mc_wr_last[slice]),
      .rd_valid            (mc_rd_valid[slice]),
      .rd_ready            (mc_rd_ready[slice]),
      .rd_addr             (mc_rd_addr[slice]),
      .rd_id               (mc_rd_id[slice]),
      .rd_user             (mc_rd_user[slice]),
      .rdc_valid           (mc_rdc_valid[slice]),
      .rdc_id              (mc_rdc_id[slice]),
      .rdc_data            (mc_rdc_data[slice])
    );
  end

  always @(negedge clk_core)
    device_lines().cycle = cycle;

  ntw_device_cache u_device_cache (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .seed          (64'(seed)),
    .ready_percent (inv_ready_percent),
    .hold          (inv_hold),
    .ack_delay_min (ack_delay_min),
    .ack_delay_max (ack_delay_max),
    .line_delay_max(line_delay_max),
    .extra_ack     (spurious_ack),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_page      (inv_page),
    .inv_ack       (inv_ack)
  );

  // Traffic queues
  typedef struct {
    logic [45:6] address;
    logic [15:0] tag;
    logic [511:0] data;
    longint release_cycle;
  } write_item_t;

  typedef struct {
    logic [45:6] address;
    logic [7:0] device_id;
    longint release_cycle;
  } read_item_t;

  write_item_t write_queue[$];
  read_item_t read_queue[$];
  bit ingress_pause = 1'b0;
  bit read_pause = 1'b0;
  int ingress_percent = 100;
  int read_percent = 100;
  logic [15:0] next_tag = 16'h0100;
  logic [7:0] next_device_id = 8'h00;
  int write_serial = 0;
  logic [15:0] last_tag;
  bit queued_tags[logic [15:0]];
  bit queued_ids[logic [7:0]];

  // Ingress driver
  // A write once presented is held until the port takes it.
  always @(posedge clk_core) begin
    if (ing_valid && ing_ready && write_queue.size() > 0) begin
      queued_tags.delete(write_queue[0].tag);
      void'(write_queue.pop_front());
    end
    if (ingress_pause) begin
      ing_valid <= 1'b0;
    end else if (ing_valid && !ing_ready) begin
    end else if (write_queue.size() > 0 && write_queue[0].release_cycle <= cycle && random.chance(ingress_percent)) begin
      ing_valid <= 1'b1;
      ing_addr <= write_queue[0].address;
      ing_tag <= write_queue[0].tag;
      ing_data <= write_queue[0].data;
    end else begin
      ing_valid <= 1'b0;
      ing_addr <= 40'(random.next());
      ing_tag <= 16'(random.next());
      ing_data[63:0] <= random.next();
    end
  end

  // Device-read driver
  always @(posedge clk_core) begin
    if (drd_valid && drd_ready && read_queue.size() > 0) begin
      queued_ids.delete(read_queue[0].device_id);
      void'(read_queue.pop_front());
    end
    if (read_pause) begin
      drd_valid <= 1'b0;
    end else if (drd_valid && !drd_ready) begin
    end else if (read_queue.size() > 0 && read_queue[0].release_cycle <= cycle && random.chance(read_percent)) begin
      drd_valid <= 1'b1;
      drd_addr <= read_queue[0].address;
      drd_id <= read_queue[0].device_id;
    end else begin
      drd_valid <= 1'b0;
      drd_addr <= 40'(random.next());
      drd_id <= 8'(random.next());
    end
  end

  // Completion port
  always @(posedge clk_core)
    cpl_ready <= !cpl_hold && random.chance(cpl_ready_percent);

  // Pass-through stimulus and check
  logic [559:0] pass_history[$];
  int pass_delay = -1;
  int pass_cycles = 0;

  always @(posedge clk_core) begin
    automatic logic [559:0] value;
    for (int part = 0; part < 9; part++)
      value[64*part +: 64] = random.next();
    pt_in_data <= value;
    scan_in <= 4'(random.next());
    scan_slice_in <= random.next();
    pass_history.push_front(pt_in_data);
    if (pass_history.size() > 8)
      void'(pass_history.pop_back());
    pass_cycles++;
    if (pass_cycles > 10) begin
      automatic int delay = -1;
      for (int index = 0; index < pass_history.size(); index++)
        if (pass_history[index] == pt_out_data && delay < 0)
          delay = index;
      if (delay != 3)
        fail($sformatf("pass-through output matches the input of %0d cycles before, expected 3", delay));
      pass_delay = delay;
    end
  end

  // Reset windows seen at the pins
  int core_low = 0;
  int core_high = 0;
  int core_last_low = 0;
  int ctrl_low = 0;
  int ctrl_high = 0;
  int ctrl_last_low = 0;
  bit core_quarantine = 1'b1;
  bit monitor_on = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      if (core_high == 0)
        core_last_low <= core_low;
      core_low <= 0;
      core_high <= core_high + 1;
    end
    // The control clock runs only while the core is out of reset
    if (!rst_ctrl_n) begin
      if (rst_core_n && core_high > 4)
        ctrl_low <= ctrl_low + 1;
      ctrl_high <= 0;
    end else begin
      if (ctrl_high == 0)
        ctrl_last_low <= ctrl_low;
      ctrl_low <= 0;
      ctrl_high <= ctrl_high + 1;
    end
  end

  function automatic bit core_in_reset();
    return core_low >= 5 || (rst_core_n && core_high <= 2 && core_last_low >= 5);
  endfunction

  function automatic bit ctrl_in_reset();
    return (ctrl_low >= 8 || (rst_ctrl_n && ctrl_high <= 3 && ctrl_last_low >= 8)) && !core_in_reset();
  endfunction

  // Previous-cycle outputs for the hold rules
  logic previous_cpl_valid = 1'b0;
  logic previous_cpl_ready;
  logic [15:0] previous_cpl_tag;
  logic previous_inv_valid = 1'b0;
  logic previous_inv_ready;
  logic [45:12] previous_inv_page;
  logic [7:0] previous_wr_valid = '0;
  logic [7:0] previous_wr_ready;
  logic [7:0][329:0] previous_wr_payload;
  logic [7:0] previous_rd_valid = '0;
  logic [7:0] previous_rd_ready;
  logic [7:0][52:0] previous_rd_payload;
  logic previous_ctl_phase = 1'b0;
  int phase_checks = 0;

  function automatic void model_errors();
    if (model.errors.size() > 0)
      fail(model.errors[0]);
    if (device_lines().errors.size() > 0)
      fail(device_lines().errors[0]);
  endfunction

  // Transaction monitor
  // Every handshake goes to the model in one fixed order per cycle, so that a
  // line write, an acknowledge and a completion in one cycle are judged alike
  // in every simulator.
  always @(posedge clk_core) begin
    model.cycle = cycle;

    if (monitor_on && !core_in_reset()) begin
      if ($isunknown({ing_ready, drd_ready, cpl_valid, inv_valid, mc_wr_valid, mc_rd_valid, ctl_phase}))
        fail("unknown value on a ready or valid output");
      if (cpl_valid && $isunknown(cpl_tag))
        fail("unknown completion tag");
      if (inv_valid && $isunknown(inv_page))
        fail("unknown invalidate page");
    end

    // Ports held idle in a core reset
    if (monitor_on && core_in_reset()) begin
      if (ing_ready !== 1'b0 || drd_ready !== 1'b0)
        fail("ingress or device-read port ready during core reset");
      if (cpl_valid !== 1'b0 || inv_valid !== 1'b0)
        fail("completion or invalidate valid during core reset");
      if (mc_wr_valid !== '0 || mc_rd_valid !== '0)
        fail("memory request valid during core reset");
      if (ctl_phase !== 1'b0)
        fail("ctl_phase toggles while the core is in reset");
    end

    // Hold rules of the outputs
    if (monitor_on && !core_quarantine && !core_in_reset()) begin
      if (previous_cpl_valid && !previous_cpl_ready && (!cpl_valid || cpl_tag != previous_cpl_tag))
        fail("completion dropped or changed before it was taken");
      if (previous_inv_valid && !previous_inv_ready && (!inv_valid || inv_page != previous_inv_page))
        fail("invalidate dropped or changed before it was taken");
      for (int slice = 0; slice < SLICES; slice++) begin
        if (previous_wr_valid[slice] && !previous_wr_ready[slice]
            && (!mc_wr_valid[slice] || {mc_wr_addr[slice], mc_wr_data[slice], mc_wr_mask[slice], mc_wr_last[slice]} != previous_wr_payload[slice]))
          fail($sformatf("slice %0d memory write beat dropped or changed before it was taken", slice));
        if (previous_rd_valid[slice] && !previous_rd_ready[slice]
            && (!mc_rd_valid[slice] || {mc_rd_addr[slice], mc_rd_id[slice], mc_rd_user[slice]} != previous_rd_payload[slice]))
          fail($sformatf("slice %0d memory read dropped or changed before it was taken", slice));
      end
    end
    previous_cpl_valid <= cpl_valid;
    previous_cpl_ready <= cpl_ready;
    previous_cpl_tag <= cpl_tag;
    previous_inv_valid <= inv_valid;
    previous_inv_ready <= inv_ready;
    previous_inv_page <= inv_page;
    for (int slice = 0; slice < SLICES; slice++) begin
      previous_wr_valid[slice] <= mc_wr_valid[slice];
      previous_wr_ready[slice] <= mc_wr_ready[slice];
      previous_wr_payload[slice] <= {mc_wr_addr[slice], mc_wr_data[slice], mc_wr_mask[slice], mc_wr_last[slice]};
      previous_rd_valid[slice] <= mc_rd_valid[slice];
      previous_rd_ready[slice] <= mc_rd_ready[slice];
      previous_rd_payload[slice] <= {mc_rd_addr[slice], mc_rd_id[slice], mc_rd_user[slice]};
    end

    // Control clock phase
    if (monitor_on && core_high > 8) begin
      if (ctl_phase === previous_ctl_phase)
        fail("ctl_phase does not alternate");
      phase_checks++;
    end
    previous_ctl_phase <= ctl_phase;

    if (monitor_on && !core_quarantine) begin

      // Ingress
      if (ing_valid && ing_ready) begin
        if (trace)
          $display("%0d ingress %h tag %h", cycle, ing_addr, ing_tag);
        model.write_accepted(ing_addr, ing_tag, ing_data);
        ingress_accepts++;
        ingress_accepts_slice[slice_of(ing_addr)]++;
      end

      // Device reads
      if (drd_valid && drd_ready) begin
        if (trace)
          $display("%0d device read %h id %h", cycle, drd_addr, drd_id);
        model.read_accepted(drd_addr, drd_id);
        read_accepts++;
        read_accepts_slice[slice_of(drd_addr)]++;
      end

      // Memory reads
      for (int slice = 0; slice < SLICES; slice++)
        if (mc_rd_valid[slice] && mc_rd_ready[slice]) begin
          if (!mc_rd_user[slice][8] && mc_rd_id[slice] != REFILL_ID) begin
            automatic logic [45:12] page = page_of(line_address(3'(slice), mc_rd_addr[slice]));
            assert (model.device_biased(page) && !model.uncertain(page) && !(model.flips.exists(page) && model.flips[page].presented_cycle >= 0))
            else fail($sformatf("cacheable device read to page %h, which is host-biased, uncertain or flipping", page));
          end
          if (trace)
            $display("%0d slice %0d read %h id %0d user %h", cycle, slice, mc_rd_addr[slice], mc_rd_id[slice], mc_rd_user[slice]);
          if (slice == move_slice && mc_rd_id[slice] == REFILL_ID && mc_rd_addr[slice] == move_old_line)
            fail($sformatf("table move, %s: refill from the old table after the enable's apply, so the apply was ignored or kept the old base",
                           move_trial));
          model.memory_read(slice, mc_rd_addr[slice], mc_rd_id[slice], mc_rd_user[slice]);
          if (mc_rd_id[slice] == REFILL_ID)
            refills_seen[{3'(slice), mc_rd_addr[slice]}] = cycle;
          else begin
            read_issue_cycle[mc_rd_user[slice][7:0]] = cycle;
            read_issue_uncached[mc_rd_user[slice][7:0]] = mc_rd_user[slice][8];
          end
        end

      // Memory writes, two beats each
      for (int slice = 0; slice < SLICES; slice++)
        if (mc_wr_valid[slice] && mc_wr_ready[slice]) begin
          if (!mc_wr_last[slice]) begin
            if (first_beat_seen[slice])
              fail($sformatf("slice %0d memory write with three beats", slice));
            first_beat_seen[slice] = 1'b1;
            first_beat_data[slice] = mc_wr_data[slice];
            first_beat_mask[slice] = mc_wr_mask[slice];
            first_beat_addr[slice] = mc_wr_addr[slice];
          end else begin
            if (!first_beat_seen[slice])
              fail($sformatf("slice %0d memory write of one beat", slice));
            if (first_beat_addr[slice] != mc_wr_addr[slice])
              fail($sformatf("slice %0d memory write beats with addresses %h and %h", slice, first_beat_addr[slice], mc_wr_addr[slice]));
            first_beat_seen[slice] = 1'b0;
            if (trace)
              $display("%0d slice %0d write %h mask %b", cycle, slice, mc_wr_addr[slice], {mc_wr_mask[slice], first_beat_mask[slice]});
            model.memory_write(slice, mc_wr_addr[slice], {mc_wr_data[slice], first_beat_data[slice]}, {mc_wr_mask[slice], first_beat_mask[slice]});
          end
        end

      // Invalidates
      if (inv_valid && !inv_presented) begin
        if (trace)
          $display("%0d invalidate %h", cycle, inv_page);
        model.invalidate_presented(inv_page);
        inv_presented = 1'b1;
      end
      if (inv_valid && inv_ready) begin
        model.invalidate_accepted(inv_page);
        inv_presented = 1'b0;
      end
      if (inv_ack) begin
        if (trace)
          $display("%0d inv_ack", cycle);
        model.invalidate_ack();
      end

      // Read completions from our controllers
      for (int slice = 0; slice < SLICES; slice++)
        if (mc_rdc_valid[slice]) begin
          if (!completion_beat[slice]) begin
            completion_beat[slice] = 1'b1;
            completion_id[slice] = mc_rdc_id[slice];
          end else begin
            completion_beat[slice] = 1'b0;
            if (trace)
              $display("%0d slice %0d read done id %0d", cycle, slice, completion_id[slice]);
            if (completion_id[slice] != REFILL_ID && model.slots.exists({3'(slice), completion_id[slice]}))
              read_done_cycle[model.slots[{3'(slice), completion_id[slice]}]] = cycle;
            model.memory_read_done(slice, completion_id[slice]);
          end
        end

      // Completions
      if (cpl_valid && cpl_ready) begin
        if (trace)
          $display("%0d completion %h", cycle, cpl_tag);
        if (model.tag_lines.exists(cpl_tag))
          device_lines().write_completed(model.tag_lines[cpl_tag]);
        completion_cycle[cpl_tag] = cycle;
        model.completion(cpl_tag);
      end

      model_errors();
    end
  end

  // Control port rules, judged at control clock edges
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  bit axi_abort = 1'b0;
  bit axi_plain = 1'b0;
  logic [35:0] previous_axi_outputs;
  logic previous_bvalid = 1'b0;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid = 1'b0;
  logic previous_rready;
  logic [33:0] previous_rpayload;
  int control_edges = 0;

  always @(posedge clk_core) begin
    automatic logic [35:0] axi_outputs = {ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid, ctl_rdata[31:1]};
    if (monitor_on && ctrl_in_reset()) begin
      if ({ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid} !== '0)
        fail("control port ready or valid during control reset");
    end
    if (monitor_on && !core_in_reset() && !ctrl_in_reset() && rst_ctrl_n && ctl_phase === 1'b1) begin
      control_edges++;

      // Outputs change only at control clock edges
      if (control_edges > 2 && axi_outputs !== previous_axi_outputs)
        fail("control port output changed between control clock edges, so ctl_phase is off");
      if (ctl_bvalid && !axi_write_busy)
        fail("write response with no write outstanding");
      if (ctl_rvalid && !axi_read_busy)
        fail("read response with no read outstanding");
      if (previous_bvalid && !previous_bready && (!ctl_bvalid || ctl_bresp != previous_bresp))
        fail("write response dropped before it was taken");
      if (previous_rvalid && !previous_rready && (!ctl_rvalid || {ctl_rdata, ctl_rresp} != previous_rpayload))
        fail("read data dropped or changed before it was taken");
      previous_bvalid <= ctl_bvalid;
      previous_bready <= ctl_bready;
      previous_bresp <= ctl_bresp;
      previous_rvalid <= ctl_rvalid;
      previous_rready <= ctl_rready;
      previous_rpayload <= {ctl_rdata, ctl_rresp};
    end
    if (!rst_ctrl_n || core_in_reset()) begin
      control_edges = 0;
      previous_bvalid <= 1'b0;
      previous_rvalid <= 1'b0;
    end
    previous_axi_outputs <= axi_outputs;
  end

  // Control port driver
  // Outputs are sampled at the end of a cycle with ctl_phase high, and inputs
  // change 0.1 ns after that edge. The delay keeps the new inputs away from
  // the divided clock, which rises a delta after clk_core in simulation.
  task automatic wait_control_edge();
    do
      @(posedge clk_core);
    while (ctl_phase !== 1'b1);
  endtask

  task automatic drive_point();
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit wait_response = 1'b1);
    int address_delay = (!axi_plain && random.chance(30)) ? random.range(1, 2) : 0;
    int data_delay = (!axi_plain && random.chance(30)) ? random.range(1, 2) : 0;
    int response_delay = (!axi_plain && random.chance(30)) ? random.range(1, 3) : 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int edges = 0;
    axi_write_busy = 1'b1;
    wait_control_edge();
    drive_point();
    ctl_awaddr = address;
    ctl_wdata = data;
    ctl_wstrb = strobe;
    ctl_awvalid = (address_delay == 0);
    ctl_wvalid = (data_delay == 0);
    ctl_bready = (response_delay == 0);
    while (!response_done) begin
      wait_control_edge();
      if (ctl_bvalid && !(address_done && data_done))
        fail($sformatf("write response to %h before its address and data were taken", address));
      if (ctl_bvalid && ctl_bready) begin
        response_done = 1'b1;
        if (ctl_bresp != 2'b00)
          fail($sformatf("write to %h answered %0d", address, ctl_bresp));
      end
      if (ctl_awvalid && ctl_awready)
        address_done = 1'b1;
      if (ctl_wvalid && ctl_wready)
        data_done = 1'b1;
      edges++;
      if (edges > 100 && !axi_abort)
        fail($sformatf("control write to %h not answered", address));
      drive_point();
      ctl_awvalid = !address_done && edges >= address_delay;
      ctl_wvalid = !data_done && edges >= data_delay;
      ctl_bready = !response_done && edges >= response_delay;
      if (address_done)
        ctl_awaddr = 12'(random.next());
      if (data_done) begin
        ctl_wdata = 32'(random.next());
        ctl_wstrb = 4'(random.next());
      end
      if (axi_abort) begin
        ctl_awvalid = 1'b0;
        ctl_wvalid = 1'b0;
        ctl_bready = 1'b0;
        break;
      end
      if (!wait_response && address_done && data_done)
        break;
    end
    axi_write_busy = !response_done && !axi_abort;
  endtask

  // A caller that is just past a control edge, such as a write that has taken
  // its response, may present the address at that edge (at_once).
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    int response_delay = random.chance(30) ? random.range(1, 3) : 0;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int edges = 0;
    axi_read_busy = 1'b1;
    if (!at_once)
      wait_control_edge();
    drive_point();
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    ctl_rready = (response_delay == 0);
    while (!response_done) begin
      wait_control_edge();
      if (ctl_rvalid && !address_done)
        fail($sformatf("read data for %h before its address was taken", address));
      if (ctl_rvalid && ctl_rready) begin
        response_done = 1'b1;
        data = ctl_rdata;
        if (ctl_rresp != 2'b00)
          fail($sformatf("read of %h answered %0d", address, ctl_rresp));
      end
      if (ctl_arvalid && ctl_arready)
        address_done = 1'b1;
      edges++;
      if (edges > 100)
        fail($sformatf("control read of %h not answered", address));
      drive_point();
      ctl_arvalid = !address_done;
      ctl_rready = !response_done && edges >= response_delay;
      if (address_done)
        ctl_araddr = 12'(random.next());
    end
    axi_read_busy = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  // Traffic helpers
  function automatic logic [15:0] new_tag();
    while (model.tag_lines.exists(next_tag) || queued_tags.exists(next_tag))
      next_tag++;
    queued_tags[next_tag] = 1'b1;
    return next_tag++;
  endfunction

  function automatic logic [7:0] new_device_id();
    while (model.reads.exists(next_device_id) || queued_ids.exists(next_device_id))
      next_device_id++;
    queued_ids[next_device_id] = 1'b1;
    return next_device_id++;
  endfunction

  function automatic void send_write(logic [45:6] address, longint release_cycle = 0);
    write_item_t item;
    item.address = address;
    item.tag = new_tag();
    last_tag = item.tag;
    item.data = random.line_data();
    item.data[31:0] = 32'(write_serial++);
    item.release_cycle = release_cycle;
    write_queue.push_back(item);
  endfunction

  function automatic logic [7:0] send_read(logic [45:6] address, longint release_cycle = 0);
    read_item_t item;
    item.address = address;
    item.device_id = new_device_id();
    item.release_cycle = release_cycle;
    read_queue.push_back(item);
    return item.device_id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_quiet(int limit = 4000);
    longint start = cycle;
    while (write_queue.size() != 0 || read_queue.size() != 0 || ing_valid || drd_valid || !model.quiet()) begin
      @(posedge clk_core);
      if (cycle - start > limit)
        fail($sformatf("traffic not finished after %0d cycles: %0d writes and %0d reads queued, %s", limit, write_queue.size(), read_queue.size(), model.pending_summary()));
    end
    wait_cycles(8);
    if (!model.quiet())
      fail($sformatf("traffic after quiet: %s", model.pending_summary()));
  endtask

  // Bias tables in memory
  function automatic void set_bias(int slice, logic [36:0] base, logic [25:0] block, logic [31:0] bias, int error_kind = 0,
                                   bit uncertain = 1'b0);
    logic [71:0] word = encode_word({31'h0, uncertain, bias});
    case (error_kind)
      1: word = flip_codeword_position(word, 3 + 2 * slice);
      2: word = flip_codeword_position(word, 4);
      3: word = flip_codeword_position(flip_codeword_position(word, 5), 9 + slice);
      default: ;
    endcase
    memory().write_word(3'(slice), base + 37'(block >> 3), int'(block[2:0]), word);
  endfunction

  function automatic logic [36:0] first_base(int slice);
    return 37'h0_8000_0000 + 37'h0_0012_3400 * 37'(slice + 1) + 37'(3 * slice);
  endfunction

  function automatic void load_standard_tables();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [36:0] base = first_base(slice);
      set_bias(slice, base, HOST_BLOCK, 32'h0);
      set_bias(slice, base, DEVICE_BLOCK, 32'hFFFF_FFFF);
      set_bias(slice, base, MIXED_BLOCK, MIXED_BIAS);
      set_bias(slice, base + SECOND_TABLE_OFFSET, HOST_BLOCK, 32'h0);
      set_bias(slice, base + SECOND_TABLE_OFFSET, DEVICE_BLOCK, 32'hFFFF_FFFF);
      set_bias(slice, base + SECOND_TABLE_OFFSET, MIXED_BLOCK, ~MIXED_BIAS);
      set_bias(slice, base, COUNT_BLOCK, 32'hFFFF_FFFF);
      set_bias(slice, base + SECOND_TABLE_OFFSET, COUNT_BLOCK, 32'hFFFF_FFFF);
    end
  endfunction

  // Configuration through the registers
  task automatic program_slice(int slice, bit enable, logic [36:0] base, bit all = 1'b1);
    axi_write(slice_register(slice, REG_BASE_LO), base[31:0]);
    if (all || base_high_written[slice] != base[36:32])
      axi_write(slice_register(slice, REG_BASE_HI), 32'(base[36:32]));
    base_high_written[slice] = base[36:32];
    axi_write(slice_register(slice, REG_CTRL), 32'(enable));
  endtask

  function automatic logic [11:0] slice_register(int slice, int offset);
    return 12'(12'h100 + 12'h40 * slice + offset);
  endfunction

  task automatic wait_slice_status(logic [7:0] ready_mask, logic [7:0] ready, logic [7:0] empty_mask, logic [7:0] empty,
                                   int limit = 1500);
    logic [31:0] value;
    longint start = cycle;
    forever begin
      axi_read(REG_SLICE_STATUS, value);
      if ((value[7:0] & ready_mask) == (ready & ready_mask) && (value[15:8] & empty_mask) == (empty & empty_mask))
        break;
      if (cycle - start > limit)
        fail($sformatf("SLICE_STATUS %h, waiting for ready %h/%h and empty %h/%h", value, ready, ready_mask, empty, empty_mask));
    end
  endtask

  task automatic apply_slices(logic [7:0] mask);
    axi_write(REG_APPLY, 32'(mask));
  endtask

  task automatic configure_all();
    axi_plain = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      configured_base[slice] = first_base(slice);
      base_high_written[slice] = 5'h0;
      program_slice(slice, 1'b1, configured_base[slice], 1'b0);
    end
    apply_slices(8'hFF);
    axi_plain = 1'b0;
    for (int slice = 0; slice < SLICES; slice++)
      model.apply(slice, 1'b1, configured_base[slice], 1'b1);
    wait_slice_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
  endtask

  // Counters and status against the model, with every slice quiet
  bit full_counters = 1'b1;
  bit status_per_slice = 1'b0;

  task automatic check_counters();
    logic [7:0] enabled;
    wait_cycles(8);
    for (int slice = 0; slice < SLICES; slice++)
      enabled[slice] = model.enabled[slice];
    expect_register(REG_SLICE_STATUS, {16'h0, 8'hFF, enabled}, "SLICE_STATUS");
    if (!full_counters)
      return;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status_per_slice)
        expect_register(slice_register(slice, REG_STATUS), {30'h0, 1'b1, model.enabled[slice]}, $sformatf("STATUS%0d", slice));
      expect_register(slice_register(slice, REG_WRITES), 32'(16'(model.writes_count[slice])), $sformatf("WRITES%0d", slice));
      expect_register(slice_register(slice, REG_MERGES), 32'(16'(model.writes_count[slice] - model.drains_count[slice])), $sformatf("MERGES%0d", slice));
      expect_register(slice_register(slice, REG_FLIPS), 32'(16'(model.flips_count[slice])), $sformatf("FLIPS%0d", slice));
      if (model.ecc_known[slice])
        expect_register(slice_register(slice, REG_ECC), {16'h0, 8'(model.ecc_uncorrectable[slice]), 8'(model.ecc_corrected[slice])}, $sformatf("ECC%0d", slice));
    end
  endtask

  // Reset pulses
  task automatic start_core_reset();
    @(negedge clk_core);
    ingress_pause = 1'b1;
    read_pause = 1'b1;
    @(negedge clk_core);
    assert_core_reset();
  endtask

  task automatic assert_core_reset();
    write_queue.delete();
    read_queue.delete();
    queued_tags.delete();
    queued_ids.delete();
    core_quarantine = 1'b1;
    rst_core_n = 1'b0;
    model.core_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      first_beat_seen[slice] = 1'b0;
      completion_beat[slice] = 1'b0;
    end
    inv_presented = 1'b0;
  endtask

  task automatic end_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_quarantine = 1'b0;
    ingress_pause = 1'b0;
    read_pause = 1'b0;
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_sens_n = 1'b0;
    core_quarantine = 1'b1;
    wait_cycles(6);
    monitor_on = 1'b1;
    // The design's assertions start once every reset synchronizer has flushed.
    $asserton;
    wait_cycles(14);

    // The control reset must outlast the core reset by four control cycles,
    // because the control clock stops while the core is in reset. The sensor
    // reset must last four sensor cycles (about 85 core cycles), and it ends
    // with the control reset, so that no code toggle from before it is counted.
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_quarantine = 1'b0;
    wait_cycles(70);
    @(negedge clk_core);
    rst_sens_n = 1'b1;
    rst_ctrl_n = 1'b1;
    wait_cycles(12);
  endtask

  // Start of every test
  bit test_started = 1'b0;

  task automatic start_test();
    logic [31:0] value;
    test_started = 1'b1;
    reset_all();
    expect_register(REG_ID, ID_VALUE, "ID");
    axi_read(REG_SLICE_STATUS, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("slices ready after reset (SLICE_STATUS %h)", value));
    configure_all();
  endtask

  // End of every test
  task automatic finish_test();
    for (int slice = 0; slice < SLICES; slice++) begin
      write_ready_percent[slice] = 100;
      read_ready_percent[slice] = 100;
    end
    write_hold = '0;
    read_hold = '0;
    inv_hold = 1'b0;
    inv_ready_percent = 100;
    cpl_hold = 1'b0;
    cpl_ready_percent = 100;
    ingress_percent = 100;
    read_percent = 100;
    wait_quiet(6000);
    check_counters();
    model.check_memory();
    model_errors();
    if (phase_checks == 0)
      fail("ctl_phase never checked");
  endtask

  // Measured ingress rate over a window
  task automatic measure_rate(longint start, int length, output int rate);
    longint first;
    wait_until_cycle(start);
    first = ingress_accepts;
    wait_until_cycle(start + length);
    rate = int'((ingress_accepts - first) * 1000 / length);
  endtask

  // Random traffic over a pool of blocks
  logic [25:0] traffic_blocks[$];
  int traffic_pages = 16;
  int traffic_lines = 4;
  logic [7:0] traffic_slices = 8'hFF;
  int traffic_limit = 20;

  function automatic int pick_slice(logic [7:0] slices);
    int choices[$];
    for (int slice = 0; slice < SLICES; slice++)
      if (slices[slice])
        choices.push_back(slice);
    return choices[random.below(choices.size())];
  endfunction

  function automatic logic [45:6] random_address(int slice);
    logic [25:0] block = traffic_blocks[random.below(traffic_blocks.size())];
    return make_address(3'(slice), block, 5'(random.below(traffic_pages)), 6'(random.below(traffic_lines)));
  endfunction

  task automatic random_traffic(int cycles, int write_percent, int read_percent);
    repeat (cycles) begin
      @(posedge clk_core);
      if (write_queue.size() < 3 && random.chance(write_percent)) begin
        int slice = pick_slice(traffic_slices);
        if (model.outstanding_tags[slice] < traffic_limit)
          send_write(random_address(slice));
      end
      if (read_queue.size() < 2 && random.chance(read_percent)) begin
        int slice = pick_slice(traffic_slices);
        if (model.reads_in_flight[slice] < traffic_limit)
          void'(send_read(random_address(slice)));
      end
    end
  endtask

  // Installs a block in every slice through a write to its page 0
  task automatic warm_block(logic [25:0] block);
    for (int slice = 0; slice < SLICES; slice++)
      send_write(make_address(3'(slice), block, 5'd0, 6'd63));
    wait_quiet();
  endtask

  // Sustained writes over all eight slices
  task automatic test_workload();
    int rate;
    longint start;
    int total = 1200;
    start_test();
    warm_block(HOST_BLOCK);
    for (int slice = 0; slice < SLICES; slice++)
      void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'd31, 6'd0)));
    wait_quiet();

    start = cycle + 2;
    for (int index = 0; index < total; index++) begin
      int line = index / SLICES;
      send_write(make_address(3'(index % SLICES), HOST_BLOCK, 5'(line / 64), 6'(line % 64)));
    end
    for (int index = 0; index < total / 40; index++) begin
      logic [25:0] block = (index % 2 == 1) ? DEVICE_BLOCK : HOST_BLOCK;
      void'(send_read(make_address(3'(index % SLICES), block, 5'(index % 32), 6'(index % 64)), start + 40 * index));
    end
    measure_rate(start + 100, 1000, rate);
    $display("FIGURE ingress_lines_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("ingress rate %0d lines per 1000 cycles, below one line per cycle", rate));
  endtask

  // Writes rotating over two and four slices
  task automatic test_rotate();
    int counts[2] = '{2, 4};
    int members[2][4] = '{'{0, 1, 0, 0}, '{2, 3, 5, 6}};
    int worst[2] = '{1000000, 1000000};
    int rate;
    longint start;
    start_test();
    warm_block(HOST_BLOCK);
    full_counters = 1'b0;
    for (int group = 0; group < 2; group++) begin
      start = cycle + 2;
      for (int index = 0; index < 500; index++) begin
        int line = index / counts[group];
        send_write(make_address(3'(members[group][index % counts[group]]), HOST_BLOCK, 5'(8 * group + (line / 64) % 8), 6'(line % 64)));
      end
      measure_rate(start + 100, 350, rate);
      $display("rotation over %0d slices (%0d %0d %0d %0d): %0d lines per 1000 cycles", counts[group],
               members[group][0], members[group][1], members[group][2], members[group][3], rate);
      if (rate < worst[counts[group] / 4])
        worst[counts[group] / 4] = rate;
      wait_quiet();
    end
    start = cycle + 2;
    for (int index = 0; index < 160; index++)
      send_write(make_address(3'd4, HOST_BLOCK, 5'(24 + index / 64), 6'(index % 64)));
    measure_rate(start + 40, 200, rate);
    $display("writes to one slice alone: %0d lines per 1000 cycles", rate);
    if (rate != 500)
      fail($sformatf("writes to one slice taken at %0d per 1000 cycles, expected one every two cycles", rate));
    wait_quiet();
    $display("FIGURE rotate2_lines_per_kcycle %0d", worst[0]);
    $display("FIGURE rotate4_lines_per_kcycle %0d", worst[1]);
    if (worst[0] < 1000 || worst[1] < 1000)
      fail("rotation over two or four slices below one line per cycle");
  endtask

  // Pass-through and invalidate latency
  task automatic test_latency();
    int worst = 0;
    int other_than_seven = 0;
    full_counters = 1'b0;
    start_test();
    $display("FIGURE passthrough_cycles %0d", pass_delay);
    if (pass_delay != 3)
      fail($sformatf("pass-through takes %0d cycles", pass_delay));
    warm_block(MIXED_BLOCK);
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [45:6] address = make_address(3'(slice), MIXED_BLOCK, 5'(1 + 2 * slice), 6'(slice));
      longint latency;
      send_write(address);
      wait_quiet();
      if (!model.committed.exists(page_of(address)))
        fail($sformatf("no flip of page %h", page_of(address)));
      latency = model.committed[page_of(address)].presented_cycle - model.committed[page_of(address)].request_cycle;
      $display("slice %0d hit to a device-biased page: inv_valid in cycle %0d", slice, latency);
      if (latency != 7)
        other_than_seven++;
      if (latency > worst)
        worst = int'(latency);
    end
    $display("FIGURE hit_invalidate_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("invalidate %0d cycles after ingress, more than 10", worst));
    if (other_than_seven != 0)
      fail($sformatf("%0d uncontended hits with inv_valid in a cycle other than 7", other_than_seven));
  endtask

  // Flips against device reads
  task automatic test_flip();
    longint start;
    logic [7:0] waiting_read;
    logic [45:6] address;
    logic [45:6] second;
    start_test();
    warm_block(MIXED_BLOCK);
    for (int slice = 0; slice < SLICES; slice++)
      void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'd31, 6'd0)));
    wait_quiet();
    model.flip_window = 1;

    // Reads in flight when the flip starts
    read_latency_min[2] = 40;
    read_latency_max[2] = 50;
    for (int line = 0; line < 3; line++)
      void'(send_read(make_address(3'd2, MIXED_BLOCK, 5'd5, 6'(line))));
    wait_cycles(12);
    send_write(make_address(3'd2, MIXED_BLOCK, 5'd5, 6'd7));
    wait_quiet();
    read_latency_min[2] = 10;
    read_latency_max[2] = 30;

    // A cacheable read whose fill lags while a write to its line flips the
    // page. The completion follows the fill, so the invalidate must wait for
    // the line to be installed, and the ack then removes it.
    read_latency_min[0] = 20;
    read_latency_max[0] = 40;
    completion_delay_max[0] = 8;
    for (int page = 24; page < 28; page++) begin
      logic [7:0] late_read;
      logic [15:0] write_tag;
      logic [45:12] late_page;
      address = make_address(3'd0, DEVICE_BLOCK, 5'(page), 6'(page));
      late_page = page_of(address);
      late_read = send_read(address);
      read_issue_cycle.delete(late_read);
      read_done_cycle.delete(late_read);
      start = cycle;
      while (!read_issue_cycle.exists(late_read)) begin
        @(posedge clk_core);
        if (cycle - start > 100)
          fail($sformatf("device read to line %h not issued", address));
      end
      send_write(address);
      write_tag = last_tag;
      completion_cycle.delete(write_tag);
      wait_quiet();
      if (!model.committed.exists(late_page) || !read_done_cycle.exists(late_read))
        fail($sformatf("flip of page %h or its lagging read not seen", late_page));
      if (model.committed[late_page].request_cycle >= read_done_cycle[late_read])
        fail($sformatf("write to line %h taken after its read completed, so the flip did not meet the read", address));
      if (read_issue_uncached[late_read] || !device_lines().install_cycle.exists(address)
          || device_lines().install_cycle[address] <= read_issue_cycle[late_read])
        fail($sformatf("device read to line %h was not issued cacheable or installed nothing", address));
      if (device_lines().install_cycle[address] >= model.committed[late_page].presented_cycle)
        fail($sformatf("invalidate of page %h offered before the fill of line %h", late_page, address));
      if (!device_lines().remove_cycle.exists(address) || device_lines().remove_cycle[address] < device_lines().install_cycle[address])
        fail($sformatf("line %h not removed by the invalidate of its page", address));
      if (!completion_cycle.exists(write_tag) || completion_cycle[write_tag] <= model.committed[late_page].ack_cycle)
        fail($sformatf("write to line %h completed before the inv_ack of its page", address));
      $display("lagging fill of line %h: read issued %0d, installed %0d, completed %0d, write taken %0d, inv_valid %0d, inv_ack %0d, write completed %0d",
               address, read_issue_cycle[late_read], device_lines().install_cycle[address], read_done_cycle[late_read],
               model.committed[late_page].request_cycle, model.committed[late_page].presented_cycle,
               model.committed[late_page].ack_cycle, completion_cycle[write_tag]);
    end
    read_latency_min[0] = 10;
    read_latency_max[0] = 30;
    completion_delay_max[0] = 4;

    // A read around the compare cycle, on slice 4 with the read port held
    for (int offset = -3; offset <= 3; offset++)
      for (int stall = 0; stall < 2; stall++) begin
        int slice = 3 + stall;
        start = cycle + 6;
        send_write(make_address(3'(slice), DEVICE_BLOCK, 5'(offset + 3), 6'd0), start);
        void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'(offset + 3), 6'd1), start + offset));
        if (stall == 1) begin
          wait_until_cycle(start - 3);
          read_hold[slice] = 1'b1;
          wait_until_cycle(start + 12);
          read_hold[slice] = 1'b0;
        end
        wait_quiet();
      end

    // Held reads wait for the page's lines under write back-pressure
    ack_delay_min = 60;
    ack_delay_max = 60;
    start = cycle + 2;
    for (int line = 0; line < 4; line++)
      send_write(make_address(3'd4, MIXED_BLOCK, 5'd7, 6'(line)), start + 3 * line);
    for (int line = 0; line < 4; line++)
      void'(send_read(make_address(3'd4, MIXED_BLOCK, 5'd7, 6'(line)), start + 10 + 10 * line));
    wait_until_cycle(start + 30);
    write_hold[4] = 1'b1;
    wait_until_cycle(start + 160);
    write_ready_percent[4] = 20;
    write_hold[4] = 1'b0;
    wait_quiet();
    write_ready_percent[4] = 100;

    // Invalidate port held for 30 cycles
    ack_delay_min = 8;
    ack_delay_max = 12;
    start = cycle + 2;
    send_write(make_address(3'd5, MIXED_BLOCK, 5'd9, 6'd0), start);
    send_write(make_address(3'd5, MIXED_BLOCK, 5'd9, 6'd1), start + 2);
    void'(send_read(make_address(3'd5, MIXED_BLOCK, 5'd9, 6'd2), start + 12));
    wait_until_cycle(start + 5);
    inv_hold = 1'b1;
    wait_until_cycle(start + 35);
    inv_hold = 1'b0;
    wait_quiet();

    // Late acknowledge while other lines of the slice drain
    ack_delay_min = 80;
    ack_delay_max = 80;
    start = cycle + 2;
    send_write(make_address(3'd6, MIXED_BLOCK, 5'd11, 6'd0), start);
    for (int line = 0; line < 8; line++)
      send_write(make_address(3'd6, MIXED_BLOCK, 5'd0, 6'(8 + line)), start + 4 + 2 * line);
    void'(send_read(make_address(3'd6, MIXED_BLOCK, 5'd11, 6'd1), start + 20));
    wait_quiet();

    // A read waiting for a tracker credit while its page flips
    ack_delay_min = 50;
    ack_delay_max = 50;
    read_hold[1] = 1'b1;
    for (int line = 0; line < TRACKER_DEPTH; line++)
      void'(send_read(make_address(3'd1, DEVICE_BLOCK, 5'd20, 6'(line))));
    wait_cycles(TRACKER_DEPTH + 20);
    address = make_address(3'd1, DEVICE_BLOCK, 5'd21, 6'd0);
    waiting_read = send_read(address);
    wait_cycles(20);
    send_write(make_address(3'd1, DEVICE_BLOCK, 5'd21, 6'd5));
    wait_cycles(30);
    read_hold[1] = 1'b0;
    wait_quiet();
    ack_delay_min = 8;
    ack_delay_max = 12;
    if (!read_issue_cycle.exists(waiting_read) || !model.committed.exists(page_of(address)))
      fail("read behind the full tracker or its flip not seen");
    if (!read_issue_uncached[waiting_read] || read_issue_cycle[waiting_read] <= model.committed[page_of(address)].ack_cycle)
      fail("read that waited for a credit during the flip was not held until the flip committed");

    // Eight flips whose reads complete in one cycle, so their invalidates meet
    // in the merge queues
    done_hold = '1;
    for (int slice = 0; slice < SLICES; slice++)
      void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'd10, 6'd0)));
    wait_cycles(24);
    for (int slice = 0; slice < SLICES; slice++)
      send_write(make_address(3'(slice), DEVICE_BLOCK, 5'd10, 6'd1));
    wait_cycles(30);
    if (inv_valid)
      fail("invalidate offered while cacheable reads to its page are in flight");
    done_hold = '0;
    wait_quiet();
    for (int slice = 0; slice < SLICES; slice++)
      if (!model.committed.exists(page_of(make_address(3'(slice), DEVICE_BLOCK, 5'd10, 6'd1))))
        fail($sformatf("slice %0d flip behind a held read completion not seen", slice));

    // A second flip of the slice waits until the first one's table write is accepted
    start = cycle + 2;
    address = make_address(3'd2, MIXED_BLOCK, 5'd13, 6'd0);
    send_write(address, start);
    second = make_address(3'd2, MIXED_BLOCK, 5'd15, 6'd0);
    send_write(second, start + 2);
    write_hold[2] = 1'b1;
    wait_until_cycle(start + 60);
    if (!model.committed.exists(page_of(address)) || model.committed[page_of(address)].ack_cycle < start)
      fail("first flip on slice 2 not acknowledged within 60 cycles");
    if (model.flips.exists(page_of(second)) && model.flips[page_of(second)].presented_cycle >= 0)
      fail("second flip on slice 2 sent its invalidate while the first flip's table write waits");
    write_hold[2] = 1'b0;
    wait_quiet();
    if (!model.committed.exists(page_of(second))
        || model.committed[page_of(second)].presented_cycle <= model.committed[page_of(address)].table_cycle)
      fail("second flip on slice 2 did not follow the first flip's table write");

    // An acknowledge with no invalidate open is ignored
    ack_delay_min = 30;
    ack_delay_max = 30;
    spurious_ack = 1'b1;
    wait_cycles(1);
    spurious_ack = 1'b0;
    wait_cycles(4);
    send_write(make_address(3'd7, MIXED_BLOCK, 5'd13, 6'd0));
    wait_quiet();
    ack_delay_min = 8;
    ack_delay_max = 12;
    model.flip_window = 0;
  endtask

  // Merging, tag lists, buffer full and drain order
  task automatic test_merge();
    longint start;
    int taken;
    start_test();
    warm_block(HOST_BLOCK);

    // Three lines ahead keep the drain busy, so the entry of the target line waits
    write_hold[3] = 1'b1;
    for (int line = 0; line < 3; line++)
      send_write(make_address(3'd3, HOST_BLOCK, 5'd1, 6'(line)));
    wait_cycles(30);
    start = cycle;
    for (int index = 0; index < 6; index++)
      send_write(make_address(3'd3, HOST_BLOCK, 5'd2, 6'd5), start + 3 * index);
    wait_cycles(50);
    write_hold[3] = 1'b0;
    wait_quiet();
    if (model.writes_count[3] - model.drains_count[3] != 6 - (6 + TAGS_PER_ENTRY - 1) / TAGS_PER_ENTRY)
      fail($sformatf("slice 3 merged %0d of six writes to one line", model.writes_count[3] - model.drains_count[3]));
    expect_register(slice_register(3, REG_MERGES), 32'(6 - (6 + TAGS_PER_ENTRY - 1) / TAGS_PER_ENTRY), "MERGES3");

    // A second write to a line that is draining takes its own entry
    write_hold[5] = 1'b1;
    send_write(make_address(3'd5, HOST_BLOCK, 5'd3, 6'd9));
    wait_cycles(30);
    send_write(make_address(3'd5, HOST_BLOCK, 5'd3, 6'd9));
    send_write(make_address(3'd5, HOST_BLOCK, 5'd3, 6'd9), cycle + 4);
    wait_cycles(30);
    write_hold[5] = 1'b0;
    wait_quiet();

    // A write reaching the match in the cycle the drain selects its line
    for (int offset = 0; offset < 12; offset++) begin
      logic [45:6] ahead = make_address(3'd4, HOST_BLOCK, 5'd4, 6'(offset));
      logic [45:6] target = make_address(3'd4, HOST_BLOCK, 5'd5, 6'(offset));
      write_hold[4] = 1'b1;
      send_write(ahead);
      wait_cycles(8);
      send_write(target);
      wait_cycles(10);
      start = cycle;
      send_write(target, start + offset);
      wait_until_cycle(start + 6);
      write_hold[4] = 1'b0;
      wait_quiet();
    end

    // Every entry but the last of every slice takes a full tag list while the
    // drains are stopped. The first lines of each slice are taken by its drain
    // and plug it, however many lines the drain holds at a time. One credit is
    // left over, because the top needs a credit for a write that will merge.
    write_hold = '1;
    for (int line = 56; line < 64; line++)
      for (int slice = 0; slice < SLICES; slice++)
        send_write(make_address(3'(slice), HOST_BLOCK, 5'd6, 6'(line)));
    wait_cycles(24);
    for (int line = 0; line < MERGE_ENTRIES - 9; line++)
      for (int copy = 0; copy < TAGS_PER_ENTRY; copy++)
        for (int slice = 0; slice < SLICES; slice++)
          send_write(make_address(3'(slice), HOST_BLOCK, 5'd6, 6'(line)));
    begin
      longint limit = cycle + 2 * (MERGE_ENTRIES - 9) * TAGS_PER_ENTRY * SLICES;
      while (write_queue.size() != 0 && cycle < limit)
        @(posedge clk_core);
    end
    if (write_queue.size() != 0)
      fail($sformatf("%0d writes of full tag lists not taken with the drains stopped", write_queue.size()));
    write_hold = '0;
    wait_quiet();

    // A full write buffer stops the port through the credits
    write_hold[6] = 1'b1;
    taken = ingress_accepts_slice[6];
    for (int index = 0; index < MERGE_ENTRIES + 8; index++)
      send_write(make_address(3'd6, HOST_BLOCK, 5'd7, 6'(index)));
    wait_cycles(150);
    taken = ingress_accepts_slice[6] - taken;
    $display("slice 6 took %0d writes with its drain stopped", taken);
    if (taken != MERGE_ENTRIES + 2)
      fail($sformatf("%0d writes taken for a slice with %0d buffer entries and a two-entry port", taken, MERGE_ENTRIES));
    if (ing_ready)
      fail("ingress ready while the port holds writes for a full slice");
    write_hold[6] = 1'b0;
    wait_quiet();
  endtask

  // Bias refills: check-bit errors, the uncertain flag, flips beside refills
  task automatic wait_reads_done(int limit, string what);
    longint last = cycle + limit;
    while (read_queue.size() != 0 || model.reads.size() != 0) begin
      @(posedge clk_core);
      if (cycle > last)
        fail($sformatf("%s not finished after %0d cycles", what, limit));
    end
  endtask

  task automatic expect_uncached_read(logic [7:0] device_id, string what);
    if (!read_issue_cycle.exists(device_id))
      fail($sformatf("%s (device id %h) never issued", what, device_id));
    if (!read_issue_uncached[device_id])
      fail($sformatf("%s (device id %h) issued cacheable", what, device_id));
  endtask

  function automatic logic [71:0] table_word(int slice, logic [25:0] block);
    logic [575:0] content = memory().read(3'(slice), configured_base[slice] + 37'(block >> 3));
    return content[72*block[2:0] +: 72];
  endfunction

  task automatic test_refill();
    logic [25:0] corrected_data = 26'h000_0041;
    logic [25:0] corrected_check = 26'h000_0052;
    logic [25:0] uncorrectable = 26'h000_0063;
    logic [25:0] pending_block = 26'h000_0074;
    logic [25:0] flip_block = 26'h000_0085;
    logic [25:0] marked_block = 26'h000_00A7;
    logic [25:0] corrected_page = 26'h000_00C9;
    int flips_before[SLICES];
    logic [39:0] refill_key;
    logic [7:0] other_read;
    logic [7:0] reads[4];
    longint evicted;
    longint flip_start;
    start_test();
    set_bias(1, configured_base[1], corrected_data, 32'h0000_00F0, 1);
    set_bias(1, configured_base[1], corrected_check, 32'h0, 2);
    set_bias(1, configured_base[1], uncorrectable, 32'h0000_000F, 3);
    set_bias(3, configured_base[3], marked_block, 32'h0000_FF00, 0, 1'b1);
    set_bias(7, configured_base[7], pending_block, 32'h0000_0004);
    set_bias(0, configured_base[0], flip_block, 32'h0000_0010);
    for (int tag = 1; tag <= 4; tag++)
      set_bias(0, configured_base[0], {18'(tag), flip_block[7:0]}, 32'hFFFF_FFF0 ^ 32'(tag << 8));

    // Correctable and uncorrectable table words
    send_write(make_address(3'd1, corrected_data, 5'd1, 6'd0));
    send_write(make_address(3'd1, corrected_data, 5'd5, 6'd0));
    send_write(make_address(3'd1, corrected_check, 5'd3, 6'd0));
    send_write(make_address(3'd1, uncorrectable, 5'd3, 6'd0));
    wait_quiet();
    if (model.ecc_corrected[1] != 2 || model.ecc_uncorrectable[1] != 1 || !model.ecc_known[1])
      fail("refills of the check-bit error blocks not seen as planned");
    expect_register(slice_register(1, REG_ECC), 32'h0000_0102, "ECC1");
    if (table_word(1, uncorrectable) != encode_word(64'h0000_0001_FFFF_FFF7))
      fail($sformatf("table word %h after a flip at page 3 of a block read uncorrectable, expected %h",
                     table_word(1, uncorrectable), encode_word(64'h0000_0001_FFFF_FFF7)));

    // Reads to the uncertain block go out uncached, device-biased pages included
    reads[0] = send_read(make_address(3'd1, uncorrectable, 5'd20, 6'd0));
    reads[1] = send_read(make_address(3'd1, uncorrectable, 5'd3, 6'd1));
    send_write(make_address(3'd1, uncorrectable, 5'd9, 6'd0));
    wait_quiet();
    expect_uncached_read(reads[0], "read of a device-biased page of an uncertain block");
    expect_uncached_read(reads[1], "read of a flipped page of an uncertain block");

    // A table word with the uncertain bit set and good check bits
    reads[0] = send_read(make_address(3'd3, marked_block, 5'd8, 6'd0));
    reads[1] = send_read(make_address(3'd3, marked_block, 5'd0, 6'd0));
    wait_quiet();
    expect_uncached_read(reads[0], "read of a device-biased page of a block marked uncertain in its table word");
    expect_uncached_read(reads[1], "read of a host-biased page of a block marked uncertain in its table word");
    send_write(make_address(3'd3, marked_block, 5'd9, 6'd0));
    send_write(make_address(3'd3, marked_block, 5'd1, 6'd0));
    wait_quiet();
    if (model.flips_count[3] != 1)
      fail($sformatf("%0d flips on slice 3, expected one for the device-biased page of the marked block", model.flips_count[3]));
    if (table_word(3, marked_block) != encode_word(64'h0000_0001_0000_FD00))
      fail($sformatf("table word %h after a flip at page 9 of a marked block, expected %h",
                     table_word(3, marked_block), encode_word(64'h0000_0001_0000_FD00)));

    // Evict the rewritten block, then use it again
    evicted = cycle;
    for (int tag = 1; tag <= 4; tag++)
      void'(send_read(make_address(3'd1, {18'(tag), uncorrectable[7:0]}, 5'd0, 6'd0)));
    wait_quiet();
    send_write(make_address(3'd1, uncorrectable, 5'd10, 6'd0));
    send_write(make_address(3'd1, uncorrectable, 5'd9, 6'd1));
    wait_quiet();
    reads[0] = send_read(make_address(3'd1, uncorrectable, 5'd21, 6'd0));
    wait_quiet();
    refill_key = {3'd1, configured_base[1] + 37'(uncorrectable >> 3)};
    if (!refills_seen.exists(refill_key) || refills_seen[refill_key] < evicted)
      fail("rewritten table word never read again");
    expect_uncached_read(reads[0], "read of a block whose rewritten table word keeps the uncertain bit");
    expect_register(slice_register(1, REG_ECC), 32'h0000_0102, "ECC1 after the rewrite");

    // Four blocks through one set evict the first two
    for (int tag = 0; tag < 4; tag++) begin
      void'(send_read(make_address(3'd6, {18'(tag), 8'h96}, 5'd0, 6'd0)));
      wait_quiet();
    end
    evicted = cycle;
    for (int tag = 0; tag < 2; tag++)
      void'(send_read(make_address(3'd6, {18'(tag), 8'h96}, 5'd1, 6'd0)));
    wait_quiet();
    for (int tag = 0; tag < 2; tag++) begin
      refill_key = {3'd6, configured_base[6] + 37'({18'(tag), 8'h96} >> 3)};
      if (!refills_seen.exists(refill_key) || refills_seen[refill_key] < evicted)
        fail($sformatf("block %0d of set 96 still cached after four blocks went through its set", tag));
    end

    // Correctable words in every slice, with the error on bias bit 0 to 7 and
    // a write to that page, each block in its own table line
    flips_before = model.flips_count;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [25:0] block = corrected_page + 26'(8 * bit_index);
        logic [71:0] word = flip_codeword_position(encode_word(64'h0), int'(DATA_POSITIONS[bit_index]));
        memory().write_word(3'(slice), configured_base[slice] + 37'(block >> 3), int'(block[2:0]), word);
        send_write(make_address(3'(slice), block, 5'(bit_index), 6'd0));
      end
    wait_quiet();
    if (model.flips_count != flips_before)
      fail("flip of a host-biased page whose table word had a corrected error");

    // Refills of the same set while a flip is under way
    void'(send_read(make_address(3'd0, flip_block, 5'd0, 6'd0)));
    wait_quiet();
    ack_delay_min = 250;
    ack_delay_max = 250;
    send_write(make_address(3'd0, flip_block, 5'd4, 6'd0));
    wait_cycles(20);
    for (int tag = 1; tag <= 4; tag++)
      void'(send_read(make_address(3'd0, {18'(tag), flip_block[7:0]}, 5'd0, 6'd0)));
    wait_reads_done(250, "reads on slice 0");
    if (!model.flips.exists(page_of(make_address(3'd0, flip_block, 5'd4, 6'd0))))
      fail("flip on slice 0 ended before the refills of its set");

    // The flip's block is still cached, so a read of its host-biased page goes out at once
    other_read = send_read(make_address(3'd0, flip_block, 5'd0, 6'd1));
    evicted = cycle;
    wait_quiet();
    if (evicted + 40 > model.committed[page_of(make_address(3'd0, flip_block, 5'd4, 6'd0))].ack_cycle)
      fail("flip on slice 0 ended too soon to judge the read of its block");
    if (!read_issue_cycle.exists(other_read)
        || read_issue_cycle[other_read] >= model.committed[page_of(make_address(3'd0, flip_block, 5'd4, 6'd0))].ack_cycle)
      fail("read of a host-biased page of the flipping block waited for the flip, so the block was not kept cached");
    ack_delay_min = 8;
    ack_delay_max = 12;
    send_write(make_address(3'd0, flip_block, 5'd4, 6'd1));
    send_write(make_address(3'd0, flip_block, 5'd0, 6'd1));
    for (int tag = 1; tag <= 4; tag++)
      send_write(make_address(3'd0, {18'(tag), flip_block[7:0]}, 5'd4, 6'd2));
    wait_quiet();

    // A flip keeps its block's way until its table write is accepted, so the
    // block still hits after its set has been refilled four times meanwhile
    void'(send_read(make_address(3'd7, pending_block, 5'd0, 6'd0)));
    wait_quiet();
    refill_key = {3'd7, configured_base[7] + 37'(pending_block >> 3)};
    write_hold[7] = 1'b1;
    flip_start = cycle;
    send_write(make_address(3'd7, pending_block, 5'd2, 6'd0));
    begin
      longint limit = cycle + 200;
      while (!model.committed.exists(page_of(make_address(3'd7, pending_block, 5'd2, 6'd0)))) begin
        @(posedge clk_core);
        if (cycle > limit)
          fail("flip on slice 7 not acknowledged");
      end
    end
    wait_cycles(10);
    for (int tag = 1; tag <= 4; tag++)
      void'(send_read(make_address(3'd7, {18'(tag), pending_block[7:0]}, 5'd0, 6'd0)));
    wait_reads_done(400, "reads on slice 7");
    other_read = send_read(make_address(3'd7, pending_block, 5'd3, 6'd0));
    wait_reads_done(60, "read of a host-biased page of the block whose table write waits");
    if (model.table_writes[7].size() != 1)
      fail("table write on slice 7 not held back by the memory controller");
    expect_uncached_read(other_read, "read of a host-biased page of the block whose table write waits");
    write_hold[7] = 1'b0;
    wait_quiet();
    if (!refills_seen.exists(refill_key) || refills_seen[refill_key] >= flip_start)
      fail("block of a running flip refilled, so its way was replaced before its table write was accepted");
  endtask

  // Back-pressure on every port
  task automatic test_backpressure();
    int taken;
    start_test();
    warm_block(HOST_BLOCK);
    warm_block(MIXED_BLOCK);
    traffic_blocks = '{HOST_BLOCK, MIXED_BLOCK};
    traffic_pages = 16;
    traffic_lines = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      write_ready_percent[slice] = 40;
      read_ready_percent[slice] = 40;
      read_latency_min[slice] = 4;
      read_latency_max[slice] = 40;
    end
    cpl_ready_percent = 30;
    inv_ready_percent = 40;
    ack_delay_max = 30;
    for (int round = 0; round < 3; round++) begin
      int slice = random.below(SLICES);
      write_hold[slice] = 1'b1;
      read_hold[(slice + 3) % SLICES] = 1'b1;
      if (round == 0)
        cpl_hold = 1'b1;
      if (round == 1)
        inv_hold = 1'b1;
      random_traffic(100, 60, 15);
      write_hold = '0;
      read_hold = '0;
      cpl_hold = 1'b0;
      inv_hold = 1'b0;
      random_traffic(180, 60, 15);
    end
    wait_quiet(8000);

    // Reads queue behind every memory read port while it is held
    for (int slice = 0; slice < SLICES; slice++) begin
      read_ready_percent[slice] = 100;
      void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'd4, 6'd63)));
    end
    wait_quiet();
    read_hold = '1;
    for (int line = 0; line < 3; line++)
      for (int slice = 0; slice < SLICES; slice++)
        if (slice != 2)
          void'(send_read(make_address(3'(slice), DEVICE_BLOCK, 5'd4, 6'(line))));

    // A full tracker stops the read port through the credits
    taken = read_accepts_slice[2];
    for (int line = 0; line < TRACKER_DEPTH + 6; line++)
      void'(send_read(make_address(3'd2, DEVICE_BLOCK, 5'd3, 6'(line))));
    wait_cycles(100);
    taken = read_accepts_slice[2] - taken;
    $display("slice 2 took %0d reads with its read port stopped", taken);
    if (taken != TRACKER_DEPTH + 2)
      fail($sformatf("%0d reads taken for a tracker of %0d and a two-entry port", taken, TRACKER_DEPTH));
    if (drd_ready)
      fail("device-read port ready while it holds reads for a full tracker");
    read_hold = '0;
    wait_quiet();
  endtask

  // Core reset alone, in mid-flip and mid-refill
  bit control_read_done;
  logic [31:0] control_value;

  task automatic test_reset_core();
    logic [45:6] flipping;
    logic [45:6] refilling;
    logic [31:0] value;
    longint taken;
    longint read_taken;
    start_test();
    warm_block(MIXED_BLOCK);
    traffic_blocks = '{HOST_BLOCK};
    traffic_slices = 8'b0100_1001;
    ack_delay_min = 400;
    ack_delay_max = 400;
    refill_latency[5] = 400;
    flipping = make_address(3'd2, MIXED_BLOCK, 5'd1, 6'd0);
    refilling = make_address(3'd5, 26'h000_0999, 5'd0, 6'd0);
    send_write(flipping);
    send_write(refilling);
    random_traffic(120, 50, 10);
    if (!model.flips.exists(page_of(flipping)) || model.flips[page_of(flipping)].accepted_cycle < 0)
      fail("flip on slice 2 not under way before the reset");
    if (!model.refill_pending[5])
      fail("refill on slice 5 not under way before the reset");
    // Every port held when the reset comes, so that stale outputs would show in it
    cpl_hold = 1'b1;
    random_traffic(30, 50, 10);
    write_hold = '1;
    read_hold = '1;
    random_traffic(10, 50, 10);

    // A control read presented just before the reset takes effect waits
    // through it, because the control clock stops
    ingress_pause = 1'b1;
    read_pause = 1'b1;
    control_read_done = 1'b0;
    wait_control_edge();
    fork
      begin
        axi_read(REG_ID, control_value);
        control_read_done = 1'b1;
      end
    join_none
    @(negedge clk_core);
    assert_core_reset();
    ack_delay_min = 40;
    ack_delay_max = 40;
    refill_latency[5] = 0;
    wait_cycles(10);
    spurious_ack = 1'b1;
    wait_cycles(1);
    spurious_ack = 1'b0;
    wait_cycles(13);

    // The first cycle after the reset brings a write to the flipping page and a read of it
    send_write(flipping + 40'd1);
    void'(send_read(flipping + 40'd2));
    taken = ingress_accepts;
    read_taken = read_accepts;
    end_core_reset();
    cpl_hold = 1'b0;
    write_hold = '0;
    read_hold = '0;
    wait_cycles(8);
    if (ingress_accepts == taken || read_accepts == read_taken)
      fail("ingress or device-read port did not take a request within eight cycles after the core reset");
    wait_cycles(142);
    if (!control_read_done || control_value != ID_VALUE)
      fail($sformatf("control read across the core reset %s (ID %h)", control_read_done ? "wrong" : "not answered", control_value));
    axi_read(REG_SLICE_STATUS, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("slices ready after a core reset without an apply (SLICE_STATUS %h)", value));
    if (model.flips.exists(page_of(flipping)) && model.flips[page_of(flipping)].presented_cycle >= 0)
      fail("write taken by a slice before it was configured again");
    apply_slices(8'hFF);
    for (int slice = 0; slice < SLICES; slice++)
      model.apply(slice, 1'b1, configured_base[slice], 1'b1);
    wait_slice_status(8'hFF, 8'hFF, 8'h00, 8'h00);
    wait_quiet();
    if (!model.committed.exists(page_of(flipping)))
      fail("page whose flip was cut by the reset did not flip again");
    ack_delay_min = 8;
    ack_delay_max = 12;
    traffic_slices = 8'hFF;
    traffic_blocks = '{HOST_BLOCK, MIXED_BLOCK};
    random_traffic(300, 50, 10);
  endtask

  // Control reset alone under traffic, and an apply racing it
  bit traffic_done;

  task automatic test_reset_ctrl();
    logic [31:0] value;
    full_counters = 1'b0;
    start_test();
    warm_block(MIXED_BLOCK);
    traffic_blocks = '{HOST_BLOCK, MIXED_BLOCK};
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(300, 50, 12);
        traffic_done = 1'b1;
      end
    join_none
    wait_cycles(150);
    @(negedge clk_core);
    rst_ctrl_n = 1'b0;
    wait_cycles(20);
    @(negedge clk_core);
    rst_ctrl_n = 1'b1;

    // An access in the first cycle after the reset
    expect_register(REG_ID, ID_VALUE, "ID after control reset");
    expect_register(REG_SENS_CTRL, 32'h0, "SENS_CTRL after control reset");
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(slice_register(slice, REG_CTRL), 32'h0, "CTRL after control reset");
      expect_register(slice_register(slice, REG_BASE_LO), 32'h0, "BIAS_BASE_LO after control reset");
      expect_register(slice_register(slice, REG_BASE_HI), 32'h0, "BIAS_BASE_HI after control reset");
    end
    axi_read(REG_SLICE_STATUS, value);
    if (value[7:0] != 8'hFF)
      fail($sformatf("control reset changed the slices (SLICE_STATUS %h)", value));
    begin
      longint limit = cycle + 4000;
      while (!traffic_done) begin
        @(posedge clk_core);
        if (cycle > limit)
          fail("traffic during the control reset did not finish");
      end
    end
    wait_quiet();

    // Apply racing a control reset, one slice per offset
    for (int offset = 2; offset < 8; offset += 2) begin
      int slice = offset / 2 + 3;
      logic [36:0] second = first_base(slice) + SECOND_TABLE_OFFSET;
      logic [36:0] target = (model.bias_base[slice] == second) ? first_base(slice) : second;
      axi_write(slice_register(slice, REG_CTRL), 32'h0);
      apply_slices(8'(1 << slice));
      model.apply(slice, 1'b0, '0, 1'b0);
      wait_slice_status(8'(1 << slice), 8'h00, 8'(1 << slice), 8'(1 << slice));
      program_slice(slice, 1'b1, target);
      axi_abort = 1'b0;
      axi_plain = 1'b1;
      fork
        axi_write(REG_APPLY, 32'(1 << slice), 4'hF, 1'b0);
      join_none
      wait_cycles(offset);
      @(negedge clk_core);
      rst_ctrl_n = 1'b0;
      axi_abort = 1'b1;
      wait_cycles(20);
      @(negedge clk_core);
      rst_ctrl_n = 1'b1;
      axi_write_busy = 1'b0;
      axi_abort = 1'b0;
      axi_plain = 1'b0;
      wait_cycles(300);
      axi_read(REG_SLICE_STATUS, value);
      $display("apply started %0d cycles before the control reset: slice %0d %s", offset, slice, value[slice] ? "applied" : "not applied");
      if ((value[7:0] | 8'(1 << slice)) != 8'hFF)
        fail($sformatf("control reset during an apply of slice %0d changed other slices (SLICE_STATUS %h)", slice, value));
      if (value[slice]) begin
        model.apply(slice, 1'b1, target, 1'b1);
      end else begin
        program_slice(slice, 1'b1, target);
        apply_slices(8'(1 << slice));
        model.apply(slice, 1'b1, target, 1'b1);
        wait_slice_status(8'(1 << slice), 8'(1 << slice), 8'h00, 8'h00);
      end
      configured_base[slice] = target;
      for (int page = 0; page < 4; page++)
        send_write(make_address(3'(slice), MIXED_BLOCK, 5'(16 + page), 6'(offset)));
      wait_quiet();
    end
    traffic_slices = 8'hFF;
    random_traffic(120, 50, 12);
  endtask

  // Sensor reset alone
  task automatic test_reset_sens();
    logic [31:0] previous;
    logic [31:0] during;
    logic [31:0] value;
    longint limit;
    full_counters = 1'b0;
    start_test();
    traffic_blocks = '{HOST_BLOCK, MIXED_BLOCK};
    axi_write(REG_SENS_CTRL, 32'h0000_0051);
    expect_register(REG_SENS_CTRL, 32'h0000_0051, "SENS_CTRL");
    limit = cycle + 2500;
    do begin
      random_traffic(40, 30, 5);
      axi_read(REG_SENS_CODE, previous);
      if (cycle > limit)
        fail($sformatf("no sensor codes after enable (SENS_CODE %h)", previous));
    end while (previous[31:24] < 8'd1);
    if (!previous[16])
      fail("SENS_CODE arrived flag clear with codes counted");

    // Sensor reset in mid-conversion
    @(negedge clk_core);
    rst_sens_n = 1'b0;
    wait_cycles(80);
    axi_read(REG_SENS_CODE, previous);
    random_traffic(40, 30, 5);
    axi_read(REG_SENS_CODE, during);
    if (during != previous)
      fail($sformatf("SENS_CODE moved during the sensor reset (%h then %h)", previous, during));
    expect_register(REG_SENS_CTRL, 32'h0000_0051, "SENS_CTRL during sensor reset");
    @(negedge clk_core);
    rst_sens_n = 1'b1;

    // One arrival of code 0 may show after the reset
    axi_read(REG_SENS_CODE, value);
    if (value != during && !(value[31:24] == during[31:24] + 8'd1 && value[11:0] == 12'h0))
      fail($sformatf("SENS_CODE in the first cycle after the sensor reset %h, before it %h", value, during));
    limit = cycle + 2500;
    do begin
      random_traffic(40, 30, 5);
      axi_read(REG_SENS_CODE, value);
      if (cycle > limit)
        fail("sensor codes did not resume after the sensor reset");
    end while (8'(value[31:24] - during[31:24]) < 8'd2);

    // Enable again clears the arrived flag
    axi_write(REG_SENS_CTRL, 32'h0000_0030);
    wait_cycles(40);
    axi_read(REG_SENS_CODE, previous);
    axi_write(REG_SENS_CTRL, 32'h0000_0031);
    axi_read(REG_SENS_CODE, value);
    if (value[16])
      fail("SENS_CODE arrived flag still set after enable");
    limit = cycle + 2500;
    do begin
      wait_cycles(40);
      axi_read(REG_SENS_CODE, value);
      if (cycle > limit)
        fail("no sensor code after the second enable");
    end while (!value[16]);
    axi_write(REG_SENS_CTRL, 32'h0);
  endtask

  // Writes to one register back to back, each with AW and W together and
  // BREADY high, the next one presented right after the previous response
  task automatic axi_write_burst(input logic [11:0] address, input logic [31:0] values[$]);
    bit address_done;
    bit data_done;
    bit response_done;
    int edges;
    axi_write_busy = 1'b1;
    wait_control_edge();
    foreach (values[index]) begin
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      edges = 0;
      drive_point();
      ctl_awaddr = address;
      ctl_wdata = values[index];
      ctl_wstrb = 4'hF;
      ctl_awvalid = 1'b1;
      ctl_wvalid = 1'b1;
      ctl_bready = 1'b1;
      while (!response_done) begin
        wait_control_edge();
        if (ctl_bvalid && !(address_done && data_done))
          fail($sformatf("write response to %h before its address and data were taken", address));
        if (ctl_bvalid) begin
          response_done = 1'b1;
          if (ctl_bresp != 2'b00)
            fail($sformatf("write to %h answered %0d", address, ctl_bresp));
        end
        if (ctl_awvalid && ctl_awready)
          address_done = 1'b1;
        if (ctl_wvalid && ctl_wready)
          data_done = 1'b1;
        edges++;
        if (edges > 100)
          fail($sformatf("control write to %h not answered", address));
        if (!response_done) begin
          drive_point();
          ctl_awvalid = !address_done;
          ctl_wvalid = !data_done;
        end
      end
    end
    drive_point();
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  // Sensor select changes
  int sensor_codes_checked = 0;

  // One read of SENS_CODE after an enable write at time start. The arrived
  // flag must never show a code of another select than the one written. A
  // code that the sensor took just before the write may still be counted
  // after it, but only without the flag.
  task automatic sensor_poll(input logic [2:0] select, input realtime start, input bit first,
                             inout logic [7:0] count, inout int arrivals);
    logic [31:0] value;
    logic [7:0] moved;
    axi_read(REG_SENS_CODE, value);
    moved = value[31:24] - count;
    if (trace && moved != 8'd0)
      $display("%0d SENS_CODE %h at %0.1f ns after the enable write", cycle, value, $realtime - start);
    if (moved > 8'd1)
      fail($sformatf("%0d sensor arrivals between two reads of SENS_CODE (%h)", moved, value));
    if (value[16] && value[11:9] != select)
      fail($sformatf("SENS_CODE %h %0.1f ns after the write of select %0d: arrived with a code of select %0d",
                     value, $realtime - start, select, value[11:9]));
    if (first && moved == 8'd0 && value[16])
      fail($sformatf("SENS_CODE %h: arrived flag still set after the enable write", value));
    if (arrivals > 0 && !value[16])
      fail($sformatf("SENS_CODE %h: arrived flag cleared after a code of the new select", value));
    if (moved != 8'd0 && value[16]) begin
      arrivals++;
      sensor_codes_checked++;
    end
    count = value[31:24];
  endtask

  // Reads SENS_CODE every 30 ns or so, well inside the 320 ns between codes,
  // until enough codes of the new select have arrived and the time is up
  task automatic sensor_watch(input logic [2:0] select, input realtime start, input logic [7:0] count_before,
                              input int needed, input real observe_ns);
    logic [7:0] count = count_before;
    int arrivals = 0;
    sensor_poll(select, start, 1'b1, count, arrivals);
    while (arrivals < needed || $realtime - start < observe_ns) begin
      if ($realtime - start > 2500.0 + observe_ns)
        fail($sformatf("%0d codes of select %0d in %0.0f ns after the enable write", arrivals, select, $realtime - start));
      wait_cycles(24);
      sensor_poll(select, start, 1'b0, count, arrivals);
    end
  endtask

  // Enable writes back to back at a sensor clock phase of their own. The
  // sensor clock moves by 0.37 ns each trial. The writes then start after a
  // sensor clock edge, a number of sensor cycles that sweeps the 16 cycles
  // between codes and a delay that sweeps the sensor cycle.
  task automatic sensor_change(input int trial, input logic [31:0] writes[$], input real observe_ns, input real gap_ns = 0.0);
    logic [31:0] value;
    logic [2:0] select = writes[$][6:4];
    real spread = trial * 0.618034;
    realtime start;
    sensor_shift_ns = 0.37;
    @(negedge clk_sens);
    repeat (1 + (5 * trial) % 16)
      @(posedge clk_sens);
    #(20.0 * (spread - $floor(spread)));
    axi_read(REG_SENS_CODE, value);
    start = $realtime;
    if (trace)
      $display("%0d trial %0d writes %p from SENS_CODE %h, %0.2f ns after a sensor clock edge", cycle, trial, writes, value,
               $realtime - sensor_edge_time);
    if (gap_ns > 0.0) begin
      axi_write_burst(REG_SENS_CTRL, writes[0:0]);
      #(gap_ns);
      axi_write_burst(REG_SENS_CTRL, writes[1:$]);
    end else begin
      axi_write_burst(REG_SENS_CTRL, writes);
    end
    sensor_watch(select, start, value[31:24], 1, observe_ns);
    expect_register(REG_SENS_CTRL, writes[$], "SENS_CTRL after the select change");
    axi_read(REG_SENS_CODE, value);
    if (!value[16] || value[11:9] != select)
      fail($sformatf("SENS_CODE %h at the end of trial %0d, expected arrived with select %0d", value, trial, select));
  endtask

  // Sensor stopped, with every code taken before the stop counted
  task automatic sensor_stop();
    axi_write(REG_SENS_CTRL, 32'h0);
    repeat (8)
      @(posedge clk_sens);
  endtask

  // Sensor stopped, then enabled with select 2 until codes arrive
  task automatic sensor_restart(input int needed);
    logic [31:0] value;
    realtime start;
    sensor_stop();
    axi_read(REG_SENS_CODE, value);
    start = $realtime;
    axi_write(REG_SENS_CTRL, 32'h0000_0021);
    sensor_watch(3'd2, start, value[31:24], needed, 0.0);
  endtask

  // Select changed with the enable at 0 for only a few control cycles. Most
  // trials switch between selects 2 and 5 with the sensor running since the
  // trial before. In every eight, one starts from a stopped sensor enabled
  // with select 2, and two enable a stopped sensor with select 2 and change to
  // select 5 before or just after the enable has reached it.
  task automatic test_sensor_select();
    int trials = 16;
    void'($value$plusargs("trials=%d", trials));
    if (!test_started)
      start_test();
    watchdog_cycles = cycle + 60000 + 1200 * trials;
    for (int trial = 0; trial < trials; trial++) begin
      real observe_ns = (trial == 0) ? 2000.0 : 0.0;
      case (trial % 8)
        0: begin
          sensor_restart(trial == 0 ? 3 : 1);
          sensor_change(trial, '{32'h0, 32'h0000_0051}, observe_ns);
        end
        3: begin
          sensor_stop();
          sensor_change(trial, '{32'h0000_0021, 32'h0, 32'h0000_0051}, observe_ns);
        end
        7: begin
          sensor_stop();
          sensor_change(trial, '{32'h0000_0021, 32'h0, 32'h0000_0051}, observe_ns, 13.0 * (1 + trial / 8));
        end
        1, 4, 6: sensor_change(trial, '{32'h0, 32'h0000_0021}, observe_ns);
        default: sensor_change(trial, '{32'h0, 32'h0000_0051}, observe_ns);
      endcase
    end
    $display("sensor select: %0d trials, %0d codes checked after the change", trials, sensor_codes_checked);
    axi_write(REG_SENS_CTRL, 32'h0);
  endtask

  // Register map, write strobes, apply rules and counters
  task automatic test_registers();
    logic [11:0] unmapped[$] = '{12'h014, 12'h0FC, 12'h13C, 12'h300, 12'hFFC};
    status_per_slice = 1'b1;
    start_test();
    warm_block(HOST_BLOCK);
    warm_block(MIXED_BLOCK);

    // Read-only and unmapped addresses
    axi_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0, "unmapped");
    end
    expect_register(REG_APPLY, 32'h0, "APPLY");
    axi_write(REG_SENS_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_SENS_CTRL, 32'h0000_0071, "SENS_CTRL");
    axi_write(REG_SENS_CTRL, 32'hFFFF_FF8E, 4'b0001);
    expect_register(REG_SENS_CTRL, 32'h0, "SENS_CTRL low byte");
    axi_write(REG_SENS_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_SENS_CTRL, 32'h0, "SENS_CTRL upper bytes");

    // Slice registers with strobes, with no apply, so the slices keep their copies
    for (int index = 0; index < 4; index++) begin
      int slice = (index == 0) ? 0 : (index == 1) ? 3 : (index == 2) ? 5 : 6;
      logic [31:0] pattern = 32'(random.next());
      logic [3:0] strobe = 4'(1 << (slice % 4)) | 4'(8 >> (slice % 3));
      logic [31:0] expected = 32'(first_base(slice));
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          expected[8*lane +: 8] = pattern[8*lane +: 8];
      axi_write(slice_register(slice, REG_BASE_LO), pattern, strobe);
      axi_write(slice_register(slice, REG_BASE_HI), 32'hFFFF_FFFF, (slice % 2 == 0) ? 4'hF : 4'b0001);
      axi_write(slice_register(slice, REG_CTRL), 32'hFFFF_FFFE);
      expect_register(slice_register(slice, REG_BASE_LO), expected, "BIAS_BASE_LO");
      expect_register(slice_register(slice, REG_BASE_HI), 32'h1F, "BIAS_BASE_HI");
      expect_register(slice_register(slice, REG_CTRL), 32'h0, "CTRL");
      if (slice == 0 || slice == 6)
        for (int offset = REG_STATUS; offset <= REG_ECC; offset += 4)
          axi_write(slice_register(slice, offset), 32'hFFFF_FFFF);
      program_slice(slice, 1'b1, configured_base[slice]);
    end
    axi_write(slice_register(3, REG_CTRL), 32'hFFFF_FFFF, 4'b1110);
    expect_register(slice_register(3, REG_CTRL), 32'h1, "CTRL upper bytes");
    axi_write(slice_register(3, REG_BASE_HI), 32'hFFFF_FFFF, 4'b1110);
    expect_register(slice_register(3, REG_BASE_HI), 32'(configured_base[3][36:32]), "BIAS_BASE_HI upper bytes");

    // APPLY honours its strobes
    axi_write(slice_register(6, REG_CTRL), 32'h0);
    axi_write(REG_APPLY, 32'h0000_0040, 4'b1110);
    wait_cycles(20);
    wait_slice_status(8'h40, 8'h40, 8'h00, 8'h00);
    axi_write(slice_register(6, REG_CTRL), 32'h1);

    // Apply with enable while enabled is ignored, so the old base and bias cache stay
    program_slice(2, 1'b1, configured_base[2] + SECOND_TABLE_OFFSET);
    apply_slices(8'h04);
    model.apply(2, 1'b1, configured_base[2] + SECOND_TABLE_OFFSET, 1'b0);
    wait_cycles(30);
    for (int page = 2; page < 6; page++)
      send_write(make_address(3'd2, MIXED_BLOCK, 5'(page), 6'd1));
    wait_quiet();

    // Disable at any time; the buffered writes still drain
    write_hold[2] = 1'b1;
    for (int line = 0; line < 5; line++)
      send_write(make_address(3'd2, HOST_BLOCK, 5'd1, 6'(line)));
    wait_cycles(30);
    axi_write(slice_register(2, REG_CTRL), 32'h0);
    apply_slices(8'h04);
    model.apply(2, 1'b0, '0, 1'b0);
    wait_slice_status(8'h04, 8'h00, 8'h04, 8'h00);
    send_write(make_address(3'd2, HOST_BLOCK, 5'd0, 6'd9));
    send_write(make_address(3'd3, HOST_BLOCK, 5'd0, 6'd9));
    wait_cycles(100);
    if (model.lines.exists(make_address(3'd3, HOST_BLOCK, 5'd0, 6'd9))
        && model.lines[make_address(3'd3, HOST_BLOCK, 5'd0, 6'd9)].written_serial
           == model.lines[make_address(3'd3, HOST_BLOCK, 5'd0, 6'd9)].last_serial)
      fail("write behind one for a disabled slice overtook it");

    // Enable while not empty is ignored
    program_slice(2, 1'b1, configured_base[2] + SECOND_TABLE_OFFSET);
    apply_slices(8'h04);
    model.apply(2, 1'b1, configured_base[2] + SECOND_TABLE_OFFSET, 1'b0);
    wait_cycles(280);
    wait_slice_status(8'h04, 8'h00, 8'h04, 8'h00);
    write_hold[2] = 1'b0;
    wait_slice_status(8'h04, 8'h00, 8'h04, 8'h04);

    // Enable while disabled and empty loads the new base and clears the bias cache
    apply_slices(8'h04);
    configured_base[2] = configured_base[2] + SECOND_TABLE_OFFSET;
    model.apply(2, 1'b1, configured_base[2], 1'b1);
    wait_slice_status(8'h04, 8'h04, 8'h00, 8'h00);
    for (int page = 6; page < 14; page++)
      send_write(make_address(3'd2, MIXED_BLOCK, 5'(page), 6'd1));
    wait_quiet();

    // Counter events on both control clock phases
    write_hold[5] = 1'b1;
    for (int index = 0; index < 12; index++)
      send_write(make_address(3'd5, HOST_BLOCK, 5'(2 + index % 2), 6'(index % 3)), cycle + 3 * index);
    wait_cycles(50);
    write_hold[5] = 1'b0;
    for (int index = 0; index < 8; index++)
      send_write(make_address(3'd5, HOST_BLOCK, 5'd4, 6'(index)), cycle + 3 * index);
    wait_quiet();

    // Sixty-four flips in every slice carry FLIPS past bit 6
    ack_delay_min = 1;
    ack_delay_max = 2;
    for (int page = 0; page < 32; page++)
      for (int block = 0; block < 2; block++)
        for (int slice = 0; slice < SLICES; slice++)
          send_write(make_address(3'(slice), block == 0 ? DEVICE_BLOCK : COUNT_BLOCK, 5'(page), 6'd2));
    wait_quiet(3000);
    ack_delay_min = 8;
    ack_delay_max = 12;
    for (int slice = 0; slice < SLICES; slice++)
      if (model.flips_count[slice] < 64)
        fail($sformatf("slice %0d committed %0d flips, expected at least 64", slice, model.flips_count[slice]));
  endtask

  // Random mix against the scoreboard
  task automatic test_random();
    start_test();
    traffic_blocks.delete();
    for (int tag = 0; tag < 3; tag++)
      for (int set = 0; set < 2; set++)
        traffic_blocks.push_back({18'(16 + tag), set == 0 ? 8'h05 : 8'h2D});
    for (int slice = 0; slice < SLICES; slice++)
      foreach (traffic_blocks[index]) begin
        int error_kind = 0;
        if (index == 0 && slice % 2 == 1)
          error_kind = 1;
        if (index == 1 && slice == 2)
          error_kind = 3;
        set_bias(slice, configured_base[slice], traffic_blocks[index], 32'(random.next() & random.next()), error_kind,
                 index == 2 && slice % 3 == 0);
        write_ready_percent[slice] = random.range(60, 100);
        read_ready_percent[slice] = random.range(60, 100);
        read_latency_min[slice] = random.range(3, 10);
        read_latency_max[slice] = random.range(10, 50);
        completion_delay_max[slice] = random.range(0, 12);
      end
    line_delay_max = 4;
    traffic_pages = 8;
    traffic_lines = 4;
    inv_ready_percent = 70;
    ack_delay_min = 8;
    ack_delay_max = 40;
    cpl_ready_percent = 80;
    ingress_percent = 80;
    read_percent = 60;
    for (int round = 0; round < 3; round++) begin
      random_traffic(420, 55, 12);
      if (round == 1) begin
        write_hold[random.below(SLICES)] = 1'b1;
        random_traffic(100, 55, 12);
        write_hold = '0;
      end
    end
  endtask

  // Bias table moves
  // The bound on STATUS.ready counts from the handshake of the enable's APPLY
  // write. Beyond the 256 cycles of clearing it allows 64 core cycles for the
  // apply to reach the slice and for the ready to reach the STATUS copy, for
  // which no figure is specified; a read that starts later must see it.
  localparam int CLEAR_CYCLES = 256;
  localparam int APPLY_MARGIN = 64;
  localparam int EMPTY_LIMIT = 1500;
  localparam int MOVE_OFFSETS = 21;

  longint apply_taken_cycle = -1;
  longint move_request_cycle = -1;
  bit move_is_read = 1'b0;
  logic [15:0] move_tag;
  logic [7:0] move_device_id;

  always @(posedge clk_core) begin
    if (ctl_phase === 1'b1 && ctl_awvalid && ctl_awready && ctl_awaddr == REG_APPLY)
      apply_taken_cycle = cycle;
    if (!move_is_read && ing_valid && ing_ready && ing_tag == move_tag)
      move_request_cycle = cycle;
    if (move_is_read && drd_valid && drd_ready && drd_id == move_device_id)
      move_request_cycle = cycle;
  end

  task automatic wait_move_done(string what, int limit);
    longint start = cycle;
    while (write_queue.size() != 0 || read_queue.size() != 0 || ing_valid || drd_valid || !model.quiet()) begin
      @(posedge clk_core);
      if (cycle - start > limit)
        fail($sformatf("table move, %s: traffic not finished within %0d cycles (%s)", what, limit, model.pending_summary()));
    end
  endtask

  // One move of a slice's bias table between its two bases, as software does
  // it. A write or device read to an uncached block of the slice is taken at
  // its port a given number of cycles from the disable's APPLY handshake, and
  // the first STATUS read is presented with that write's response or one
  // control cycle later.
  task automatic table_move_trial(int trial, output longint ready_cycles);
    int slice = (trial + trial / 2) % SLICES;
    bit read_kind = trial % 2;
    int offset = -4 + (trial / 2) % MOVE_OFFSETS;
    bit early_read = (((trial / 2) % MOVE_OFFSETS + trial + trial / (2 * MOVE_OFFSETS)) % 2) == 0;
    logic [25:0] block = {18'(12'h100 + trial), 8'h4D};
    logic [25:0] check_block = {18'(12'h100 + trial), 8'h6E};
    logic [45:6] address = make_address(3'(slice), block, 5'(trial % 32), 6'(trial % 64));
    logic [36:0] old_base = configured_base[slice];
    logic [36:0] second = first_base(slice) + SECOND_TABLE_OFFSET;
    logic [36:0] target = (old_base == second) ? first_base(slice) : second;
    logic [39:0] new_line;
    logic [31:0] status;
    logic [31:0] first_status;
    longint planned;
    longint disable_cycle;
    longint enable_cycle;
    longint start;
    string kind = "host write";
    string name;
    if (read_kind)
      kind = "device read";
    name = $sformatf("trial %0d, %s at offset %0d, slice %0d", trial, kind, offset, slice);
    if (early_read)
      name = {name, ", STATUS read with the response"};

    // Disable, with the request planned around the apply's handshake
    axi_write(slice_register(slice, REG_CTRL), 32'h0);
    move_request_cycle = -1;
    move_is_read = read_kind;
    wait_control_edge();
    planned = cycle + 6;
    if (read_kind) begin
      move_device_id = send_read(address, planned + offset - 1);
    end else begin
      send_write(address, planned + offset - 1);
      move_tag = last_tag;
    end
    wait_control_edge();
    axi_plain = 1'b1;
    apply_slices(8'(1 << slice));
    axi_plain = 1'b0;
    disable_cycle = apply_taken_cycle;
    model.apply(slice, 1'b0, '0, 1'b0);
    if (disable_cycle != planned)
      fail($sformatf("table move, %s: APPLY taken in cycle %0d, planned for %0d", name, disable_cycle, planned));

    // Empty, polled from the apply's response on
    start = cycle;
    axi_read(slice_register(slice, REG_STATUS), first_status, early_read);
    status = first_status;
    while (!status[1]) begin
      if (cycle - start > EMPTY_LIMIT)
        fail($sformatf("table move, %s: STATUS %h, not empty %0d cycles after the disable", name, status, EMPTY_LIMIT));
      axi_read(slice_register(slice, REG_STATUS), status);
    end

    // New base and enable
    program_slice(slice, 1'b1, target);
    apply_slices(8'(1 << slice));
    enable_cycle = apply_taken_cycle;
    model.apply(slice, 1'b1, target, 1'b1);
    configured_base[slice] = target;
    move_trial = name;
    move_old_line = old_base + 37'(block >> 3);
    move_slice = slice;

    // Ready after the clearing, within the bound
    forever begin
      longint read_start = cycle;
      axi_read(slice_register(slice, REG_STATUS), status);
      if (status[0])
        break;
      if (read_start >= enable_cycle + CLEAR_CYCLES + APPLY_MARGIN)
        fail($sformatf("table move, %s: STATUS %h, slice not ready %0d cycles after the enable's apply (first STATUS after the disable %h, request taken at offset %0d)",
                       name, status, read_start - enable_cycle, first_status, move_request_cycle - disable_cycle));
    end
    ready_cycles = cycle - enable_cycle;
    if (ready_cycles < CLEAR_CYCLES)
      fail($sformatf("table move, %s: slice ready %0d cycles after the enable's apply, before its bias ways could be cleared", name, ready_cycles));

    // The request finishes, and was taken when planned
    wait_move_done(name, 1000);
    if (move_request_cycle < 0 || move_request_cycle - disable_cycle != offset)
      fail($sformatf("table move, %s: request taken at offset %0d", name, move_request_cycle - disable_cycle));

    // A block first used after the move is read from the new table
    if (read_kind)
      void'(send_read(make_address(3'(slice), check_block, 5'd0, 6'd0)));
    else
      send_write(make_address(3'(slice), check_block, 5'd0, 6'd0));
    wait_move_done($sformatf("%s, next %s", name, kind), 1000);
    new_line = {3'(slice), target + 37'(check_block >> 3)};
    if (!refills_seen.exists(new_line) || refills_seen[new_line] < enable_cycle)
      fail($sformatf("table move, %s: block %h not read from the new table at %h", name, check_block, target));
    move_slice = -1;
    if (trace)
      $display("%0d %s: first STATUS %h, ready %0d cycles after the enable's apply", cycle, name, first_status, ready_cycles);
  endtask

  // Trials sweep the offsets from -4 to 16 with writes and reads in turn and
  // the slice changing every trial. The first 42 take each offset and kind
  // once, and each offset with both times of the first STATUS read.
  task automatic test_table_move();
    int trials = 2 * MOVE_OFFSETS;
    int first = 0;
    longint ready_cycles;
    longint slowest = 0;
    void'($value$plusargs("move_trials=%d", trials));
    void'($value$plusargs("move_first=%d", first));
    if (!test_started)
      start_test();
    watchdog_cycles = cycle + 4000 + 1200 * trials;
    for (int slice = 0; slice < SLICES; slice++)
      refill_latency[slice] = 60;
    for (int trial = first; trial < first + trials; trial++) begin
      table_move_trial(trial, ready_cycles);
      if (ready_cycles > slowest)
        slowest = ready_cycles;
    end
    for (int slice = 0; slice < SLICES; slice++)
      refill_latency[slice] = 0;
    $display("table moves: %0d trials, STATUS.ready read at most %0d cycles after the enable's apply", trials, slowest);
  endtask

  // Main
  // A run may name several tests, separated by commas. Each one after the
  // first goes on from where the one before ended, without a reset, which
  // only sensor_select and table_move are written for.
  initial begin
    string message;
    string names;
    string tests[$];
    int from = 0;
    // From a random start the slices' reset synchronizers may show the reset
    // released before it has acted, so the design's assertions wait for it.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed));
    model = new();
    message = secded_self_test(random);
    if (message != "")
      fail($sformatf("SEC-DED self-test: %s", message));
    message = address_self_test();
    if (message != "")
      fail($sformatf("address self-test: %s", message));
    load_standard_tables();
    names = test_name;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(from, index - 1));
        from = index + 1;
      end
    foreach (tests[index]) begin
      test_name = tests[index];
      run_test();
      finish_test();
    end
    $display("cycles %0d, writes %0d, reads %0d", cycle, ingress_accepts, read_accepts);
    $display("device cache: %0d lines installed, %0d removed by invalidates", device_lines().installs, device_lines().removals);
    $display("BENCH PASS");
    $finish;
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "rotate": test_rotate();
      "latency": test_latency();
      "flip": test_flip();
      "merge": test_merge();
      "refill": test_refill();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "reset_sens": test_reset_sens();
      "registers": test_registers();
      "sensor_select": test_sensor_select();
      "random": test_random();
      "table_move": test_table_move();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
