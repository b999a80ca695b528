// ============================================================
// ssim_reg_file.sv
// Register map, written settings and active settings
// ============================================================

module ssim_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Access from the register port
  input  logic        write_strobe,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Sequencer
  output logic        start_request,
  input  logic        settings_load,
  input  logic [2:0]  phase,
  input  logic [1:0]  outstanding,
  input  logic        start_overrun,
  input  logic        burst_done,

  // Event sources
  input  logic        tile_last_error,
  input  logic        contention,
  input  logic [3:0]  xf_saturated,

  // Active settings
  output logic        beam_last,
  output logic [2:0]  group,
  output logic [3:0]  scale,
  output logic [31:0] delay_base,
  output logic [15:0] delay_col,
  output logic [15:0] delay_col2,
  output logic [15:0] delay_row2,
  output logic [15:0] delay_height,
  output logic [31:0] beam_base,
  output logic [15:0] beam_row,
  output logic [15:0] beam_col,
  output logic [15:0] phase0_base,
  output logic [15:0] phase0_col,
  output logic [15:0] phase0_height,
  output logic [15:0] phase1_base,
  output logic [15:0] phase1_col,
  output logic [15:0] phase1_height,

  // Active constants of the geometry lanes
  output logic [2:0]         row_shift,
  output logic signed [16:0] row2_negative,
  output logic signed [20:0] row2_group,
  output logic signed [21:0] row2_group_negative,
  output logic signed [23:0] row2_square,
  output logic signed [24:0] row2_jump,
  output logic signed [19:0] beam_row_group,
  output logic signed [16:0] beam_row_negative,
  output logic signed [16:0] col_negative,
  output logic signed [16:0] col2_negative,
  output logic signed [16:0] col_sum,
  output logic signed [16:0] beam_col_negative,
  output logic [15:0]        phase0_col_negative,
  output logic [15:0]        phase1_col_negative
);

  // ============================================================
  // Address map
  // ============================================================

  localparam logic [7:0] ADDRESS_CONTROL       = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h01;
  localparam logic [7:0] ADDRESS_ERRORS        = 8'h02;
  localparam logic [7:0] ADDRESS_CONFIG        = 8'h03;
  localparam logic [7:0] ADDRESS_BURST_COUNT   = 8'h04;
  localparam logic [7:0] ADDRESS_CONTENTION    = 8'h05;
  localparam logic [7:0] ADDRESS_DELAY_BASE    = 8'h10;
  localparam logic [7:0] ADDRESS_DELAY_COL     = 8'h11;
  localparam logic [7:0] ADDRESS_DELAY_COL2    = 8'h12;
  localparam logic [7:0] ADDRESS_DELAY_ROW2    = 8'h13;
  localparam logic [7:0] ADDRESS_DELAY_HEIGHT  = 8'h14;
  localparam logic [7:0] ADDRESS_BEAM_BASE     = 8'h18;
  localparam logic [7:0] ADDRESS_BEAM_ROW      = 8'h19;
  localparam logic [7:0] ADDRESS_BEAM_COL      = 8'h1A;
  localparam logic [7:0] ADDRESS_PHASE0_BASE   = 8'h20;
  localparam logic [7:0] ADDRESS_PHASE0_COL    = 8'h21;
  localparam logic [7:0] ADDRESS_PHASE0_HEIGHT = 8'h22;
  localparam logic [7:0] ADDRESS_PHASE1_BASE   = 8'h28;
  localparam logic [7:0] ADDRESS_PHASE1_COL    = 8'h29;
  localparam logic [7:0] ADDRESS_PHASE1_HEIGHT = 8'h2A;

  localparam int SETTINGS_WIDTH = 8 + 32 + 4 * 16 + 32 + 2 * 16 + 6 * 16;

  // ============================================================
  // Written settings
  // ============================================================

  logic [7:0]  written_config;
  logic [31:0] written_delay_base;
  logic [15:0] written_delay_col;
  logic [15:0] written_delay_col2;
  logic [15:0] written_delay_row2;
  logic [15:0] written_delay_height;
  logic [31:0] written_beam_base;
  logic [15:0] written_beam_row;
  logic [15:0] written_beam_col;
  logic [15:0] written_phase0_base;
  logic [15:0] written_phase0_col;
  logic [15:0] written_phase0_height;
  logic [15:0] written_phase1_base;
  logic [15:0] written_phase1_col;
  logic [15:0] written_phase1_height;

  ssim_setting_register #(.WIDTH(8)) u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_CONFIG)),
    .write_data   ({write_data[8:4], write_data[2:0]}),
    .value        (written_config)
  );

  ssim_setting_register #(.WIDTH(32)) u_delay_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_DELAY_BASE)),
    .write_data   (write_data),
    .value        (written_delay_base)
  );

  ssim_setting_register #(.WIDTH(16)) u_delay_col (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_DELAY_COL)),
    .write_data   (write_data[15:0]),
    .value        (written_delay_col)
  );

  ssim_setting_register #(.WIDTH(16)) u_delay_col2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_DELAY_COL2)),
    .write_data   (write_data[15:0]),
    .value        (written_delay_col2)
  );

  ssim_setting_register #(.WIDTH(16)) u_delay_row2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_DELAY_ROW2)),
    .write_data   (write_data[15:0]),
    .value        (written_delay_row2)
  );

  ssim_setting_register #(.WIDTH(16)) u_delay_height (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_DELAY_HEIGHT)),
    .write_data   (write_data[15:0]),
    .value        (written_delay_height)
  );

  ssim_setting_register #(.WIDTH(32)) u_beam_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_BEAM_BASE)),
    .write_data   (write_data),
    .value        (written_beam_base)
  );

  ssim_setting_register #(.WIDTH(16)) u_beam_row (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_BEAM_ROW)),
    .write_data   (write_data[15:0]),
    .value        (written_beam_row)
  );

  ssim_setting_register #(.WIDTH(16)) u_beam_col (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_BEAM_COL)),
    .write_data   (write_data[15:0]),
    .value        (written_beam_col)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase0_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE0_BASE)),
    .write_data   (write_data[15:0]),
    .value        (written_phase0_base)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase0_col (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE0_COL)),
    .write_data   (write_data[15:0]),
    .value        (written_phase0_col)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase0_height (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE0_HEIGHT)),
    .write_data   (write_data[15:0]),
    .value        (written_phase0_height)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase1_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE1_BASE)),
    .write_data   (write_data[15:0]),
    .value        (written_phase1_base)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase1_col (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE1_COL)),
    .write_data   (write_data[15:0]),
    .value        (written_phase1_col)
  );

  ssim_setting_register #(.WIDTH(16)) u_phase1_height (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .write_enable (write_strobe && (address == ADDRESS_PHASE1_HEIGHT)),
    .write_data   (write_data[15:0]),
    .value        (written_phase1_height)
  );

  // ============================================================
  // Active settings
  // ============================================================

  logic                      active_clock;
  logic [SETTINGS_WIDTH-1:0] active;

  ssim_clock_gate u_gate_active (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (settings_load),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= {written_config,
                 written_delay_base,
                 written_delay_col,
                 written_delay_col2,
                 written_delay_row2,
                 written_delay_height,
                 written_beam_base,
                 written_beam_row,
                 written_beam_col,
                 written_phase0_base,
                 written_phase0_col,
                 written_phase0_height,
                 written_phase1_base,
                 written_phase1_col,
                 written_phase1_height};
    end
  end

  assign {beam_last,
          scale,
          group,
          delay_base,
          delay_col,
          delay_col2,
          delay_row2,
          delay_height,
          beam_base,
          beam_row,
          beam_col,
          phase0_base,
          phase0_col,
          phase0_height,
          phase1_base,
          phase1_col,
          phase1_height} = active;

  // ============================================================
  // Active constants
  // ============================================================

  // The lanes' shifted and negated settings load with the settings, so
  // that no adder or shifter lies between a setting and the lanes' sums.
  localparam int CONSTANTS_WIDTH = 3 + 17 + 21 + 22 + 24 + 25 + 20 + 17 + 4 * 17 + 2 * 16;

  logic [2:0]         written_row_shift;
  logic signed [16:0] written_row2_negative;
  logic signed [20:0] written_row2_group;
  logic signed [21:0] written_row2_group_negative;
  logic signed [23:0] written_row2_square;
  logic signed [24:0] written_row2_jump;
  logic signed [19:0] written_beam_row_group;
  logic signed [16:0] written_beam_row_negative;
  logic signed [16:0] written_col_negative;
  logic signed [16:0] written_col2_negative;
  logic signed [16:0] written_col_sum;
  logic signed [16:0] written_beam_col_negative;
  logic [15:0]        written_phase0_col_negative;
  logic [15:0]        written_phase1_col_negative;
  logic [CONSTANTS_WIDTH-1:0] active_constants;

  ssim_geometry_constants u_constants (
    .group               (written_config[2:0]),
    .delay_col           (written_delay_col),
    .delay_col2          (written_delay_col2),
    .delay_row2          (written_delay_row2),
    .beam_row            (written_beam_row),
    .beam_col            (written_beam_col),
    .phase0_col          (written_phase0_col),
    .phase1_col          (written_phase1_col),
    .row_shift           (written_row_shift),
    .row2_negative       (written_row2_negative),
    .row2_group          (written_row2_group),
    .row2_group_negative (written_row2_group_negative),
    .row2_square         (written_row2_square),
    .row2_jump           (written_row2_jump),
    .beam_row_group      (written_beam_row_group),
    .beam_row_negative   (written_beam_row_negative),
    .col_negative        (written_col_negative),
    .col2_negative       (written_col2_negative),
    .col_sum             (written_col_sum),
    .beam_col_negative   (written_beam_col_negative),
    .phase0_col_negative (written_phase0_col_negative),
    .phase1_col_negative (written_phase1_col_negative)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_constants <= '0;
    end else begin
      active_constants <= {written_row_shift,
                           written_row2_negative,
                           written_row2_group,
                           written_row2_group_negative,
                           written_row2_square,
                           written_row2_jump,
                           written_beam_row_group,
                           written_beam_row_negative,
                           written_col_negative,
                           written_col2_negative,
                           written_col_sum,
                           written_beam_col_negative,
                           written_phase0_col_negative,
                           written_phase1_col_negative};
    end
  end

  assign {row_shift,
          row2_negative,
          row2_group,
          row2_group_negative,
          row2_square,
          row2_jump,
          beam_row_group,
          beam_row_negative,
          col_negative,
          col2_negative,
          col_sum,
          beam_col_negative,
          phase0_col_negative,
          phase1_col_negative} = active_constants;

  // ============================================================
  // Start request
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= write_strobe && (address == ADDRESS_CONTROL) && write_data[0];
    end
  end

  // ============================================================
  // Error flags
  // ============================================================

  logic [3:0] saturated_seen;
  logic [2:0] errors;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  // xf_saturated stays high until the next transform starts, so only its
  // rising edge sets the flag; otherwise a clear would not hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_seen <= '0;
    end else begin
      saturated_seen <= xf_saturated;
    end
  end

  assign error_set   = {|(xf_saturated & ~saturated_seen), start_overrun, tile_last_error};
  assign error_clear = (write_strobe && (address == ADDRESS_ERRORS)) ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= error_set | (errors & ~error_clear);
    end
  end

  // ============================================================
  // Event counters
  // ============================================================

  logic        burst_count_clock;
  logic        contention_count_clock;
  logic [31:0] burst_count;
  logic [31:0] contention_count;

  ssim_clock_gate u_gate_burst_count (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (burst_done),
    .test_enable (test_enable),
    .gated_clock (burst_count_clock)
  );

  always_ff @(posedge burst_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else begin
      burst_count <= burst_count + 32'd1;
    end
  end

  ssim_clock_gate u_gate_contention_count (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (contention),
    .test_enable (test_enable),
    .gated_clock (contention_count_clock)
  );

  always_ff @(posedge contention_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      contention_count <= '0;
    end else begin
      contention_count <= contention_count + 32'd1;
    end
  end

  // ============================================================
  // Read data
  // ============================================================

  always_comb begin
    case (address)
      ADDRESS_STATUS:        read_data = {26'd0, outstanding, 1'b0, phase};
      ADDRESS_ERRORS:        read_data = {29'd0, errors};
      ADDRESS_CONFIG:        read_data = {23'd0, written_config[7:3], 1'b0, written_config[2:0]};
      ADDRESS_BURST_COUNT:   read_data = burst_count;
      ADDRESS_CONTENTION:    read_data = contention_count;
      ADDRESS_DELAY_BASE:    read_data = written_delay_base;
      ADDRESS_DELAY_COL:     read_data = {16'd0, written_delay_col};
      ADDRESS_DELAY_COL2:    read_data = {16'd0, written_delay_col2};
      ADDRESS_DELAY_ROW2:    read_data = {16'd0, written_delay_row2};
      ADDRESS_DELAY_HEIGHT:  read_data = {16'd0, written_delay_height};
      ADDRESS_BEAM_BASE:     read_data = written_beam_base;
      ADDRESS_BEAM_ROW:      read_data = {16'd0, written_beam_row};
      ADDRESS_BEAM_COL:      read_data = {16'd0, written_beam_col};
      ADDRESS_PHASE0_BASE:   read_data = {16'd0, written_phase0_base};
      ADDRESS_PHASE0_COL:    read_data = {16'd0, written_phase0_col};
      ADDRESS_PHASE0_HEIGHT: read_data = {16'd0, written_phase0_height};
      ADDRESS_PHASE1_BASE:   read_data = {16'd0, written_phase1_base};
      ADDRESS_PHASE1_COL:    read_data = {16'd0, written_phase1_col};
      ADDRESS_PHASE1_HEIGHT: read_data = {16'd0, written_phase1_height};
      default:               read_data = 32'd0;
    endcase
  end

endmodule
