// Read tracker
//
// Each device read takes a free slot on arrival and is looked up in the bias cache before it is
// issued, with its slot number as the read id. In the cycle a flip starts, every slot on the flip
// page that is not issued (or being issued in that cycle) is marked, and so is a read arriving in
// that cycle; the marked slots are held from the next cycle and never issued in between. Held reads
// go out uncached once the flip releases them. A slot is freed on the second completion beat.
module ntw_slice_tracker #(
  parameter int DEPTH = 32,
  localparam int SLOT_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Arriving read, slice input register
  input  logic                  arrive_valid,
  input  logic [36:0]           arrive_address,
  input  logic [7:0]            arrive_device,

  // Lookup
  output logic                  lookup_request,
  output logic [SLOT_WIDTH-1:0] lookup_slot,
  output logic [30:0]           lookup_page,
  input  logic                  lookup_grant,
  input  logic                  result_valid,
  input  logic [SLOT_WIDTH-1:0] result_slot,
  input  logic                  outcome_host,
  input  logic                  outcome_device,
  input  logic                  outcome_uncertain,
  input  logic                  outcome_held,
  input  logic                  outcome_wait_flip,
  input  logic                  outcome_wait_refill,
  input  logic                  install_now,

  // Flip
  input  logic                  flip_busy,
  input  logic [30:0]           flip_page,
  input  logic [30:0]           start_page,
  input  logic                  flip_start,
  input  logic                  flip_done,
  output logic                  issued_on_page,

  // Issue
  input  logic                  issue_allowed,
  output logic                  issue,
  output logic [36:0]           issue_address,
  output logic [SLOT_WIDTH-1:0] issue_slot,
  output logic [8:0]            issue_user,

  // Completion
  input  logic                  complete,
  input  logic [6:0]            complete_id,
  output logic                  slot_freed,

  output logic                  busy
);

  localparam logic [2:0] SLOT_LOOKUP = 3'd0;
  localparam logic [2:0] SLOT_INFLIGHT = 3'd1;
  localparam logic [2:0] SLOT_WAIT_REFILL = 3'd2;
  localparam logic [2:0] SLOT_WAIT_FLIP = 3'd3;
  localparam logic [2:0] SLOT_HELD = 3'd4;
  localparam logic [2:0] SLOT_READY = 3'd5;
  localparam logic [2:0] SLOT_ISSUED = 3'd6;

  logic [DEPTH-1:0]      valid;
  logic [2:0]            state [DEPTH];
  logic [2:0]            state_next [DEPTH];
  logic [DEPTH-1:0]      uncached;
  logic [DEPTH-1:0]      uncached_next;
  logic [36:0]           address [DEPTH];
  logic [7:0]            device [DEPTH];

  logic [DEPTH-1:0]      page_match;
  logic [DEPTH-1:0]      on_flip_page;
  logic                  arrive_match;
  logic                  arrive_start_match;
  logic [DEPTH-1:0]      arrive_onehot;
  logic [SLOT_WIDTH-1:0] unused_arrive_slot;
  logic                  arrive_free;
  logic [2:0]            arrive_state;
  logic [2:0]            outcome;

  logic [DEPTH-1:0]      hold;
  logic [DEPTH-1:0]      hold_next;
  logic [DEPTH-1:0]      ready;
  logic [DEPTH-1:0]      issued;
  logic [DEPTH-1:0]      issue_first;
  logic [DEPTH-1:0]      issue_onehot;
  logic [DEPTH-1:0]      issue_candidates;
  logic                  issue_any;

  logic [DEPTH-1:0]      need_lookup;
  logic [DEPTH-1:0]      grant_onehot;
  logic [DEPTH-1:0]      lookup_current;
  logic [DEPTH-1:0]      lookup_pick;
  logic [SLOT_WIDTH-1:0] lookup_pick_slot;
  logic                  lookup_pick_any;
  logic [30:0]           lookup_pick_page;
  logic                  lookup_valid;

  // Slot views
  for (genvar s = 0; s < DEPTH; s++) begin : g_view
    assign page_match[s] = address[s][36:6] == start_page;
    assign ready[s] = valid[s] && state[s] == SLOT_READY;
    assign issued[s] = valid[s] && state[s] == SLOT_ISSUED;
    assign need_lookup[s] = valid[s] && state[s] == SLOT_LOOKUP;
    assign grant_onehot[s] = lookup_grant && lookup_slot == SLOT_WIDTH'(s);
    assign lookup_current[s] = lookup_request && lookup_slot == SLOT_WIDTH'(s);
  end

  assign busy = |valid;

  // Slots are compared with the page of the lookup register, which is the page of a flip that
  // starts. Whether a slot is on the page of the active flip is kept from that compare on.
  assign arrive_match = arrive_address[36:6] == flip_page;
  assign arrive_start_match = arrive_address[36:6] == start_page;

  // Issue, the lowest ready slot. The slot is picked ahead of the permission, which comes late.
  assign issue_candidates = ready & ~hold;

  ntw_slice_pick #(
    .WIDTH(DEPTH)
  ) u_issue_pick (
    .request(issue_candidates),
    .onehot (issue_first),
    .index  (issue_slot),
    .any    (issue_any)
  );

  assign issue = issue_any && issue_allowed;
  assign issue_onehot = issue_first & {DEPTH{issue_allowed}};

  always_comb begin
    issue_address = '0;
    issue_user = '0;
    for (int s = 0; s < DEPTH; s++) begin
      issue_address = issue_address | ({37{issue_first[s]}} & address[s]);
      issue_user = issue_user | ({9{issue_first[s]}} & {uncached[s], device[s]});
    end
  end

  // Reads on the flip page that are out, or go out in this cycle
  assign issued_on_page = flip_busy ? |(on_flip_page & issued) : |(page_match & (issued | issue_onehot));

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (arrive_valid && arrive_onehot[s]) begin
        on_flip_page[s] <= flip_busy ? arrive_match : arrive_start_match;
      end else if (flip_start) begin
        on_flip_page[s] <= page_match[s];
      end
    end
  end

  // Arrival
  ntw_slice_pick #(
    .WIDTH(DEPTH)
  ) u_arrive_pick (
    .request(~valid),
    .onehot (arrive_onehot),
    .index  (unused_arrive_slot),
    .any    (arrive_free)
  );

  always_comb begin
    if (flip_busy && arrive_match) begin
      arrive_state = flip_done ? SLOT_READY : SLOT_HELD;
    end else begin
      arrive_state = SLOT_LOOKUP;
    end
  end

  // Slots to hold for a flip that starts now
  assign hold_next = {DEPTH{flip_start}}
                   & ((page_match & valid & ~issued & ~issue_onehot)
                      | (arrive_onehot & {DEPTH{arrive_valid && arrive_start_match}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  // Lookup candidate for the next cycle, checked again when it is granted. The candidate of this
  // cycle is passed over, granted or not, so that waiting reads take turns.
  ntw_slice_pick #(
    .WIDTH(DEPTH)
  ) u_lookup_pick (
    .request(need_lookup & ~lookup_current),
    .onehot (lookup_pick),
    .index  (lookup_pick_slot),
    .any    (lookup_pick_any)
  );

  always_comb begin
    lookup_pick_page = '0;
    for (int s = 0; s < DEPTH; s++) begin
      lookup_pick_page = lookup_pick_page | ({31{lookup_pick[s]}} & address[s][36:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_pick_any;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= lookup_pick_slot;
    lookup_page <= lookup_pick_page;
  end

  assign lookup_request = lookup_valid && need_lookup[lookup_slot];

  // Slot state
  always_comb begin
    if (outcome_held) begin
      outcome = SLOT_HELD;
    end else if (outcome_host || outcome_device) begin
      outcome = SLOT_READY;
    end else if (outcome_wait_flip) begin
      outcome = SLOT_WAIT_FLIP;
    end else if (outcome_wait_refill) begin
      outcome = SLOT_WAIT_REFILL;
    end else begin
      outcome = SLOT_LOOKUP;
    end
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      state_next[s] = state[s];
      uncached_next[s] = uncached[s];
      case (state[s])
        SLOT_LOOKUP: begin
          if (grant_onehot[s]) begin
            state_next[s] = SLOT_INFLIGHT;
          end
        end
        SLOT_INFLIGHT: begin
          if (result_valid && result_slot == SLOT_WIDTH'(s)) begin
            state_next[s] = outcome;
            uncached_next[s] = outcome_host || outcome_uncertain;
          end
        end
        SLOT_WAIT_REFILL: begin
          if (install_now) begin
            state_next[s] = SLOT_LOOKUP;
          end
        end
        SLOT_WAIT_FLIP: begin
          if (flip_done) begin
            state_next[s] = SLOT_LOOKUP;
          end
        end
        SLOT_HELD: begin
          if (flip_done) begin
            state_next[s] = SLOT_READY;
            uncached_next[s] = 1'b1;
          end
        end
        SLOT_READY: begin
          if (issue_onehot[s]) begin
            state_next[s] = SLOT_ISSUED;
          end
        end
        default: begin
        end
      endcase
      if (arrive_valid && arrive_onehot[s]) begin
        state_next[s] = arrive_state;
        uncached_next[s] = 1'b1;
      end
      if (hold[s]) begin
        state_next[s] = SLOT_HELD;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        state[s] <= SLOT_LOOKUP;
        uncached[s] <= 1'b0;
      end else begin
        state[s] <= state_next[s];
        uncached[s] <= uncached_next[s];
        if (arrive_valid && arrive_onehot[s]) begin
          valid[s] <= 1'b1;
        end else if (complete && complete_id == 7'(s)) begin
          valid[s] <= 1'b0;
        end
      end
    end
  end

  // Slot contents, each behind its own clock gate
  for (genvar s = 0; s < DEPTH; s++) begin : g_contents
    logic        slot_clock;
    logic [36:0] slot_address;
    logic [7:0]  slot_device;

    ntw_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (arrive_valid && arrive_onehot[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_address <= arrive_address;
      slot_device <= arrive_device;
    end

    assign address[s] = slot_address;
    assign device[s] = slot_device;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= complete && complete_id < 7'(DEPTH);
    end
  end

  // Invariants
  flip_page_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    flip_busy |-> !(|(issue_onehot & on_flip_page)));
  arrive_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrive_valid |-> arrive_free);
  complete_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    complete && complete_id < 7'(DEPTH) |-> issued[complete_id[SLOT_WIDTH-1:0]]);

endmodule
