`timescale 1ns/1ps

// Scan shift through the eight chains of one slice
module ntw_slice_scan_tb;

  logic         clk_core = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         done;
  int           failures;
  int           cycle_limit;

  // Scan clock, 100 MHz
  always #5 clk_core = ~clk_core;

  // Shift mode. The functional inputs are held at 0, since a chain must shift
  // whatever the logic around it does.
  ntw_slice u_slice (
    .clk_core             (clk_core),
    .rst_core_n           (1'b1),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .ing_valid            (1'b0),
    .ing_addr             ('0),
    .ing_tag              ('0),
    .ing_data             ('0),
    .ing_credit           (),
    .cpl_valid            (),
    .cpl_tag              (),
    .cpl_credit           (1'b0),
    .drd_valid            (1'b0),
    .drd_addr             ('0),
    .drd_id               ('0),
    .drd_credit           (),
    .inv_valid            (),
    .inv_page             (),
    .inv_credit           (1'b0),
    .inv_done             (1'b0),
    .cfg_apply            (1'b0),
    .cfg_enable           (1'b0),
    .cfg_bias_base        ('0),
    .sts_ready            (),
    .sts_empty            (),
    .sts_writes           (),
    .sts_merges           (),
    .sts_flips            (),
    .sts_ecc_corrected    (),
    .sts_ecc_uncorrectable(),
    .mc_wr_valid          (),
    .mc_wr_ready          (1'b0),
    .mc_wr_addr           (),
    .mc_wr_data           (),
    .mc_wr_mask           (),
    .mc_wr_last           (),
    .mc_rd_valid          (),
    .mc_rd_ready          (1'b0),
    .mc_rd_addr           (),
    .mc_rd_id             (),
    .mc_rd_user           (),
    .mc_rdc_valid         (1'b0),
    .mc_rdc_id            ('0),
    .mc_rdc_data          ('0)
  );

  ntw_scan_shifter #(
    .CHAINS(8)
  ) u_shifter (
    .clk     (clk_core),
    .start   (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done),
    .failures(failures)
  );

  initial begin
    cycle_limit = 20000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    fork
      wait (done);
      repeat (cycle_limit) @(posedge clk_core);
    join_any
    if (!done) begin
      $display("SCAN result FAIL: no result after %0d cycles", cycle_limit);
    end else if (failures > 0) begin
      $display("SCAN result FAIL: %0d of 8 chains", failures);
    end else begin
      $display("SCAN result PASS: 8 chains");
    end
    $finish;
  end

endmodule
