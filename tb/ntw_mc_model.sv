// Memory controller of one slice for the testbench
module ntw_mc_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice,
  input  logic [63:0]  seed,
  input  int           write_ready_percent,
  input  int           read_ready_percent,
  input  logic         write_hold,
  input  logic         read_hold,
  input  logic         done_hold,
  input  int           read_latency_min,
  input  int           read_latency_max,
  input  int           refill_latency,
  input  int           completion_delay_max,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [36:0]  wr_addr,
  input  logic [287:0] wr_data,
  input  logic [3:0]   wr_mask,
  input  logic         wr_last,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [36:0]  rd_addr,
  input  logic [6:0]   rd_id,
  input  logic [8:0]   rd_user,
  output logic         rdc_valid,
  output logic [6:0]   rdc_id,
  output logic [287:0] rdc_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import ntw_ref_model::*;

  typedef struct {
    longint due;
    logic [6:0] id;
    logic [36:0] line;
    logic [575:0] content;
    longint read_cycle;
    bit fill;
    longint fill_due;
  } pending_read_t;

  pending_read_t pending[$];
  pending_read_t current;
  ntw_random random;
  longint cycle = 0;
  logic [287:0] first_beat;
  logic [3:0] first_mask;
  bit have_first = 1'b0;
  bit second_beat_next = 1'b0;

  function automatic logic [287:0] noise();
    logic [287:0] value;
    for (int part = 0; part < 5; part++)
      value[64*part +: 64] = random.next();
    return value;
  endfunction

  always @(posedge clk) begin
    if (random == null)
      random = new(seed ^ (64'(slice) * 64'h0000_0100_0000_01B3));
    cycle++;

    // The controller shares the core reset, so nothing from before it survives
    if (!rst_n) begin
      pending.delete();
      have_first = 1'b0;
      second_beat_next = 1'b0;
      wr_ready <= 1'b0;
      rd_ready <= 1'b0;
      rdc_valid <= 1'b0;
      rdc_id <= 7'(random.next());
      rdc_data <= noise();
    end else begin

      // Write beats; the line is stored when its last beat is taken
      if (wr_valid && wr_ready) begin
        if (!wr_last) begin
          first_beat = wr_data;
          first_mask = wr_mask;
          have_first = 1'b1;
        end else begin
          if (have_first)
            memory().write_beats(slice, wr_addr, {wr_data, first_beat}, {wr_mask, first_mask});
          have_first = 1'b0;
        end
      end

      // Read requests see every write taken before them
      if (rd_valid && rd_ready) begin
        automatic pending_read_t request;
        request.id = rd_id;
        request.line = rd_addr;
        request.content = memory().read(slice, rd_addr);
        request.read_cycle = device_lines().cycle;
        request.fill = rd_id != REFILL_ID && !rd_user[8];
        if (rd_id == REFILL_ID && refill_latency > 0)
          request.due = cycle + refill_latency;
        else
          request.due = cycle + random.range(read_latency_min, read_latency_max);

        // A cacheable read completes only once the device cache holds its line
        if (request.fill) begin
          request.fill_due = request.due;
          request.due = request.fill_due + random.range(0, completion_delay_max);
        end
        pending.push_back(request);
      end

      // Fills of the device cache
      foreach (pending[index])
        if (pending[index].fill && pending[index].fill_due <= cycle) begin
          device_lines().install(slice, pending[index].line, pending[index].content, pending[index].read_cycle);
          pending[index].fill = 1'b0;
        end

      // Completions: two beats back to back, any order between reads
      if (second_beat_next) begin
        rdc_valid <= 1'b1;
        rdc_id <= current.id;
        rdc_data <= current.content[575:288];
        second_beat_next = 1'b0;
      end else begin
        automatic int ready[$];
        foreach (pending[index])
          if (pending[index].due <= cycle && !pending[index].fill)
            ready.push_back(index);
        if (ready.size() > 0 && !done_hold) begin
          automatic int pick = ready[random.below(ready.size())];
          current = pending[pick];
          pending.delete(pick);
          rdc_valid <= 1'b1;
          rdc_id <= current.id;
          rdc_data <= current.content[287:0];
          second_beat_next = 1'b1;
        end else begin
          rdc_valid <= 1'b0;
          rdc_id <= 7'(random.next());
          rdc_data <= noise();
        end
      end

      wr_ready <= !write_hold && random.chance(write_ready_percent);
      rd_ready <= !read_hold && random.chance(read_ready_percent);
    end
  end

endmodule
