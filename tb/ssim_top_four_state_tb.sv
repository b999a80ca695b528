// ============================================================
// ssim_top_four_state_tb.sv
// Unknown control outputs of the top through reset
// ============================================================

`timescale 1ns/1ps

module ssim_top_four_state_tb;

  localparam real CORE_HALF_NS = 4.3475;
  localparam real REG_HALF_NS  = 25.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam real DRIVE_NS     = 1.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  MAX_ERRORS   = 20;

  // ============================================================
  // Design at idle
  // ============================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tile_ready;
  logic        echo_valid;
  logic        echo_last;
  logic [63:0] echo_data;
  logic [11:0] scan_out;

  ssim_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tile_valid (1'b0),
    .tile_ready (tile_ready),
    .tile_last  (1'b0),
    .tile_data  (64'd0),
    .echo_valid (echo_valid),
    .echo_ready (1'b1),
    .echo_last  (echo_last),
    .echo_data  (echo_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // ============================================================
  // Checks
  // ============================================================

  integer errors   = 0;
  integer edges    = 0;
  bit     checking = 1'b0;
  bit     in_reset = 1'b1;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check_known(input string name, input logic [11:0] value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %0b", name, value));
    end
  endtask

  task automatic check_low(input string name, input logic value);
    if (value !== 1'b0) begin
      report($sformatf("%s is %b during reset, not 0", name, value));
    end
  endtask

  // reg_rdata and echo_data are left out: each is read only with its
  // acknowledge or valid.
  always @(posedge clk_core or negedge clk_core or posedge clk_reg or negedge clk_reg) begin
    if (checking) begin
      edges++;
      check_known("reg_ack", reg_ack);
      check_known("tile_ready", tile_ready);
      check_known("echo_valid", echo_valid);
      check_known("echo_last", echo_last);
      check_known("scan_out", scan_out);
      if (scan_out !== 12'd0) begin
        report($sformatf("scan_out is %b, not 0", scan_out));
      end
      if (in_reset) begin
        check_low("reg_ack", reg_ack);
        check_low("tile_ready", tile_ready);
        check_low("echo_valid", echo_valid);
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
    if (clear_cycle < 0 && dut.xf_cleared === 4'hF) begin
      clear_cycle = cycle;
    end
  end

  // The resets fall just after time zero: held low from the start they give
  // no falling edge, and the first clock edge would see the synchronized
  // resets still unknown. Checks start at the second rising edge of the
  // slower clock, once both domains have had clock edges in reset.
  initial begin
    #(DRIVE_NS);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;

    repeat (2) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk_reg);

    // Both resets rise off the clock edges
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    in_reset = 1'b0;
    cycle = 0;

    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    if (clear_cycle < 0) begin
      report("the clear after reset did not finish");
    end else begin
      $display("CLEARED at cycle %0d after the core reset", clear_cycle);
    end
    $display("EDGES %0d checked from %0d clk_reg cycles in reset to %0d clk_core cycles after it",
             edges, RESET_CYCLES - 2, RUN_CYCLES);
    if (errors == 0) begin
      $display("FOUR_STATE PASS ssim_top");
    end else begin
      $display("FOUR_STATE FAIL ssim_top: %0d errors", errors);
    end
    $finish;
  end

endmodule
