// Copies of the slice status for the registers, on the core clock. They load
// on the core edge between control edges, so they are stable at every control
// edge and the register reads see no race with the slices' own updates. A
// slice reads as not empty while an apply to it is on its way.
module ntw_status_copy (
  input  logic                                     clk,
  input  logic                                     ctl_phase,
  input  logic [ntw_pkg::SLICES-1:0]               sts_ready,
  input  logic [ntw_pkg::SLICES-1:0]               sts_empty,
  input  logic [ntw_pkg::SLICES-1:0]               apply_busy,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         sts_writes,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         sts_merges,
  input  logic [ntw_pkg::SLICES-1:0][15:0]         sts_flips,
  input  logic [ntw_pkg::SLICES-1:0][7:0]          sts_ecc_corrected,
  input  logic [ntw_pkg::SLICES-1:0][7:0]          sts_ecc_uncorrectable,
  output logic [ntw_pkg::SLICES-1:0]               copy_ready,
  output logic [ntw_pkg::SLICES-1:0]               copy_empty,
  output logic [ntw_pkg::SLICES-1:0][15:0]         copy_writes,
  output logic [ntw_pkg::SLICES-1:0][15:0]         copy_merges,
  output logic [ntw_pkg::SLICES-1:0][15:0]         copy_flips,
  output logic [ntw_pkg::SLICES-1:0][7:0]          copy_corrected,
  output logic [ntw_pkg::SLICES-1:0][7:0]          copy_uncorrectable
);

  always_ff @(posedge clk) begin
    if (!ctl_phase) begin
      copy_ready <= sts_ready;
      copy_empty <= sts_empty & ~apply_busy;
      copy_writes <= sts_writes;
      copy_merges <= sts_merges;
      copy_flips <= sts_flips;
      copy_corrected <= sts_ecc_corrected;
      copy_uncorrectable <= sts_ecc_uncorrectable;
    end
  end

endmodule
