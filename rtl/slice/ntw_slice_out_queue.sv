// Output register of a valid/ready port with a small queue behind it
//
// The port register is loaded from the queue head, or straight from the push when the queue is
// empty. The sender decides each push from the registered occupancy alone, so the ready input
// reaches only the load enables here. Data banks are loaded through clock gates.
module ntw_slice_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1,
  parameter int CONTROL_WIDTH = 1,
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 2)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic [COUNT_WIDTH-1:0] occupancy,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   out_ready,
  output logic                   out_taken
);

  logic [WIDTH-1:0]               queue_data [DEPTH];
  logic [WIDTH-1:0]               head_data;
  logic [DEPTH-1:0]               queue_write;
  logic [DEPTH-1:0]               queue_clock;
  logic [POINTER_WIDTH-1:0]       head;
  logic [POINTER_WIDTH-1:0]       tail;
  logic [COUNT_WIDTH-1:0]         queue_count;
  logic                           queue_empty;
  logic                           load;
  logic                           from_queue;
  logic                           from_push;
  logic                           queue_push;
  logic                           out_clock;
  logic [WIDTH-1:0]               out_next;
  logic [CONTROL_WIDTH-1:0]       out_control;
  logic [WIDTH-CONTROL_WIDTH-1:0] out_payload;

  assign queue_empty = queue_count == '0;
  assign load = !out_valid || out_ready;
  assign from_queue = load && !queue_empty;
  assign from_push = load && queue_empty && push;
  assign queue_push = push && !from_push;
  assign out_taken = out_valid && out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      occupancy <= '0;
    end else begin
      if (load) begin
        out_valid <= !queue_empty || push;
      end
      if (from_queue) begin
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (queue_push) begin
        tail <= (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      queue_count <= queue_count + COUNT_WIDTH'(queue_push) - COUNT_WIDTH'(from_queue);
      occupancy <= occupancy + COUNT_WIDTH'(push) - COUNT_WIDTH'(out_taken);
    end
  end

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign queue_write[i] = queue_push && tail == POINTER_WIDTH'(i);

    ntw_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_write[i]),
      .test_enable(scan_en),
      .gated_clk  (queue_clock[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge queue_clock[i]) begin
      data <= push_data;
    end

    assign queue_data[i] = data;
  end

  if (DEPTH > 1) begin : g_head
    assign head_data = queue_data[head];
  end else begin : g_single
    assign head_data = queue_data[0];
  end

  // Port register
  ntw_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (from_queue || from_push),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  assign out_next = from_queue ? head_data : push_data;

  always_ff @(posedge out_clock) begin
    out_payload <= out_next[WIDTH-CONTROL_WIDTH-1:0];
  end

  // The control fields at the top of the word are reset, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control <= '0;
    end else if (from_queue || from_push) begin
      out_control <= out_next[WIDTH-1-:CONTROL_WIDTH];
    end
  end

  assign out_data = {out_control, out_payload};

  // The sender keeps within the queue
  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> occupancy <= COUNT_WIDTH'(DEPTH));

endmodule
