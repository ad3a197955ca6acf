// Transaction-level reference model of the non-temporal write path
package ntw_ref_model;

  localparam int SLICES = 8;
  localparam int TRACKER_DEPTH = ntw_pkg::TRACKER_DEPTH;
  localparam int MERGE_ENTRIES = ntw_pkg::MERGE_ENTRIES;
  localparam int TAGS_PER_ENTRY = ntw_pkg::TAGS_PER_ENTRY;
  localparam logic [6:0] REFILL_ID = ntw_pkg::REFILL_ID;
  localparam logic [8:0] REFILL_USER = 9'h100;

  // A write or read reaches its slice within this many cycles of its port
  // handshake while no slice is short of credits and all are enabled.
  localparam int PROMPT_CYCLES = 8;

  // Random numbers
  // Our own xorshift generator, so that a seed gives the same run in every
  // simulator.
  class ntw_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] line_data();
      logic [511:0] value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction
  endclass

  // SEC-DED code
  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic logic [63:0][6:0] secded_positions();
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

  function automatic logic [6:0][63:0] secded_masks();
    logic [63:0][6:0] positions = secded_positions();
    logic [6:0][63:0] masks = '0;
    for (int index = 0; index < 64; index++)
      for (int j = 0; j < 7; j++)
        masks[j][index] = positions[index][j];
    return masks;
  endfunction

  localparam logic [63:0][6:0] DATA_POSITIONS = secded_positions();
  localparam logic [6:0][63:0] CHECK_MASKS = secded_masks();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [6:0] checks;
    for (int j = 0; j < 7; j++)
      checks[j] = ^(data & CHECK_MASKS[j]);
    return {^data ^ ^checks, checks};
  endfunction

  // Bit by bit from the definition, for any width; the self-test holds the
  // fast form above to it.
  function automatic logic [7:0] secded_check_generic(logic [63:0] data, int data_bits, int check_bits);
    logic [7:0] checks = '0;
    int position = 1;
    logic parity = 1'b0;
    for (int index = 0; index < data_bits; index++) begin
      while ((position & (position - 1)) == 0)
        position++;
      for (int j = 0; j < check_bits; j++)
        if (position[j])
          checks[j] = checks[j] ^ data[index];
      parity = parity ^ data[index];
      position++;
    end
    for (int j = 0; j < check_bits; j++)
      parity = parity ^ checks[j];
    checks[check_bits] = parity;
    return checks;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic single_error;
    logic double_error;
  } decode_t;

  function automatic decode_t secded_decode(logic [63:0] data, logic [7:0] check);
    logic [7:0] recomputed = secded_check(data);
    logic [6:0] syndrome = recomputed[6:0] ^ check[6:0];
    logic overall = ^data ^ ^check;
    decode_t result;
    result.data = data;
    result.single_error = 1'b0;
    result.double_error = 1'b0;
    if (overall) begin
      result.single_error = 1'b1;
      for (int index = 0; index < 64; index++)
        if (DATA_POSITIONS[index] == syndrome)
          result.data[index] = ~data[index];
    end else if (syndrome != '0) begin
      result.double_error = 1'b1;
    end
    return result;
  endfunction

  // Codeword position of data bit i or check bit j, for error injection
  function automatic logic [71:0] flip_codeword_position(logic [71:0] word, int position);
    logic [71:0] value = word;
    if (position == 0) begin
      value[71] = ~value[71];
    end else if ((position & (position - 1)) == 0) begin
      for (int j = 0; j < 7; j++)
        if (position == (1 << j))
          value[64 + j] = ~value[64 + j];
    end else begin
      for (int index = 0; index < 64; index++)
        if (DATA_POSITIONS[index] == 7'(position))
          value[index] = ~value[index];
    end
    return value;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  // Memory line: word w with its check byte at [72*w +: 72], so beat b is
  // [288*b +: 288] in the controller's layout.
  function automatic logic [575:0] encode_line(logic [511:0] data);
    logic [575:0] line;
    for (int word = 0; word < 8; word++)
      line[72*word +: 72] = encode_word(data[64*word +: 64]);
    return line;
  endfunction

  // Address fields
  function automatic logic [2:0] slice_of(logic [45:6] address);
    return address[14:12];
  endfunction

  function automatic logic [36:0] channel_line(logic [45:6] address);
    return {address[45:15], address[11:6]};
  endfunction

  function automatic logic [45:6] line_address(logic [2:0] slice, logic [36:0] line);
    return {line[36:6], slice, line[5:0]};
  endfunction

  function automatic logic [45:12] page_of(logic [45:6] address);
    return address[45:12];
  endfunction

  function automatic logic [25:0] block_of(logic [45:6] address);
    return address[45:20];
  endfunction

  function automatic logic [45:6] make_address(logic [2:0] slice, logic [25:0] block, logic [4:0] page, logic [5:0] line);
    return {block, page, slice, line};
  endfunction

  function automatic logic [28:0] block_key(logic [2:0] slice, logic [25:0] block);
    return {slice, block};
  endfunction

  // Memory behind the eight controllers
  class ntw_memory;
    logic [575:0] lines[logic [39:0]];

    function logic [575:0] read(logic [2:0] slice, logic [36:0] line);
      logic [39:0] key = {slice, line};
      if (lines.exists(key))
        return lines[key];
      return '0;
    endfunction

    function void write_word(logic [2:0] slice, logic [36:0] line, int word, logic [71:0] value);
      logic [575:0] content = read(slice, line);
      content[72*word +: 72] = value;
      lines[{slice, line}] = content;
    endfunction

    function void write_beats(logic [2:0] slice, logic [36:0] line, logic [575:0] beats, logic [7:0] mask);
      logic [575:0] content = read(slice, line);
      for (int word = 0; word < 8; word++)
        if (mask[word])
          content[72*word +: 72] = beats[72*word +: 72];
      lines[{slice, line}] = content;
    endfunction
  endclass

  ntw_memory memory_image;

  function automatic ntw_memory memory();
    if (memory_image == null)
      memory_image = new();
    return memory_image;
  endfunction

  // Lines held by the device cache
  // The memory controller models install lines and the device cache model
  // removes them, so the coherence checks sit here, where both calls meet.
  // The testbench sets the cycle at the falling edge, so every call on a
  // rising edge sees that edge's number.
  class ntw_device_lines;
    typedef struct {
      logic [575:0] content;
      longint read_cycle;
      longint install_cycle;
    } held_line_t;

    held_line_t lines[logic [45:6]];
    longint ack_cycle[logic [45:12]];
    longint completed_cycle[logic [45:6]];
    longint install_cycle[logic [45:6]];
    longint remove_cycle[logic [45:6]];
    int installs = 0;
    int removals = 0;
    longint cycle = 0;
    string errors[$];

    function void error(string message);
      errors.push_back($sformatf("cycle %0d: %s", cycle, message));
    endfunction

    function bit stale(logic [45:6] address, logic [575:0] content);
      return content != memory().read(slice_of(address), channel_line(address));
    endfunction

    function void install(logic [2:0] slice, logic [36:0] line, logic [575:0] content, longint read_cycle);
      logic [45:6] address = line_address(slice, line);
      logic [45:12] page = page_of(address);
      if (ack_cycle.exists(page) && read_cycle <= ack_cycle[page])
        error($sformatf("line %h installed from a read issued in cycle %0d, at or before the inv_ack of page %h in cycle %0d",
                        address, read_cycle, page, ack_cycle[page]));
      if (completed_cycle.exists(address) && stale(address, content))
        error($sformatf("stale line %h installed after the completion of a host write to it in cycle %0d",
                        address, completed_cycle[address]));
      lines[address].content = content;
      lines[address].read_cycle = read_cycle;
      lines[address].install_cycle = cycle;
      install_cycle[address] = cycle;
      installs++;
    endfunction

    function int count_page(logic [45:12] page);
      int count = 0;
      foreach (lines[address])
        if (page_of(address) == page)
          count++;
      return count;
    endfunction

    function void remove_page(logic [45:12] page);
      logic [45:6] doomed[$];
      foreach (lines[address])
        if (page_of(address) == page)
          doomed.push_back(address);
      foreach (doomed[index]) begin
        lines.delete(doomed[index]);
        remove_cycle[doomed[index]] = cycle;
        removals++;
      end
      ack_cycle[page] = cycle;
    endfunction

    // A host write to a line has been completed on cpl_
    function void write_completed(logic [45:6] address);
      completed_cycle[address] = cycle;
      foreach (lines[held])
        if (page_of(held) == page_of(address) && stale(held, lines[held].content))
          error($sformatf("stale line %h of page %h held at the completion of a host write to line %h (installed in cycle %0d)",
                          held, page_of(address), address, lines[held].install_cycle));
    endfunction

    function void forget_slice(logic [2:0] slice);
      logic [45:6] doomed[$];
      foreach (lines[address])
        if (slice_of(address) == slice)
          doomed.push_back(address);
      foreach (doomed[index])
        lines.delete(doomed[index]);
    endfunction

    function void clear();
      lines.delete();
      ack_cycle.delete();
      completed_cycle.delete();
    endfunction
  endclass

  ntw_device_lines device_lines_image;

  function automatic ntw_device_lines device_lines();
    if (device_lines_image == null)
      device_lines_image = new();
    return device_lines_image;
  endfunction

  // Records
  typedef struct {
    int serial;
    logic [15:0] tag;
    logic [45:6] address;
    logic [511:0] data;
    longint accept_cycle;
    bit prompt;
    bit covered;
    longint covered_cycle;
  } write_record_t;

  class line_record;
    write_record_t writes[$];
    int written_serial = -1;
    int last_serial = -1;
    logic [511:0] last_data;
  endclass

  typedef struct {
    logic [7:0] device_id;
    logic [45:6] address;
    longint accept_cycle;
    bit prompt;
    bit expect_uncached;
    bit ambiguous;
    bit must_hold;
    bit issued;
    bit uncached;
  } read_record_t;

  class flip_record;
    logic [45:12] page;
    longint request_cycle;
    bit request_prompt;
    longint presented_cycle = -1;
    longint accepted_cycle = -1;
    longint ack_cycle = -1;
    longint table_cycle = -1;
    int drain_first[$];
  endclass

  typedef struct {
    logic [36:0] line;
    int word;
    logic [71:0] value;
    logic [28:0] block;
    logic [45:12] page;
  } table_write_t;

  // Reference model
  class ntw_reference;
    string errors[$];
    longint cycle;

    // Configuration copies of the slices
    bit enabled[SLICES];
    logic [36:0] bias_base[SLICES];

    // Effective bias word of each block as the slice sees it, with the
    // uncertain flag in bit 32
    logic [32:0] bias_words[logic [28:0]];
    bit touched_blocks[logic [28:0]];

    // Writes
    line_record lines[logic [45:6]];
    logic [45:6] tag_lines[logic [15:0]];
    longint serial_covered[int];
    int next_serial;
    int outstanding_tags[SLICES];

    // Reads
    read_record_t reads[logic [7:0]];
    logic [7:0] slots[logic [9:0]];
    bit refill_pending[SLICES];
    int reads_in_flight[SLICES];

    // Flips
    flip_record flips[logic [45:12]];
    flip_record committed[logic [45:12]];
    logic [45:12] ack_order[$];
    table_write_t table_writes[SLICES][$];
    flip_record running[SLICES];

    // A read taken this many cycles or more after the write that starts a
    // flip must be held (0 turns the rule off). Tests set it only where the
    // write's lookup is uncontended, so its compare is at cycle 4.
    int flip_window;

    // Expected counters since the last core reset
    int writes_count[SLICES];
    int drains_count[SLICES];
    int flips_count[SLICES];
    int ecc_corrected[SLICES];
    int ecc_uncorrectable[SLICES];
    bit ecc_known[SLICES];

    function new();
      cycle = 0;
      for (int slice = 0; slice < SLICES; slice++)
        bias_base[slice] = '0;
      next_serial = 0;
      flip_window = 0;
      core_reset();
    endfunction

    function void error(string message);
      errors.push_back($sformatf("cycle %0d: %s", cycle, message));
    endfunction

    // Bias state
    function logic [32:0] bias_word(logic [2:0] slice, logic [25:0] block);
      logic [28:0] key = block_key(slice, block);
      logic [36:0] table_line;
      logic [575:0] content;
      decode_t decoded;
      if (bias_words.exists(key))
        return bias_words[key];
      table_line = bias_base[slice] + 37'(block >> 3);
      content = memory().read(slice, table_line);
      decoded = secded_decode(content[72*block[2:0] +: 64], content[72*block[2:0] + 64 +: 8]);
      if (decoded.double_error)
        bias_words[key] = '1;
      else
        bias_words[key] = decoded.data[32:0];
      return bias_words[key];
    endfunction

    function bit device_biased(logic [45:12] page);
      logic [32:0] word = bias_word(page[14:12], page[45:20]);
      return word[page[19:15]];
    endfunction

    function bit uncertain(logic [45:12] page);
      logic [32:0] word = bias_word(page[14:12], page[45:20]);
      return word[32];
    endfunction

    function bit prompt_now();
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!enabled[slice])
          return 1'b0;
        if (outstanding_tags[slice] > MERGE_ENTRIES - 6)
          return 1'b0;
        if (reads_in_flight[slice] > TRACKER_DEPTH - 6)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Configuration
    function void apply(int slice, bit enable, logic [36:0] base, bit empty);
      if (!enable) begin
        enabled[slice] = 1'b0;
      end else if (!enabled[slice] && empty) begin
        // Software drops the device's lines of the slice before it moves the
        // bias table, because the new table may show a cached page as host-biased.
        if (bias_base[slice] != base)
          device_lines().forget_slice(3'(slice));
        enabled[slice] = 1'b1;
        bias_base[slice] = base;
        forget_bias(slice);
      end
    endfunction

    function void forget_bias(int slice);
      logic [28:0] keys[$];
      foreach (bias_words[key])
        if (key[28:26] == 3'(slice))
          keys.push_back(key);
      foreach (keys[index])
        bias_words.delete(keys[index]);
    endfunction

    function void core_reset();
      foreach (lines[address]) begin
        lines[address].writes.delete();
      end
      tag_lines.delete();
      reads.delete();
      slots.delete();
      flips.delete();
      ack_order.delete();
      bias_words.delete();
      // The bench applies the same base again after a core reset, so the
      // model keeps it for writes that wait at the port until then.
      for (int slice = 0; slice < SLICES; slice++) begin
        enabled[slice] = 1'b0;
        table_writes[slice].delete();
        running[slice] = null;
        refill_pending[slice] = 1'b0;
        reads_in_flight[slice] = 0;
        outstanding_tags[slice] = 0;
        writes_count[slice] = 0;
        drains_count[slice] = 0;
        flips_count[slice] = 0;
        ecc_corrected[slice] = 0;
        ecc_uncorrectable[slice] = 0;
        ecc_known[slice] = 1'b1;
      end
    endfunction

    // Ingress
    function void write_accepted(logic [45:6] address, logic [15:0] tag, logic [511:0] data);
      write_record_t record;
      logic [2:0] slice = slice_of(address);
      logic [45:12] page = page_of(address);
      if (tag_lines.exists(tag))
        error($sformatf("tag %h offered twice", tag));
      record.serial = next_serial++;
      record.tag = tag;
      record.address = address;
      record.data = data;
      record.accept_cycle = cycle;
      record.prompt = prompt_now();
      record.covered = 1'b0;
      record.covered_cycle = -1;
      if (!lines.exists(address))
        lines[address] = new();
      lines[address].writes.push_back(record);
      lines[address].last_serial = record.serial;
      lines[address].last_data = data;
      tag_lines[tag] = address;
      outstanding_tags[slice]++;
      writes_count[slice]++;
      touched_blocks[block_key(slice, block_of(address))] = 1'b1;
      if (device_biased(page)) begin
        if (!flips.exists(page)) begin
          flips[page] = new();
          flips[page].page = page;
          flips[page].request_cycle = cycle;
          flips[page].request_prompt = record.prompt;
        end
        foreach (reads[id])
          if (!reads[id].issued && page_of(reads[id].address) == page)
            reads[id].ambiguous = 1'b1;
      end
    endfunction

    // Device reads
    function void read_accepted(logic [45:6] address, logic [7:0] device_id);
      read_record_t record;
      logic [45:12] page = page_of(address);
      if (reads.exists(device_id))
        error($sformatf("device id %h offered twice", device_id));
      record.device_id = device_id;
      record.address = address;
      record.accept_cycle = cycle;
      record.prompt = prompt_now();
      record.expect_uncached = !device_biased(page) || uncertain(page);
      record.ambiguous = flips.exists(page);
      record.must_hold = 1'b0;
      if (flip_window > 0 && flips.exists(page))
        if (flips[page].request_prompt && record.prompt && cycle >= flips[page].request_cycle + flip_window)
          record.must_hold = 1'b1;
      record.issued = 1'b0;
      record.uncached = 1'b0;
      reads[device_id] = record;
      reads_in_flight[slice_of(address)]++;
      touched_blocks[block_key(slice_of(address), block_of(address))] = 1'b1;
    endfunction

    // Memory controller reads
    function void memory_read(int slice, logic [36:0] line, logic [6:0] id, logic [8:0] user);
      logic [45:6] address = line_address(3'(slice), line);
      logic [45:12] page = page_of(address);
      logic [7:0] device_id = user[7:0];
      read_record_t record;
      if (id == REFILL_ID) begin
        refill_read(slice, line, user);
        return;
      end
      if (int'(id) >= TRACKER_DEPTH)
        error($sformatf("slice %0d read id %0d beyond the tracker", slice, id));
      if (slots.exists({3'(slice), id}))
        error($sformatf("slice %0d read id %0d reused while in flight", slice, id));
      if (!reads.exists(device_id) || reads[device_id].issued) begin
        error($sformatf("slice %0d read of line %h with device id %h matches no waiting device read", slice, line, device_id));
        return;
      end
      record = reads[device_id];
      if (record.address != address)
        error($sformatf("device read %h issued to slice %0d line %h, expected address %h", device_id, slice, line, record.address));
      if (user[8]) begin
        if (!record.expect_uncached && !record.ambiguous && !record.must_hold && device_biased(page))
          error($sformatf("device read %h to device-biased page %h issued uncached with no flip", device_id, page));
      end else begin
        if (!device_biased(page))
          error($sformatf("device read %h issued cacheable to host-biased page %h", device_id, page));
        if (uncertain(page))
          error($sformatf("device read %h issued cacheable to page %h of an uncertain block", device_id, page));
        if (record.expect_uncached)
          error($sformatf("device read %h accepted while page %h was host-biased or uncertain, issued cacheable", device_id, page));
        if (record.must_hold)
          error($sformatf("device read %h arrived after the flip of page %h began and was not held", device_id, page));
      end
      if (flips.exists(page) && flips[page].presented_cycle >= 0)
        error($sformatf("device read %h issued while page %h is flipping (invalidate sent, not acknowledged)", device_id, page));
      if (record.must_hold && !committed.exists(page))
        error($sformatf("held device read %h issued before its flip committed", device_id));
      if (committed.exists(page)) begin
        flip_record flip = committed[page];
        if (record.prompt && record.accept_cycle <= flip.ack_cycle - PROMPT_CYCLES) begin
          foreach (flip.drain_first[index])
            if (!serial_covered.exists(flip.drain_first[index]) || serial_covered[flip.drain_first[index]] >= cycle)
              error($sformatf("held device read %h to page %h issued before the page's buffered lines reached memory", device_id, page));
          if (flip.table_cycle < 0 || flip.table_cycle >= cycle)
            error($sformatf("held device read %h to page %h issued before the flip's table write reached memory", device_id, page));
        end
      end
      record.issued = 1'b1;
      record.uncached = user[8];
      reads[device_id] = record;
      slots[{3'(slice), id}] = device_id;
    endfunction

    function void refill_read(int slice, logic [36:0] line, logic [8:0] user);
      logic [36:0] offset = line - bias_base[slice];
      logic [575:0] content = memory().read(3'(slice), line);
      logic [28:0] candidates[$];
      int singles = 0;
      int doubles = 0;
      if (user != REFILL_USER)
        error($sformatf("slice %0d refill with user bits %h", slice, user));
      if (refill_pending[slice])
        error($sformatf("slice %0d second refill while one is in flight", slice));
      refill_pending[slice] = 1'b1;
      if (slots.exists({3'(slice), REFILL_ID}))
        error($sformatf("slice %0d refill id in flight twice", slice));
      slots[{3'(slice), REFILL_ID}] = 8'h00;
      foreach (touched_blocks[key])
        if (key[28:26] == 3'(slice) && 37'(key[25:3]) == offset)
          candidates.push_back(key);
      if (candidates.size() == 0) begin
        error($sformatf("slice %0d refill of line %h, which holds no block in use (base %h)", slice, line, bias_base[slice]));
        return;
      end
      for (int index = 0; index < table_writes[slice].size(); index++)
        if (table_writes[slice][index].line == line && candidates.size() == 1 && table_writes[slice][index].block == candidates[0])
          error($sformatf("slice %0d refill of table line %h before the flip's table write reached memory", slice, line));
      if (candidates.size() == 1)
        foreach (flips[page])
          if (flips[page].presented_cycle >= 0 && block_key(page[14:12], page[45:20]) == candidates[0])
            error($sformatf("slice %0d refill of block %h while its flip runs, so its way was replaced", slice, candidates[0][25:0]));
      foreach (candidates[index]) begin
        decode_t decoded = secded_decode(content[72*candidates[index][2:0] +: 64], content[72*candidates[index][2:0] + 64 +: 8]);
        singles += int'(decoded.single_error);
        doubles += int'(decoded.double_error);
      end
      if (singles == 0 && doubles == 0) begin
      end else if (candidates.size() == 1) begin
        ecc_corrected[slice] += singles;
        ecc_uncorrectable[slice] += doubles;
      end else begin
        ecc_known[slice] = 1'b0;
      end
    endfunction

    function void memory_read_done(int slice, logic [6:0] id);
      logic [7:0] device_id;
      if (!slots.exists({3'(slice), id})) begin
        error($sformatf("slice %0d completion for id %0d with no read in flight", slice, id));
        return;
      end
      device_id = slots[{3'(slice), id}];
      slots.delete({3'(slice), id});
      if (id == REFILL_ID) begin
        refill_pending[slice] = 1'b0;
      end else begin
        reads.delete(device_id);
        reads_in_flight[slice]--;
      end
    endfunction

    // Memory controller writes
    function void memory_write(int slice, logic [36:0] line, logic [575:0] beats, logic [7:0] mask);
      for (int word = 0; word < 8; word++)
        if (mask[word] && beats[72*word + 64 +: 8] != secded_check(beats[72*word +: 64]))
          error($sformatf("slice %0d write of line %h word %0d: check byte %h, expected %h", slice, line, word, beats[72*word + 64 +: 8], secded_check(beats[72*word +: 64])));
      if (mask == 8'hFF)
        line_write(slice, line, beats);
      else if ($countones(mask) == 1)
        table_write(slice, line, beats, mask);
      else
        error($sformatf("slice %0d write of line %h with mask %b", slice, line, mask));
    endfunction

    function void line_write(int slice, logic [36:0] line, logic [575:0] beats);
      logic [45:6] address = line_address(3'(slice), line);
      logic [511:0] data;
      line_record record;
      int match = -1;
      for (int word = 0; word < 8; word++)
        data[64*word +: 64] = beats[72*word +: 64];
      if (!lines.exists(address)) begin
        error($sformatf("slice %0d wrote line %h, which no write addressed", slice, line));
        return;
      end
      record = lines[address];
      foreach (record.writes[index])
        if (record.writes[index].data == data && !record.writes[index].covered)
          match = index;
      if (match < 0) begin
        error($sformatf("slice %0d line %h written with data of no waiting write", slice, line));
        return;
      end
      if (record.writes[match].serial < record.written_serial)
        error($sformatf("slice %0d line %h: older data written after newer", slice, line));
      if (device_biased(page_of(address)))
        error($sformatf("slice %0d line %h of device-biased page written before its invalidate was acknowledged", slice, line));
      foreach (record.writes[index])
        if (!record.writes[index].covered && record.writes[index].serial <= record.writes[match].serial) begin
          record.writes[index].covered = 1'b1;
          record.writes[index].covered_cycle = cycle;
          serial_covered[record.writes[index].serial] = cycle;
        end
      record.written_serial = record.writes[match].serial;
      drains_count[slice]++;
    endfunction

    function void table_write(int slice, logic [36:0] line, logic [575:0] beats, logic [7:0] mask);
      table_write_t expected;
      int word = 0;
      for (int index = 0; index < 8; index++)
        if (mask[index])
          word = index;
      if (table_writes[slice].size() == 0) begin
        error($sformatf("slice %0d table write to line %h word %0d with no committed flip", slice, line, word));
        return;
      end
      expected = table_writes[slice].pop_front();
      if (committed.exists(expected.page) && committed[expected.page].table_cycle < 0)
        committed[expected.page].table_cycle = cycle;
      if (expected.line != line || expected.word != word)
        error($sformatf("slice %0d table write to line %h word %0d, expected line %h word %0d", slice, line, word, expected.line, expected.word));
      else if (beats[72*word +: 72] != expected.value)
        error($sformatf("slice %0d table word %h, expected %h", slice, beats[72*word +: 72], expected.value));
    endfunction

    // Completions
    function void completion(logic [15:0] tag);
      logic [45:6] address;
      line_record record;
      int match = -1;
      if (!tag_lines.exists(tag)) begin
        error($sformatf("completion of tag %h, which is not outstanding", tag));
        return;
      end
      address = tag_lines[tag];
      record = lines[address];
      foreach (record.writes[index])
        if (record.writes[index].tag == tag)
          match = index;
      if (!record.writes[match].covered || record.writes[match].covered_cycle >= cycle)
        error($sformatf("tag %h completed before its data reached memory (line %h)", tag, address));
      record.writes.delete(match);
      tag_lines.delete(tag);
      outstanding_tags[slice_of(address)]--;
    endfunction

    // Invalidates
    function int reads_issued_to(logic [45:12] page);
      int count = 0;
      foreach (slots[key])
        if (key[6:0] != REFILL_ID && reads.exists(slots[key]) && !reads[slots[key]].uncached
            && page_of(reads[slots[key]].address) == page)
          count++;
      return count;
    endfunction

    function void invalidate_presented(logic [45:12] page);
      if (!flips.exists(page)) begin
        error($sformatf("invalidate of page %h, which needs no flip", page));
        return;
      end
      if (flips[page].presented_cycle >= 0) begin
        error($sformatf("second invalidate of page %h", page));
        return;
      end
      flips[page].presented_cycle = cycle;
      foreach (flips[other])
        if (other != page && other[14:12] == page[14:12] && flips[other].presented_cycle >= 0 && flips[other].presented_cycle < cycle)
          error($sformatf("slice %0d invalidate of page %h while page %h waits for its acknowledge", page[14:12], page, other));
      if (running[page[14:12]] != null)
        flip_still_running(running[page[14:12]], page);
      if (reads_issued_to(page) != 0)
        error($sformatf("invalidate of page %h sent with %0d cacheable reads to it in flight", page, reads_issued_to(page)));
    endfunction

    // A slice runs one flip at a time, and a flip ends only when its table
    // write and the page's lines from the commit are accepted.
    function void flip_still_running(flip_record flip, logic [45:12] page);
      if (flip.table_cycle < 0 || flip.table_cycle >= cycle)
        error($sformatf("slice %0d invalidate of page %h before the table write of the flip of page %h", page[14:12], page, flip.page));
      foreach (flip.drain_first[index])
        if (!serial_covered.exists(flip.drain_first[index]) || serial_covered[flip.drain_first[index]] >= cycle)
          error($sformatf("slice %0d invalidate of page %h before the lines of the flip of page %h", page[14:12], page, flip.page));
    endfunction

    function void invalidate_accepted(logic [45:12] page);
      if (flips.exists(page))
        flips[page].accepted_cycle = cycle;
      ack_order.push_back(page);
    endfunction

    function void invalidate_ack();
      logic [45:12] page;
      logic [2:0] slice;
      logic [25:0] block;
      flip_record flip;
      table_write_t expected;
      // An acknowledge with no invalidate open is ignored
      if (ack_order.size() == 0)
        return;
      page = ack_order.pop_front();
      if (!flips.exists(page))
        return;
      flip = flips[page];
      flips.delete(page);
      flip.ack_cycle = cycle;
      slice = page[14:12];
      block = page[45:20];
      bias_words[block_key(slice, block)] = bias_word(slice, block) & ~(33'h1 << page[19:15]);
      expected.line = bias_base[slice] + 37'(block >> 3);
      expected.word = int'(block[2:0]);
      expected.value = encode_word({31'h0, bias_words[block_key(slice, block)]});
      expected.block = block_key(slice, block);
      expected.page = page;
      table_writes[slice].push_back(expected);
      flips_count[slice]++;
      foreach (lines[address]) begin
        line_record record = lines[address];
        if (page_of(address) != page)
          continue;
        foreach (record.writes[index])
          if (!record.writes[index].covered && record.writes[index].prompt
              && record.writes[index].accept_cycle <= cycle - PROMPT_CYCLES)
            flip.drain_first.push_back(record.writes[index].serial);
      end
      committed[page] = flip;
      running[slice] = flip;
    endfunction

    // End of a test
    function bit quiet();
      if (tag_lines.size() != 0 || reads.size() != 0 || flips.size() != 0 || ack_order.size() != 0)
        return 1'b0;
      for (int slice = 0; slice < SLICES; slice++)
        if (table_writes[slice].size() != 0 || refill_pending[slice])
          return 1'b0;
      return 1'b1;
    endfunction

    function string pending_summary();
      return $sformatf("%0d writes, %0d reads, %0d flips, %0d acks outstanding", tag_lines.size(), reads.size(), flips.size(), ack_order.size());
    endfunction

    function void check_memory();
      foreach (lines[address]) begin
        line_record record = lines[address];
        logic [575:0] content;
        if (record.writes.size() != 0 || record.written_serial != record.last_serial)
          continue;
        content = memory().read(slice_of(address), channel_line(address));
        if (content != encode_line(record.last_data))
          error($sformatf("memory line %h does not hold the last data written to it", address));
      end
    endfunction
  endclass

  // Self-test of the address fields on a worked example
  function automatic string address_self_test();
    logic [45:6] address = 40'(46'h0123_4567_A9C0 >> 6);
    if (address != 40'h4_8D15_9EA7 || slice_of(address) != 3'd2 || channel_line(address) != 37'h0_91A2_B3E7)
      return "line, slice or channel line";
    if (address[45:15] != 31'h246_8ACF || block_of(address) != 26'h12_3456 || address[19:15] != 5'd15)
      return "channel page or bias block";
    if (address[27:20] != 8'h56 || address[45:28] != 18'h1234 || page_of(address) != 34'h1234_567A)
      return "set, tag or invalidate page";
    if (37'(block_of(address) >> 3) != 37'h2_468A || address[22:20] != 3'd6)
      return "bias-table line or word";
    if (line_address(slice_of(address), channel_line(address)) != address)
      return "line from channel line";
    return "";
  endfunction

  // Self-test of the code
  function automatic string secded_self_test(ntw_random random);
    for (int trial = 0; trial < 64; trial++) begin
      logic [63:0] data = (trial == 0) ? '0 : random.next();
      logic [71:0] word = encode_word(data);
      decode_t decoded;
      int first = random.below(72);
      int second = (first + 1 + random.below(71)) % 72;
      if (word[71:64] != secded_check_generic(data, 64, 7))
        return $sformatf("check byte of %h differs from the definition", data);
      decoded = secded_decode(word[63:0], word[71:64]);
      if (decoded.single_error || decoded.double_error || decoded.data != data)
        return $sformatf("clean word %h not clean", data);
      word = flip_codeword_position(encode_word(data), first);
      decoded = secded_decode(word[63:0], word[71:64]);
      if (!decoded.single_error || decoded.double_error || decoded.data != data)
        return $sformatf("single error at position %0d of %h not corrected", first, data);
      word = flip_codeword_position(word, second);
      decoded = secded_decode(word[63:0], word[71:64]);
      if (decoded.single_error || !decoded.double_error)
        return $sformatf("errors at positions %0d and %0d of %h not flagged", first, second, data);
    end
    if (secded_check(64'h0) != 8'h00 || secded_check(64'h1) != 8'h83 || secded_check(64'h8000) != 8'h15
        || secded_check(64'h0123_4567_89AB_CDEF) != 8'h9C || secded_check('1) != 8'hFF)
      return "check bytes of the example words";
    return "";
  endfunction

endpackage
