// Device cache seen from the invalidate port, for the testbench
module ntw_device_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,
  input  int           ready_percent,
  input  logic         hold,
  input  int           ack_delay_min,
  input  int           ack_delay_max,
  input  int           line_delay_max,
  input  logic         extra_ack,
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [45:12] inv_page,
  output logic         inv_ack
);
  timeunit 1ns;
  timeprecision 1ps;
  import ntw_ref_model::*;

  typedef struct {
    longint due;
    logic [45:12] page;
  } open_invalidate_t;

  ntw_random random;
  longint cycle = 0;
  open_invalidate_t open[$];

  always @(posedge clk) begin
    if (random == null)
      random = new(seed ^ 64'h0000_00DE_71CE_CAC4);
    cycle++;
    // The lines go with the core reset, which the device cache shares. A stray
    // acknowledge may also come during the reset.
    if (!rst_n) begin
      open.delete();
      device_lines().clear();
      inv_ready <= 1'b0;
      inv_ack <= extra_ack;
    end else begin

      // One acknowledge per accepted invalidate, in order, with some cycles for each held line
      if (inv_valid && inv_ready) begin
        automatic open_invalidate_t invalidate;
        invalidate.page = inv_page;
        invalidate.due = cycle + random.range(ack_delay_min, ack_delay_max);
        repeat (device_lines().count_page(inv_page))
          invalidate.due += random.range(0, line_delay_max);
        if (open.size() > 0 && invalidate.due <= open[$].due)
          invalidate.due = open[$].due + 1;
        open.push_back(invalidate);
      end

      // The page's lines leave in the cycle that sends its acknowledge
      if (open.size() > 0 && open[0].due <= cycle) begin
        device_lines().remove_page(open[0].page);
        inv_ack <= 1'b1;
        void'(open.pop_front());
      end else begin
        inv_ack <= extra_ack;
      end

      inv_ready <= !hold && random.chance(ready_percent);
    end
  end

endmodule
