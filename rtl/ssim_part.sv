// ============================================================
// ssim_part.sv
// Accumulator, transform and readout partition
// ============================================================

module ssim_part (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        cell_valid,
  input  logic [2:0]  cell_beam,
  input  logic [5:0]  cell_bin,
  input  logic [9:0]  cell_index0,
  input  logic [9:0]  cell_index1,
  input  logic [15:0] cell_amplitude,

  input  logic        xf_start,
  output logic [3:0]  xf_beams_done,
  output logic        xf_saturated,
  output logic        xf_cleared,

  input  logic        rd_req,
  input  logic [2:0]  rd_beam,
  input  logic [5:0]  rd_sample,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  logic             clk_accumulate;
  logic             clk_butterfly;

  logic [9:0]       index0;
  logic [9:0]       index1;
  logic [15:0]      amplitude;
  logic             cell_captured;
  logic             accumulate_active;
  logic             accumulate_read_valid;
  logic             accumulate_read_parity;
  logic [7:0]       accumulate_read_address;
  logic             select_sum;
  logic             select_delay1;
  logic             select_delay2;
  logic             select_even;
  logic             select_odd;
  logic             accumulate_write_valid;
  logic             accumulate_write_parity;
  logic [7:0]       accumulate_write_address;
  logic [1:0][15:0] rotated_real;
  logic [1:0][15:0] rotated_imag;
  logic [1:0][31:0] accumulate_sum;

  logic             transform_busy;
  logic             saturation;
  logic [3:0]       butterfly_read;
  logic [7:0]       butterfly_address_even;
  logic [7:0]       butterfly_address_odd;
  logic             butterfly_parity;
  logic             butterfly_channel;
  logic [4:0]       butterfly_twiddle;
  logic [31:0]      butterfly_sum;
  logic [31:0]      butterfly_diff;

  logic             read_request;
  logic [2:0]       read_request_beam;
  logic [3:0]       readout_read;
  logic [7:0]       readout_address;
  logic [7:0]       clear_address;

  logic [3:0]       bank_read_enable;
  logic [3:0][7:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic [3:0]       bank_write_enable;
  logic [3:0][7:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] read_data;

  // Scan chains are stitched in the layout, and every clock gate opens on
  // scan_en alone, so scan_in and test_mode have no load here.
  assign scan_out = 2'b00;

  // ============================================================
  // Accumulation
  // ============================================================

  ssim_clock_gate u_accumulate_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (accumulate_active),
    .test_enable (scan_en),
    .gated_clock (clk_accumulate)
  );

  ssim_cell_input u_cell_input (
    .clk               (clk_core),
    .clk_accumulate    (clk_accumulate),
    .rst_n             (rst_core_n),
    .cell_valid        (cell_valid),
    .cell_beam         (cell_beam),
    .cell_bin          (cell_bin),
    .cell_index0       (cell_index0),
    .cell_index1       (cell_index1),
    .cell_amplitude    (cell_amplitude),
    .index0            (index0),
    .index1            (index1),
    .amplitude         (amplitude),
    .captured          (cell_captured),
    .accumulate_active (accumulate_active),
    .read_valid        (accumulate_read_valid),
    .read_parity       (accumulate_read_parity),
    .read_address      (accumulate_read_address),
    .select_sum        (select_sum),
    .select_delay1     (select_delay1),
    .select_delay2     (select_delay2),
    .select_even       (select_even),
    .select_odd        (select_odd),
    .write_valid       (accumulate_write_valid),
    .write_parity      (accumulate_write_parity),
    .write_address     (accumulate_write_address)
  );

  ssim_rotator u_rotator (
    .clk       (clk_accumulate),
    .rst_n     (rst_core_n),
    .index0    (index0),
    .index1    (index1),
    .amplitude (amplitude),
    .real0     (rotated_real[0]),
    .imag0     (rotated_imag[0]),
    .real1     (rotated_real[1]),
    .imag1     (rotated_imag[1])
  );

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    ssim_accumulator u_accumulator (
      .clk           (clk_accumulate),
      .rst_n         (rst_core_n),
      .read_even     (read_data[2*channel]),
      .read_odd      (read_data[2*channel+1]),
      .select_sum    (select_sum),
      .select_delay1 (select_delay1),
      .select_delay2 (select_delay2),
      .select_even   (select_even),
      .select_odd    (select_odd),
      .rotated_real  (rotated_real[channel]),
      .rotated_imag  (rotated_imag[channel]),
      .sum           (accumulate_sum[channel])
    );
  end

  // ============================================================
  // Transform
  // ============================================================

  ssim_transform u_transform (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .xf_start           (xf_start),
    .pause              (read_request),
    .saturation         (saturation),
    .xf_beams_done      (xf_beams_done),
    .xf_saturated       (xf_saturated),
    .busy               (transform_busy),
    .issue_read         (butterfly_read),
    .issue_address_even (butterfly_address_even),
    .issue_address_odd  (butterfly_address_odd),
    .issue_parity       (butterfly_parity),
    .issue_channel      (butterfly_channel),
    .issue_twiddle      (butterfly_twiddle)
  );

  ssim_clock_gate u_butterfly_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (transform_busy),
    .test_enable (scan_en),
    .gated_clock (clk_butterfly)
  );

  ssim_butterfly u_butterfly (
    .clk           (clk_butterfly),
    .rst_n         (rst_core_n),
    .issue_channel (butterfly_channel),
    .issue_parity  (butterfly_parity),
    .issue_twiddle (butterfly_twiddle),
    .read_data     (read_data),
    .sum_word      (butterfly_sum),
    .diff_word     (butterfly_diff),
    .saturation    (saturation)
  );

  // ============================================================
  // Readout and clear
  // ============================================================

  ssim_readout u_readout (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .rd_req          (rd_req),
    .rd_beam         (rd_beam),
    .rd_sample       (rd_sample),
    .read_data       (read_data),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .request         (read_request),
    .request_beam    (read_request_beam),
    .readout_read    (readout_read),
    .readout_address (readout_address),
    .xf_cleared      (xf_cleared),
    .clear_address   (clear_address)
  );

  // ============================================================
  // Banks
  // ============================================================

  ssim_bank_ports u_bank_ports (
    .clk                      (clk_core),
    .rst_n                    (rst_core_n),
    .scan_en                  (scan_en),
    .accumulate_read_valid    (accumulate_read_valid),
    .accumulate_read_parity   (accumulate_read_parity),
    .accumulate_read_address  (accumulate_read_address),
    .accumulate_write_valid   (accumulate_write_valid),
    .accumulate_write_parity  (accumulate_write_parity),
    .accumulate_write_address (accumulate_write_address),
    .accumulate_sum           (accumulate_sum),
    .butterfly_read           (butterfly_read),
    .butterfly_address_even   (butterfly_address_even),
    .butterfly_address_odd    (butterfly_address_odd),
    .butterfly_parity         (butterfly_parity),
    .butterfly_sum            (butterfly_sum),
    .butterfly_diff           (butterfly_diff),
    .readout_read             (readout_read),
    .readout_address          (readout_address),
    .clear_active             (~xf_cleared),
    .clear_address            (clear_address),
    .bank_read_enable         (bank_read_enable),
    .bank_read_address        (bank_read_address),
    .bank_read_data           (bank_read_data),
    .bank_write_enable        (bank_write_enable),
    .bank_write_address       (bank_write_address),
    .bank_write_data          (bank_write_data),
    .read_data                (read_data)
  );

  // Bank 2c+q holds channel c, parity q
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ssim_sram_dp256x32 u_bank (
      .clk           (clk_core),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // ============================================================
  // Usage rules
  // ============================================================

  no_cell_in_transform : assert property (@(posedge clk_core) disable iff (!rst_core_n) !(transform_busy && cell_captured));
  no_read_before_done : assert property (@(posedge clk_core) disable iff (!rst_core_n) !(read_request && ({1'b0, read_request_beam} >= xf_beams_done)));

endmodule
