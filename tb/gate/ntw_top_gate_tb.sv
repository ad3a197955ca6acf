`timescale 1ns/1ps

// Gate-level and RTL checks of the top: scan shift, known controls after reset, pass-through latency
module ntw_top_gate_tb;

  import ntw_pkg::*;

  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = TOP_CHAINS + 8 * SLICES;
  localparam int PASS_LATENCY = 3;
  localparam int MAX_LATENCY = 8;
  localparam int WORDS = 64;

  // Control signals watched after reset: the top's own ports, then twelve at each
  // slice boundary (the slice's credits, valids and status, and the top's credits,
  // valids, done and apply to it).
  localparam int TOP_SIGNALS = 10 + 2 * SLICES;
  localparam int SLICE_SIGNALS = 12;
  localparam int WATCHED = TOP_SIGNALS + SLICE_SIGNALS * SLICES;

  string test;
  real   half_period;
  logic  clk_core = 1'b0;
  logic  clk_sens = 1'b0;
  int    cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Top ports
  logic                  rst_core_n;
  logic                  rst_ctrl_n;
  logic                  rst_sens_n;
  logic                  test_mode;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;
  logic [63:0]           scan_slice_in;
  logic [63:0]           scan_slice_out;
  logic                  ing_valid;
  logic                  ing_ready;
  logic [45:6]           ing_addr;
  logic [15:0]           ing_tag;
  logic [511:0]          ing_data;
  logic                  cpl_valid;
  logic                  cpl_ready;
  logic [15:0]           cpl_tag;
  logic                  ctl_awvalid;
  logic                  ctl_awready;
  logic [11:0]           ctl_awaddr;
  logic                  ctl_wvalid;
  logic                  ctl_wready;
  logic [31:0]           ctl_wdata;
  logic [3:0]            ctl_wstrb;
  logic                  ctl_bvalid;
  logic                  ctl_bready;
  logic [1:0]            ctl_bresp;
  logic                  ctl_arvalid;
  logic                  ctl_arready;
  logic [11:0]           ctl_araddr;
  logic                  ctl_rvalid;
  logic                  ctl_rready;
  logic [31:0]           ctl_rdata;
  logic [1:0]            ctl_rresp;
  logic                  ctl_phase;
  logic [559:0]          pt_in_data;
  logic [559:0]          pt_out_data;
  logic                  drd_valid;
  logic                  drd_ready;
  logic [45:6]           drd_addr;
  logic [7:0]            drd_id;
  logic                  inv_valid;
  logic                  inv_ready;
  logic [45:12]          inv_page;
  logic                  inv_ack;
  logic [SLICES-1:0]     mc_wr_valid;
  logic [SLICES-1:0]     mc_wr_ready;
  logic [36:0]           mc_wr_addr [SLICES];
  logic [287:0]          mc_wr_data [SLICES];
  logic [3:0]            mc_wr_mask [SLICES];
  logic [SLICES-1:0]     mc_wr_last;
  logic [SLICES-1:0]     mc_rd_valid;
  logic [SLICES-1:0]     mc_rd_ready;
  logic [36:0]           mc_rd_addr [SLICES];
  logic [6:0]            mc_rd_id [SLICES];
  logic [8:0]            mc_rd_user [SLICES];
  logic [SLICES-1:0]     mc_rdc_valid;
  logic [6:0]            mc_rdc_id [SLICES];
  logic [287:0]          mc_rdc_data [SLICES];

  ntw_top u_top (
    .clk_core             (clk_core),
    .clk_sens             (clk_sens),
    .rst_core_n           (rst_core_n),
    .rst_ctrl_n           (rst_ctrl_n),
    .rst_sens_n           (rst_sens_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .scan_slice_in        (scan_slice_in),
    .scan_slice_out       (scan_slice_out),
    .ing_valid            (ing_valid),
    .ing_ready            (ing_ready),
    .ing_addr             (ing_addr),
    .ing_tag              (ing_tag),
    .ing_data             (ing_data),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_tag              (cpl_tag),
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
    .ctl_phase            (ctl_phase),
    .pt_in_data           (pt_in_data),
    .pt_out_data          (pt_out_data),
    .drd_valid            (drd_valid),
    .drd_ready            (drd_ready),
    .drd_addr             (drd_addr),
    .drd_id               (drd_id),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_page             (inv_page),
    .inv_ack              (inv_ack),
    .mc0_wr_valid         (mc_wr_valid[0]),
    .mc0_wr_ready         (mc_wr_ready[0]),
    .mc0_wr_addr          (mc_wr_addr[0]),
    .mc0_wr_data          (mc_wr_data[0]),
    .mc0_wr_mask          (mc_wr_mask[0]),
    .mc0_wr_last          (mc_wr_last[0]),
    .mc0_rd_valid         (mc_rd_valid[0]),
    .mc0_rd_ready         (mc_rd_ready[0]),
    .mc0_rd_addr          (mc_rd_addr[0]),
    .mc0_rd_id            (mc_rd_id[0]),
    .mc0_rd_user          (mc_rd_user[0]),
    .mc0_rdc_valid        (mc_rdc_valid[0]),
    .mc0_rdc_id           (mc_rdc_id[0]),
    .mc0_rdc_data         (mc_rdc_data[0]),
    .mc1_wr_valid         (mc_wr_valid[1]),
    .mc1_wr_ready         (mc_wr_ready[1]),
    .mc1_wr_addr          (mc_wr_addr[1]),
    .mc1_wr_data          (mc_wr_data[1]),
    .mc1_wr_mask          (mc_wr_mask[1]),
    .mc1_wr_last          (mc_wr_last[1]),
    .mc1_rd_valid         (mc_rd_valid[1]),
    .mc1_rd_ready         (mc_rd_ready[1]),
    .mc1_rd_addr          (mc_rd_addr[1]),
    .mc1_rd_id            (mc_rd_id[1]),
    .mc1_rd_user          (mc_rd_user[1]),
    .mc1_rdc_valid        (mc_rdc_valid[1]),
    .mc1_rdc_id           (mc_rdc_id[1]),
    .mc1_rdc_data         (mc_rdc_data[1]),
    .mc2_wr_valid         (mc_wr_valid[2]),
    .mc2_wr_ready         (mc_wr_ready[2]),
    .mc2_wr_addr          (mc_wr_addr[2]),
    .mc2_wr_data          (mc_wr_data[2]),
    .mc2_wr_mask          (mc_wr_mask[2]),
    .mc2_wr_last          (mc_wr_last[2]),
    .mc2_rd_valid         (mc_rd_valid[2]),
    .mc2_rd_ready         (mc_rd_ready[2]),
    .mc2_rd_addr          (mc_rd_addr[2]),
    .mc2_rd_id            (mc_rd_id[2]),
    .mc2_rd_user          (mc_rd_user[2]),
    .mc2_rdc_valid        (mc_rdc_valid[2]),
    .mc2_rdc_id           (mc_rdc_id[2]),
    .mc2_rdc_data         (mc_rdc_data[2]),
    .mc3_wr_valid         (mc_wr_valid[3]),
    .mc3_wr_ready         (mc_wr_ready[3]),
    .mc3_wr_addr          (mc_wr_addr[3]),
    .mc3_wr_data          (mc_wr_data[3]),
    .mc3_wr_mask          (mc_wr_mask[3]),
    .mc3_wr_last          (mc_wr_last[3]),
    .mc3_rd_valid         (mc_rd_valid[3]),
    .mc3_rd_ready         (mc_rd_ready[3]),
    .mc3_rd_addr          (mc_rd_addr[3]),
    .mc3_rd_id            (mc_rd_id[3]),
    .mc3_rd_user          (mc_rd_user[3]),
    .mc3_rdc_valid        (mc_rdc_valid[3]),
    .mc3_rdc_id           (mc_rdc_id[3]),
    .mc3_rdc_data         (mc_rdc_data[3]),
    .mc4_wr_valid         (mc_wr_valid[4]),
    .mc4_wr_ready         (mc_wr_ready[4]),
    .mc4_wr_addr          (mc_wr_addr[4]),
    .mc4_wr_data          (mc_wr_data[4]),
    .mc4_wr_mask          (mc_wr_mask[4]),
    .mc4_wr_last          (mc_wr_last[4]),
    .mc4_rd_valid         (mc_rd_valid[4]),
    .mc4_rd_ready         (mc_rd_ready[4]),
    .mc4_rd_addr          (mc_rd_addr[4]),
    .mc4_rd_id            (mc_rd_id[4]),
    .mc4_rd_user          (mc_rd_user[4]),
    .mc4_rdc_valid        (mc_rdc_valid[4]),
    .mc4_rdc_id           (mc_rdc_id[4]),
    .mc4_rdc_data         (mc_rdc_data[4]),
    .mc5_wr_valid         (mc_wr_valid[5]),
    .mc5_wr_ready         (mc_wr_ready[5]),
    .mc5_wr_addr          (mc_wr_addr[5]),
    .mc5_wr_data          (mc_wr_data[5]),
    .mc5_wr_mask          (mc_wr_mask[5]),
    .mc5_wr_last          (mc_wr_last[5]),
    .mc5_rd_valid         (mc_rd_valid[5]),
    .mc5_rd_ready         (mc_rd_ready[5]),
    .mc5_rd_addr          (mc_rd_addr[5]),
    .mc5_rd_id            (mc_rd_id[5]),
    .mc5_rd_user          (mc_rd_user[5]),
    .mc5_rdc_valid        (mc_rdc_valid[5]),
    .mc5_rdc_id           (mc_rdc_id[5]),
    .mc5_rdc_data         (mc_rdc_data[5]),
    .mc6_wr_valid         (mc_wr_valid[6]),
    .mc6_wr_ready         (mc_wr_ready[6]),
    .mc6_wr_addr          (mc_wr_addr[6]),
    .mc6_wr_data          (mc_wr_data[6]),
    .mc6_wr_mask          (mc_wr_mask[6]),
    .mc6_wr_last          (mc_wr_last[6]),
    .mc6_rd_valid         (mc_rd_valid[6]),
    .mc6_rd_ready         (mc_rd_ready[6]),
    .mc6_rd_addr          (mc_rd_addr[6]),
    .mc6_rd_id            (mc_rd_id[6]),
    .mc6_rd_user          (mc_rd_user[6]),
    .mc6_rdc_valid        (mc_rdc_valid[6]),
    .mc6_rdc_id           (mc_rdc_id[6]),
    .mc6_rdc_data         (mc_rdc_data[6]),
    .mc7_wr_valid         (mc_wr_valid[7]),
    .mc7_wr_ready         (mc_wr_ready[7]),
    .mc7_wr_addr          (mc_wr_addr[7]),
    .mc7_wr_data          (mc_wr_data[7]),
    .mc7_wr_mask          (mc_wr_mask[7]),
    .mc7_wr_last          (mc_wr_last[7]),
    .mc7_rd_valid         (mc_rd_valid[7]),
    .mc7_rd_ready         (mc_rd_ready[7]),
    .mc7_rd_addr          (mc_rd_addr[7]),
    .mc7_rd_id            (mc_rd_id[7]),
    .mc7_rd_user          (mc_rd_user[7]),
    .mc7_rdc_valid        (mc_rdc_valid[7]),
    .mc7_rdc_id           (mc_rdc_id[7]),
    .mc7_rdc_data         (mc_rdc_data[7])
  );

  // Watched control signals
  logic [WATCHED-1:0] watched;
  string              watched_names [WATCHED];

  assign watched[TOP_SIGNALS-1:0] = {mc_rd_valid, mc_wr_valid, ctl_phase, ctl_rvalid, ctl_arready, ctl_bvalid,
                                     ctl_wready, ctl_awready, inv_valid, drd_ready, cpl_valid, ing_ready};

  `define NTW_SLICE_WATCH(k) \
    assign watched[TOP_SIGNALS + SLICE_SIGNALS * k +: SLICE_SIGNALS] = { \
      u_top.u_slice``k.sts_empty, u_top.u_slice``k.sts_ready, u_top.u_slice``k.cfg_apply, \
      u_top.u_slice``k.inv_done, u_top.u_slice``k.inv_credit, u_top.u_slice``k.inv_valid, \
      u_top.u_slice``k.drd_credit, u_top.u_slice``k.drd_valid, u_top.u_slice``k.cpl_credit, \
      u_top.u_slice``k.cpl_valid, u_top.u_slice``k.ing_credit, u_top.u_slice``k.ing_valid};

  `NTW_SLICE_WATCH(0)
  `NTW_SLICE_WATCH(1)
  `NTW_SLICE_WATCH(2)
  `NTW_SLICE_WATCH(3)
  `NTW_SLICE_WATCH(4)
  `NTW_SLICE_WATCH(5)
  `NTW_SLICE_WATCH(6)
  `NTW_SLICE_WATCH(7)

  `undef NTW_SLICE_WATCH

  initial begin
    string top_names [10];
    string slice_names [SLICE_SIGNALS];
    top_names = '{"ing_ready", "cpl_valid", "drd_ready", "inv_valid", "ctl_awready", "ctl_wready",
                  "ctl_bvalid", "ctl_arready", "ctl_rvalid", "ctl_phase"};
    slice_names = '{"ing_valid", "ing_credit", "cpl_valid", "cpl_credit", "drd_valid", "drd_credit",
                    "inv_valid", "inv_credit", "inv_done", "cfg_apply", "sts_ready", "sts_empty"};
    for (int i = 0; i < 10; i++) begin
      watched_names[i] = top_names[i];
    end
    for (int k = 0; k < SLICES; k++) begin
      watched_names[10 + k] = $sformatf("mc%0d_wr_valid", k);
      watched_names[10 + SLICES + k] = $sformatf("mc%0d_rd_valid", k);
      for (int i = 0; i < SLICE_SIGNALS; i++) begin
        watched_names[TOP_SIGNALS + SLICE_SIGNALS * k + i] = $sformatf("u_slice%0d.%s", k, slice_names[i]);
      end
    end
  end

  // Scan shifter
  logic             scan_start = 1'b0;
  logic             scan_done;
  int               scan_failures;
  logic [CHAINS-1:0] chains_in;

  assign scan_in = chains_in[TOP_CHAINS-1:0];
  assign scan_slice_in = chains_in[CHAINS-1:TOP_CHAINS];

  ntw_scan_shifter #(
    .CHAINS(CHAINS)
  ) u_shifter (
    .clk     (clk_core),
    .start   (scan_start),
    .scan_in (chains_in),
    .scan_out({scan_slice_out, scan_out}),
    .done    (scan_done),
    .failures(scan_failures)
  );

  // Inputs at rest
  // Payload is left unknown while its valid is low, unless +known_payload asks for
  // zeros. Readys stay low, so that an output valid that leaves reset unknown stays
  // unknown instead of being cleared by a handshake.
  task automatic rest_inputs();
    logic payload;
    payload = $test$plusargs("known_payload") ? 1'b0 : 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ing_valid = 1'b0;
    ing_addr = {40{payload}};
    ing_tag = {16{payload}};
    ing_data = {512{payload}};
    cpl_ready = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_awaddr = {12{payload}};
    ctl_wvalid = 1'b0;
    ctl_wdata = {32{payload}};
    ctl_wstrb = {4{payload}};
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_araddr = {12{payload}};
    ctl_rready = 1'b0;
    pt_in_data = {560{payload}};
    drd_valid = 1'b0;
    drd_addr = {40{payload}};
    drd_id = {8{payload}};
    inv_ready = 1'b0;
    inv_ack = 1'b0;
    mc_wr_ready = '0;
    mc_rd_ready = '0;
    mc_rdc_valid = '0;
    for (int k = 0; k < SLICES; k++) begin
      mc_rdc_id[k] = {7{payload}};
      mc_rdc_data[k] = {288{payload}};
    end
  endtask

  // Reset sequence
  // Core reset for 16 core cycles, control reset 16 core cycles (eight control
  // cycles) beyond it, since the control clock stops during a core reset, and
  // sensor reset for six sensor cycles. Returns the core cycle of the last release.
  task automatic reset_all(output int released);
    int core_released;
    int sensor_released;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_sens_n = 1'b0;
    fork
      begin
        repeat (16) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (16) @(negedge clk_core);
        rst_ctrl_n = 1'b1;
        core_released = cycle;
      end
      begin
        repeat (6) @(posedge clk_sens);
        @(negedge clk_sens);
        rst_sens_n = 1'b1;
        sensor_released = cycle;
      end
    join
    released = core_released > sensor_released ? core_released : sensor_released;
  endtask

  // Known controls after reset
  int last_unknown [WATCHED];

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      last_unknown[i] = -1;
    end
    forever begin
      @(negedge clk_core);
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          last_unknown[i] = cycle;
        end
      end
    end
  end

  task automatic run_reset();
    int released;
    int idle_cycles;
    int unknown_cycles [WATCHED];
    int failing;
    idle_cycles = 400;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int i = 0; i < WATCHED; i++) begin
      unknown_cycles[i] = 0;
    end
    rest_inputs();
    reset_all(released);
    repeat (idle_cycles) begin
      @(negedge clk_core);
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          unknown_cycles[i]++;
        end
      end
    end
    failing = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_cycles[i] > 0) begin
        failing++;
      end
      $display("XPROP signal %s unknown %0d known_from %0d value %b", watched_names[i], unknown_cycles[i],
               last_unknown[i] + 1, watched[i]);
    end
    $display("XPROP window from cycle %0d for %0d cycles", released, idle_cycles);
    if (failing > 0) begin
      $display("XPROP result FAIL: %0d of %0d control signals unknown after reset", failing, WATCHED);
    end else begin
      $display("XPROP result PASS: %0d control signals known for %0d cycles after reset", WATCHED, idle_cycles);
    end
  endtask

  // Pass-through latency of every bit
  task automatic run_passthrough();
    int released;
    logic [559:0] sent [WORDS + MAX_LATENCY];
    logic [559:0] mismatch [MAX_LATENCY + 1];
    logic [559:0] unknown;
    int at_latency [MAX_LATENCY + 2];
    int bus_latency;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rest_inputs();
    reset_all(released);
    for (int d = 0; d <= MAX_LATENCY; d++) begin
      mismatch[d] = '0;
    end
    unknown = '0;

    // A word driven before edge m + 1 shows at the sample after edge m + d.
    for (int m = 0; m < WORDS + MAX_LATENCY; m++) begin
      @(negedge clk_core);
      if (m >= MAX_LATENCY) begin
        for (int b = 0; b < 560; b++) begin
          if ($isunknown(pt_out_data[b])) begin
            unknown[b] = 1'b1;
          end
        end
        for (int d = 1; d <= MAX_LATENCY; d++) begin
          mismatch[d] |= pt_out_data ^ sent[m - d];
        end
      end
      for (int word = 0; word < 560 / 16; word++) begin
        sent[m][16 * word +: 16] = 16'($urandom);
      end
      pt_in_data = sent[m];
    end

    // Each bit should match exactly one latency.
    for (int d = 0; d <= MAX_LATENCY + 1; d++) begin
      at_latency[d] = 0;
    end
    for (int b = 0; b < 560; b++) begin
      int found;
      int match_count;
      match_count = 0;
      found = 0;
      for (int d = 1; d <= MAX_LATENCY; d++) begin
        if (mismatch[d][b] === 1'b0 && unknown[b] === 1'b0) begin
          match_count++;
          found = d;
        end
      end
      if (match_count != 1) begin
        found = match_count == 0 ? 0 : MAX_LATENCY + 1;
      end
      at_latency[found]++;
      if (found != PASS_LATENCY && at_latency[found] <= 4) begin
        $display("PASSTHROUGH bit %0d latency %0d", b, found);
      end
    end
    bus_latency = -1;
    for (int d = 1; d <= MAX_LATENCY; d++) begin
      $display("PASSTHROUGH latency %0d bits %0d", d, at_latency[d]);
      if (at_latency[d] == 560) begin
        bus_latency = d;
      end
    end
    $display("PASSTHROUGH undetermined bits %0d unknown bits %0d", at_latency[0] + at_latency[MAX_LATENCY + 1],
             $countones(unknown));
    if (bus_latency != PASS_LATENCY) begin
      $display("PASSTHROUGH result FAIL: bus latency %0d cycles, %0d expected", bus_latency, PASS_LATENCY);
    end else begin
      $display("PASSTHROUGH result PASS: bus latency %0d cycles on all 560 bits", bus_latency);
    end
  endtask

  // Scan shift of every chain
  // Shift mode holds test_mode and scan_en high, so the test clock muxes give
  // every domain clk_core. Resets are left released, since they have no effect
  // on a shift.
  task automatic run_scan();
    int cycle_limit;
    cycle_limit = 20000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    rest_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    rst_sens_n = 1'b1;
    scan_start = 1'b1;
    fork
      wait (scan_done);
      repeat (cycle_limit) @(posedge clk_core);
    join_any
    if (!scan_done) begin
      $display("SCAN result FAIL: no result after %0d cycles", cycle_limit);
    end else if (scan_failures > 0) begin
      $display("SCAN result FAIL: %0d of %0d chains", scan_failures, CHAINS);
    end else begin
      $display("SCAN result PASS: %0d chains", CHAINS);
    end
  endtask

  // Clocks
  // The scan clock is 100 MHz, the core clock 1.06 GHz.
  initial begin
    string clock_test;
    clock_test = "reset";
    void'($value$plusargs("test=%s", clock_test));
    half_period = clock_test == "scan" ? 5.0 : 0.4717;
    forever #(half_period) clk_core = ~clk_core;
  end

  always #10.0 clk_sens = ~clk_sens;

  // Test
  initial begin
    test = "reset";
    void'($value$plusargs("test=%s", test));
    case (test)
      "scan":        run_scan();
      "reset":       run_reset();
      "passthrough": run_passthrough();
      default:       $fatal(1, "unknown test %s", test);
    endcase
    $finish;
  end

endmodule
