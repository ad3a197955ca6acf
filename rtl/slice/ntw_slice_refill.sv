// Bias refill, one block at a time
//
// The refill reads the table line of the missed block with the reserved read id, keeps the block's
// word from its beat and checks it with SEC-DED(72,64). A single error is corrected. A double error
// installs the block with all 32 pages device-biased and marked uncertain, as does a word whose
// uncertain bit (32) is set. The entry gets its check bits in a cycle of its own and is then written
// into the victim way chosen at the miss.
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
  output logic [51:0]  install_entry,
  output logic [6:0]   install_check,
  input  logic         install_now,

  output logic         corrected_event,
  output logic         uncorrectable_event
);

  localparam logic [3:0] REFILL_IDLE = 4'd0;
  localparam logic [3:0] REFILL_LOWER = 4'd1;
  localparam logic [3:0] REFILL_MIDDLE = 4'd2;
  localparam logic [3:0] REFILL_UPPER = 4'd3;
  localparam logic [3:0] REFILL_REQUEST = 4'd4;
  localparam logic [3:0] REFILL_WAIT = 4'd5;
  localparam logic [3:0] REFILL_CHECK = 4'd6;
  localparam logic [3:0] REFILL_ENCODE = 4'd7;
  localparam logic [3:0] REFILL_INSTALL = 4'd8;

  logic [3:0]  state;
  logic [25:0] block;
  logic        victim_way;
  logic [71:0] word;
  logic [63:0] corrected;
  logic [30:0] unused_upper;
  logic        single_error;
  logic        double_error;
  logic [31:0] bias;
  logic        uncertain;
  logic [6:0]  entry_check;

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
            state <= REFILL_LOWER;
          end
        end
        REFILL_LOWER: begin
          state <= REFILL_MIDDLE;
        end
        REFILL_MIDDLE: begin
          state <= REFILL_UPPER;
        end
        REFILL_UPPER: begin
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
          state <= REFILL_ENCODE;
        end
        REFILL_ENCODE: begin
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

  assign unused_upper = corrected[63:33];

  always_ff @(posedge clk) begin
    if (state == REFILL_CHECK) begin
      bias <= double_error ? 32'hFFFF_FFFF : corrected[31:0];
      uncertain <= double_error || corrected[32];
    end
  end

  assign install_set = block[7:0];
  assign install_way = (flip_busy && flip_set == block[7:0] && flip_way == victim_way)
                     ? !victim_way
                     : victim_way;
  assign install_entry = {uncertain, bias, block[25:8], 1'b1};

  // Check bits of the entry, registered so that no encoder sits on the SRAM inputs
  ntw_secded_enc #(
    .DATA_WIDTH (52),
    .CHECK_WIDTH(7)
  ) u_entry_check (
    .data (install_entry),
    .check(entry_check)
  );

  always_ff @(posedge clk) begin
    if (state == REFILL_ENCODE) begin
      install_check <= entry_check;
    end
  end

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
