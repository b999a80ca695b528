// ============================================================
// ssim_part_four_state_tb.sv
// Unknown control outputs of the partition through reset
// ============================================================

`timescale 1ns/1ps

module ssim_part_four_state_tb;

  localparam real HALF_NS      = 4.3475;
  localparam real DRIVE_NS     = 1.0;
  localparam int  RESET_CYCLES = 24;
  localparam int  RUN_CYCLES   = 400;
  localparam int  MAX_ERRORS   = 20;

  // ============================================================
  // Design at idle
  // ============================================================

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [3:0]  xf_beams_done;
  logic        xf_saturated;
  logic        xf_cleared;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [1:0]  scan_out;

  ssim_part dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cell_valid     (1'b0),
    .cell_beam      (3'd0),
    .cell_bin       (6'd0),
    .cell_index0    (10'd0),
    .cell_index1    (10'd0),
    .cell_amplitude (16'd0),
    .xf_start       (1'b0),
    .xf_beams_done  (xf_beams_done),
    .xf_saturated   (xf_saturated),
    .xf_cleared     (xf_cleared),
    .rd_req         (1'b0),
    .rd_beam        (3'd0),
    .rd_sample      (6'd0),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  always #(HALF_NS) clk_core = ~clk_core;

  // ============================================================
  // Checks
  // ============================================================

  integer errors   = 0;
  integer edges    = 0;
  bit     checking = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %0b", name, value));
    end
  endtask

  // rd_data is left out: it is read only with rd_valid.
  always @(posedge clk_core or negedge clk_core) begin
    if (checking) begin
      edges++;
      check_known("xf_beams_done", xf_beams_done);
      check_known("xf_saturated", xf_saturated);
      check_known("xf_cleared", xf_cleared);
      check_known("rd_valid", rd_valid);
      check_known("scan_out", scan_out);
      if (scan_out !== 2'b00) begin
        report($sformatf("scan_out is %b, not 0", scan_out));
      end
    end
  end

  // ============================================================
  // Reset and run
  // ============================================================

  integer clear_cycle = -1;
  integer cycle       = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (clear_cycle < 0 && xf_cleared === 1'b1) begin
      clear_cycle = cycle;
    end
  end

  // The reset falls just after time zero, so that it gives a falling edge.
  // Checks start at the second rising edge in reset.
  initial begin
    #(DRIVE_NS);
    rst_core_n = 1'b0;

    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk_core);

    @(negedge clk_core);
    rst_core_n = 1'b1;
    cycle = 0;

    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    if (clear_cycle < 0) begin
      report("the clear after reset did not finish");
    end else begin
      $display("CLEARED at cycle %0d after the reset", clear_cycle);
    end
    $display("EDGES %0d checked from %0d cycles in reset to %0d cycles after it",
             edges, RESET_CYCLES - 2, RUN_CYCLES);
    if (errors == 0) begin
      $display("FOUR_STATE PASS ssim_part");
    end else begin
      $display("FOUR_STATE FAIL ssim_part: %0d errors", errors);
    end
    $finish;
  end

endmodule
