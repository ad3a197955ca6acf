`timescale 1ns/1ps

// Self-checking testbench of one write-buffer slice, driven as the top drives it
module ntw_slice_tb;

  localparam int TRACKER_DEPTH = ntw_pkg::TRACKER_DEPTH;
  localparam int ENTRIES = ntw_pkg::MERGE_ENTRIES;
  localparam int CPL_CREDITS = ntw_pkg::CPL_QUEUE_DEPTH;
  localparam int INV_CREDITS = ntw_pkg::INV_QUEUE_DEPTH;
  localparam logic [6:0] REFILL_ID = ntw_pkg::REFILL_ID;
  localparam logic [8:0] REFILL_USER = 9'h100;
  localparam int CLEAR_CYCLES = 256;

  // Clearing both bias ways takes 256 cycles, and we allow this many more for
  // the registers around it.
  localparam int CLEAR_SLACK = 16;

  // A disable drops sts_ready at once, which we take as within two cycles of
  // the apply cycle (the enable copy, then the status register).
  localparam int DISABLE_CYCLES = 2;

  // Uncontended hit to invalidate, counted at the slice ports. The top adds two
  // registers before ing_valid and two after inv_valid, and the whole path from
  // the ingress handshake to the east pin is held to 10 cycles.
  localparam int HIT_INVALIDATE_LIMIT = 6;

  localparam logic [36:0] BASE_A = 37'h10_0000_0000;
  localparam logic [36:0] BASE_B = 37'h12_3456_7000;
  localparam logic [36:0] BASE_C = 37'h1F_FFFF_FFFE;

  // Clock and run options
  real period_ns;
  string test_name;
  int unsigned seed;
  longint cycle_limit;
  bit verbose;
  logic clk_core = 1'b0;

  initial begin
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Slice ports
  logic         rst_core_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         ing_valid;
  logic [36:0]  ing_addr;
  logic [15:0]  ing_tag;
  logic [511:0] ing_data;
  logic         ing_credit;
  logic         cpl_valid;
  logic [15:0]  cpl_tag;
  logic         cpl_credit;
  logic         drd_valid;
  logic [36:0]  drd_addr;
  logic [7:0]   drd_id;
  logic         drd_credit;
  logic         inv_valid;
  logic [30:0]  inv_page;
  logic         inv_credit;
  logic         inv_done;
  logic         cfg_apply;
  logic         cfg_enable;
  logic [36:0]  cfg_bias_base;
  logic         sts_ready;
  logic         sts_empty;
  logic [15:0]  sts_writes;
  logic [15:0]  sts_merges;
  logic [15:0]  sts_flips;
  logic [7:0]   sts_ecc_corrected;
  logic [7:0]   sts_ecc_uncorrectable;
  logic         mc_wr_valid;
  logic         mc_wr_ready;
  logic [36:0]  mc_wr_addr;
  logic [287:0] mc_wr_data;
  logic [3:0]   mc_wr_mask;
  logic         mc_wr_last;
  logic         mc_rd_valid;
  logic         mc_rd_ready;
  logic [36:0]  mc_rd_addr;
  logic [6:0]   mc_rd_id;
  logic [8:0]   mc_rd_user;
  logic         mc_rdc_valid;
  logic [6:0]   mc_rdc_id;
  logic [287:0] mc_rdc_data;

  ntw_slice dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .ing_valid            (ing_valid),
    .ing_addr             (ing_addr),
    .ing_tag              (ing_tag),
    .ing_data             (ing_data),
    .ing_credit           (ing_credit),
    .cpl_valid            (cpl_valid),
    .cpl_tag              (cpl_tag),
    .cpl_credit           (cpl_credit),
    .drd_valid            (drd_valid),
    .drd_addr             (drd_addr),
    .drd_id               (drd_id),
    .drd_credit           (drd_credit),
    .inv_valid            (inv_valid),
    .inv_page             (inv_page),
    .inv_credit           (inv_credit),
    .inv_done             (inv_done),
    .cfg_apply            (cfg_apply),
    .cfg_enable           (cfg_enable),
    .cfg_bias_base        (cfg_bias_base),
    .sts_ready            (sts_ready),
    .sts_empty            (sts_empty),
    .sts_writes           (sts_writes),
    .sts_merges           (sts_merges),
    .sts_flips            (sts_flips),
    .sts_ecc_corrected    (sts_ecc_corrected),
    .sts_ecc_uncorrectable(sts_ecc_uncorrectable),
    .mc_wr_valid          (mc_wr_valid),
    .mc_wr_ready          (mc_wr_ready),
    .mc_wr_addr           (mc_wr_addr),
    .mc_wr_data           (mc_wr_data),
    .mc_wr_mask           (mc_wr_mask),
    .mc_wr_last           (mc_wr_last),
    .mc_rd_valid          (mc_rd_valid),
    .mc_rd_ready          (mc_rd_ready),
    .mc_rd_addr           (mc_rd_addr),
    .mc_rd_id             (mc_rd_id),
    .mc_rd_user           (mc_rd_user),
    .mc_rdc_valid         (mc_rdc_valid),
    .mc_rdc_id            (mc_rdc_id),
    .mc_rdc_data          (mc_rdc_data)
  );

  // Failure
  longint cycle = 0;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("cycle %0d, test %s: %s", cycle, test_name, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Random numbers
  // Our own xorshift, independent of the simulator's generator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = random_next();
    return value;
  endfunction

  // SEC-DED(72,64)
  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int position = 1;
    for (int index = 0; index < 64; index++) begin
      while ((position & (position - 1)) == 0)
        position++;
      positions[index] = 7'(position);
      position++;
    end
    return positions;
  endfunction

  function automatic logic [6:0][63:0] check_masks();
    logic [63:0][6:0] positions = data_positions();
    logic [6:0][63:0] masks = '0;
    for (int index = 0; index < 64; index++)
      for (int bit_index = 0; bit_index < 7; bit_index++)
        masks[bit_index][index] = positions[index][bit_index];
    return masks;
  endfunction

  localparam logic [63:0][6:0] DATA_POSITIONS = data_positions();
  localparam logic [6:0][63:0] CHECK_MASKS = check_masks();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [6:0] check;
    for (int bit_index = 0; bit_index < 7; bit_index++)
      check[bit_index] = ^(data & CHECK_MASKS[bit_index]);
    return {^data ^ ^check, check};
  endfunction

  function automatic int secded_data_bit(int position);
    for (int index = 0; index < 64; index++)
      if (int'(DATA_POSITIONS[index]) == position)
        return index;
    return -1;
  endfunction

  // Outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(logic [71:0] word, output logic [63:0] data);
    logic [7:0] check;
    logic [6:0] syndrome;
    int index;
    data = word[63:0];
    check = secded_check(word[63:0]);
    syndrome = check[6:0] ^ word[70:64];
    if (^word == 1'b0)
      return (syndrome == '0) ? 0 : 2;
    index = secded_data_bit(int'(syndrome));
    if (index >= 0)
      data[index] = ~data[index];
    return 1;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  // Address fields of a channel line
  function automatic logic [30:0] page_of(logic [36:0] line);
    return line[36:6];
  endfunction

  function automatic logic [25:0] block_of_page(logic [30:0] page);
    return page[30:5];
  endfunction

  function automatic logic [36:0] make_line(logic [25:0] block, int page_bit, int line_index);
    return {block, 5'(page_bit), 6'(line_index)};
  endfunction

  function automatic logic [30:0] make_page(logic [25:0] block, int page_bit);
    return {block, 5'(page_bit)};
  endfunction

  // Device memory with its check bytes, one entry per 64-bit word
  logic [71:0] memory [logic [39:0]];
  logic [36:0] base_current = '0;

  function automatic logic [71:0] memory_word(logic [36:0] line, int word);
    logic [39:0] key = {line, 3'(word)};
    if (memory.exists(key))
      return memory[key];
    return '0;
  endfunction

  function automatic logic [36:0] table_line(logic [36:0] base, logic [25:0] block);
    return base + 37'(block >> 3);
  endfunction

  function automatic void set_table_word(logic [36:0] base, logic [25:0] block, logic [31:0] bias,
                                         bit uncertain = 1'b0);
    memory[{table_line(base, block), block[2:0]}] = encode_word({31'h0, uncertain, bias});
  endfunction

  function automatic void corrupt_table_word(logic [36:0] base, logic [25:0] block, logic [71:0] flips);
    logic [39:0] key = {table_line(base, block), block[2:0]};
    memory[key] = memory_word(key[39:3], int'(key[2:0])) ^ flips;
  endfunction

  // Bench records
  typedef struct {
    logic [36:0]  addr;
    logic [15:0]  tag;
    logic [511:0] data;
    longint       sent;
    bit           covered;
    longint       covered_at;
  } write_t;

  typedef struct {
    logic [36:0] addr;
    logic [7:0]  device_id;
    longint      sent;
    bit          issued;
    longint      issued_at;
    bit          uncached;
    int          slot;
    bit          done;
    longint      done_at;
    bit          must_uncached;
  } read_t;

  typedef struct {
    logic [30:0] page;
    longint      at;
    logic [31:0] bias;
    bit          uncertain;
    int          lines_first;
    int          lines_count;
  } commit_t;

  typedef struct {
    logic [6:0]   id;
    logic [36:0]  addr;
    logic [575:0] data;
    longint       ready_at;
    int           read_index;
  } mc_read_t;

  typedef struct {
    logic [36:0] addr;
    longint      due;
    bit          strict;
    bit          force_send;
    bit          must_uncached;
  } item_t;

  write_t writes[$];
  int open_writes[$];
  read_t reads[$];
  int open_reads[$];
  commit_t commits[$];
  int commit_lines[$];
  int pending_tables[$];
  bit commit_live = 1'b0;
  mc_read_t mc_reads[$];
  item_t write_script[$];
  logic [15:0] tag_script[$];
  item_t read_script[$];
  int last_write_of_line [logic [36:0]];

  // Knobs set by the tests
  int write_ready_percent = 100;
  int read_ready_percent = 100;
  bit write_hold = 1'b0;
  int line_beats_allowed = -1;
  bit read_hold = 1'b0;
  int read_latency_min = 4;
  int read_latency_max = 12;
  bit hold_device_completions = 1'b0;
  int cpl_delay_min = 1;
  int cpl_delay_max = 4;
  int inv_credit_delay_min = 1;
  int inv_credit_delay_max = 3;
  int inv_done_delay_min = 2;
  int inv_done_delay_max = 8;
  bit inv_done_hold = 1'b0;
  bit traffic_on = 1'b0;
  int write_percent = 0;
  int read_percent = 0;
  logic [25:0] pool_blocks[$];
  int pool_pages_per_block = 4;
  int pool_lines_per_page = 4;

  // Slice state as the bench expects it
  typedef enum int {SLICE_DISABLED, SLICE_CLEARING, SLICE_ENABLED} slice_state_t;
  slice_state_t slice_state = SLICE_DISABLED;
  longint state_since = 0;
  longint ready_first_cycle = -1;
  bit in_reset = 1'b0;
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  longint release_cycle = -1000;
  int ing_credits = 0;
  int drd_credits = 0;
  longint cpl_returns[$];
  longint inv_credit_due = -1;
  longint inv_done_due = -1;
  bit inv_open = 1'b0;
  logic [30:0] inv_open_page;
  longint inv_open_at;
  int inv_queue = 0;
  bit slot_busy [TRACKER_DEPTH];
  bit refill_busy = 1'b0;
  longint refill_accepted_at;
  bit ready_seen = 1'b0;
  bit wrote_last_cycle = 1'b0;
  logic [7:0] next_device_id = '0;
  bit apply_pending = 1'b0;
  bit apply_enable;
  logic [36:0] apply_base;
  longint apply_cycle = -1000;
  bit apply_expect_load;

  // Completion engine of the memory controller model
  bit rdc_second = 1'b0;
  mc_read_t rdc_current;

  // Write channel beat tracking
  bit wr_first_taken = 1'b0;
  logic [36:0] wr_first_addr;
  logic [287:0] wr_first_data;
  logic [3:0] wr_first_mask;

  // Previous cycle, for the hold rule
  logic previous_wr_valid = 1'b0;
  logic previous_wr_ready = 1'b0;
  logic [36:0] previous_wr_addr;
  logic [287:0] previous_wr_data;
  logic [3:0] previous_wr_mask;
  logic previous_wr_last;
  logic previous_rd_valid = 1'b0;
  logic previous_rd_ready = 1'b0;
  logic [36:0] previous_rd_addr;
  logic [6:0] previous_rd_id;
  logic [8:0] previous_rd_user;
  logic [15:0] previous_writes_count = '0;
  logic [15:0] previous_merges_count = '0;
  logic [15:0] previous_flips_count = '0;

  // Totals since the last core reset
  int writes_sent = 0;
  int writes_lower = 0;
  longint writes_pending_count[$];
  int reads_sent = 0;
  int line_writes = 0;
  int table_writes = 0;
  int flips_committed = 0;
  int refills = 0;
  int completions = 0;
  int ecc_corrected_expected = 0;
  int ecc_uncorrectable_expected = 0;
  bit ecc_exact = 1'b1;

  string settle_label;
  bit settle_pending = 1'b0;

  // Figures of the directed tests
  logic [36:0] watched_line = '1;
  longint watched_offer = -1;
  longint hit_write_sent = -1;
  longint hit_invalidate_cycles = -1;
  longint refill_done_at = -1;
  longint invalidate_at = -1;

  // Bias the slice must see, from the table in memory and the committed flips
  // whose table write is still on its way.
  function automatic logic [31:0] stored_bias(logic [36:0] base, logic [25:0] block);
    logic [63:0] data;
    int outcome;
    outcome = secded_decode(memory_word(table_line(base, block), int'(block[2:0])), data);
    if (outcome == 2)
      return '1;
    return data[31:0];
  endfunction

  // A block is uncertain when its word is uncorrectable or has bit 32 set. A
  // flip's table write keeps bit 32, so the word in memory tells it at any time.
  function automatic bit block_uncertain(logic [25:0] block);
    logic [63:0] data;
    int outcome;
    outcome = secded_decode(memory_word(table_line(base_current, block), int'(block[2:0])), data);
    return outcome == 2 || data[32];
  endfunction

  function automatic logic [31:0] block_bias(logic [25:0] block);
    logic [31:0] bias = stored_bias(base_current, block);
    foreach (pending_tables[k])
      if (block_of_page(commits[pending_tables[k]].page) == block)
        bias[commits[pending_tables[k]].page[4:0]] = 1'b0;
    return bias;
  endfunction

  function automatic bit page_device(logic [30:0] page);
    logic [31:0] bias = block_bias(block_of_page(page));
    return bias[page[4:0]];
  endfunction

  // Running flips as far as the ports show them: from the invalidate until the
  // table write, and for the flip unit also until the page's lines at the commit
  function automatic bit flip_holds_block(logic [25:0] block);
    if (inv_open && block_of_page(inv_open_page) == block)
      return 1'b1;
    foreach (pending_tables[k])
      if (block_of_page(commits[pending_tables[k]].page) == block)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit flip_lines_open();
    if (!commit_live)
      return 1'b0;
    for (int k = 0; k < commits[$].lines_count; k++)
      if (!writes[commit_lines[commits[$].lines_first + k]].covered)
        return 1'b1;
    return 1'b0;
  endfunction

  // Open work
  function automatic bit uncovered_write_on_page(logic [30:0] page);
    foreach (open_writes[k])
      if (!writes[open_writes[k]].covered && page_of(writes[open_writes[k]].addr) == page)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int outstanding();
    int count = open_writes.size() + open_reads.size() + pending_tables.size() + mc_reads.size();
    count += write_script.size() + read_script.size() + cpl_returns.size();
    if (inv_open || refill_busy || rdc_second || wr_first_taken || inv_queue != 0)
      count++;
    return count;
  endfunction

  // Candidate blocks of a refill of one table line
  function automatic void refill_candidates(logic [36:0] line, output int count, output int pending_count,
                                            output int outcome_mask, input logic [575:0] content,
                                            input bit use_content);
    logic [25:0] blocks[$];
    logic [25:0] block;
    logic [63:0] data;
    bit known;
    count = 0;
    pending_count = 0;
    outcome_mask = 0;
    foreach (open_writes[k])
      if (!writes[open_writes[k]].covered)
        blocks.push_back(block_of_page(page_of(writes[open_writes[k]].addr)));
    foreach (open_reads[k])
      if (!reads[open_reads[k]].issued)
        blocks.push_back(block_of_page(page_of(reads[open_reads[k]].addr)));
    for (int k = 0; k < blocks.size(); k++) begin
      block = blocks[k];
      if (table_line(base_current, block) != line)
        continue;
      known = 1'b0;
      for (int j = 0; j < k; j++)
        if (blocks[j] == block)
          known = 1'b1;
      if (known)
        continue;
      count++;
      if (flip_holds_block(block))
        pending_count++;
      if (use_content)
        outcome_mask |= 1 << secded_decode(content[72*block[2:0] +: 72], data);
    end
  endfunction

  // Reset of the bench's view
  function automatic void forget_all();
    open_writes.delete();
    open_reads.delete();
    pending_tables.delete();
    commit_live = 1'b0;
    mc_reads.delete();
    write_script.delete();
    tag_script.delete();
    read_script.delete();
    cpl_returns.delete();
    last_write_of_line.delete();
    for (int slot = 0; slot < TRACKER_DEPTH; slot++)
      slot_busy[slot] = 1'b0;
    inv_open = 1'b0;
    inv_queue = 0;
    inv_credit_due = -1;
    inv_done_due = -1;
    refill_busy = 1'b0;
    rdc_second = 1'b0;
    wr_first_taken = 1'b0;
    ing_credits = 0;
    drd_credits = 0;
    ready_seen = 1'b0;
    wrote_last_cycle = 1'b0;
    slice_state = SLICE_DISABLED;
    state_since = cycle;
    base_current = '0;
    apply_pending = 1'b0;
    previous_wr_valid = 1'b0;
    previous_rd_valid = 1'b0;
    previous_writes_count = '0;
    previous_merges_count = '0;
    previous_flips_count = '0;
    writes_sent = 0;
    writes_lower = 0;
    writes_pending_count.delete();
    reads_sent = 0;
    line_writes = 0;
    table_writes = 0;
    flips_committed = 0;
    refills = 0;
    completions = 0;
    ecc_corrected_expected = 0;
    ecc_uncorrectable_expected = 0;
    ecc_exact = 1'b1;
  endfunction

  function automatic void drive_idle();
    ing_valid = 1'b0;
    ing_addr = '0;
    ing_tag = '0;
    ing_data = '0;
    cpl_credit = 1'b0;
    drd_valid = 1'b0;
    drd_addr = '0;
    drd_id = '0;
    inv_credit = 1'b0;
    inv_done = 1'b0;
    cfg_apply = 1'b0;
    cfg_enable = 1'b0;
    cfg_bias_base = '0;
    mc_wr_ready = 1'b0;
    mc_rd_ready = 1'b0;
    mc_rdc_valid = 1'b0;
    mc_rdc_id = '0;
    mc_rdc_data = '0;
  endfunction

  // Outputs during a core reset
  function automatic void check_reset_outputs();
    if (ing_credit !== 1'b0 || drd_credit !== 1'b0)
      fail("a credit was returned during core reset");
    if (cpl_valid !== 1'b0 || inv_valid !== 1'b0 || mc_wr_valid !== 1'b0 || mc_rd_valid !== 1'b0)
      fail("a valid output was high during core reset");
    if (sts_ready !== 1'b0)
      fail("sts_ready was high during core reset");
    if (reset_cycles >= 4 && {sts_writes, sts_merges, sts_flips, sts_ecc_corrected, sts_ecc_uncorrectable} !== '0)
      fail("a status counter was not cleared by core reset");
  endfunction

  function automatic void check_known();
    if ($isunknown({ing_credit, drd_credit, cpl_valid, inv_valid, mc_wr_valid, mc_rd_valid, sts_ready, sts_empty}))
      fail("a valid, credit or status bit is unknown");
    if ($isunknown({sts_writes, sts_merges, sts_flips, sts_ecc_corrected, sts_ecc_uncorrectable}))
      fail("a status counter is unknown");
    if (cpl_valid && $isunknown(cpl_tag))
      fail("cpl_tag is unknown while cpl_valid is high");
    if (inv_valid && $isunknown(inv_page))
      fail("inv_page is unknown while inv_valid is high");
    if (mc_wr_valid && $isunknown({mc_wr_addr, mc_wr_mask, mc_wr_last}))
      fail("a write request field is unknown while mc_wr_valid is high");
    if (mc_rd_valid && $isunknown({mc_rd_addr, mc_rd_id, mc_rd_user}))
      fail("a read request field is unknown while mc_rd_valid is high");
    for (int word = 0; word < 4; word++)
      if (mc_wr_valid && mc_wr_mask[word] && $isunknown(mc_wr_data[72*word +: 72]))
        fail($sformatf("word %0d of a write beat is unknown under its mask bit", word));
  endfunction

  // Inputs of this cycle
  function automatic void drive_memory_controller();
    int pick;
    int candidates[$];
    mc_wr_ready = !write_hold && chance(write_ready_percent);
    if (line_beats_allowed == 0 && mc_wr_valid && (wr_first_taken ? wr_first_mask == 4'hF : mc_wr_mask == 4'hF))
      mc_wr_ready = 1'b0;
    mc_rd_ready = !read_hold && chance(read_ready_percent);
    mc_rdc_valid = 1'b0;
    mc_rdc_id = '0;
    mc_rdc_data = random_line()[287:0];
    if (rdc_second) begin
      mc_rdc_valid = 1'b1;
      mc_rdc_id = rdc_current.id;
      mc_rdc_data = rdc_current.data[575:288];
      return;
    end
    foreach (mc_reads[k])
      if (mc_reads[k].ready_at <= cycle && !(hold_device_completions && mc_reads[k].read_index >= 0))
        candidates.push_back(k);
    if (candidates.size() == 0)
      return;
    pick = candidates[random_below(candidates.size())];
    rdc_current = mc_reads[pick];
    mc_reads.delete(pick);
    mc_rdc_valid = 1'b1;
    mc_rdc_id = rdc_current.id;
    mc_rdc_data = rdc_current.data[287:0];
  endfunction

  function automatic void drive_credits();
    cpl_credit = 1'b0;
    if (cpl_returns.size() != 0 && cpl_returns[0] <= cycle) begin
      cpl_credit = 1'b1;
      void'(cpl_returns.pop_front());
    end
    inv_credit = 1'b0;
    if (inv_credit_due >= 0 && inv_credit_due <= cycle) begin
      inv_credit = 1'b1;
      inv_credit_due = -1;
      inv_queue--;
    end
    inv_done = 1'b0;
    if (inv_open && inv_credit_due < 0 && inv_done_due >= 0 && inv_done_due <= cycle && !inv_done_hold) begin
      inv_done = 1'b1;
      inv_done_due = -1;
    end
  endfunction

  // One draw a statement, because simulators order the arguments of a call differently
  function automatic logic [36:0] random_pool_line();
    logic [25:0] block = pool_blocks[random_below(pool_blocks.size())];
    int page_bit = random_below(pool_pages_per_block);
    int line_index = random_below(pool_lines_per_page);
    return make_line(block, page_bit, line_index);
  endfunction

  // Tags are drawn at random so that every tag bit is seen both ways
  function automatic logic [15:0] free_tag();
    logic [15:0] tag;
    bit used;
    do begin
      tag = random_next()[15:0];
      used = 1'b0;
      foreach (open_writes[k])
        if (writes[open_writes[k]].tag == tag)
          used = 1'b1;
    end while (used);
    return tag;
  endfunction

  function automatic logic [7:0] free_device_id();
    bit used;
    for (int attempt = 0; attempt < 256; attempt++) begin
      used = 1'b0;
      foreach (open_reads[k])
        if (reads[open_reads[k]].device_id == next_device_id)
          used = 1'b1;
      if (!used)
        return next_device_id;
      next_device_id++;
    end
    return next_device_id;
  endfunction

  function automatic void drive_requests();
    item_t item;
    bit send_write = 1'b0;
    bit send_read = 1'b0;
    bit must_uncached = 1'b0;
    logic [36:0] write_addr;
    logic [36:0] read_addr;
    bit ready_ok;

    ing_valid = 1'b0;
    drd_valid = 1'b0;

    // Writes
    if (write_script.size() != 0 && write_script[0].due <= cycle) begin
      item = write_script[0];
      ready_ok = ready_seen || item.force_send;
      if (!wrote_last_cycle && ing_credits > 0 && ready_ok) begin
        send_write = 1'b1;
        write_addr = item.addr;
        void'(write_script.pop_front());
      end else if (item.strict) begin
        fail("bench: a scripted write could not be sent in its cycle");
      end
    end else if (traffic_on && write_script.size() == 0 && !wrote_last_cycle && ing_credits > 0
                 && ready_seen && chance(write_percent)) begin
      send_write = 1'b1;
      write_addr = random_pool_line();
    end
    if (send_write) begin
      write_t record;
      record.addr = write_addr;
      record.tag = (tag_script.size() != 0) ? tag_script.pop_front() : free_tag();
      record.data = random_line();
      record.sent = cycle;
      record.covered = 1'b0;
      record.covered_at = 0;
      ing_valid = 1'b1;
      ing_addr = record.addr;
      ing_tag = record.tag;
      ing_data = record.data;
      writes.push_back(record);
      open_writes.push_back(writes.size() - 1);
      last_write_of_line[record.addr] = writes.size() - 1;
      ing_credits--;
      writes_sent++;
      writes_pending_count.push_back(cycle);
      if (verbose)
        $display("%0d: ingress %h tag %h", cycle, record.addr, record.tag);
    end else begin
      ing_addr = random_next()[36:0];
      ing_tag = random_next()[15:0];
      ing_data = '0;
    end
    wrote_last_cycle = send_write;

    // Device reads
    if (read_script.size() != 0 && read_script[0].due <= cycle) begin
      item = read_script[0];
      ready_ok = ready_seen || item.force_send;
      if (drd_credits > 0 && ready_ok) begin
        send_read = 1'b1;
        read_addr = item.addr;
        must_uncached = item.must_uncached;
        void'(read_script.pop_front());
      end else if (item.strict) begin
        fail("bench: a scripted read could not be sent in its cycle");
      end
    end else if (traffic_on && read_script.size() == 0 && drd_credits > 0 && ready_seen
                 && chance(read_percent)) begin
      send_read = 1'b1;
      read_addr = random_pool_line();
    end
    if (send_read) begin
      read_t record;
      record.addr = read_addr;
      record.device_id = free_device_id();
      record.sent = cycle;
      record.issued = 1'b0;
      record.issued_at = 0;
      record.uncached = 1'b0;
      record.slot = -1;
      record.done = 1'b0;
      record.done_at = 0;
      record.must_uncached = must_uncached;
      next_device_id++;
      drd_valid = 1'b1;
      drd_addr = record.addr;
      drd_id = record.device_id;
      reads.push_back(record);
      open_reads.push_back(reads.size() - 1);
      drd_credits--;
      reads_sent++;
      if (verbose)
        $display("%0d: device read %h id %h", cycle, record.addr, record.device_id);
    end else begin
      drd_addr = random_next()[36:0];
      drd_id = random_next()[7:0];
    end
  endfunction

  function automatic void drive_config();
    cfg_apply = 1'b0;
    cfg_enable = random_next()[0];
    cfg_bias_base = random_next()[36:0];
    if (!apply_pending)
      return;
    apply_pending = 1'b0;
    cfg_apply = 1'b1;
    cfg_enable = apply_enable;
    cfg_bias_base = apply_base;
    apply_cycle = cycle;
    if (!apply_enable) begin
      slice_state = SLICE_DISABLED;
      state_since = cycle;
    end else if (apply_expect_load) begin
      if (slice_state != SLICE_DISABLED)
        fail("bench: an enable was applied with a load expected while the slice was enabled");
      slice_state = SLICE_CLEARING;
      state_since = cycle;
      base_current = apply_base;
    end
  endfunction

  // Memory controller writes
  function automatic void check_write_hold();
    if (!(previous_wr_valid && !previous_wr_ready))
      return;
    if (!mc_wr_valid)
      fail("mc_wr_valid fell before the beat was taken");
    if (mc_wr_addr !== previous_wr_addr || mc_wr_mask !== previous_wr_mask || mc_wr_last !== previous_wr_last)
      fail("a write beat changed before it was taken");
    for (int word = 0; word < 4; word++)
      if (mc_wr_mask[word] && mc_wr_data[72*word +: 72] !== previous_wr_data[72*word +: 72])
        fail("the data of a write beat changed before it was taken");
  endfunction

  function automatic void check_beat_words();
    for (int word = 0; word < 4; word++)
      if (mc_wr_mask[word] && mc_wr_data[72*word + 64 +: 8] !== secded_check(mc_wr_data[72*word +: 64]))
        fail($sformatf("wrong check byte on word %0d of a write to line %h", word, mc_wr_addr));
  endfunction

  function automatic void store_beat(int beat);
    for (int word = 0; word < 4; word++)
      if (mc_wr_mask[word])
        memory[{mc_wr_addr, 3'(4 * beat + word)}] = mc_wr_data[72*word +: 72];
  endfunction

  function automatic void finish_line(logic [511:0] data);
    int match = -1;
    int latest = -1;
    foreach (open_writes[k]) begin
      int id = open_writes[k];
      if (writes[id].addr != mc_wr_addr || writes[id].covered)
        continue;
      if (writes[id].data == data)
        match = id;
    end
    if (match < 0) begin
      foreach (writes[id])
        if (writes[id].addr == mc_wr_addr && writes[id].data == data && writes[id].covered)
          latest = id;
      if (latest >= 0)
        fail($sformatf("line %h was written again with the older data of tag %h", mc_wr_addr, writes[latest].tag));
      else
        fail($sformatf("line %h was written with data of no pending write", mc_wr_addr));
      return;
    end
    foreach (open_writes[k]) begin
      int id = open_writes[k];
      if (writes[id].addr == mc_wr_addr && !writes[id].covered && id <= match) begin
        writes[id].covered = 1'b1;
        writes[id].covered_at = cycle;
      end
    end
    line_writes++;
  endfunction

  function automatic void finish_table_write(int beat_with_word, int word_in_beat, logic [71:0] word);
    int index;
    logic [25:0] block;
    logic [31:0] later_mask = '0;
    logic [31:0] expected;
    if (pending_tables.size() == 0) begin
      fail($sformatf("a table write to line %h with no committed flip", mc_wr_addr));
      return;
    end
    index = pending_tables[0];
    block = block_of_page(commits[index].page);
    if (mc_wr_addr != table_line(base_current, block) || 4 * beat_with_word + word_in_beat != int'(block[2:0])) begin
      fail($sformatf("table write to line %h word %0d, expected line %h word %0d for page %h",
                     mc_wr_addr, 4 * beat_with_word + word_in_beat, table_line(base_current, block),
                     block[2:0], commits[index].page));
      return;
    end
    for (int k = 1; k < pending_tables.size(); k++)
      if (block_of_page(commits[pending_tables[k]].page) == block)
        later_mask[commits[pending_tables[k]].page[4:0]] = 1'b1;
    expected = commits[index].bias;
    if (word[63:33] != '0 || word[32] != commits[index].uncertain || (word[31:0] & ~expected) != '0
        || ((word[31:0] ^ expected) & ~later_mask) != '0)
      fail($sformatf("table word %h for page %h, expected %h", word[63:0], commits[index].page,
                     {31'h0, commits[index].uncertain, expected}));
    if (word[71:64] != secded_check(word[63:0]))
      fail("wrong check byte on a table word");
    void'(pending_tables.pop_front());
    table_writes++;
  endfunction

  function automatic void watch_writes();
    bit is_line;
    logic [511:0] line_data;
    int one_hot_beat;
    int one_hot_word;
    logic [71:0] word;

    check_write_hold();
    if (!mc_wr_valid)
      return;
    if (mc_wr_addr == watched_line && watched_offer < 0)
      watched_offer = cycle;
    check_beat_words();
    is_line = (mc_wr_mask == 4'hF);

    // Lines of a device-biased page must wait for the flip's commit
    if (!wr_first_taken && is_line && page_device(page_of(mc_wr_addr)))
      fail($sformatf("line %h left while its page was still device-biased", mc_wr_addr));
    if (wr_first_taken && mc_wr_addr != wr_first_addr)
      fail("the second beat of a write changed its address");
    if (mc_wr_last !== wr_first_taken)
      fail("mc_wr_last is wrong for the beat");
    if (!mc_wr_ready)
      return;
    if (line_beats_allowed > 0 && (wr_first_taken ? wr_first_mask == 4'hF : mc_wr_mask == 4'hF))
      line_beats_allowed--;
    if (verbose)
      $display("%0d: write beat %0d line %h mask %b", cycle, wr_first_taken, mc_wr_addr, mc_wr_mask);
    if (!wr_first_taken) begin
      if (mc_wr_mask != 4'hF && mc_wr_mask != 4'h0 && $countones(mc_wr_mask) != 1)
        fail($sformatf("first write beat with mask %b", mc_wr_mask));
      store_beat(0);
      wr_first_taken = 1'b1;
      wr_first_addr = mc_wr_addr;
      wr_first_data = mc_wr_data;
      wr_first_mask = mc_wr_mask;
      return;
    end

    store_beat(1);
    wr_first_taken = 1'b0;
    if (wr_first_mask == 4'hF) begin
      if (mc_wr_mask != 4'hF)
        fail("a line write with a partial mask on its second beat");
      for (int index = 0; index < 4; index++) begin
        line_data[64*index +: 64] = wr_first_data[72*index +: 64];
        line_data[64*(index + 4) +: 64] = mc_wr_data[72*index +: 64];
      end
      finish_line(line_data);
      return;
    end

    // Table write: one word under the mask in one beat, none in the other
    if ($countones(wr_first_mask) + $countones(mc_wr_mask) != 1) begin
      fail($sformatf("table write with masks %b and %b", wr_first_mask, mc_wr_mask));
      return;
    end
    if (wr_first_mask != 4'h0) begin
      one_hot_beat = 0;
      for (int index = 0; index < 4; index++)
        if (wr_first_mask[index]) begin
          one_hot_word = index;
          word = wr_first_data[72*index +: 72];
        end
    end else begin
      one_hot_beat = 1;
      for (int index = 0; index < 4; index++)
        if (mc_wr_mask[index]) begin
          one_hot_word = index;
          word = mc_wr_data[72*index +: 72];
        end
    end
    finish_table_write(one_hot_beat, one_hot_word, word);
  endfunction

  // Memory controller reads
  function automatic void check_read_hold();
    if (!(previous_rd_valid && !previous_rd_ready))
      return;
    if (!mc_rd_valid)
      fail("mc_rd_valid fell before the request was taken");
    if (mc_rd_addr !== previous_rd_addr || mc_rd_id !== previous_rd_id || mc_rd_user !== previous_rd_user)
      fail("a read request changed before it was taken");
  endfunction

  function automatic void check_new_read();
    logic [30:0] page = page_of(mc_rd_addr);
    int count;
    int pending_count;
    int outcome_mask;
    if (mc_rd_id == REFILL_ID) begin
      if (mc_rd_user != REFILL_USER)
        fail($sformatf("refill with rd_user %h", mc_rd_user));
      if (refill_busy)
        fail("a second refill was issued before the first completed");
      refill_candidates(mc_rd_addr, count, pending_count, outcome_mask, '0, 1'b0);
      if (count == 0)
        fail($sformatf("refill of line %h, which holds no block with a pending request (base %h)",
                       mc_rd_addr, base_current));
      else if (pending_count == count)
        fail($sformatf("refill of line %h while a flip of its block runs, whose way must stay cached", mc_rd_addr));
      return;
    end
    if (int'(mc_rd_id) >= TRACKER_DEPTH)
      fail($sformatf("device read with id %0d outside the tracker", mc_rd_id));
    else if (slot_busy[mc_rd_id])
      fail($sformatf("device read on slot %0d, which is still in use", mc_rd_id));
    if (mc_rd_user[8]) begin
      if (page_device(page) && !block_uncertain(block_of_page(page)))
        fail($sformatf("uncached read of device-biased page %h, whose block is not uncertain", page));
    end else begin
      if (!page_device(page))
        fail($sformatf("cacheable read of host-biased page %h", page));
      if (block_uncertain(block_of_page(page)))
        fail($sformatf("cacheable read of page %h of an uncertain block", page));
      if (inv_open && inv_open_page == page)
        fail($sformatf("cacheable read of page %h while its invalidate is open", page));
    end
  endfunction

  function automatic void check_held_release(int index);
    logic [30:0] page = page_of(reads[index].addr);
    foreach (commits[c]) begin
      if (commits[c].page != page || commits[c].at < reads[index].sent + 2)
        continue;
      for (int k = 0; k < commits[c].lines_count; k++) begin
        int id = commit_lines[commits[c].lines_first + k];
        if (!writes[id].covered || writes[id].covered_at >= cycle)
          fail($sformatf("read of %h held by the flip of page %h was issued before line %h was accepted",
                         reads[index].addr, page, writes[id].addr));
      end
    end
  endfunction

  function automatic void accept_read();
    mc_read_t request;
    int found = -1;
    request.id = mc_rd_id;
    request.addr = mc_rd_addr;
    for (int word = 0; word < 8; word++)
      request.data[72*word +: 72] = memory_word(mc_rd_addr, word);
    request.ready_at = cycle + random_range(read_latency_min, read_latency_max);
    request.read_index = -1;
    if (verbose)
      $display("%0d: read %h id %0d user %h", cycle, mc_rd_addr, mc_rd_id, mc_rd_user);
    if (mc_rd_id == REFILL_ID) begin
      refill_busy = 1'b1;
      refill_accepted_at = cycle;
      refills++;
      mc_reads.push_back(request);
      return;
    end
    foreach (open_reads[k]) begin
      int id = open_reads[k];
      if (!reads[id].issued && reads[id].addr == mc_rd_addr && reads[id].device_id == mc_rd_user[7:0])
        found = id;
    end
    if (found < 0) begin
      fail($sformatf("device read of %h with id %h matches no pending read", mc_rd_addr, mc_rd_user[7:0]));
      return;
    end
    if (reads[found].must_uncached && !mc_rd_user[8])
      fail($sformatf("read of %h that arrived with or after a flip of its page was issued cacheable", mc_rd_addr));
    if (mc_rd_user[8])
      check_held_release(found);
    reads[found].issued = 1'b1;
    reads[found].issued_at = cycle;
    reads[found].uncached = mc_rd_user[8];
    reads[found].slot = int'(mc_rd_id);
    if (int'(mc_rd_id) < TRACKER_DEPTH)
      slot_busy[mc_rd_id] = 1'b1;
    request.read_index = found;
    mc_reads.push_back(request);
  endfunction

  function automatic void watch_reads();
    check_read_hold();
    if (!mc_rd_valid)
      return;
    if (!(previous_rd_valid && !previous_rd_ready))
      check_new_read();
    else if (!mc_rd_user[8] && inv_open && inv_open_page == page_of(mc_rd_addr))
      fail($sformatf("cacheable read of page %h was still offered after its invalidate", page_of(mc_rd_addr)));
    if (mc_rd_ready)
      accept_read();
  endfunction

  function automatic void finish_refill();
    int count;
    int pending_count;
    int outcome_mask;
    refill_candidates(rdc_current.addr, count, pending_count, outcome_mask, rdc_current.data, 1'b1);
    case (outcome_mask)
      1: ;
      2: ecc_corrected_expected++;
      4: ecc_uncorrectable_expected++;
      default: ecc_exact = 1'b0;
    endcase
  endfunction

  function automatic void watch_completions_to_slice();
    if (!mc_rdc_valid)
      return;
    if (!rdc_second) begin
      rdc_second = 1'b1;
      return;
    end
    rdc_second = 1'b0;
    if (rdc_current.read_index < 0) begin
      refill_busy = 1'b0;
      refill_done_at = cycle;
      finish_refill();
      return;
    end
    reads[rdc_current.read_index].done = 1'b1;
    reads[rdc_current.read_index].done_at = cycle;
    slot_busy[rdc_current.id] = 1'b0;
    foreach (open_reads[k])
      if (open_reads[k] == rdc_current.read_index) begin
        open_reads.delete(k);
        break;
      end
  endfunction

  // Completions and invalidates
  function automatic void watch_cpl();
    int found = -1;
    longint due;
    if (!cpl_valid)
      return;
    if (CPL_CREDITS - cpl_returns.size() <= 0)
      fail("a completion was sent without a completion credit");
    due = cycle + random_range(cpl_delay_min, cpl_delay_max);
    if (cpl_returns.size() != 0 && cpl_returns[$] >= due)
      due = cpl_returns[$] + 1;
    cpl_returns.push_back(due);
    foreach (open_writes[k])
      if (writes[open_writes[k]].tag == cpl_tag)
        found = k;
    if (found < 0) begin
      fail($sformatf("completion of tag %h, which is not pending", cpl_tag));
      return;
    end
    if (!writes[open_writes[found]].covered || writes[open_writes[found]].covered_at >= cycle)
      fail($sformatf("tag %h was completed before its line %h was accepted", cpl_tag,
                     writes[open_writes[found]].addr));
    open_writes.delete(found);
    completions++;
  endfunction

  function automatic void watch_inv();
    if (!inv_valid)
      return;
    if (inv_queue >= INV_CREDITS)
      fail("an invalidate was sent without an invalidate credit");
    if (inv_open)
      fail($sformatf("invalidate of page %h while the flip of page %h is open", inv_page, inv_open_page));
    else if (pending_tables.size() != 0 || flip_lines_open())
      fail($sformatf("invalidate of page %h before the flip of page %h had its table write and lines accepted",
                     inv_page, commits[$].page));
    if (!page_device(inv_page))
      fail($sformatf("invalidate of host-biased page %h", inv_page));
    if (!uncovered_write_on_page(inv_page))
      fail($sformatf("invalidate of page %h with no pending write to it", inv_page));
    foreach (reads[k])
      if (reads[k].issued && !reads[k].uncached && page_of(reads[k].addr) == inv_page
          && (!reads[k].done || reads[k].done_at >= cycle))
        fail($sformatf("invalidate of page %h before its cacheable read of %h completed", inv_page, reads[k].addr));
    if (mc_rd_valid && mc_rd_id != REFILL_ID && !mc_rd_user[8] && page_of(mc_rd_addr) == inv_page)
      fail($sformatf("invalidate of page %h while a cacheable read to it waits for the controller", inv_page));
    if (verbose)
      $display("%0d: invalidate %h", cycle, inv_page);
    if (hit_write_sent >= 0 && hit_invalidate_cycles < 0)
      hit_invalidate_cycles = cycle - hit_write_sent;
    inv_open = 1'b1;
    inv_open_page = inv_page;
    inv_open_at = cycle;
    invalidate_at = cycle;
    inv_queue++;
    inv_credit_due = cycle + random_range(inv_credit_delay_min, inv_credit_delay_max);
    inv_done_due = inv_credit_due + random_range(inv_done_delay_min, inv_done_delay_max);
  endfunction

  function automatic void commit_flip();
    commit_t record;
    logic [25:0] block = block_of_page(inv_open_page);
    record.page = inv_open_page;
    record.at = cycle;
    record.lines_first = commit_lines.size();
    record.lines_count = 0;
    foreach (open_writes[k]) begin
      int id = open_writes[k];
      if (page_of(writes[id].addr) == inv_open_page && !writes[id].covered && writes[id].sent <= cycle - 2) begin
        commit_lines.push_back(id);
        record.lines_count++;
      end
    end
    if (verbose)
      $display("%0d: commit %h with %0d lines", cycle, inv_open_page, record.lines_count);
    commits.push_back(record);
    pending_tables.push_back(commits.size() - 1);
    commits[$].bias = block_bias(block);
    commits[$].uncertain = block_uncertain(block);
    commit_live = 1'b1;
    inv_open = 1'b0;
    flips_committed++;
  endfunction

  // Credits from the slice
  function automatic void watch_credits();
    int lines;
    logic [36:0] seen[$];
    bit known;
    if (ing_credit) begin
      if (cycle < release_cycle + CLEAR_CYCLES)
        fail("an ingress credit came back before the bias ways were cleared");
      ing_credits++;
      lines = 0;
      foreach (open_writes[k])
        if (!writes[open_writes[k]].covered) begin
          known = 1'b0;
          foreach (seen[j])
            if (seen[j] == writes[open_writes[k]].addr)
              known = 1'b1;
          if (!known) begin
            seen.push_back(writes[open_writes[k]].addr);
            lines++;
          end
        end
      if (ing_credits + lines > ENTRIES)
        fail($sformatf("ingress credits (%0d) and buffered lines (%0d) exceed the %0d entries",
                       ing_credits, lines, ENTRIES));
    end
    if (drd_credit) begin
      if (cycle < release_cycle + CLEAR_CYCLES)
        fail("a read credit came back before the bias ways were cleared");
      drd_credits++;
      if (drd_credits + open_reads.size() > TRACKER_DEPTH)
        fail($sformatf("read credits (%0d) and tracked reads (%0d) exceed the tracker", drd_credits,
                       open_reads.size()));
    end
  endfunction

  // Status
  function automatic void check_status();
    if (slice_state == SLICE_DISABLED && sts_ready && cycle > apply_cycle + DISABLE_CYCLES)
      fail("sts_ready is high while the slice is disabled");
    if (slice_state == SLICE_CLEARING) begin
      if (sts_ready && cycle <= state_since + CLEAR_CYCLES)
        fail("sts_ready rose before the bias ways were cleared");
      if (sts_ready) begin
        slice_state = SLICE_ENABLED;
        state_since = cycle;
        ready_first_cycle = cycle;
      end else if (cycle > state_since + CLEAR_CYCLES + CLEAR_SLACK) begin
        fail("sts_ready did not rise after the bias ways were cleared");
      end
    end else if (slice_state == SLICE_ENABLED && !sts_ready) begin
      fail("sts_ready fell while the slice was enabled");
    end

    if (sts_empty) begin
      foreach (open_writes[k])
        if (!writes[open_writes[k]].covered && writes[open_writes[k]].sent <= cycle - 4)
          fail($sformatf("sts_empty is high while line %h is buffered", writes[open_writes[k]].addr));
      foreach (open_reads[k])
        if (reads[open_reads[k]].sent <= cycle - 4)
          fail($sformatf("sts_empty is high while the read of %h is tracked", reads[open_reads[k]].addr));
      if (inv_open && inv_open_at <= cycle - 3)
        fail("sts_empty is high while a flip is open");
      foreach (pending_tables[k])
        if (commits[pending_tables[k]].at <= cycle - 3)
          fail("sts_empty is high while a table write is pending");
      if (refill_busy && refill_accepted_at <= cycle - 3)
        fail("sts_empty is high while a refill is outstanding");
    end

    if (sts_writes < previous_writes_count || sts_merges < previous_merges_count || sts_flips < previous_flips_count)
      fail("a status counter went down");
    if (int'(sts_writes) > writes_sent)
      fail($sformatf("sts_writes %0d is above the %0d writes sent", sts_writes, writes_sent));
    if (int'(sts_merges) > writes_sent)
      fail("sts_merges is above the writes sent");
    while (writes_pending_count.size() != 0 && writes_pending_count[0] <= cycle - 8) begin
      writes_lower = writes_lower + 1;
      void'(writes_pending_count.pop_front());
    end
    if (int'(sts_writes) < writes_lower % 65536)
      fail($sformatf("sts_writes %0d has not counted the %0d writes sent eight cycles ago", sts_writes, writes_lower));
    if (int'(sts_flips) > flips_committed)
      fail($sformatf("sts_flips %0d is above the %0d flips committed", sts_flips, flips_committed));
    previous_writes_count = sts_writes;
    previous_merges_count = sts_merges;
    previous_flips_count = sts_flips;
  endfunction

  // One cycle of the bench
  // Inputs change at the falling edge, so the slice takes them at the next
  // rising edge, and the outputs seen here are those of the same cycle.
  function automatic void bench_cycle();
    cycle++;
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail("watchdog: the test ran past its cycle limit");

    if (!rst_core_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_cycles = 0;
        forget_all();
      end
      drive_idle();
      reset_cycles++;
      if (reset_cycles >= 5)
        check_reset_outputs();
      if (reset_cycles >= 4)
        reset_seen = 1'b1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
    end
    if (!reset_seen) begin
      drive_idle();
      return;
    end

    check_known();

    drive_memory_controller();
    drive_credits();
    drive_config();
    drive_requests();

    watch_writes();
    watch_reads();
    watch_completions_to_slice();
    watch_cpl();
    watch_inv();
    if (inv_done)
      commit_flip();
    watch_credits();
    check_status();

    ready_seen = sts_ready && slice_state == SLICE_ENABLED;
    previous_wr_valid = mc_wr_valid;
    previous_wr_ready = mc_wr_ready;
    previous_wr_addr = mc_wr_addr;
    previous_wr_data = mc_wr_data;
    previous_wr_mask = mc_wr_mask;
    previous_wr_last = mc_wr_last;
    previous_rd_valid = mc_rd_valid;
    previous_rd_ready = mc_rd_ready;
    previous_rd_addr = mc_rd_addr;
    previous_rd_id = mc_rd_id;
    previous_rd_user = mc_rd_user;
  endfunction

  // The settled checks run here rather than in the test task, so that they
  // are built once and not once per call.
  always @(negedge clk_core)
    if (!failed) begin
      bench_cycle();
      if (settle_pending && !failed) begin
        settled_checks(settle_label);
        settle_pending = 1'b0;
      end
    end

  // Test steps
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reset_core();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    step(8);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    step(2);
  endtask

  task automatic wait_credits();
    longint start = cycle;
    while (ing_credits != ENTRIES || drd_credits != TRACKER_DEPTH) begin
      if (cycle > start + CLEAR_CYCLES + 64) begin
        fail($sformatf("after reset only %0d ingress and %0d read credits came back", ing_credits, drd_credits));
        return;
      end
      step(1);
    end
  endtask

  task automatic apply(bit enable, logic [36:0] base, bit expect_load);
    apply_enable = enable;
    apply_base = base;
    apply_expect_load = expect_load;
    apply_pending = 1'b1;
    while (apply_pending)
      step(1);
    step(1);
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (!ready_seen) begin
      if (cycle > start + CLEAR_CYCLES + 2 * CLEAR_SLACK) begin
        fail("the slice did not become ready");
        return;
      end
      step(1);
    end
  endtask

  task automatic start_slice(logic [36:0] base);
    reset_core();
    wait_credits();
    apply(1'b1, base, 1'b1);
    wait_ready();
  endtask

  // Offsets count from the next bench cycle
  function automatic void write_at(logic [36:0] addr, int offset = 0, bit strict = 1'b0, bit force_send = 1'b0);
    item_t item;
    item.addr = addr;
    item.due = cycle + 1 + offset;
    item.strict = strict;
    item.force_send = force_send;
    item.must_uncached = 1'b0;
    write_script.push_back(item);
  endfunction

  function automatic void read_at(logic [36:0] addr, int offset = 0, bit strict = 1'b0, bit must_uncached = 1'b0,
                                  bit force_send = 1'b0);
    item_t item;
    item.addr = addr;
    item.due = cycle + 1 + offset;
    item.strict = strict;
    item.force_send = force_send;
    item.must_uncached = must_uncached;
    read_script.push_back(item);
  endfunction

  task automatic wait_scripts();
    longint start = cycle;
    while (write_script.size() != 0 || read_script.size() != 0) begin
      if (cycle > start + 4000) begin
        fail("bench: scripted requests were never sent");
        return;
      end
      step(1);
    end
    step(1);
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start = cycle;
    traffic_on = 1'b0;
    while (outstanding() != 0) begin
      if (cycle > start + limit) begin
        fail($sformatf("drain: %0d writes, %0d reads, %0d table writes still open, flip open %0d",
                       open_writes.size(), open_reads.size(), pending_tables.size(), inv_open));
        return;
      end
      step(1);
    end
    step(16);
  endtask

  function automatic bit reads_issued(int count_from);
    for (int k = count_from; k < reads.size(); k++)
      if (!reads[k].issued)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every buffered line, tag, credit and counter settled
  task automatic check_settled(string label);
    if (failed)
      return;
    wait_quiet();
    settle_label = label;
    settle_pending = 1'b1;
    while (settle_pending && !failed)
      step(1);
  endtask

  function automatic void settled_checks(string label);
    if (!sts_empty)
      fail($sformatf("%s: sts_empty is low with nothing buffered", label));
    if (ing_credits != ENTRIES || drd_credits != TRACKER_DEPTH)
      fail($sformatf("%s: %0d ingress and %0d read credits held after the drain", label, ing_credits, drd_credits));
    if (int'(sts_writes) != writes_sent % 65536)
      fail($sformatf("%s: sts_writes %0d, %0d writes sent", label, sts_writes, writes_sent));
    if (int'(sts_merges) != (writes_sent - line_writes) % 65536)
      fail($sformatf("%s: sts_merges %0d, %0d writes in %0d lines", label, sts_merges, writes_sent, line_writes));
    if (int'(sts_flips) != flips_committed % 65536)
      fail($sformatf("%s: sts_flips %0d, %0d flips committed", label, sts_flips, flips_committed));
    if (table_writes != flips_committed)
      fail($sformatf("%s: %0d table writes for %0d flips", label, table_writes, flips_committed));
    if (ecc_exact && (int'(sts_ecc_corrected) != ecc_corrected_expected % 256
                      || int'(sts_ecc_uncorrectable) != ecc_uncorrectable_expected % 256))
      fail($sformatf("%s: ECC counters %0d and %0d, expected %0d and %0d", label, sts_ecc_corrected,
                     sts_ecc_uncorrectable, ecc_corrected_expected, ecc_uncorrectable_expected));
    foreach (last_write_of_line[line]) begin
      int id = last_write_of_line[line];
      for (int word = 0; word < 8; word++)
        if (memory_word(line, word) !== encode_word(writes[id].data[64*word +: 64]))
          fail($sformatf("%s: memory line %h word %0d does not hold the last write's data", label, line, word));
    end
    $display("%s: cycle %0d, %0d writes in %0d lines (%0d merged), %0d reads, %0d flips, %0d refills, %0d completions, ECC %0d and %0d%s",
             label, cycle, writes_sent, line_writes, sts_merges, reads_sent, flips_committed, refills, completions,
             sts_ecc_corrected, sts_ecc_uncorrectable, ecc_exact ? "" : " (not predicted)");
  endfunction

  // Self-test of the code on known check bytes
  function automatic void check_code();
    logic [63:0] data;
    if (secded_check(64'h0) != 8'h00 || secded_check(64'h1) != 8'h83 || secded_check(64'h8000) != 8'h15
        || secded_check(64'h0123_4567_89AB_CDEF) != 8'h9C || secded_check('1) != 8'hFF)
      fail("bench: the SEC-DED encoder does not give the specification's examples");
    if (secded_decode(encode_word(64'h0123_4567_89AB_CDEF) ^ (72'h1 << 17), data) != 1
        || data != 64'h0123_4567_89AB_CDEF)
      fail("bench: the SEC-DED decoder does not correct a single error");
    if (secded_decode(encode_word(64'h0123_4567_89AB_CDEF) ^ 72'h3, data) != 2)
      fail("bench: the SEC-DED decoder does not detect a double error");
  endfunction

  // Tables of the tests
  localparam logic [25:0] BLOCK_0 = 26'h000_0140;
  localparam logic [25:0] BLOCK_1 = 26'h000_0141;
  localparam logic [25:0] BLOCK_2 = 26'h000_0152;

  function automatic void load_basic_tables(logic [36:0] base);
    set_table_word(base, BLOCK_0, 32'h0000_00F0);
    set_table_word(base, BLOCK_1, 32'hFFFF_0000);
    set_table_word(base, BLOCK_2, 32'h0000_0000);
  endfunction

  // Lookup rate: the bias cache takes one lookup a cycle, and requests that waited on one refill
  // take the cycles right after its install
  localparam logic [25:0] BLOCK_H = 26'h000_0603;
  localparam logic [25:0] BLOCK_J = 26'h000_0614;
  localparam logic [25:0] BLOCK_K = 26'h000_0625;

  // The refill must come back after the last waiting request has arrived
  localparam int RATE_REFILL_LATENCY = 90;

  task automatic check_lookup_rate();
    int first_read;
    longint first_issue;
    longint last_issue;
    longint alone_cycles;
    longint row_cycles;
    set_table_word(BASE_A, BLOCK_H, 32'h0000_0000);
    set_table_word(BASE_A, BLOCK_J, 32'h8000_0000);
    set_table_word(BASE_A, BLOCK_K, 32'h8000_0000);
    read_latency_min = RATE_REFILL_LATENCY;
    read_latency_max = RATE_REFILL_LATENCY;

    // A read in every tracker slot waits on the refill, then all go out in consecutive cycles
    first_read = reads.size();
    for (int index = 0; index < TRACKER_DEPTH; index++)
      read_at(make_line(BLOCK_H, index % 8, index), index, 1'b1);
    wait_scripts();
    check_settled("basic reads waiting on a refill");
    first_issue = reads[first_read].issued_at;
    last_issue = reads[first_read].issued_at;
    for (int k = first_read; k < reads.size(); k++) begin
      first_issue = (reads[k].issued_at < first_issue) ? reads[k].issued_at : first_issue;
      last_issue = (reads[k].issued_at > last_issue) ? reads[k].issued_at : last_issue;
    end
    $display("lookup rate: %0d reads that waited on one refill were issued over %0d cycles", TRACKER_DEPTH,
             last_issue - first_issue + 1);
    if (reads[$].sent >= refill_done_at || first_issue <= refill_done_at)
      fail("bench: the reads of the lookup rate case did not all wait on the refill");
    if (last_issue - first_issue != longint'(TRACKER_DEPTH - 1))
      fail($sformatf("%0d reads that waited on one refill took %0d cycles to issue, not one a cycle",
                     TRACKER_DEPTH, last_issue - first_issue + 1));

    // A write to a device-biased page waits on the refill alone, and then behind a write in every
    // other entry. Each write ahead of it must delay its flip by exactly one lookup cycle.
    write_at(make_line(BLOCK_J, 31, 0), 0, 1'b1);
    wait_scripts();
    check_settled("basic device write waiting on a refill");
    alone_cycles = invalidate_at - refill_done_at;
    for (int index = 0; index < ENTRIES - 1; index++)
      write_at(make_line(BLOCK_K, index % 8, index), 2 * index, 1'b1);
    write_at(make_line(BLOCK_K, 31, 0), 2 * (ENTRIES - 1), 1'b1);
    wait_scripts();
    check_settled("basic writes waiting on a refill");
    row_cycles = invalidate_at - refill_done_at;
    if (writes[$].sent >= refill_done_at)
      fail("bench: the writes of the lookup rate case did not all wait on the refill");
    $display("lookup rate: the flip behind %0d writes that waited on one refill came %0d cycles after the refill's last beat, %0d alone",
             ENTRIES - 1, row_cycles, alone_cycles);
    if (row_cycles - alone_cycles != longint'(ENTRIES - 1))
      fail($sformatf("%0d writes that waited on one refill took %0d lookup cycles, not one a cycle", ENTRIES,
                     row_cycles - alone_cycles + 1));

    read_latency_min = 4;
    read_latency_max = 12;
  endtask

  // basic: host and device-biased writes, reads of every bias
  task automatic test_basic();
    load_basic_tables(BASE_A);
    start_slice(BASE_A);
    for (int index = 0; index < 8; index++)
      write_at(make_line(BLOCK_0, index % 2, index), 0);
    read_at(make_line(BLOCK_0, 0, 40));
    read_at(make_line(BLOCK_0, 5, 1));
    read_at(make_line(BLOCK_1, 20, 3));
    read_at(make_line(BLOCK_2, 9, 3));
    wait_scripts();
    check_settled("basic hosts");
    write_at(make_line(BLOCK_0, 4, 0));
    write_at(make_line(BLOCK_0, 4, 1));
    write_at(make_line(BLOCK_1, 16, 0));
    wait_scripts();
    check_settled("basic flips");
    read_at(make_line(BLOCK_0, 4, 2));
    read_at(make_line(BLOCK_1, 16, 7));
    read_at(make_line(BLOCK_1, 17, 7));
    wait_scripts();
    check_settled("basic reads after flips");

    // One line every two cycles, the memory port's rate, never runs out of credits
    for (int index = 0; index < 400; index++) begin
      write_at(make_line(BLOCK_2, index / 64, index % 64), 2 * index, 1'b1);
      read_at(make_line(BLOCK_2, 8 + index / 64, index % 64), 2 * index, 1'b1);
    end
    wait_scripts();
    check_settled("basic full rate");
    check_lookup_rate();
    pool_blocks = '{BLOCK_0, BLOCK_1, BLOCK_2};
    pool_pages_per_block = 8;
    write_percent = 40;
    read_percent = 20;
    traffic_on = 1'b1;
    step(1500);
    check_settled("basic traffic");
  endtask

  // merge: merges, the drain's select cycle, full tag lists, two writes to one line
  task automatic test_merge();
    int merges_before;
    int credits_before;
    int merged;
    int transitions = 0;
    bit last_merged = 1'b1;
    longint first_sent;
    logic [36:0] line;
    load_basic_tables(BASE_A);
    start_slice(BASE_A);

    // Warm the cache for the host pages of block 2
    write_at(make_line(BLOCK_2, 0, 0));
    wait_scripts();
    check_settled("merge warm-up");

    // Second write at each distance from the first
    for (int distance = 2; distance <= 16; distance++) begin
      line = make_line(BLOCK_2, 1 + distance % 8, distance);
      merges_before = sts_merges;
      watched_line = line;
      watched_offer = -1;
      write_at(line, 0, 1'b1);
      write_at(line, distance, 1'b1);
      wait_scripts();
      first_sent = writes[$ - 1].sent;
      check_settled($sformatf("merge at distance %0d", distance));
      merged = int'(sts_merges) - merges_before;
      if (merged != (merged != 0))
        fail("more than one merge from two writes");
      if (distance > 2 && merged != last_merged)
        transitions++;
      last_merged = merged;
      $display("merge at distance %0d: %s, first beat offered %0d cycles after the first write",
               distance, merged ? "merged" : "new entry", watched_offer - first_sent);

      // The second write matches one cycle after it reaches the port, and the
      // drain selects a line at least one cycle before offering it.
      if (merged && first_sent + distance + 1 >= watched_offer - 1)
        fail($sformatf("a write merged into a line the drain had already selected (distance %0d)", distance));
    end
    if (transitions == 0)
      $display("merge: no distance changed the outcome, the select cycle was not bracketed");

    // Host lines in the other 31 entries drain while the oldest entry waits for a flip
    inv_done_hold = 1'b1;
    write_at(make_line(BLOCK_0, 7, 0));
    wait_scripts();
    wait_flip_open();
    write_hold = 1'b1;
    for (int index = 0; index < ENTRIES - 1; index++)
      write_at(make_line(BLOCK_2, 3, 32 + index), 2 * index);
    wait_scripts();
    step(6);
    write_hold = 1'b0;
    step(2 * ENTRIES + 60);
    for (int k = writes.size() - (ENTRIES - 1); k < writes.size(); k++)
      if (!writes[k].covered)
        fail($sformatf("host line %h did not drain while an older entry waited for a flip", writes[k].addr));
    inv_done_hold = 1'b0;
    check_settled("merge host lines past a waiting flip");

    // Full tag list: the entry waits on a flip, so every match merges
    inv_done_hold = 1'b1;
    line = make_line(BLOCK_0, 5, 9);
    merges_before = sts_merges;
    for (int index = 0; index < 9; index++)
      write_at(line, 2 * index, 1'b1);
    wait_scripts();
    step(6);
    if (int'(sts_merges) - merges_before != 6)
      fail($sformatf("nine writes to a waiting line gave %0d merges, expected 6", int'(sts_merges) - merges_before));
    if (ing_credits != ENTRIES - 3)
      fail($sformatf("%0d ingress credits held with three waiting entries", ing_credits));
    inv_done_hold = 1'b0;
    check_settled("merge full tag list");
    if (line_writes < 3)
      fail("bench: the full tag list case gave too few line writes");

    // Four tags in all entries but one, which keeps a credit for the merges.
    // The four passes set every tag bit of every list place to 1 and to 0, with
    // a count in the other bits to keep the tags apart.
    for (int pass = 0; pass < 4; pass++) begin
      inv_done_hold = 1'b1;
      merges_before = sts_merges;
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < ENTRIES - 1; index++) begin
          logic [15:0] count = 16'(round * ENTRIES + index);
          case (pass)
            0: tag_script.push_back(16'h01FF | (count << 9));
            1: tag_script.push_back(count << 9);
            2: tag_script.push_back(16'hFF80 | count);
            default: tag_script.push_back(count);
          endcase
          write_at(make_line(BLOCK_1, 24 + pass, index), 0);
        end
      wait_scripts();
      step(6);
      if (int'(sts_merges) - merges_before != 3 * (ENTRIES - 1))
        fail($sformatf("four writes to each of 31 waiting lines gave %0d merges, expected %0d",
                       int'(sts_merges) - merges_before, 3 * (ENTRIES - 1)));
      inv_done_hold = 1'b0;
      check_settled($sformatf("merge four tags in 31 entries, pass %0d", pass));
    end

    // The first write drains while the second arrives
    write_hold = 1'b1;
    line = make_line(BLOCK_2, 2, 33);
    merges_before = sts_merges;
    write_at(line);
    wait_scripts();
    for (int wait_cycles = 0; wait_cycles < 200 && !(mc_wr_valid && mc_wr_addr == line); wait_cycles++)
      step(1);
    if (!(mc_wr_valid && mc_wr_addr == line))
      fail("a host-biased line was not offered to the memory controller");
    write_at(line, 0);
    write_at(line, 2);
    wait_scripts();
    step(6);
    if (int'(sts_merges) - merges_before != 1)
      fail($sformatf("writes behind a draining line gave %0d merges, expected 1", int'(sts_merges) - merges_before));
    write_hold = 1'b0;
    check_settled("merge behind a draining line");

    // Merges while the drain is slow
    pool_blocks = '{BLOCK_2};
    pool_pages_per_block = 2;
    pool_lines_per_page = 3;
    write_percent = 50;
    write_ready_percent = 30;
    traffic_on = 1'b1;
    step(2000);
    write_ready_percent = 100;
    check_settled("merge traffic");
  endtask

  // flip: tracked reads, reads in the compare cycle, held reads, one flip at a time
  localparam logic [25:0] BLOCK_D = 26'h000_0161;
  localparam logic [25:0] BLOCK_E = 26'h000_0172;
  localparam logic [25:0] BLOCK_F = 26'h000_0183;
  localparam logic [25:0] BLOCK_G = 26'h000_0194;

  task automatic wait_flip_open();
    for (int wait_cycles = 0; wait_cycles < 400 && !inv_open && !failed; wait_cycles++)
      step(1);
    if (!inv_open)
      fail("a write to a device-biased page sent no invalidate");
  endtask

  task automatic wait_commit(int flips_before);
    for (int wait_cycles = 0; wait_cycles < 400 && flips_committed == flips_before && !failed; wait_cycles++)
      step(1);
    if (flips_committed == flips_before)
      fail("a flip did not commit");
  endtask

  task automatic test_flip();
    int first_read;
    int flips_before;
    logic [30:0] page;
    load_basic_tables(BASE_A);
    start_slice(BASE_A);

    // Warm the cache for block 0
    read_at(make_line(BLOCK_0, 0, 0));
    wait_scripts();
    check_settled("flip warm-up");

    // Uncontended hit
    inv_done_delay_min = 20;
    inv_done_delay_max = 20;
    write_at(make_line(BLOCK_0, 4, 0), 0, 1'b1);
    hit_write_sent = cycle + 1;
    hit_invalidate_cycles = -1;
    wait_scripts();
    check_settled("flip uncontended");
    $display("hit to invalidate at the slice ports: %0d cycles", hit_invalidate_cycles);
    if (hit_invalidate_cycles < 0 || hit_invalidate_cycles > HIT_INVALIDATE_LIMIT)
      fail($sformatf("uncontended hit to invalidate took %0d cycles, limit %0d", hit_invalidate_cycles,
                     HIT_INVALIDATE_LIMIT));
    hit_write_sent = -1;

    // Tracked reads hold the invalidate back
    hold_device_completions = 1'b1;
    read_at(make_line(BLOCK_0, 5, 1));
    read_at(make_line(BLOCK_0, 5, 2), 1);
    wait_scripts();
    step(20);
    if (!reads_issued(reads.size() - 2))
      fail("cacheable reads of a device-biased page were not issued");
    first_read = reads.size();
    read_at(make_line(BLOCK_0, 5, 10), 0, 1'b1);
    write_at(make_line(BLOCK_0, 5, 3), 1, 1'b1);
    read_at(make_line(BLOCK_0, 5, 11), 1, 1'b1, 1'b1);
    read_at(make_line(BLOCK_0, 5, 12), 2, 1'b1, 1'b1);
    read_at(make_line(BLOCK_0, 5, 3), 3, 1'b1, 1'b1);
    read_at(make_line(BLOCK_0, 5, 13), 4, 1'b1, 1'b1);
    write_at(make_line(BLOCK_0, 5, 4), 5, 1'b1);

    // Lookups of other pages must not lose the reads the flip waits for
    read_at(make_line(BLOCK_0, 0, 30), 8, 1'b1);
    write_at(make_line(BLOCK_2, 1, 30), 9, 1'b1);
    wait_scripts();
    step(40);
    if (inv_open || flips_committed != 1)
      fail("the invalidate went out while cacheable reads of its page were in flight");
    write_hold = 1'b1;
    hold_device_completions = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 200 && flips_committed < 2; wait_cycles++)
      step(1);
    if (flips_committed < 2)
      fail("the flip did not commit after its reads completed");
    step(40);
    for (int k = first_read + 1; k < reads.size(); k++)
      if (reads[k].issued && page_of(reads[k].addr) == make_page(BLOCK_0, 5))
        fail("a held read was issued while the lines of its page waited for the controller");
    write_hold = 1'b0;
    check_settled("flip with tracked and held reads");

    // Reads after the flip find the page host-biased
    read_at(make_line(BLOCK_0, 5, 20));
    read_at(make_line(BLOCK_0, 4, 20));
    wait_scripts();
    check_settled("flip reads after");

    // A second device-biased page waits for the running flip
    inv_done_delay_min = 30;
    inv_done_delay_max = 30;
    write_at(make_line(BLOCK_0, 6, 0), 0, 1'b1);
    write_at(make_line(BLOCK_0, 7, 0), 2, 1'b1);
    write_at(make_line(BLOCK_1, 31, 0), 4, 1'b1);
    read_at(make_line(BLOCK_0, 7, 1), 6, 1'b1);
    read_at(make_line(BLOCK_1, 31, 2), 6, 1'b1);
    write_at(make_line(BLOCK_0, 6, 1), 6, 1'b1);
    wait_scripts();
    check_settled("flip one at a time");
    if (flips_committed != 5)
      fail($sformatf("%0d flips committed, expected 5", flips_committed));

    // Held reads wait for every line of their page, however many there are
    set_table_word(BASE_A, BLOCK_D, 32'hFFFF_FFFF);
    set_table_word(BASE_A, BLOCK_E, 32'hFFFF_FFFF);
    set_table_word(BASE_A, BLOCK_F, 32'hFFFF_FFFF);
    inv_done_delay_min = 2;
    inv_done_delay_max = 8;
    for (int count = 1; count <= ENTRIES && !failed; count++) begin
      inv_done_hold = 1'b1;
      for (int index = 0; index < count; index++)
        write_at(make_line(BLOCK_D, count - 1, index));
      wait_scripts();
      wait_flip_open();
      read_at(make_line(BLOCK_D, count - 1, 63));
      wait_scripts();
      step(2);
      write_hold = 1'b1;
      flips_before = flips_committed;
      inv_done_hold = 1'b0;
      wait_commit(flips_before);
      step(4);

      // Let every line but the youngest go, then hold the last one
      line_beats_allowed = 2 * (count - 1);
      write_hold = 1'b0;
      step(2 * count + 40);
      if (reads[$].issued)
        fail($sformatf("a held read was issued with one of the %0d lines of its page still buffered", count));
      line_beats_allowed = -1;
      check_settled($sformatf("flip with %0d lines and a held read", count));
    end

    // Every entry waits for the flip unit in turn
    for (int index = 0; index < ENTRIES; index++)
      write_at(make_line(BLOCK_E, index, 0));
    wait_scripts();
    check_settled("flip of 32 pages queued");

    // A cacheable read in each tracker slot in turn holds the invalidate back
    // while lookups of other pages go on. Host reads fill the slots below it.
    set_table_word(BASE_A, BLOCK_G, 32'hFFFF_FFFF);
    for (int slot = 0; slot < TRACKER_DEPTH && !failed; slot++) begin
      hold_device_completions = 1'b1;
      for (int index = 0; index < slot; index++)
        read_at(make_line(BLOCK_0, 0, index), index);
      read_at(make_line(BLOCK_G, slot, 0), slot);
      wait_scripts();
      for (int wait_cycles = 0; wait_cycles < 100 && !reads_issued(reads.size() - slot - 1); wait_cycles++)
        step(1);
      if (!reads[$].issued || reads[$].uncached)
        fail($sformatf("the read of a device-biased page in slot %0d was not issued cacheable", slot));
      write_at(make_line(BLOCK_G, slot, 1));
      write_at(make_line(BLOCK_2, 2, slot), 4);
      wait_scripts();
      step(30);
      hold_device_completions = 1'b0;
      check_settled($sformatf("flip waiting for a read in slot %0d", slot));
    end

    // Reads arriving around the compare cycle of an uncontended hit
    read_at(make_line(BLOCK_F, 31, 0));
    wait_scripts();
    check_settled("flip warm-up of block F");
    for (int offset = 0; offset < 8; offset++) begin
      write_at(make_line(BLOCK_F, offset, 0), 3, 1'b1);
      read_at(make_line(BLOCK_F, offset, 1), offset, 1'b1, offset >= 3);
      wait_scripts();
      check_settled($sformatf("flip with a read at %0d cycles from the write", offset - 3));
    end

    // Reads arriving around the commit and around the release of the lines
    for (int offset = 0; offset < 6; offset++) begin
      inv_done_hold = 1'b1;
      write_at(make_line(BLOCK_F, 8 + offset, 0));
      wait_scripts();
      wait_flip_open();
      step(12);
      flips_before = flips_committed;
      read_at(make_line(BLOCK_F, 8 + offset, 1), offset);
      inv_done_hold = 1'b0;
      wait_commit(flips_before);
      check_settled($sformatf("flip with a read at %0d cycles from the commit", offset));
    end
    for (int offset = 0; offset < 6; offset++) begin
      write_at(make_line(BLOCK_F, 16 + offset, 0));
      wait_scripts();
      write_hold = 1'b1;
      wait_flip_open();
      flips_before = flips_committed;
      wait_commit(flips_before);
      step(6);
      read_at(make_line(BLOCK_F, 16 + offset, 1), offset);
      write_hold = 1'b0;
      check_settled($sformatf("flip with a read at %0d cycles from the release", offset));
    end

    // Late inv_done with slow drain
    inv_done_delay_min = 2;
    inv_done_delay_max = 60;
    pool_blocks = '{BLOCK_0, BLOCK_1};
    pool_pages_per_block = 32;
    pool_lines_per_page = 2;
    write_percent = 30;
    read_percent = 30;
    write_ready_percent = 60;
    traffic_on = 1'b1;
    step(2500);
    write_ready_percent = 100;
    check_settled("flip traffic");
  endtask

  // refill: correctable and uncorrectable table words, refill behind a table write
  localparam logic [25:0] BLOCK_C = 26'h000_0201;
  localparam logic [25:0] BLOCK_P = 26'h000_0212;
  localparam logic [25:0] BLOCK_U = 26'h000_0223;
  localparam logic [25:0] BLOCK_X = 26'h000_0230;
  localparam logic [25:0] BLOCK_S = 26'h000_0344;
  localparam logic [25:0] BLOCK_T = 26'h000_0355;
  localparam logic [25:0] BLOCK_R = 26'h000_0460;
  localparam logic [25:0] BLOCK_M = 26'h000_0980;
  localparam logic [25:0] BLOCK_V = 26'h000_0506;
  localparam logic [25:0] BLOCK_W = 26'h000_0517;

  task automatic test_refill();
    int refills_before;
    int flips_before;
    set_table_word(BASE_A, BLOCK_C, 32'h0000_0100);
    set_table_word(BASE_A, BLOCK_P, 32'h0000_0300);
    set_table_word(BASE_A, BLOCK_U, 32'h0000_0000);
    set_table_word(BASE_A, BLOCK_X, 32'h0000_0000);
    set_table_word(BASE_A, BLOCK_X + 26'd1, 32'h0000_0000);
    for (int k = 0; k < 6; k++) begin
      set_table_word(BASE_A, BLOCK_S + 26'(256 * k), k == 0 ? 32'h0000_0001 : 32'h0000_0000);
      set_table_word(BASE_A, BLOCK_T + 26'(256 * k), k == 0 ? 32'h0000_0001 : 32'h0000_0000);
      set_table_word(BASE_A, BLOCK_V + 26'(256 * k), 32'h0000_00F0, k == 0);
    end
    set_table_word(BASE_A, BLOCK_W, 32'h0000_0010);

    // A single error on bit 32 of block W is corrected, so the block is not uncertain
    corrupt_table_word(BASE_A, BLOCK_W, 72'h1 << 32);

    // Single errors: bias bit 8 of block C, and the parity bit of block P
    corrupt_table_word(BASE_A, BLOCK_C, 72'h1 << 8);
    corrupt_table_word(BASE_A, BLOCK_P, 72'h1 << 71);

    // Double errors on block U and on the word after block X
    corrupt_table_word(BASE_A, BLOCK_U, 72'h3 << 20);
    corrupt_table_word(BASE_A, BLOCK_X + 26'd1, 72'h5 << 2);
    start_slice(BASE_A);

    write_at(make_line(BLOCK_C, 8, 0));
    write_at(make_line(BLOCK_C, 9, 0), 8);
    wait_scripts();
    check_settled("refill corrected data bit");
    if (sts_ecc_corrected != 8'd1)
      fail($sformatf("ECC corrected %0d after one corrected word", sts_ecc_corrected));
    read_at(make_line(BLOCK_P, 8, 0));
    read_at(make_line(BLOCK_P, 10, 0), 20);
    wait_scripts();
    check_settled("refill corrected parity bit");
    if (sts_ecc_corrected != 8'd2)
      fail($sformatf("ECC corrected %0d after two corrected words", sts_ecc_corrected));

    flips_before = flips_committed;
    write_at(make_line(BLOCK_U, 3, 0));
    wait_scripts();
    check_settled("refill uncorrectable write");
    if (sts_ecc_uncorrectable != 8'd1 || flips_committed != flips_before + 1)
      fail("an uncorrectable table word did not make its block device-biased");
    if (memory_word(table_line(BASE_A, BLOCK_U), int'(BLOCK_U[2:0])) !== encode_word(64'h0000_0001_FFFF_FFF7))
      fail($sformatf("the flip of page 3 of an uncorrectable block wrote %h, expected %h",
                     memory_word(table_line(BASE_A, BLOCK_U), int'(BLOCK_U[2:0])),
                     encode_word(64'h0000_0001_FFFF_FFF7)));

    // Reads to an uncertain block go out uncached, device-biased pages too
    read_at(make_line(BLOCK_U, 4, 0));
    read_at(make_line(BLOCK_U, 3, 1));
    read_at(make_line(BLOCK_U, 31, 2));
    wait_scripts();
    check_settled("refill uncorrectable reads");
    for (int k = reads.size() - 3; k < reads.size(); k++)
      if (!reads[k].uncached)
        fail($sformatf("read of %h in an uncertain block was issued cacheable", reads[k].addr));

    // A word with bit 32 set: uncached reads, and the flip keeps the bit
    flips_before = flips_committed;
    read_at(make_line(BLOCK_V, 4, 0));
    write_at(make_line(BLOCK_V, 5, 0), 20);
    read_at(make_line(BLOCK_V, 6, 0), 60);
    wait_scripts();
    check_settled("refill word with bit 32 set");
    if (flips_committed != flips_before + 1)
      fail("a write to a device-biased page of an uncertain block did not flip it");
    if (memory_word(table_line(BASE_A, BLOCK_V), int'(BLOCK_V[2:0])) !== encode_word(64'h0000_0001_0000_00D0))
      fail($sformatf("the flip of page 5 of block V wrote %h, expected %h",
                     memory_word(table_line(BASE_A, BLOCK_V), int'(BLOCK_V[2:0])),
                     encode_word(64'h0000_0001_0000_00D0)));

    // Three other blocks of its set evict block V, whose refill again finds bit 32
    for (int k = 1; k < 4; k++) begin
      read_at(make_line(BLOCK_V + 26'(256 * k), 0, 0));
      wait_scripts();
      check_settled($sformatf("refill of block V's set, block %0d", k));
    end
    refills_before = refills;
    read_at(make_line(BLOCK_V, 7, 1));
    wait_scripts();
    check_settled("refill of block V again");
    if (refills == refills_before)
      fail("bench: block V was not evicted by three refills of its set");
    if (!reads[$].uncached)
      fail("a read of a block refilled from its flipped word was issued cacheable");

    // A corrected error on bit 32 leaves the block certain
    read_at(make_line(BLOCK_W, 4, 0));
    wait_scripts();
    check_settled("refill corrected bit 32");
    if (reads[$].uncached)
      fail("a read of a device-biased page was issued uncached after a corrected error on bit 32");
    if (sts_ecc_corrected != 8'd3)
      fail($sformatf("ECC corrected %0d after three corrected words", sts_ecc_corrected));

    write_at(make_line(BLOCK_X, 0, 0));
    read_at(make_line(BLOCK_X, 1, 0));
    wait_scripts();
    check_settled("refill error in another word");
    if (sts_ecc_uncorrectable != 8'd1)
      fail("an error in a word of another block was counted");

    // Misses while the refill is busy, and merges into a waiting entry
    read_latency_min = 30;
    read_latency_max = 40;
    write_at(make_line(BLOCK_S + 26'd256, 0, 0));
    write_at(make_line(BLOCK_S + 26'd512, 0, 0), 2);
    write_at(make_line(BLOCK_S + 26'd256, 0, 0), 4);
    read_at(make_line(BLOCK_S + 26'd768, 0, 0), 1);
    wait_scripts();
    check_settled("refill while busy");
    read_latency_min = 4;
    read_latency_max = 12;

    // Flip in block S, then refill its set five times while the table write
    // waits. The flip's way is never the victim, so block S still hits.
    flips_before = flips_committed;
    write_at(make_line(BLOCK_S, 0, 5));
    wait_scripts();
    wait_flip_open();
    write_hold = 1'b1;
    wait_commit(flips_before);
    for (int k = 1; k < 6; k++) begin
      read_at(make_line(BLOCK_S + 26'(256 * k), 2, 1));
      wait_scripts();
      for (int wait_cycles = 0; wait_cycles < 200 && !reads_issued(0); wait_cycles++)
        step(1);
    end
    refills_before = refills;
    read_at(make_line(BLOCK_S, 0, 6));
    read_at(make_line(BLOCK_S, 1, 6), 1);
    wait_scripts();
    step(60);
    if (pending_tables.size() != 1)
      fail("bench: the table write of block S was not held back");
    if (refills != refills_before)
      fail("block S was refilled while its flip's table write waited for the controller");
    if (!reads[$].issued)
      fail("a read of a host page of block S did not hit while its flip's table write waited");
    if (reads[$ - 1].issued)
      fail("a read of the flipped page was issued before the page's line was accepted");
    write_hold = 1'b0;
    check_settled("refill behind a table write");
    if (refills != refills_before)
      fail("block S was refilled after its flip ended, with no other refill of its set");

    // The same eviction once the table write is in: a round-robin victim
    // must take the flipped block within four replacements of its set.
    flips_before = flips_committed;
    write_at(make_line(BLOCK_T, 0, 5));
    wait_scripts();
    check_settled("refill flip before eviction");
    for (int k = 1; k < 6; k++) begin
      read_at(make_line(BLOCK_T + 26'(256 * k), 2, 1));
      wait_scripts();
      for (int wait_cycles = 0; wait_cycles < 200 && !reads_issued(0); wait_cycles++)
        step(1);
    end
    refills_before = refills;
    read_at(make_line(BLOCK_T, 1, 6));
    wait_scripts();
    check_settled("refill after eviction");
    if (refills == refills_before)
      fail("a flipped block stayed cached through four replacements of its set");

    // Two replacements in one set take both of its ways
    for (int k = 0; k < 4; k++) begin
      read_at(make_line(BLOCK_R + 26'(256 * k), 0, 0));
      wait_scripts();
      check_settled($sformatf("refill of way candidate %0d", k));
    end
    refills_before = refills;
    read_at(make_line(BLOCK_R, 0, 1));
    wait_scripts();
    check_settled("refill of the first block again");
    read_at(make_line(BLOCK_R + 26'd256, 0, 1));
    wait_scripts();
    check_settled("refill of the second block again");
    if (refills - refills_before != 2)
      fail($sformatf("two replacements in a set left a block cached (%0d refills, expected 2)",
                     refills - refills_before));

    // Every entry waits for a refill
    for (int k = 0; k < ENTRIES; k++)
      write_at(make_line(BLOCK_M + 26'(k), k, 0));
    wait_scripts();
    check_settled("refill of 32 misses");

    // Short refills over many colliding blocks
    pool_blocks.delete();
    for (int k = 0; k < 12; k++)
      pool_blocks.push_back(BLOCK_M + 26'(256 * (k % 4)) + 26'(k / 4));
    pool_pages_per_block = 3;
    pool_lines_per_page = 2;
    write_percent = 45;
    read_percent = 40;
    read_latency_min = 1;
    read_latency_max = 4;
    traffic_on = 1'b1;
    step(1500);
    check_settled("refill storm");
    read_latency_min = 4;
    read_latency_max = 12;

    // Random refills over colliding sets
    pool_blocks = '{BLOCK_S, BLOCK_S + 26'd256, BLOCK_S + 26'd512, BLOCK_S + 26'd768, BLOCK_C, BLOCK_U};
    pool_pages_per_block = 4;
    pool_lines_per_page = 2;
    write_percent = 25;
    read_percent = 30;
    read_latency_max = 30;
    traffic_on = 1'b1;
    step(2500);
    check_settled("refill traffic");
  endtask

  // backpressure: slow controller, late credits, full tracker and full buffer
  task automatic test_backpressure();
    load_basic_tables(BASE_A);
    start_slice(BASE_A);
    write_at(make_line(BLOCK_2, 0, 0));
    read_at(make_line(BLOCK_1, 20, 0));
    wait_scripts();
    check_settled("backpressure warm-up");

    // Full write buffer
    write_hold = 1'b1;
    for (int index = 0; index < ENTRIES; index++)
      write_at(make_line(BLOCK_2, index % 4, index), 0);
    wait_scripts();
    step(60);
    if (ing_credits != 0)
      fail($sformatf("%0d ingress credits held with a full buffer", ing_credits));
    write_at(make_line(BLOCK_2, 5, 0));
    step(60);
    if (write_script.size() != 1)
      fail("bench: a write was sent without a credit");
    write_hold = 1'b0;
    check_settled("backpressure full buffer");

    // Full tracker
    read_hold = 1'b1;
    for (int index = 0; index < TRACKER_DEPTH + 2; index++)
      read_at(make_line(BLOCK_1, index % 32, index % 64), 0);
    step(TRACKER_DEPTH + 80);
    if (drd_credits != 0)
      fail($sformatf("%0d read credits held with a full tracker", drd_credits));
    read_hold = 1'b0;
    hold_device_completions = 1'b1;
    step(100);
    hold_device_completions = 1'b0;
    check_settled("backpressure full tracker");

    // A refill waits while the read port holds two reads
    read_hold = 1'b1;
    read_at(make_line(BLOCK_1, 21, 0));
    read_at(make_line(BLOCK_1, 22, 0), 1);
    read_at(make_line(BLOCK_1 + 26'd256, 0, 0), 2);
    wait_scripts();
    step(30);
    read_hold = 1'b0;
    check_settled("backpressure refill behind a full read port");

    // Late completion credits
    cpl_delay_min = 40;
    cpl_delay_max = 80;
    for (int index = 0; index < 12; index++)
      write_at(make_line(BLOCK_2, 3, index), 0);
    wait_scripts();
    check_settled("backpressure late completion credits");
    cpl_delay_min = 1;
    cpl_delay_max = 4;

    // Everything slow at once
    pool_blocks = '{BLOCK_0, BLOCK_1, BLOCK_2};
    pool_pages_per_block = 32;
    pool_lines_per_page = 4;
    write_percent = 45;
    read_percent = 45;
    write_ready_percent = 20;
    read_ready_percent = 20;
    read_latency_min = 1;
    read_latency_max = 60;
    cpl_delay_min = 1;
    cpl_delay_max = 30;
    inv_credit_delay_max = 20;
    inv_done_delay_max = 120;
    traffic_on = 1'b1;
    step(4000);
    check_settled("backpressure traffic");
  endtask

  // config: apply rules and the clearing of the bias cache
  task automatic test_config();
    int refills_before;
    int flips_before;
    load_basic_tables(BASE_A);
    set_table_word(BASE_B, BLOCK_0, 32'h0000_000F);
    set_table_word(BASE_B, BLOCK_2, 32'hFFFF_FFFF);
    start_slice(BASE_A);

    // An enable while enabled is ignored, and the cache keeps its blocks
    write_at(make_line(BLOCK_0, 0, 0));
    read_at(make_line(BLOCK_2, 0, 0));
    wait_scripts();
    check_settled("config warm-up");
    apply(1'b1, BASE_B, 1'b0);
    refills_before = refills;
    write_at(make_line(BLOCK_0, 1, 0));
    read_at(make_line(BLOCK_2, 1, 0));
    wait_scripts();
    check_settled("config enable while enabled");
    if (refills != refills_before)
      fail("an ignored apply changed the bias cache");

    // Disable with writes in flight: they are taken and drained
    pool_blocks = '{BLOCK_0, BLOCK_1, BLOCK_2};
    pool_pages_per_block = 8;
    write_percent = 50;
    read_percent = 30;
    traffic_on = 1'b1;
    step(300);
    traffic_on = 1'b0;
    write_at(make_line(BLOCK_2, 2, 0), 0, 1'b0, 1'b1);
    read_at(make_line(BLOCK_2, 2, 1), 0, 1'b0, 1'b0, 1'b1);
    apply(1'b0, BASE_C, 1'b0);
    write_at(make_line(BLOCK_2, 2, 2), 0, 1'b0, 1'b1);
    read_at(make_line(BLOCK_2, 2, 3), 0, 1'b0, 1'b0, 1'b1);
    wait_scripts();
    check_settled("config disable in traffic");

    // An enable while disabled but not empty is ignored
    apply(1'b1, BASE_A, 1'b1);
    wait_ready();
    inv_done_hold = 1'b1;
    write_at(make_line(BLOCK_1, 18, 0));
    wait_scripts();
    for (int wait_cycles = 0; wait_cycles < 200 && !inv_open; wait_cycles++)
      step(1);
    apply(1'b0, BASE_C, 1'b0);
    step(4);
    apply(1'b1, BASE_B, 1'b0);
    step(CLEAR_CYCLES + 2 * CLEAR_SLACK);
    inv_done_hold = 1'b0;
    check_settled("config enable while not empty");

    // A disable while clearing holds ready low
    apply(1'b1, BASE_A, 1'b1);
    step(100);
    apply(1'b0, BASE_A, 1'b0);
    step(CLEAR_CYCLES + 2 * CLEAR_SLACK);
    check_settled("config disable while clearing");

    // A new base clears the cache: blocks come from the new table
    apply(1'b1, BASE_B, 1'b1);
    wait_ready();
    refills_before = refills;
    flips_before = flips_committed;
    write_at(make_line(BLOCK_0, 1, 1));
    write_at(make_line(BLOCK_0, 2, 1));
    read_at(make_line(BLOCK_2, 0, 3));
    read_at(make_line(BLOCK_1, 0, 3));
    wait_scripts();
    check_settled("config new base");
    if (refills - refills_before < 3)
      fail("blocks cached under the old base were not refilled after an apply");
    if (flips_committed != flips_before + 2)
      fail("writes under the new table did not flip its device-biased pages");
    traffic_on = 1'b1;
    step(800);
    check_settled("config traffic on the new base");

    // A base near the top of the channel wraps
    set_table_word(BASE_C, BLOCK_0, 32'h0000_0F0F);
    set_table_word(BASE_C, BLOCK_2, 32'h8000_0001);
    apply(1'b0, BASE_B, 1'b0);
    step(4);
    apply(1'b1, BASE_C, 1'b1);
    wait_ready();
    flips_before = flips_committed;
    traffic_on = 1'b1;
    step(800);
    check_settled("config traffic on a wrapping base");
    if (flips_committed == flips_before)
      fail("no page flipped under a table that wraps the channel");
  endtask

  // reset: core reset in mid-traffic, then an access in the first cycle it can go
  task automatic test_reset();
    logic [36:0] flip_line = make_line(BLOCK_1, 30, 0);
    logic [36:0] refill_line = make_line(BLOCK_0 + 26'd256, 0, 0);
    load_basic_tables(BASE_A);
    set_table_word(BASE_A, BLOCK_0 + 26'd256, 32'h0000_0000);
    start_slice(BASE_A);
    pool_blocks = '{BLOCK_0, BLOCK_1, BLOCK_2};
    pool_pages_per_block = 8;
    write_percent = 45;
    read_percent = 30;
    write_ready_percent = 50;
    traffic_on = 1'b1;
    step(400);

    // Reset with a flip open and a refill outstanding
    inv_done_hold = 1'b1;
    read_latency_min = 200;
    read_latency_max = 200;
    write_at(flip_line);
    read_at(refill_line, 4);
    wait_scripts();
    for (int wait_cycles = 0; wait_cycles < 400 && !(inv_open && refill_busy); wait_cycles++)
      step(1);
    if (!(inv_open && refill_busy))
      fail("bench: no flip and refill were open before the reset");
    reset_core();
    traffic_on = 1'b0;
    inv_done_hold = 1'b0;
    read_latency_min = 4;
    read_latency_max = 12;
    write_ready_percent = 100;
    if (sts_writes != 0 || sts_ready)
      fail("status not cleared by core reset");
    wait_credits();
    apply(1'b1, BASE_A, 1'b1);
    write_at(flip_line);
    read_at(make_line(BLOCK_1, 30, 1));
    read_at(refill_line, 1);
    wait_scripts();
    if (writes[$].addr != flip_line || writes[$].sent != ready_first_cycle + 1
        || reads[$ - 1].sent != ready_first_cycle + 1)
      fail("bench: the first access after the reset did not go in its first cycle");
    check_settled("reset first access");
    if (flips_committed != 1)
      fail("the flip open at the reset was not run again");

    // Reset under heavy traffic
    write_ready_percent = 70;
    read_ready_percent = 70;
    traffic_on = 1'b1;
    step(600);
    reset_core();
    traffic_on = 1'b0;
    wait_credits();
    apply(1'b1, BASE_A, 1'b1);
    wait_ready();
    traffic_on = 1'b1;
    step(600);
    check_settled("reset second traffic");
  endtask

  // random: every knob drawn from the seed
  task automatic test_random();
    logic [25:0] block;
    logic [31:0] bias;
    logic [71:0] error_bits;
    pool_blocks.delete();
    for (int k = 0; k < 6; k++) begin
      block = 26'h000_0400 + 26'(256 * random_below(3));
      block = block + 26'(8 * random_below(4));
      pool_blocks.push_back(block);
      bias = random_next()[31:0];
      set_table_word(BASE_A, block, bias, chance(15));
      set_table_word(BASE_B, block, random_next()[31:0]);
      if (chance(25))
        corrupt_table_word(BASE_A, block, 72'h1 << random_below(72));
      else if (chance(20)) begin
        error_bits = 72'h1 << random_below(36);
        error_bits = error_bits | (72'h1 << (36 + random_below(36)));
        corrupt_table_word(BASE_A, block, error_bits);
      end
    end
    start_slice(BASE_A);
    pool_pages_per_block = 6;
    pool_lines_per_page = 3;
    for (int phase = 0; phase < 6 && !failed; phase++) begin
      write_percent = random_range(10, 60);
      read_percent = random_range(0, 60);
      write_ready_percent = random_range(20, 100);
      read_ready_percent = random_range(20, 100);
      read_latency_min = random_range(1, 10);
      read_latency_max = read_latency_min + random_range(0, 40);
      cpl_delay_max = random_range(1, 20);
      inv_credit_delay_max = random_range(1, 10);
      inv_done_delay_max = random_range(2, 80);
      traffic_on = 1'b1;
      step(1200);
      if (phase == 2) begin
        traffic_on = 1'b0;
        check_settled("random before the new base");
        apply(1'b0, BASE_A, 1'b0);
        step(4);
        apply(1'b1, BASE_B, 1'b1);
        wait_ready();
      end
    end
    check_settled("random");
  endtask

  // Test selection
  initial begin
    test_name = "basic";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    cycle_limit = 60000;
    rst_core_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    check_code();
    case (test_name)
      "basic": test_basic();
      "merge": test_merge();
      "flip": test_flip();
      "refill": test_refill();
      "backpressure": test_backpressure();
      "config": test_config();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
