// Write-buffer slice of the non-temporal write path
//
// A write in the slice input register is matched against the merge buffer and looked up in the bias
// cache in the same cycle, and its line goes into the line store over the next two cycles. A line
// drains to the memory controller once its page is known host-biased; a device-biased page is first
// moved to host bias by the flip unit, which invalidates the device cache. Device reads are tracked,
// looked up, and held while their page is under flip. Every port is registered on the slice side.
module ntw_slice #(
  parameter int TRACKER_DEPTH = ntw_pkg::TRACKER_DEPTH
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Ingress
  input  logic         ing_valid,
  input  logic [36:0]  ing_addr,
  input  logic [15:0]  ing_tag,
  input  logic [511:0] ing_data,
  output logic         ing_credit,

  // Completions
  output logic         cpl_valid,
  output logic [15:0]  cpl_tag,
  input  logic         cpl_credit,

  // Device reads
  input  logic         drd_valid,
  input  logic [36:0]  drd_addr,
  input  logic [7:0]   drd_id,
  output logic         drd_credit,

  // Invalidates
  output logic         inv_valid,
  output logic [30:0]  inv_page,
  input  logic         inv_credit,
  input  logic         inv_done,

  // Configuration
  input  logic         cfg_apply,
  input  logic         cfg_enable,
  input  logic [36:0]  cfg_bias_base,

  // Status
  output logic         sts_ready,
  output logic         sts_empty,
  output logic [15:0]  sts_writes,
  output logic [15:0]  sts_merges,
  output logic [15:0]  sts_flips,
  output logic [7:0]   sts_ecc_corrected,
  output logic [7:0]   sts_ecc_uncorrectable,

  // Memory controller
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [36:0]  mc_wr_addr,
  output logic [287:0] mc_wr_data,
  output logic [3:0]   mc_wr_mask,
  output logic         mc_wr_last,
  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  output logic [36:0]  mc_rd_addr,
  output logic [6:0]   mc_rd_id,
  output logic [8:0]   mc_rd_user,
  input  logic         mc_rdc_valid,
  input  logic [6:0]   mc_rdc_id,
  input  logic [287:0] mc_rdc_data
);

  localparam int SLOT_WIDTH = $clog2(TRACKER_DEPTH);
  localparam int INDEX_WIDTH = (SLOT_WIDTH > 5) ? SLOT_WIDTH : 5;
  localparam int ENTRIES = ntw_pkg::MERGE_ENTRIES;
  localparam int READ_CREDIT_WIDTH = $clog2(TRACKER_DEPTH + 1);
  localparam int READ_QUEUE_WIDTH = 7 + 9 + 37;

  logic                         rst_n;

  // Port registers
  logic                         in_valid;
  logic [36:0]                  in_address;
  logic [15:0]                  in_tag;
  logic [511:0]                 in_data;
  logic                         in_data_clock;
  logic                         read_valid;
  logic [36:0]                  read_address;
  logic [7:0]                   read_device;
  logic                         completion_valid;
  logic [6:0]                   completion_id;
  logic [287:0]                 completion_data;
  logic                         completion_clock;
  logic                         completion_beat;
  logic                         apply;
  logic                         apply_enable;
  logic [36:0]                  apply_base;
  logic                         cpl_credit_in;
  logic                         inv_credit_in;
  logic                         inv_done_in;

  // Configuration copies
  logic                         enable;
  logic [36:0]                  base;
  logic                         clear_start;
  logic                         clearing;
  logic                         credits_open;

  // Merge buffer
  logic                         merge;
  logic                         allocate;
  logic [4:0]                   free_entry;
  logic [4:0]                   write_entry;
  logic                         rows_done;
  logic [4:0]                   rows_done_entry;
  logic                         retry_request;
  logic [4:0]                   retry_entry;
  logic [30:0]                  retry_page;
  logic                         retry_grant;
  logic [ENTRIES-1:0]           page_entries;
  logic                         drain_take;
  logic                         drain_valid;
  logic [4:0]                   drain_entry;
  logic [36:0]                  drain_address;
  logic [ENTRIES-1:0]           completing;
  logic [15:0]                  completing_tag [ENTRIES];
  logic [ENTRIES-1:0]           completion_pop;
  logic                         entry_freed;
  logic                         merge_busy;

  // Bias lookup
  logic                         ingress_grant;
  logic                         install_now;
  logic                         lookup_request;
  logic [SLOT_WIDTH-1:0]        lookup_slot;
  logic [30:0]                  lookup_page;
  logic                         lookup_grant;
  logic                         result_valid;
  logic                         result_read;
  logic [INDEX_WIDTH-1:0]       result_index;
  logic [25:0]                  result_block;
  logic [30:0]                  start_page;
  logic                         outcome_host;
  logic                         outcome_device;
  logic                         outcome_uncertain;
  logic                         outcome_held;
  logic                         outcome_wait_flip;
  logic                         outcome_wait_refill;
  logic                         flip_start;
  logic                         hit_way;
  logic [31:0]                  hit_bias;
  logic                         hit_uncertain;
  logic                         refill_start;
  logic                         victim_way;
  logic [1:0]                   lookup_corrected;
  logic [1:0]                   lookup_uncorrectable;

  // Flip
  logic                         flip_busy;
  logic [30:0]                  flip_page;
  logic                         flip_way;
  logic                         commit;
  logic [51:0]                  commit_entry;
  logic [6:0]                   commit_check;
  logic                         flip_done;
  logic                         issued_on_page;
  logic                         table_pending;
  logic [36:0]                  table_address;
  logic [2:0]                   table_word_index;
  logic [32:0]                  table_word;
  logic                         table_done;

  // Refill
  logic                         refill_idle;
  logic                         refill_request;
  logic [36:0]                  refill_address;
  logic                         refill_push;
  logic                         install_write;
  logic [7:0]                   install_set;
  logic                         install_way;
  logic [51:0]                  install_entry;
  logic [6:0]                   install_check;
  logic                         refill_corrected;
  logic                         refill_uncorrectable;

  // Tracker and read port
  logic                         issue_allowed;
  logic                         issue;
  logic [36:0]                  issue_address;
  logic [SLOT_WIDTH-1:0]        issue_slot;
  logic [8:0]                   issue_user;
  logic                         slot_freed;
  logic                         tracker_busy;
  logic                         read_room;
  logic [READ_QUEUE_WIDTH-1:0]  read_push_data;
  logic [READ_QUEUE_WIDTH-1:0]  read_out_data;
  logic [1:0]                   read_occupancy;
  logic                         unused_read_taken;

  // Drain and line store
  logic                         read_enable;
  logic [5:0]                   read_row;
  logic [255:0]                 read_data;
  logic                         line_done;
  logic [4:0]                   line_done_entry;
  logic                         drain_busy;
  logic                         line_store_busy;

  // Credits
  logic [5:0]                   ingress_credits;
  logic                         merge_returned;
  logic [1:0]                   corrected_step;
  logic [1:0]                   uncorrectable_step;
  logic [READ_CREDIT_WIDTH-1:0] read_credits;
  logic                         ingress_credit_send;
  logic                         read_credit_send;

  logic                         unused_test;

  // Reset
  ntw_reset_sync u_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_test = ^{scan_in, test_mode};

  // Input port registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      read_valid <= 1'b0;
      completion_valid <= 1'b0;
      apply <= 1'b0;
      cpl_credit_in <= 1'b0;
      inv_credit_in <= 1'b0;
      inv_done_in <= 1'b0;
    end else begin
      in_valid <= ing_valid;
      read_valid <= drd_valid;
      completion_valid <= mc_rdc_valid;
      apply <= cfg_apply;
      cpl_credit_in <= cpl_credit;
      inv_credit_in <= inv_credit;
      inv_done_in <= inv_done;
    end
  end

  always_ff @(posedge clk_core) begin
    in_address <= ing_addr;
    read_address <= drd_addr;
    read_device <= drd_id;
    completion_id <= mc_rdc_id;
    apply_enable <= cfg_enable;
    apply_base <= cfg_bias_base;
  end

  // The line and tag are held through the cycle after the match, for the first row write and a
  // merged tag
  ntw_clock_gate u_in_data_gate (
    .clk        (clk_core),
    .enable     (ing_valid),
    .test_enable(scan_en),
    .gated_clk  (in_data_clock)
  );

  always_ff @(posedge in_data_clock) begin
    in_tag <= ing_tag;
    in_data <= ing_data;
  end

  ntw_clock_gate u_completion_gate (
    .clk        (clk_core),
    .enable     (mc_rdc_valid),
    .test_enable(scan_en),
    .gated_clk  (completion_clock)
  );

  always_ff @(posedge completion_clock) begin
    completion_data <= mc_rdc_data;
  end

  // Beat of a read completion, two per read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      completion_beat <= 1'b0;
    end else if (completion_valid) begin
      completion_beat <= !completion_beat;
    end
  end

  // Configuration copies
  assign clear_start = apply && apply_enable && !enable && sts_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enable <= 1'b0;
      base <= '0;
      credits_open <= 1'b0;
    end else begin
      if (apply && !apply_enable) begin
        enable <= 1'b0;
      end else if (clear_start) begin
        enable <= 1'b1;
        base <= apply_base;
      end
      credits_open <= credits_open || !clearing;
    end
  end

  // Merge buffer
  ntw_slice_merge u_merge (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_address         (in_address),
    .in_tag             (in_tag),
    .in_lookup_grant    (ingress_grant),
    .merge              (merge),
    .allocate           (allocate),
    .free_entry         (free_entry),
    .write_entry        (write_entry),
    .rows_done          (rows_done),
    .rows_done_entry    (rows_done_entry),
    .retry_request      (retry_request),
    .retry_entry        (retry_entry),
    .retry_page         (retry_page),
    .retry_grant        (retry_grant),
    .result_valid       (result_valid && !result_read),
    .result_entry       (result_index[4:0]),
    .outcome_host       (outcome_host),
    .outcome_wait_flip  (outcome_wait_flip),
    .outcome_wait_refill(outcome_wait_refill),
    .install_now        (install_now),
    .flip_page          (flip_page),
    .commit             (commit),
    .flip_done          (flip_done),
    .page_entries       (page_entries),
    .drain_take         (drain_take),
    .drain_valid        (drain_valid),
    .drain_entry        (drain_entry),
    .drain_address      (drain_address),
    .line_done          (line_done),
    .line_done_entry    (line_done_entry),
    .completing         (completing),
    .completing_tag     (completing_tag),
    .completion_pop     (completion_pop),
    .entry_freed        (entry_freed),
    .busy               (merge_busy)
  );

  // Line store
  ntw_slice_line_store u_line_store (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_start    (in_valid),
    .write_entry    (write_entry),
    .write_line     (in_data),
    .rows_done      (rows_done),
    .rows_done_entry(rows_done_entry),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_data),
    .busy           (line_store_busy)
  );

  // Bias cache and lookup pipeline
  ntw_slice_bias #(
    .SLOT_WIDTH(SLOT_WIDTH)
  ) u_bias (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .clear_start         (clear_start),
    .clearing            (clearing),
    .commit_write        (commit),
    .commit_set          (flip_page[12:5]),
    .commit_way          (flip_way),
    .commit_entry        (commit_entry),
    .commit_check        (commit_check),
    .install_write       (install_write),
    .install_set         (install_set),
    .install_way         (install_way),
    .install_entry       (install_entry),
    .install_check       (install_check),
    .install_now         (install_now),
    .ingress_request     (in_valid),
    .ingress_allocate    (allocate),
    .ingress_entry       (free_entry),
    .ingress_page        (in_address[36:6]),
    .ingress_grant       (ingress_grant),
    .entry_request       (retry_request),
    .entry_index         (retry_entry),
    .entry_page          (retry_page),
    .entry_grant         (retry_grant),
    .read_request        (lookup_request),
    .read_slot           (lookup_slot),
    .read_page           (lookup_page),
    .read_grant          (lookup_grant),
    .flip_busy           (flip_busy),
    .flip_page           (flip_page),
    .flip_done           (flip_done),
    .refill_idle         (refill_idle),
    .lookup_page         (start_page),
    .flip_start          (flip_start),
    .hit_way             (hit_way),
    .hit_bias            (hit_bias),
    .hit_uncertain       (hit_uncertain),
    .result_valid        (result_valid),
    .result_read         (result_read),
    .result_index        (result_index),
    .result_block        (result_block),
    .outcome_host        (outcome_host),
    .outcome_device      (outcome_device),
    .outcome_uncertain   (outcome_uncertain),
    .outcome_held        (outcome_held),
    .outcome_wait_flip   (outcome_wait_flip),
    .outcome_wait_refill (outcome_wait_refill),
    .refill_start        (refill_start),
    .victim_way          (victim_way),
    .corrected_events    (lookup_corrected),
    .uncorrectable_events(lookup_uncorrectable)
  );

  // Flip unit
  ntw_slice_flip u_flip (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .start           (flip_start),
    .start_page      (start_page),
    .start_way       (hit_way),
    .start_bias      (hit_bias),
    .start_uncertain (hit_uncertain),
    .issued_on_page  (issued_on_page),
    .inv_credit      (inv_credit_in),
    .inv_done        (inv_done_in),
    .base            (base),
    .page_entries    (page_entries),
    .line_done       (line_done),
    .line_done_entry (line_done_entry),
    .table_pending   (table_pending),
    .table_address   (table_address),
    .table_word_index(table_word_index),
    .table_word      (table_word),
    .table_done      (table_done),
    .busy            (flip_busy),
    .page            (flip_page),
    .way             (flip_way),
    .commit          (commit),
    .commit_entry    (commit_entry),
    .commit_check    (commit_check),
    .done            (flip_done),
    .inv_valid       (inv_valid),
    .inv_page        (inv_page)
  );

  // Refill
  ntw_slice_refill u_refill (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .start              (refill_start),
    .start_block        (result_block),
    .start_way          (victim_way),
    .base               (base),
    .idle               (refill_idle),
    .request            (refill_request),
    .request_address    (refill_address),
    .request_taken      (refill_push),
    .beat_valid         (completion_valid && completion_id == ntw_pkg::REFILL_ID),
    .beat_index         (completion_beat),
    .beat_data          (completion_data),
    .flip_busy          (flip_busy),
    .flip_set           (flip_page[12:5]),
    .flip_way           (flip_way),
    .install_write      (install_write),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_entry      (install_entry),
    .install_check      (install_check),
    .install_now        (install_now),
    .corrected_event    (refill_corrected),
    .uncorrectable_event(refill_uncorrectable)
  );

  // Read tracker
  ntw_slice_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .arrive_valid       (read_valid),
    .arrive_address     (read_address),
    .arrive_device      (read_device),
    .lookup_request     (lookup_request),
    .lookup_slot        (lookup_slot),
    .lookup_page        (lookup_page),
    .lookup_grant       (lookup_grant),
    .result_valid       (result_valid && result_read),
    .result_slot        (result_index[SLOT_WIDTH-1:0]),
    .outcome_host       (outcome_host),
    .outcome_device     (outcome_device),
    .outcome_uncertain  (outcome_uncertain),
    .outcome_held       (outcome_held),
    .outcome_wait_flip  (outcome_wait_flip),
    .outcome_wait_refill(outcome_wait_refill),
    .install_now        (install_now),
    .flip_busy          (flip_busy),
    .flip_page          (flip_page),
    .start_page         (start_page),
    .flip_start         (flip_start),
    .flip_done          (flip_done),
    .issued_on_page     (issued_on_page),
    .issue_allowed      (issue_allowed),
    .issue              (issue),
    .issue_address      (issue_address),
    .issue_slot         (issue_slot),
    .issue_user         (issue_user),
    .complete           (completion_valid && completion_beat && completion_id != ntw_pkg::REFILL_ID),
    .complete_id        (completion_id),
    .slot_freed         (slot_freed),
    .busy               (tracker_busy)
  );

  // Read port: refills go ahead of device reads
  assign read_room = read_occupancy < 2'd2;
  assign refill_push = refill_request && read_room;
  assign issue_allowed = read_room && !refill_request;
  assign read_push_data = refill_request
                        ? {ntw_pkg::REFILL_ID, 9'h100, refill_address}
                        : {7'(issue_slot), issue_user, issue_address};

  ntw_slice_out_queue #(
    .WIDTH        (READ_QUEUE_WIDTH),
    .DEPTH        (1),
    .CONTROL_WIDTH(16)
  ) u_read_queue (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (refill_push || issue),
    .push_data(read_push_data),
    .occupancy(read_occupancy),
    .out_valid(mc_rd_valid),
    .out_data (read_out_data),
    .out_ready(mc_rd_ready),
    .out_taken(unused_read_taken)
  );

  assign {mc_rd_id, mc_rd_user, mc_rd_addr} = read_out_data;

  // Drain
  ntw_slice_drain u_drain (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .take            (drain_take),
    .select_valid    (drain_valid),
    .select_entry    (drain_entry),
    .select_address  (drain_address),
    .table_pending   (table_pending),
    .table_address   (table_address),
    .table_word_index(table_word_index),
    .table_word      (table_word),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (read_data),
    .mc_wr_valid     (mc_wr_valid),
    .mc_wr_ready     (mc_wr_ready),
    .mc_wr_addr      (mc_wr_addr),
    .mc_wr_data      (mc_wr_data),
    .mc_wr_mask      (mc_wr_mask),
    .mc_wr_last      (mc_wr_last),
    .line_done       (line_done),
    .line_done_entry (line_done_entry),
    .table_done      (table_done),
    .busy            (drain_busy)
  );

  // Completion queue
  ntw_slice_completion #(
    .ENTRIES(ENTRIES)
  ) u_completion (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .completing    (completing),
    .completing_tag(completing_tag),
    .credit        (cpl_credit_in),
    .pop           (completion_pop),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag)
  );

  // Credit return, one pulse per cycle, after the clear that follows reset.
  // A merge returns its credit a cycle late, to keep the 32-entry match off
  // the counter's adder.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merge_returned <= 1'b0;
    end else begin
      merge_returned <= merge;
    end
  end

  assign ingress_credit_send = credits_open && ingress_credits != '0;
  assign read_credit_send = credits_open && read_credits != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ingress_credits <= 6'(ENTRIES);
      read_credits <= READ_CREDIT_WIDTH'(TRACKER_DEPTH);
      ing_credit <= 1'b0;
      drd_credit <= 1'b0;
    end else begin
      ingress_credits <= ingress_credits + 6'(merge_returned) + 6'(entry_freed) - 6'(ingress_credit_send);
      read_credits <= read_credits + READ_CREDIT_WIDTH'(slot_freed) - READ_CREDIT_WIDTH'(read_credit_send);
      ing_credit <= ingress_credit_send;
      drd_credit <= read_credit_send;
    end
  end

  // Status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_empty <= 1'b0;
      sts_writes <= '0;
      sts_merges <= '0;
      sts_flips <= '0;
      sts_ecc_corrected <= '0;
      sts_ecc_uncorrectable <= '0;
      corrected_step <= '0;
      uncorrectable_step <= '0;
    end else begin
      sts_ready <= enable && !clearing;
      sts_empty <= !(in_valid || read_valid || merge_busy || line_store_busy || tracker_busy
                     || !refill_idle || flip_busy || drain_busy);
      sts_writes <= sts_writes + 16'(in_valid);
      sts_merges <= sts_merges + 16'(merge_returned);
      sts_flips <= sts_flips + 16'(commit);
      corrected_step <= 2'(lookup_corrected[0]) + 2'(lookup_corrected[1]) + 2'(refill_corrected);
      uncorrectable_step <= 2'(lookup_uncorrectable[0]) + 2'(lookup_uncorrectable[1])
                              + 2'(refill_uncorrectable);
      sts_ecc_corrected <= sts_ecc_corrected + 8'(corrected_step);
      sts_ecc_uncorrectable <= sts_ecc_uncorrectable + 8'(uncorrectable_step);
    end
  end

endmodule
