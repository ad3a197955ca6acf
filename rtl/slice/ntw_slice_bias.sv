// Bias cache and its lookup pipeline
//
// Two ways of 256 entries, one SRAM each, are accessed together once per cycle: a write (clear,
// flip commit, refill install, in that order) or a lookup (ingress write, entry retry, device read,
// in that order). In the cycle after a lookup the raw words are checked, tag-compared and the page
// bit is taken; a write's device-biased hit starts a flip right there, and every other outcome is
// registered and decided one cycle later from the flip and refill state of that cycle. A way whose
// check bits do not match counts as a miss, so no correction sits in these paths.
module ntw_slice_bias #(
  parameter int SLOT_WIDTH = 5,
  localparam int INDEX_WIDTH = (SLOT_WIDTH > 5) ? SLOT_WIDTH : 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Clear of both ways
  input  logic                   clear_start,
  output logic                   clearing,

  // Flip commit write
  input  logic                   commit_write,
  input  logic [7:0]             commit_set,
  input  logic                   commit_way,
  input  logic [51:0]            commit_entry,
  input  logic [6:0]             commit_check,

  // Refill install write
  input  logic                   install_write,
  input  logic [7:0]             install_set,
  input  logic                   install_way,
  input  logic [51:0]            install_entry,
  input  logic [6:0]             install_check,
  output logic                   install_now,

  // Lookup requests
  input  logic                   ingress_request,
  input  logic                   ingress_allocate,
  input  logic [4:0]             ingress_entry,
  input  logic [30:0]            ingress_page,
  output logic                   ingress_grant,
  input  logic                   entry_request,
  input  logic [4:0]             entry_index,
  input  logic [30:0]            entry_page,
  output logic                   entry_grant,
  input  logic                   read_request,
  input  logic [SLOT_WIDTH-1:0]  read_slot,
  input  logic [30:0]            read_page,
  output logic                   read_grant,

  // Flip and refill state
  input  logic                   flip_busy,
  input  logic [30:0]            flip_page,
  input  logic                   flip_done,
  input  logic                   refill_idle,

  // Flip start, in the cycle of the SRAM words
  output logic [30:0]            lookup_page,
  output logic                   flip_start,
  output logic                   hit_way,
  output logic [31:0]            hit_bias,
  output logic                   hit_uncertain,

  // Lookup outcome, one cycle later
  output logic                   result_valid,
  output logic                   result_read,
  output logic [INDEX_WIDTH-1:0] result_index,
  output logic [25:0]            result_block,
  output logic                   outcome_host,
  output logic                   outcome_device,
  output logic                   outcome_uncertain,
  output logic                   outcome_held,
  output logic                   outcome_wait_flip,
  output logic                   outcome_wait_refill,
  output logic                   refill_start,
  output logic                   victim_way,

  // Check-bit events of the ways
  output logic [1:0]             corrected_events,
  output logic [1:0]             uncorrectable_events
);

  logic [7:0]             clear_set;
  logic                   write_cycle;
  logic                   lookup;
  logic [7:0]             address;
  logic [63:0]            write_word;
  logic [1:0]             way_enable;
  logic [1:0]             way_write;
  logic [63:0]            way_word [2];
  logic                   round_robin;

  logic                   lookup_valid;
  logic                   lookup_read;
  logic [INDEX_WIDTH-1:0] lookup_index;

  logic [1:0]             single_error;
  logic [1:0]             double_error;
  logic [1:0]             clean;
  logic [1:0]             hit;
  logic [31:0]            way_bias [2];
  logic [1:0]             way_uncertain;
  logic [1:0]             page_bias;
  logic [1:0]             invalid;
  logic                   any_hit;
  logic                   device;
  logic                   preferred_way;

  logic [30:0]            result_page;
  logic                   result_device;
  logic                   result_uncertain;
  logic                   result_hit;
  logic                   install_before;
  logic                   flip_done_before;
  logic                   install_recent;
  logic                   flip_done_recent;
  logic                   page_under_flip;
  logic                   block_under_flip;
  logic                   refill_allowed;

  // Clear sequencer, started by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clearing <= clear_set != 8'hFF;
      clear_set <= clear_set + 8'd1;
    end
  end

  // Port arbitration. An install also waits for a write's lookup result, because that result may
  // start a flip on the way being replaced in this same cycle.
  assign install_now = install_write && !clearing && !commit_write && !(lookup_valid && !lookup_read);
  assign write_cycle = clearing || commit_write || install_write;
  assign ingress_grant = !write_cycle && ingress_request;
  assign entry_grant = !write_cycle && !ingress_request && entry_request;
  assign read_grant = !write_cycle && !ingress_request && !entry_request && read_request;
  assign lookup = ingress_grant || entry_grant || read_grant;

  always_comb begin
    if (clearing) begin
      address = clear_set;
    end else if (commit_write) begin
      address = commit_set;
    end else if (install_write) begin
      address = install_set;
    end else if (ingress_request) begin
      address = ingress_page[12:5];
    end else if (entry_request) begin
      address = entry_page[12:5];
    end else begin
      address = read_page[12:5];
    end
  end

  // Entry with its check bits, and all zero for a clear, which is a valid codeword
  always_comb begin
    if (clearing) begin
      write_word = 64'd0;
    end else if (commit_write) begin
      write_word = {5'd0, commit_check, commit_entry};
    end else begin
      write_word = {5'd0, install_check, install_entry};
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_write[w] = clearing
                       || (commit_write && commit_way == w[0])
                       || (install_now && install_way == w[0]);
    assign way_enable[w] = way_write[w] || lookup;

    ntw_sram_bias u_sram (
      .clk         (clk),
      .enable      (way_enable[w]),
      .write_enable(way_write[w]),
      .address     (address),
      .write_data  (write_word),
      .read_data   (way_word[w])
    );
  end

  // Lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= (ingress_grant && ingress_allocate) || entry_grant || read_grant;
    end
  end

  always_ff @(posedge clk) begin
    lookup_read <= !ingress_request && !entry_request;
    if (ingress_request) begin
      lookup_index <= INDEX_WIDTH'(ingress_entry);
      lookup_page <= ingress_page;
    end else if (entry_request) begin
      lookup_index <= INDEX_WIDTH'(entry_index);
      lookup_page <= entry_page;
    end else begin
      lookup_index <= INDEX_WIDTH'(read_slot);
      lookup_page <= read_page;
    end
  end

  // Way check, tag compare and page bit
  for (genvar w = 0; w < 2; w++) begin : g_check
    logic [51:0] unused_corrected;

    ntw_secded_dec #(
      .DATA_WIDTH (52),
      .CHECK_WIDTH(7)
    ) u_check (
      .data        (way_word[w][51:0]),
      .check       (way_word[w][58:52]),
      .corrected   (unused_corrected),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );

    assign clean[w] = !single_error[w] && !double_error[w];
    assign hit[w] = clean[w] && way_word[w][0] && way_word[w][18:1] == lookup_page[30:13];
    assign way_bias[w] = way_word[w][50:19];
    assign way_uncertain[w] = way_word[w][51];
    assign page_bias[w] = way_bias[w][lookup_page[4:0]];
    assign invalid[w] = clean[w] && !way_word[w][0];
  end

  assign any_hit = |hit;
  assign device = (hit[0] && page_bias[0]) || (hit[1] && page_bias[1]);
  assign hit_way = hit[1];
  assign hit_bias = hit[1] ? way_bias[1] : way_bias[0];
  assign hit_uncertain = hit[1] ? way_uncertain[1] : way_uncertain[0];
  assign flip_start = lookup_valid && !lookup_read && device && !flip_busy;

  // Refill victim before the flip check: a way with bad check bits, then an invalid way, then
  // round robin. The install itself keeps off the way of an active flip.
  always_comb begin
    if (!clean[0]) begin
      preferred_way = 1'b0;
    end else if (!clean[1]) begin
      preferred_way = 1'b1;
    end else if (invalid[0]) begin
      preferred_way = 1'b0;
    end else if (invalid[1]) begin
      preferred_way = 1'b1;
    end else begin
      preferred_way = round_robin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 1'b0;
    end else if (install_now) begin
      round_robin <= !round_robin;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      install_before <= 1'b0;
      flip_done_before <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      install_before <= install_now;
      flip_done_before <= flip_done;
    end
  end

  always_ff @(posedge clk) begin
    result_read <= lookup_read;
    result_index <= lookup_index;
    result_page <= lookup_page;
    result_hit <= any_hit;
    result_device <= device;
    result_uncertain <= hit_uncertain;
    victim_way <= preferred_way;
  end

  // The SRAM words were read two cycles ago, so an install or the end of a flip in either of the
  // last two cycles may have made a miss or a wait stale. The requester then retries, which is the
  // outcome with no bit set.
  assign result_block = result_page[30:5];
  assign install_recent = install_now || install_before;
  assign flip_done_recent = flip_done || flip_done_before;
  assign page_under_flip = flip_busy && result_page == flip_page;
  assign block_under_flip = flip_busy && result_page[30:5] == flip_page[30:5];
  assign refill_allowed = refill_idle && !block_under_flip && !install_recent;

  // Outcome for the requester
  always_comb begin
    outcome_host = 1'b0;
    outcome_device = 1'b0;
    outcome_uncertain = 1'b0;
    outcome_held = 1'b0;
    outcome_wait_flip = 1'b0;
    outcome_wait_refill = 1'b0;
    refill_start = 1'b0;
    if (result_read && page_under_flip) begin
      outcome_held = !flip_done;
      outcome_host = flip_done;
    end else if (result_hit && !result_device) begin
      outcome_host = 1'b1;
    end else if (result_device && result_read) begin
      // An uncertain block may mark host pages device-biased, so its reads go out uncached
      outcome_device = 1'b1;
      outcome_uncertain = result_uncertain;
    end else if (result_device) begin
      outcome_wait_flip = flip_busy && !flip_done;
    end else if (refill_allowed) begin
      refill_start = result_valid;
      outcome_wait_refill = 1'b1;
    end else if (block_under_flip) begin
      outcome_wait_flip = !flip_done_recent;
    end else begin
      outcome_wait_refill = !install_recent;
    end
  end

  // Check-bit events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
    end else begin
      corrected_events <= {2{lookup_valid}} & single_error;
      uncorrectable_events <= {2{lookup_valid}} & double_error;
    end
  end

  // At most one way holds a block
  duplicate_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lookup_valid |-> !(hit[0] && hit[1]));

endmodule
