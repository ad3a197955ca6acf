// Merge buffer
//
// Each entry holds a line address, a list of up to TAGS_PER_ENTRY tags and the state of its bias
// lookup, while the line data sits in the line store. A write in the slice input register is compared
// with every waiting entry in one cycle and either merges or takes the free entry picked one cycle
// ahead. The drain takes the oldest drainable entry by an age matrix, picked one cycle ahead, and an
// entry is freed once the completion queue has taken all of its tags.
module ntw_slice_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ingress, slice input register
  input  logic        in_valid,
  input  logic [36:0] in_address,
  input  logic [15:0] in_tag,
  input  logic        in_lookup_grant,
  output logic        merge,
  output logic        allocate,
  output logic [4:0]  free_entry,
  output logic [4:0]  write_entry,

  // Both rows of a write are in
  input  logic        rows_done,
  input  logic [4:0]  rows_done_entry,

  // Lookup retry
  output logic        retry_request,
  output logic [4:0]  retry_entry,
  output logic [30:0] retry_page,
  input  logic        retry_grant,

  // Lookup result
  input  logic        result_valid,
  input  logic [4:0]  result_entry,
  input  logic        outcome_host,
  input  logic        outcome_wait_flip,
  input  logic        outcome_wait_refill,
  input  logic        install_now,

  // Flip
  input  logic [30:0] flip_page,
  input  logic        commit,
  input  logic        flip_done,
  output logic [31:0] page_entries,

  // Drain
  input  logic        drain_take,
  output logic        drain_valid,
  output logic [4:0]  drain_entry,
  output logic [36:0] drain_address,
  input  logic        line_done,
  input  logic [4:0]  line_done_entry,

  // Completion
  output logic [31:0] completing,
  output logic [15:0] completing_tag [32],
  input  logic [31:0] completion_pop,
  output logic        entry_freed,

  output logic        busy
);

  localparam int ENTRIES = ntw_pkg::MERGE_ENTRIES;
  localparam int TAGS = ntw_pkg::TAGS_PER_ENTRY;
  localparam int COUNT_WIDTH = $clog2(TAGS + 1);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WAITING = 2'd1;
  localparam logic [1:0] ENTRY_DRAINING = 2'd2;
  localparam logic [1:0] ENTRY_COMPLETING = 2'd3;

  localparam logic [2:0] BIAS_LOOKUP = 3'd0;
  localparam logic [2:0] BIAS_INFLIGHT = 3'd1;
  localparam logic [2:0] BIAS_WAIT_REFILL = 3'd2;
  localparam logic [2:0] BIAS_WAIT_FLIP = 3'd3;
  localparam logic [2:0] BIAS_OK = 3'd4;

  logic [1:0]             state [ENTRIES];
  logic [2:0]             bias [ENTRIES];
  logic [2:0]             bias_next [ENTRIES];
  logic [2:0]             outcome;
  logic [36:0]            address [ENTRIES];
  logic [15:0]            tags [ENTRIES][TAGS];
  logic [COUNT_WIDTH-1:0] count [ENTRIES];
  logic [4:0]             blocked_by [ENTRIES];
  logic [ENTRIES-1:0]     rows_pending;
  logic [ENTRIES-1:0]     blocked;
  logic [ENTRIES-1:0]     has_successor;

  logic [ENTRIES-1:0]     free;
  logic [ENTRIES-1:0]     waiting;
  logic [ENTRIES-1:0]     draining;
  logic [ENTRIES-1:0]     match;
  logic [ENTRIES-1:0]     full;
  logic [ENTRIES-1:0]     last_tag;
  logic [ENTRIES-1:0]     page_match;
  logic [ENTRIES-1:0]     mergeable;
  logic [ENTRIES-1:0]     predecessor;
  logic [ENTRIES-1:0]     allocate_onehot;
  logic [ENTRIES-1:0]     fill_onehot;
  logic                   merged;
  logic [4:0]             merged_entry;
  logic [ENTRIES-1:0]     merge_onehot;
  logic [4:0]             merge_entry;
  logic [4:0]             predecessor_entry;
  logic [ENTRIES-1:0]     unused_free_onehot;
  logic [4:0]             free_index;
  logic                   free_any;

  logic [ENTRIES-1:0]     drainable;
  logic [ENTRIES-1:0]     older [ENTRIES];
  logic [ENTRIES-1:0]     oldest;
  logic [4:0]             oldest_entry;
  logic [36:0]            oldest_address;
  logic [ENTRIES-1:0]     candidate;
  logic [ENTRIES-1:0]     drain_pick;
  logic                   drain_go;
  logic                   picked;
  logic [4:0]             picked_entry;

  logic [ENTRIES-1:0]     need_lookup;
  logic [ENTRIES-1:0]     retry_onehot;
  logic [ENTRIES-1:0]     retry_current;
  logic [ENTRIES-1:0]     retry_candidates;
  logic [ENTRIES-1:0]     retry_pick;
  logic [4:0]             retry_pick_entry;
  logic                   retry_pick_any;
  logic [30:0]            retry_pick_page;
  logic                   retry_valid;

  // Entry views
  for (genvar i = 0; i < ENTRIES; i++) begin : g_view
    assign free[i] = state[i] == ENTRY_FREE;
    assign waiting[i] = state[i] == ENTRY_WAITING;
    assign draining[i] = state[i] == ENTRY_DRAINING;
    assign completing[i] = state[i] == ENTRY_COMPLETING;
    assign match[i] = waiting[i] && address[i] == in_address;
    assign full[i] = count[i] == COUNT_WIDTH'(TAGS);
    assign last_tag[i] = count[i] == COUNT_WIDTH'(1);
    assign page_match[i] = address[i][36:6] == flip_page;
    assign need_lookup[i] = waiting[i] && bias[i] == BIAS_LOOKUP;
    assign drainable[i] = waiting[i] && bias[i] == BIAS_OK && !rows_pending[i] && !blocked[i];
    assign allocate_onehot[i] = allocate && free_entry == 5'(i);
    assign fill_onehot[i] = in_valid && free_entry == 5'(i);
    assign merge_onehot[i] = in_valid && mergeable[i];
    assign retry_onehot[i] = retry_grant && retry_entry == 5'(i);
    assign retry_current[i] = retry_request && retry_entry == 5'(i);
  end

  assign page_entries = page_match & (waiting | draining);
  assign busy = !(&free);

  // Match. An entry picked by the drain in this cycle takes no merge, and a write that finds its
  // line in a waiting entry without merging drains after that entry.
  assign mergeable = match & ~full & ~drain_pick;
  assign merge = in_valid && |mergeable;
  assign allocate = in_valid && !(|mergeable);
  assign predecessor = match & ~has_successor & ~drain_pick;

  ntw_slice_encode #(
    .WIDTH(ENTRIES)
  ) u_merge_encode (
    .onehot(mergeable),
    .index (merge_entry)
  );

  ntw_slice_encode #(
    .WIDTH(ENTRIES)
  ) u_predecessor_encode (
    .onehot(predecessor),
    .index (predecessor_entry)
  );

  assign write_entry = merge ? merge_entry : free_entry;

  // Free entry for the next write. Writes are at least two cycles apart, so the pick made from
  // the state of the cycle before is still free.
  ntw_slice_pick #(
    .WIDTH(ENTRIES)
  ) u_free_pick (
    .request(free),
    .onehot (unused_free_onehot),
    .index  (free_index),
    .any    (free_any)
  );

  always_ff @(posedge clk) begin
    free_entry <= free_index;
  end

  // Age order: older[i][j] is set when entry j was allocated before entry i
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (allocate_onehot[i]) begin
            first_older <= 1'b0;
          end else if (allocate_onehot[j]) begin
            first_older <= 1'b1;
          end
        end

        assign older[j][i] = first_older;
        assign older[i][j] = !first_older;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest drainable entry, as the drain candidate of the next cycle. A candidate that stops being
  // drainable in the meantime is passed over, and one that an older entry overtakes in the meantime
  // still drains first, which only matters for one line and is covered by the blocked flag.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    assign oldest[i] = drainable[i] && !(|(drainable & older[i]));
  end

  ntw_slice_encode #(
    .WIDTH(ENTRIES)
  ) u_drain_encode (
    .onehot(oldest),
    .index (oldest_entry)
  );

  always_comb begin
    oldest_address = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_address = oldest_address | ({37{oldest[i]}} & address[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry <= oldest_entry;
    drain_address <= oldest_address;
  end

  assign drain_valid = |(candidate & drainable);
  assign drain_pick = candidate & drainable & {ENTRIES{drain_take}};
  assign drain_go = drain_take && drain_valid;

  // The successor of a picked entry is unblocked one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else begin
      picked <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    picked_entry <= drain_entry;
  end

  // Retry candidate for the next cycle, checked again when it is granted. The candidate of this
  // cycle is passed over, granted or not, so that waiting entries take turns.
  assign retry_candidates = need_lookup & ~retry_current;

  ntw_slice_pick #(
    .WIDTH(ENTRIES)
  ) u_retry_pick (
    .request(retry_candidates),
    .onehot (retry_pick),
    .index  (retry_pick_entry),
    .any    (retry_pick_any)
  );

  always_comb begin
    retry_pick_page = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      retry_pick_page = retry_pick_page | ({31{retry_pick[i]}} & address[i][36:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= retry_pick_any;
    end
  end

  always_ff @(posedge clk) begin
    retry_entry <= retry_pick_entry;
    retry_page <= retry_pick_page;
  end

  assign retry_request = retry_valid && need_lookup[retry_entry];

  // Bias state of each entry
  always_comb begin
    if (outcome_host) begin
      outcome = BIAS_OK;
    end else if (outcome_wait_flip) begin
      outcome = BIAS_WAIT_FLIP;
    end else if (outcome_wait_refill) begin
      outcome = BIAS_WAIT_REFILL;
    end else begin
      outcome = BIAS_LOOKUP;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      bias_next[i] = bias[i];
      case (bias[i])
        BIAS_LOOKUP: begin
          if (retry_onehot[i]) begin
            bias_next[i] = BIAS_INFLIGHT;
          end
        end
        BIAS_INFLIGHT: begin
          if (result_valid && result_entry == 5'(i)) begin
            bias_next[i] = outcome;
          end
        end
        BIAS_WAIT_REFILL: begin
          if (install_now) begin
            bias_next[i] = BIAS_LOOKUP;
          end
        end
        BIAS_WAIT_FLIP: begin
          if (flip_done) begin
            bias_next[i] = BIAS_LOOKUP;
          end
        end
        default: begin
        end
      endcase
      if (allocate_onehot[i]) begin
        bias_next[i] = in_lookup_grant ? BIAS_INFLIGHT : BIAS_LOOKUP;
      end
      // A result read before the commit write is stale, so the commit wins
      if (commit && page_match[i] && waiting[i]) begin
        bias_next[i] = BIAS_OK;
      end
    end
  end

  // Entry control
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        state[i] <= ENTRY_FREE;
        bias[i] <= BIAS_LOOKUP;
        count[i] <= COUNT_WIDTH'(1);
        rows_pending[i] <= 1'b0;
        blocked[i] <= 1'b0;
        has_successor[i] <= 1'b0;
      end else begin
        bias[i] <= bias_next[i];

        if (allocate_onehot[i]) begin
          state[i] <= ENTRY_WAITING;
        end else if (drain_pick[i]) begin
          state[i] <= ENTRY_DRAINING;
        end else if (line_done && line_done_entry == 5'(i)) begin
          state[i] <= ENTRY_COMPLETING;
        end else if (completion_pop[i] && last_tag[i]) begin
          state[i] <= ENTRY_FREE;
        end

        // A free entry holds a count of one, so that an allocation, which
        // depends on the match of every entry, does not reach this register.
        // A merge counts a cycle late, with its tag, which the two-cycle write
        // spacing allows.
        if (free[i]) begin
          count[i] <= COUNT_WIDTH'(1);
        end else if (merged && merged_entry == 5'(i)) begin
          count[i] <= count[i] + 1'b1;
        end else if (completion_pop[i]) begin
          count[i] <= count[i] - 1'b1;
        end

        if (allocate_onehot[i] || merge_onehot[i]) begin
          rows_pending[i] <= 1'b1;
        end else if (rows_done && rows_done_entry == 5'(i)) begin
          rows_pending[i] <= 1'b0;
        end

        if (allocate_onehot[i]) begin
          blocked[i] <= |predecessor;
        end else if (picked && blocked_by[i] == picked_entry) begin
          blocked[i] <= 1'b0;
        end

        if (allocate_onehot[i]) begin
          has_successor[i] <= 1'b0;
        end else if (allocate && predecessor[i]) begin
          has_successor[i] <= 1'b1;
        end
      end
    end
  end

  // Entry contents, each bank behind its own clock gate. The free entry takes every write's
  // address and first tag whether the write merges or not, which keeps the match off the gate
  // enables. A merged tag is written one cycle later, while the input register still holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged <= 1'b0;
    end else begin
      merged <= merge;
    end
  end

  always_ff @(posedge clk) begin
    merged_entry <= merge_entry;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_contents
    logic        entry_clock;
    logic [36:0] entry_address;
    logic [4:0]  entry_blocked_by;

    ntw_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fill_onehot[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_address <= in_address;
      entry_blocked_by <= predecessor_entry;
    end

    assign address[i] = entry_address;
    assign blocked_by[i] = entry_blocked_by;

    for (genvar k = 0; k < TAGS; k++) begin : g_tag
      logic        tag_write;
      logic        tag_clock;
      logic [15:0] tag;

      if (k == 0) begin : g_first
        assign tag_write = fill_onehot[i];
      end else begin : g_later
        assign tag_write = merged && merged_entry == 5'(i) && count[i] == COUNT_WIDTH'(k);
      end

      ntw_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (tag_write),
        .test_enable(scan_en),
        .gated_clk  (tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        tag <= in_tag;
      end

      assign tags[i][k] = tag;
    end
  end

  // Completion
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      completing_tag[i] = tags[i][0];
      for (int k = 1; k < TAGS; k++) begin
        if (count[i] == COUNT_WIDTH'(k + 1)) begin
          completing_tag[i] = tags[i][k];
        end
      end
    end
  end

  // A freed entry returns its credit a cycle late, to keep the completion pick off the counter's
  // adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_freed <= 1'b0;
    end else begin
      entry_freed <= |(completion_pop & last_tag);
    end
  end

  // Invariants
  allocate_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    allocate |-> free_any && free[free_entry]);
  merge_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(mergeable));
  spacing_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |=> !in_valid);

endmodule
