// Flip unit: moves one page at a time from device to host bias
//
// A flip starts on a write's device-biased hit, waits until no issued read to the page remains and
// sends the invalidate. On inv_done it commits: the cache entry is rewritten with the page bit
// cleared, every entry on the page becomes bias ok and the table word write is queued in the drain.
// The page stays under flip, with its reads held, until the table word and every line that was on
// the page at the commit have been accepted by the memory controller.
module ntw_slice_flip (
  input  logic        clk,
  input  logic        rst_n,

  // Start, from the lookup result
  input  logic        start,
  input  logic [30:0] start_page,
  input  logic        start_way,
  input  logic [31:0] start_bias,
  input  logic        start_uncertain,

  input  logic        issued_on_page,
  input  logic        inv_credit,
  input  logic        inv_done,
  input  logic [36:0] base,

  // Merge buffer lines on the page
  input  logic [31:0] page_entries,
  input  logic        line_done,
  input  logic [4:0]  line_done_entry,

  // Table word write
  output logic        table_pending,
  output logic [36:0] table_address,
  output logic [2:0]  table_word_index,
  output logic [32:0] table_word,
  input  logic        table_done,

  // State for the lookup pipeline, tracker and merge buffer
  output logic        busy,
  output logic [30:0] page,
  output logic        way,
  output logic        commit,
  output logic [51:0] commit_entry,
  output logic [6:0]  commit_check,
  output logic        done,

  // Invalidate port register
  output logic        inv_valid,
  output logic [30:0] inv_page
);

  localparam logic [2:0] FLIP_IDLE = 3'd0;
  localparam logic [2:0] FLIP_WAIT_READS = 3'd1;
  localparam logic [2:0] FLIP_WAIT_DONE = 3'd2;
  localparam logic [2:0] FLIP_COMMIT = 3'd3;
  localparam logic [2:0] FLIP_RELEASE = 3'd4;

  localparam int CREDIT_WIDTH = $clog2(ntw_pkg::INV_QUEUE_DEPTH + 1);

  logic [2:0]              state;
  logic [31:0]             bias;
  logic                    uncertain;
  logic [6:0]              entry_check;
  logic [31:0]             host_bias;
  logic [31:0]             waiting_lines;
  logic [31:0]             line_done_onehot;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    send;

  assign busy = state != FLIP_IDLE;
  assign commit = state == FLIP_COMMIT;
  assign done = state == FLIP_RELEASE && !table_pending && waiting_lines == '0;

  // The invalidate goes out in the start cycle when no read to the page is out
  assign send = ((state == FLIP_IDLE && start) || state == FLIP_WAIT_READS)
             && !issued_on_page
             && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLIP_IDLE;
    end else begin
      case (state)
        FLIP_IDLE: begin
          if (start) begin
            state <= send ? FLIP_WAIT_DONE : FLIP_WAIT_READS;
          end
        end
        FLIP_WAIT_READS: begin
          if (send) begin
            state <= FLIP_WAIT_DONE;
          end
        end
        FLIP_WAIT_DONE: begin
          if (inv_done) begin
            state <= FLIP_COMMIT;
          end
        end
        FLIP_COMMIT: begin
          state <= FLIP_RELEASE;
        end
        default: begin
          if (done) begin
            state <= FLIP_IDLE;
          end
        end
      endcase
    end
  end

  // Page and cache entry of the flip, loaded while idle. The uncertain bit is kept in the entry and
  // in the table word.
  assign host_bias = bias & ~(32'd1 << page[4:0]);
  assign commit_entry = {uncertain, host_bias, page[30:13], 1'b1};

  // Check bits of the entry, registered so that no encoder sits on the SRAM inputs. The entry is
  // steady from the cycle after the start until the commit.
  ntw_secded_enc #(
    .DATA_WIDTH (52),
    .CHECK_WIDTH(7)
  ) u_entry_check (
    .data (commit_entry),
    .check(entry_check)
  );

  always_ff @(posedge clk) begin
    if (busy) begin
      commit_check <= entry_check;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FLIP_IDLE) begin
      page <= start_page;
      way <= start_way;
      bias <= start_bias;
      uncertain <= start_uncertain;
    end else if (commit) begin
      bias <= host_bias;
    end
  end

  // Table word write, the word of the block in its table line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (commit) begin
      table_pending <= 1'b1;
    end else if (table_done) begin
      table_pending <= 1'b0;
    end
  end

  // The page and base are steady while the flip is busy, and the sum is ready three cycles after
  // the start, ahead of the earliest commit.
  ntw_slice_table_line u_table_line (
    .clk       (clk),
    .base      (base),
    .block_line(page[30:8]),
    .line      (table_address)
  );

  assign table_word_index = page[7:5];
  assign table_word = {uncertain, bias};

  // Lines of the page that drain before the held reads go out
  always_comb begin
    line_done_onehot = '0;
    line_done_onehot[line_done_entry] = line_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_lines <= '0;
    end else if (commit) begin
      waiting_lines <= page_entries & ~line_done_onehot;
    end else begin
      waiting_lines <= waiting_lines & ~line_done_onehot;
    end
  end

  // Invalidate port register and its credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      credits <= CREDIT_WIDTH'(ntw_pkg::INV_QUEUE_DEPTH);
    end else begin
      inv_valid <= send;
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(inv_credit);
    end
  end

  always_ff @(posedge clk) begin
    inv_page <= state == FLIP_IDLE ? start_page : page;
  end

  // Invariants
  done_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    inv_done |-> state == FLIP_WAIT_DONE);
  table_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit |-> !table_pending);
  commit_check_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit |-> commit_check == entry_check);
  table_line_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit |-> $past(busy) && $past(busy, 2));

endmodule
