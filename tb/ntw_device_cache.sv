// Device cache seen from the invalidate port, for the testbench
module ntw_device_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,
  input  int           ready_percent,
  input  logic         hold,
  input  int           ack_delay_min,
  input  int           ack_delay_max,
  input  logic         extra_ack,
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [45:12] inv_page,
  output logic         inv_ack
);
  timeunit 1ns;
  timeprecision 1ps;
  import ntw_ref_model::*;

  ntw_random random;
  longint cycle = 0;
  longint due[$];

  always @(posedge clk) begin
    if (random == null)
      random = new(seed ^ 64'h0000_00DE_71CE_CAC4);
    cycle++;
    // A stray acknowledge may also come during the reset
    if (!rst_n) begin
      due.delete();
      inv_ready <= 1'b0;
      inv_ack <= extra_ack;
    end else begin

      // One acknowledge per accepted invalidate, in order
      if (inv_valid && inv_ready) begin
        automatic longint when = cycle + random.range(ack_delay_min, ack_delay_max);
        if (due.size() > 0 && when <= due[$])
          when = due[$] + 1;
        due.push_back(when);
      end
      if (due.size() > 0 && due[0] <= cycle) begin
        inv_ack <= 1'b1;
        void'(due.pop_front());
      end else begin
        inv_ack <= extra_ack;
      end

      inv_ready <= !hold && random.chance(ready_percent);
    end
  end

endmodule
