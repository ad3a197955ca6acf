// Write-buffer line data in four register-file macros
//
// A line takes two rows, {entry, half}, and macro m holds word m of each half. An ingress write
// fills half 0 in the cycle after its match, from the still-held input register, and half 1 in the
// cycle after that from a copy of the upper half, because the next write may load the input
// register by then. The drain reads one row per cycle on the other port.
module ntw_slice_line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ingress rows
  input  logic         write_start,
  input  logic [4:0]   write_entry,
  input  logic [511:0] write_line,
  output logic         rows_done,
  output logic [4:0]   rows_done_entry,

  // Drain rows
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [255:0] read_data,

  output logic         busy
);

  logic         lower_valid;
  logic [4:0]   lower_entry;
  logic         upper_valid;
  logic [4:0]   upper_entry;
  logic [255:0] upper_data;
  logic         upper_clock;
  logic         write_enable;
  logic [5:0]   write_row;
  logic [255:0] write_data;

  // Row write stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_valid <= write_start;
      upper_valid <= lower_valid;
    end
  end

  always_ff @(posedge clk) begin
    lower_entry <= write_entry;
    upper_entry <= lower_entry;
  end

  ntw_clock_gate u_upper_gate (
    .clk        (clk),
    .enable     (lower_valid),
    .test_enable(scan_en),
    .gated_clk  (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper_data <= write_line[511:256];
  end

  assign write_enable = lower_valid || upper_valid;
  assign write_row = lower_valid ? {lower_entry, 1'b0} : {upper_entry, 1'b1};
  assign write_data = lower_valid ? write_line[255:0] : upper_data;
  assign rows_done = upper_valid;
  assign rows_done_entry = upper_entry;
  assign busy = lower_valid || upper_valid;

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_word
    ntw_sram_line u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_address(write_row),
      .write_data   (write_data[64*m+:64]),
      .read_enable  (read_enable),
      .read_address (read_row),
      .read_data    (read_data[64*m+:64])
    );
  end

  // Writes to one slice are at least two cycles apart
  spacing_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(lower_valid && upper_valid));

  // The drain never reads a row that is being written
  row_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_enable && read_enable && write_row == read_row));

endmodule
