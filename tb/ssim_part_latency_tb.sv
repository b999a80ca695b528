// ============================================================
// ssim_part_latency_tb.sv
// Partition update latency at the bank write port
// ============================================================

`timescale 1ns/1ps

module ssim_part_latency_tb;

  localparam real HALF_NS   = 4.3475;
  localparam int  MAX_CELLS = 64;

  logic        clk_core       = 1'b0;
  logic        rst_core_n     = 1'b0;
  logic        cell_valid     = 1'b0;
  logic [2:0]  cell_beam      = 3'd0;
  logic [5:0]  cell_bin       = 6'd0;
  logic [9:0]  cell_index0    = 10'd0;
  logic [9:0]  cell_index1    = 10'd0;
  logic [15:0] cell_amplitude = 16'd0;
  logic [3:0]  xf_beams_done;
  logic        xf_saturated;
  logic        xf_cleared;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [1:0]  scan_out;

  ssim_part dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cell_valid     (cell_valid),
    .cell_beam      (cell_beam),
    .cell_bin       (cell_bin),
    .cell_index0    (cell_index0),
    .cell_index1    (cell_index1),
    .cell_amplitude (cell_amplitude),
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
  // Bank write port
  // ============================================================

  // Banks 0 and 1 hold channel 0, banks 2 and 3 channel 1
  wire [3:0] bank_write = {dut.g_bank[3].u_bank.write_enable, dut.g_bank[2].u_bank.write_enable,
                           dut.g_bank[1].u_bank.write_enable, dut.g_bank[0].u_bank.write_enable};

  // ============================================================
  // Capture and write log
  // ============================================================

  integer cycle         = 0;
  integer limit         = 8;
  integer errors        = 0;
  bit     watching      = 1'b0;
  integer cells         = 0;
  integer writes [0:1];
  integer capture_cycle [0:MAX_CELLS-1];
  integer write_cycle   [0:1][0:MAX_CELLS-1];

  initial begin
    writes[0] = 0;
    writes[1] = 0;
  end

  // Inputs and the write enables are taken as they stand just before the
  // edge, which is when the port register and the macro sample them.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (watching) begin
      if (cell_valid) begin
        capture_cycle[cells] = cycle;
        cells = cells + 1;
      end
      for (int channel = 0; channel < 2; channel++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (bank_write[2*channel + parity]) begin
            if (writes[channel] < MAX_CELLS) write_cycle[channel][writes[channel]] = cycle;
            writes[channel] = writes[channel] + 1;
          end
        end
      end
    end
  end

  // ============================================================
  // Stimulus
  // ============================================================

  task automatic send_cell(input logic [2:0] beam, input logic [5:0] bin, input logic [9:0] index0,
                           input logic [9:0] index1, input logic [15:0] amplitude);
    cell_valid <= 1'b1;
    cell_beam <= beam;
    cell_bin <= bin;
    cell_index0 <= index0;
    cell_index1 <= index1;
    cell_amplitude <= amplitude;
    @(posedge clk_core);
    cell_valid <= 1'b0;
  endtask

  task automatic idle(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  integer latency;
  integer longest;
  integer shortest;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 8;

    #(3.1);
    rst_core_n = 1'b0;
    #(200.0);
    rst_core_n = 1'b1;

    // Clear after reset
    fork
      begin
        wait (xf_cleared === 1'b1);
      end
      begin
        #(20000.0);
        if (xf_cleared !== 1'b1) begin
          $display("LATENCY FAIL: xf_cleared not seen within 20 us");
          $finish;
        end
      end
    join_any
    @(posedge clk_core);
    watching <= 1'b1;
    idle(10);

    // Isolated cells
    send_cell(3'd0, 6'd0, 10'd0, 10'd256, 16'd1000);
    idle(16);
    send_cell(3'd5, 6'd33, 10'd129, 10'd700, 16'd65535);
    idle(16);
    send_cell(3'd7, 6'd63, 10'd1023, 10'd1, 16'd12345);
    idle(16);
    send_cell(3'd2, 6'd17, 10'd512, 10'd384, 16'd4321);
    idle(16);

    // Back to back: one word four times, two words in turn, then spread
    repeat (4) send_cell(3'd4, 6'd20, 10'd100, 10'd900, 16'd3000);
    repeat (2) begin
      send_cell(3'd1, 6'd8, 10'd300, 10'd40, 16'd2000);
      send_cell(3'd1, 6'd9, 10'd310, 10'd50, 16'd2100);
    end
    send_cell(3'd6, 6'd2, 10'd600, 10'd611, 16'd900);
    send_cell(3'd3, 6'd44, 10'd777, 10'd222, 16'd800);
    send_cell(3'd6, 6'd2, 10'd601, 10'd612, 16'd700);
    send_cell(3'd0, 6'd1, 10'd5, 10'd6, 16'd600);
    idle(40);

    // Each cell makes one write per channel, in order
    longest = 0;
    shortest = 1000;
    for (int channel = 0; channel < 2; channel++) begin
      if (writes[channel] != cells) begin
        $display("ERROR channel %0d: %0d bank writes for %0d cells", channel, writes[channel], cells);
        errors = errors + 1;
      end
      for (int n = 0; n < cells && n < writes[channel]; n++) begin
        latency = write_cycle[channel][n] - capture_cycle[n];
        if (latency > longest) longest = latency;
        if (latency < shortest) shortest = latency;
      end
    end
    $display("cells %0d, update latency %0d to %0d cycles, limit %0d", cells, shortest, longest, limit);
    $display("FIGURE update_latency %0d", longest);
    if (longest > limit) begin
      $display("ERROR update latency %0d is above the limit of %0d", longest, limit);
      errors = errors + 1;
    end
    if (shortest < 1) begin
      $display("ERROR a bank write came before its cell");
      errors = errors + 1;
    end
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
