// Drain to the memory controller
//
// The drain takes a committed flip's table word write first, else the oldest drainable line, and
// reads the line's two rows on consecutive cycles. Each row becomes a 288-bit beat with SEC-DED per
// 64-bit word in the cycle after its read, and goes into the port queue. A read is issued only when
// the queue has room for it from registered counts, so the controller's ready reaches only the
// port register.
module ntw_slice_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Line selection in the merge buffer
  output logic         take,
  input  logic         select_valid,
  input  logic [4:0]   select_entry,
  input  logic [36:0]  select_address,

  // Table word write of a committed flip
  input  logic         table_pending,
  input  logic [36:0]  table_address,
  input  logic [2:0]   table_word_index,
  input  logic [32:0]  table_word,

  // Line store rows
  output logic         read_enable,
  output logic [5:0]   read_row,
  input  logic [255:0] read_data,

  // Memory controller write port
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [36:0]  mc_wr_addr,
  output logic [287:0] mc_wr_data,
  output logic [3:0]   mc_wr_mask,
  output logic         mc_wr_last,

  // Accepted last beats
  output logic         line_done,
  output logic [4:0]   line_done_entry,
  output logic         table_done,

  output logic         busy
);

  localparam int BEAT_WIDTH = ntw_pkg::BEAT_WIDTH;
  localparam int QUEUE_WIDTH = BEAT_WIDTH + 37 + 4 + 1 + 5 + 1;

  logic                   active;
  logic                   half;
  logic                   table_write;
  logic [4:0]             entry;
  logic [36:0]            address;
  logic                   table_sent;
  logic                   room;
  logic                   issue;
  logic                   table_go;
  logic                   line_go;

  logic                   beat_valid;
  logic                   beat_half;
  logic                   beat_table;
  logic [4:0]             beat_entry;
  logic [36:0]            beat_address;
  logic [63:0]            beat_word [4];
  logic [7:0]             beat_check [4];
  logic [BEAT_WIDTH-1:0]  beat_data;
  logic [3:0]             beat_mask;
  logic                   table_half;

  logic [QUEUE_WIDTH-1:0] push_data;
  logic [QUEUE_WIDTH-1:0] out_data;
  logic [1:0]             occupancy;
  logic                   out_taken;
  logic                   out_table;
  logic [4:0]             out_entry;

  // Queue room for a read issued now, counting the row read in the cycle before
  assign room = 3'(occupancy) + 3'(beat_valid) < 3'd3;
  assign issue = active && room;

  // A new line or table write starts when the current one issues its second row
  assign take = (!active || (half && room)) && !(table_pending && !table_sent);
  assign table_go = (!active || (half && room)) && table_pending && !table_sent;
  assign line_go = take && select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      table_sent <= 1'b0;
    end else begin
      if (table_go || line_go) begin
        active <= 1'b1;
        half <= 1'b0;
      end else if (issue) begin
        active <= !half;
        half <= 1'b1;
      end
      if (table_go) begin
        table_sent <= 1'b1;
      end else if (table_done) begin
        table_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_go || line_go) begin
      table_write <= table_go;
      entry <= select_entry;
      address <= table_go ? table_address : select_address;
    end
  end

  assign read_enable = issue && !table_write;
  assign read_row = {entry, half};

  // Beat stage, the cycle after the row read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_half <= half;
      beat_table <= table_write;
      beat_entry <= entry;
      beat_address <= address;
    end
  end

  // A table write carries its one word in its own beat and masks the rest
  assign table_half = beat_half == table_word_index[2];

  for (genvar i = 0; i < 4; i++) begin : g_word
    always_comb begin
      if (!beat_table) begin
        beat_word[i] = read_data[64*i+:64];
      end else if (table_half && table_word_index[1:0] == 2'(i)) begin
        beat_word[i] = {31'd0, table_word};
      end else begin
        beat_word[i] = '0;
      end
    end

    assign beat_mask[i] = !beat_table || (table_half && table_word_index[1:0] == 2'(i));

    ntw_secded_enc #(
      .DATA_WIDTH (64),
      .CHECK_WIDTH(8)
    ) u_encode (
      .data (beat_word[i]),
      .check(beat_check[i])
    );

    assign beat_data[72*i+:72] = {beat_check[i], beat_word[i]};
  end

  assign push_data = {beat_table, beat_entry, beat_half, beat_mask, beat_address, beat_data};

  // Port register and queue
  ntw_slice_out_queue #(
    .WIDTH        (QUEUE_WIDTH),
    .DEPTH        (2),
    .CONTROL_WIDTH(11)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (beat_valid),
    .push_data(push_data),
    .occupancy(occupancy),
    .out_valid(mc_wr_valid),
    .out_data (out_data),
    .out_ready(mc_wr_ready),
    .out_taken(out_taken)
  );

  assign {out_table, out_entry, mc_wr_last, mc_wr_mask, mc_wr_addr, mc_wr_data} = out_data;

  // Last beats accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
      table_done <= 1'b0;
    end else begin
      line_done <= out_taken && mc_wr_last && !out_table;
      table_done <= out_taken && mc_wr_last && out_table;
    end
  end

  always_ff @(posedge clk) begin
    line_done_entry <= out_entry;
  end

  assign busy = active || beat_valid || occupancy != '0;

endmodule
