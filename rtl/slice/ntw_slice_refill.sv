// Bias refill, one block at a time
//
// The refill reads the table line of the missed block with the reserved read id, keeps the block's
// word from its beat and checks it with SEC-DED(72,64). A single error is corrected; a double error
// installs the block with all 32 pages device-biased, which is safe because a flip rewrites the word.
// The entry is then written into the victim way chosen at the miss.
module ntw_slice_refill (
  input  logic         clk,
  input  logic         rst_n,

  // Start, from the lookup result
  input  logic         start,
  input  logic [25:0]  start_block,
  input  logic         start_way,
  input  logic [36:0]  base,
  output logic         idle,

  // Table line read
  output logic         request,
  output logic [36:0]  request_address,
  input  logic         request_taken,

  // Read completion beats with the refill id
  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic [287:0] beat_data,

  // Install, kept off the way of an active flip's block
  input  logic         flip_busy,
  input  logic [7:0]   flip_set,
  input  logic         flip_way,
  output logic         install_write,
  output logic [7:0]   install_set,
  output logic         install_way,
  output logic [50:0]  install_entry,
  input  logic         install_now,

  output logic         corrected_event,
  output logic         uncorrectable_event
);

  localparam logic [2:0] REFILL_IDLE = 3'd0;
  localparam logic [2:0] REFILL_SUM = 3'd1;
  localparam logic [2:0] REFILL_CARRY = 3'd2;
  localparam logic [2:0] REFILL_REQUEST = 3'd3;
  localparam logic [2:0] REFILL_WAIT = 3'd4;
  localparam logic [2:0] REFILL_CHECK = 3'd5;
  localparam logic [2:0] REFILL_INSTALL = 3'd6;

  logic [2:0]  state;
  logic [25:0] block;
  logic        victim_way;
  logic [71:0] word;
  logic [63:0] corrected;
  logic [31:0] unused_upper;
  logic        single_error;
  logic        double_error;
  logic [31:0] bias;

  assign idle = state == REFILL_IDLE;
  assign request = state == REFILL_REQUEST;
  assign install_write = state == REFILL_INSTALL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REFILL_IDLE;
    end else begin
      case (state)
        REFILL_IDLE: begin
          if (start) begin
            state <= REFILL_SUM;
          end
        end
        REFILL_SUM: begin
          state <= REFILL_CARRY;
        end
        REFILL_CARRY: begin
          state <= REFILL_REQUEST;
        end
        REFILL_REQUEST: begin
          if (request_taken) begin
            state <= REFILL_WAIT;
          end
        end
        REFILL_WAIT: begin
          if (beat_valid && beat_index) begin
            state <= REFILL_CHECK;
          end
        end
        REFILL_CHECK: begin
          state <= REFILL_INSTALL;
        end
        default: begin
          if (install_now) begin
            state <= REFILL_IDLE;
          end
        end
      endcase
    end
  end

  // Block and victim, loaded while idle
  always_ff @(posedge clk) begin
    if (idle) begin
      block <= start_block;
      victim_way <= start_way;
    end
  end

  // Table line address, ready when the request state is reached
  ntw_slice_table_line u_table_line (
    .clk       (clk),
    .base      (base),
    .block_line(block[25:3]),
    .line      (request_address)
  );

  // Word (block & 7) of the table line: beat block[2], word block[1:0] of that beat
  always_ff @(posedge clk) begin
    if (state == REFILL_WAIT && beat_valid && beat_index == block[2]) begin
      word <= beat_data[72*block[1:0]+:72];
    end
  end

  ntw_secded_dec #(
    .DATA_WIDTH (64),
    .CHECK_WIDTH(8)
  ) u_check (
    .data        (word[63:0]),
    .check       (word[71:64]),
    .corrected   (corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign unused_upper = corrected[63:32];

  always_ff @(posedge clk) begin
    if (state == REFILL_CHECK) begin
      bias <= double_error ? 32'hFFFF_FFFF : corrected[31:0];
    end
  end

  assign install_set = block[7:0];
  assign install_way = (flip_busy && flip_set == block[7:0] && flip_way == victim_way)
                     ? !victim_way
                     : victim_way;
  assign install_entry = {bias, block[25:8], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      corrected_event <= state == REFILL_CHECK && single_error;
      uncorrectable_event <= state == REFILL_CHECK && double_error;
    end
  end

endmodule
