`timescale 1ns/1ps

// Scan shift of a set of chains in parallel, with each chain's length and polarity learned by flushing
module ntw_scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  localparam int HEAD = 16;
  localparam int SEGMENT = 16;

  int    max_length;
  int    pattern_length;
  int    verbose_chain;

  logic [CHAINS-1:0] flushed;
  int                length [CHAINS];
  int                errors [CHAINS];
  int                unknown [CHAINS];

  // Alternating head, then a one that walks through each 16-bit segment, starting
  // at the chain's own position so that no two neighbouring chains look alike.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= pattern_length) begin
      return 1'b0;
    end
    if (index < HEAD) begin
      return index % 2 == 0;
    end
    return ((index - HEAD) % SEGMENT) == (((index - HEAD) / SEGMENT + chain) % SEGMENT);
  endfunction

  initial begin
    max_length = 3000;
    void'($value$plusargs("max_length=%d", max_length));
    pattern_length = max_length + 2 * SEGMENT;
    verbose_chain = -1;
    void'($value$plusargs("verbose_chain=%d", verbose_chain));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    done = 1'b0;
    failures = 0;
    scan_in = '0;
  end

  // Sample, then drive, on every falling edge: a bit driven at step d shows at
  // scan_out at step d + length.
  initial begin
    int step;
    logic [CHAINS-1:0] sample;
    wait (start);

    // Flush with zeros
    for (step = 0; step < max_length; step++) begin
      @(negedge clk);
      scan_in = '0;
    end
    @(negedge clk);
    flushed = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain])) begin
        unknown[chain]++;
      end
    end

    // Pattern and measure
    // Step 0 drives the pattern's first bit, a one, so the first sample that
    // differs from the flushed level gives the length.
    for (step = 0; step < pattern_length + max_length; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, step);
      end
      @(negedge clk);
      sample = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if ($isunknown(sample[chain])) begin
          unknown[chain]++;
          continue;
        end
        if (length[chain] < 0) begin
          if (sample[chain] !== flushed[chain]) begin
            length[chain] = step + 1;
          end
          continue;
        end
        expected = pattern_bit(chain, step + 1 - length[chain]) ^ flushed[chain];
        if (sample[chain] !== expected) begin
          errors[chain]++;
          if (chain == verbose_chain && errors[chain] <= 8) begin
            $display("SCAN mismatch chain %0d step %0d got %b", chain, step + 1, sample[chain]);
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = $isunknown(flushed[chain]) ? "unknown" : (flushed[chain] ? "inverting" : "same");
      if (length[chain] < 0 || unknown[chain] > 0 || errors[chain] > 0) begin
        failures++;
      end
      $display("SCAN chain %0d length %0d polarity %s errors %0d unknown %0d", chain, length[chain],
               polarity, errors[chain], unknown[chain]);
    end
    done = 1'b1;
  end

endmodule
