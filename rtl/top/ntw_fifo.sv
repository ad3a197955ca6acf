// Queue with a bypass from push to head, filled on credits so it never refuses
module ntw_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;

  assign empty = count == '0;
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : storage[read_pointer];

  // Every push is written, also one popped in the cycle it arrives, so the
  // storage enables depend on push alone and the late pop only moves pointers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push && !pop |-> count != COUNT_WIDTH'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
