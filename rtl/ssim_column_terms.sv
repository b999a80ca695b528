// ============================================================
// ssim_column_terms.sv
// Running column terms of both geometry lanes
// ============================================================

module ssim_column_terms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        stall,

  // Cell sequence from the tile store
  input  logic        cell_valid,
  input  logic [1:0]  cell_tile_col,
  input  logic        cell_row_start,
  input  logic        cell_odd,

  // Active settings
  input  logic [15:0] delay_col,
  input  logic [15:0] delay_col2,
  input  logic [31:0] beam_base,
  input  logic [15:0] beam_col,
  input  logic [15:0] phase0_base,
  input  logic [15:0] phase0_col,
  input  logic [15:0] phase1_base,
  input  logic [15:0] phase1_col,

  // Active constants
  input  logic signed [16:0] col_negative,
  input  logic signed [16:0] col2_negative,
  input  logic signed [16:0] col_sum,
  input  logic signed [16:0] beam_col_negative,
  input  logic [15:0]        phase0_col_negative,
  input  logic [15:0]        phase1_col_negative,

  // Column terms of the cells in the lanes' first stage
  output logic [31:0] lane0_delay,
  output logic [31:0] lane0_beam,
  output logic [15:0] lane0_phase0,
  output logic [15:0] lane0_phase1,
  output logic [31:0] lane1_delay,
  output logic [31:0] lane1_beam,
  output logic [15:0] lane1_phase0,
  output logic [15:0] lane1_phase1
);

  // ============================================================
  // Coefficients
  // ============================================================

  logic [31:0] col;
  logic [31:0] col2;
  logic [31:0] col_back;
  logic [31:0] col2_back;
  logic [31:0] col_pair;
  logic [31:0] beam_step;
  logic [31:0] beam_step_back;

  assign col            = 32'(signed'(delay_col));
  assign col2           = 32'(signed'(delay_col2));
  assign col_back       = 32'(col_negative);
  assign col2_back      = 32'(col2_negative);
  assign col_pair       = 32'(col_sum);
  assign beam_step      = 32'(signed'(beam_col));
  assign beam_step_back = 32'(beam_col_negative);

  // ============================================================
  // Row start values
  // ============================================================

  // First column of the tile: -64, -32, 0 or 32
  logic [31:0] start_linear;
  logic [31:0] start_square;
  logic [31:0] start_col2_linear;
  logic [31:0] start_beam;
  logic [15:0] start_phase0;
  logic [15:0] start_phase1;

  always_comb begin
    case (cell_tile_col)
      2'd0: begin
        start_linear      = col_back << 6;
        start_square      = col2 << 12;
        start_col2_linear = col2_back << 6;
        start_beam        = beam_step_back << 6;
        start_phase0      = phase0_col_negative << 6;
        start_phase1      = phase1_col_negative << 6;
      end
      2'd1: begin
        start_linear      = col_back << 5;
        start_square      = col2 << 10;
        start_col2_linear = col2_back << 5;
        start_beam        = beam_step_back << 5;
        start_phase0      = phase0_col_negative << 5;
        start_phase1      = phase1_col_negative << 5;
      end
      2'd2: begin
        start_linear      = '0;
        start_square      = '0;
        start_col2_linear = '0;
        start_beam        = '0;
        start_phase0      = '0;
        start_phase1      = '0;
      end
      default: begin
        start_linear      = col << 5;
        start_square      = col2 << 10;
        start_col2_linear = col2 << 5;
        start_beam        = beam_step << 5;
        start_phase0      = phase0_col << 5;
        start_phase1      = phase1_col << 5;
      end
    endcase
  end

  // ============================================================
  // Next values
  // ============================================================

  // Lane 0 takes column v and lane 1 column v xor 1, so each pair of
  // columns serves two cells: the terms swap on an odd cell and step by
  // two columns on an even one. Each sum takes its operands through
  // multiplexers so that one adder serves the row start and the step.
  logic        pair_advance;
  logic [31:0] pair_step;
  logic [31:0] delay_from0;
  logic [31:0] delay_from1;
  logic [31:0] delay_pair;
  logic [31:0] delay_pair1;
  logic [31:0] delay_start;
  logic [31:0] beam_from0;
  logic [31:0] beam_from1;
  logic [31:0] beam_pair;
  logic [31:0] beam_start1;
  logic [15:0] phase0_from0;
  logic [15:0] phase0_from1;
  logic [15:0] phase0_pair;
  logic [15:0] phase0_start1;
  logic [15:0] phase1_from0;
  logic [15:0] phase1_from1;
  logic [15:0] phase1_pair;
  logic [15:0] phase1_start1;
  logic [31:0] step_from;
  logic [31:0] step_increment;
  logic [31:0] step_start;

  assign pair_advance = !cell_row_start && !cell_odd;

  // Delay
  assign delay_from0  = cell_row_start ? start_linear : lane1_delay;
  assign delay_from1  = cell_row_start ? start_linear : lane0_delay;
  assign delay_pair   = cell_row_start ? start_square : (pair_advance ? pair_step : '0);
  assign delay_pair1  = cell_row_start ? col_pair : (pair_advance ? col2 << 2 : '0);
  assign delay_start  = cell_row_start ? start_col2_linear << 1 : '0;

  // Beam
  assign beam_from0  = cell_row_start ? beam_base : lane1_beam;
  assign beam_from1  = cell_row_start ? beam_base : lane0_beam;
  assign beam_pair   = cell_row_start ? start_beam : (pair_advance ? beam_step << 1 : '0);
  assign beam_start1 = cell_row_start ? beam_step : '0;

  // Phases
  assign phase0_from0  = cell_row_start ? phase0_base : lane1_phase0;
  assign phase0_from1  = cell_row_start ? phase0_base : lane0_phase0;
  assign phase0_pair   = cell_row_start ? start_phase0 : (pair_advance ? phase0_col << 1 : '0);
  assign phase0_start1 = cell_row_start ? phase0_col : '0;
  assign phase1_from0  = cell_row_start ? phase1_base : lane1_phase1;
  assign phase1_from1  = cell_row_start ? phase1_base : lane0_phase1;
  assign phase1_pair   = cell_row_start ? start_phase1 : (pair_advance ? phase1_col << 1 : '0);
  assign phase1_start1 = cell_row_start ? phase1_col : '0;

  // Step between column pairs
  assign step_from      = cell_row_start ? col << 1 : pair_step;
  assign step_increment = cell_row_start ? col2 << 2 : col2 << 3;
  assign step_start     = cell_row_start ? start_col2_linear << 2 : '0;

  // ============================================================
  // Terms
  // ============================================================

  logic term_clock;
  logic step_clock;

  ssim_clock_gate u_term_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (cell_valid && !stall),
    .test_enable (test_enable),
    .gated_clock (term_clock)
  );

  ssim_clock_gate u_step_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (cell_valid && !stall && !cell_odd),
    .test_enable (test_enable),
    .gated_clock (step_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane0_delay  <= '0;
      lane1_delay  <= '0;
      lane0_beam   <= '0;
      lane1_beam   <= '0;
      lane0_phase0 <= '0;
      lane1_phase0 <= '0;
      lane0_phase1 <= '0;
      lane1_phase1 <= '0;
    end else begin
      lane0_delay  <= delay_from0 + delay_pair;
      lane1_delay  <= delay_from1 + delay_pair + delay_pair1 + delay_start;
      lane0_beam   <= beam_from0 + beam_pair;
      lane1_beam   <= beam_from1 + beam_pair + beam_start1;
      lane0_phase0 <= phase0_from0 + phase0_pair;
      lane1_phase0 <= phase0_from1 + phase0_pair + phase0_start1;
      lane0_phase1 <= phase1_from0 + phase1_pair;
      lane1_phase1 <= phase1_from1 + phase1_pair + phase1_start1;
    end
  end

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_step <= '0;
    end else begin
      pair_step <= step_from + step_increment + step_start;
    end
  end

endmodule
