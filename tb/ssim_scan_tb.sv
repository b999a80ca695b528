// ============================================================
// ssim_scan_tb.sv
// Scan shift 0011 flush through every chain
// ============================================================

`timescale 1ns/1ps

module ssim_scan_tb;

  import ssim_scan_setup_pkg::*;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  PRELOAD_CYCLES = MAX_LENGTH + 4;
  localparam int  FLUSH_CYCLES   = 2 * MAX_LENGTH + 8;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ssim_scan_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial clock = 1'b0;
  always #(HALF_PERIOD_NS) clock = ~clock;

  function automatic logic pattern(int index);
    return index % 4 >= 2;
  endfunction

  // ============================================================
  // Shift and compare
  // ============================================================

  // The chains are first filled with ones, so the first 0 of the 0011
  // pattern marks the measured length exactly. Stimulus changes and
  // scan_out is sampled on the falling clock edge.
  int  first_pattern_bit [CHAINS];
  int  mismatches        [CHAINS];
  logic expected;
  int  failed;

  initial begin
    scan_in = '1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_pattern_bit[chain] = -1;
      mismatches[chain] = 0;
    end
    repeat (PRELOAD_CYCLES) @(negedge clock);

    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = (cycle < LENGTH[chain] ? 1'b1 : pattern(cycle - LENGTH[chain])) ^ INVERTED[chain];
        if (first_pattern_bit[chain] < 0 && scan_out[chain] == INVERTED[chain]) begin
          first_pattern_bit[chain] = cycle;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
      end
      scan_in = {CHAINS{pattern(cycle)}};
      @(negedge clock);
    end

    // ============================================================
    // Report
    // ============================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_pattern_bit[chain] == LENGTH[chain] && mismatches[chain] == 0) begin
        $display("chain %2d  length %5d  observed %5d  mismatches %5d  PASS",
                 chain, LENGTH[chain], first_pattern_bit[chain], mismatches[chain]);
      end else begin
        $display("chain %2d  length %5d  observed %5d  mismatches %5d  FAIL",
                 chain, LENGTH[chain], first_pattern_bit[chain], mismatches[chain]);
        failed++;
      end
    end
    $display("shift: %0d chains, %0d cycles at %0.0f ns, %0d failing",
             CHAINS, PRELOAD_CYCLES + FLUSH_CYCLES, 2.0 * HALF_PERIOD_NS, failed);
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
