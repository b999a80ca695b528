// ============================================================
// ssim_geometry_constants.sv
// Per-burst constants of the geometry lanes
// ============================================================

module ssim_geometry_constants (
  // Settings
  input  logic [2:0]         group,
  input  logic [15:0]        delay_col,
  input  logic [15:0]        delay_col2,
  input  logic [15:0]        delay_row2,
  input  logic [15:0]        beam_row,
  input  logic [15:0]        beam_col,
  input  logic [15:0]        phase0_col,
  input  logic [15:0]        phase1_col,

  // Row constants, G = 2^row_shift
  output logic [2:0]         row_shift,
  output logic signed [16:0] row2_negative,
  output logic signed [20:0] row2_group,
  output logic signed [21:0] row2_group_negative,
  output logic signed [23:0] row2_square,
  output logic signed [24:0] row2_jump,
  output logic signed [19:0] beam_row_group,
  output logic signed [16:0] beam_row_negative,

  // Column constants
  output logic signed [16:0] col_negative,
  output logic signed [16:0] col2_negative,
  output logic signed [16:0] col_sum,
  output logic signed [16:0] beam_col_negative,
  output logic [15:0]        phase0_col_negative,
  output logic [15:0]        phase1_col_negative
);

  logic signed [15:0] row2;
  logic signed [15:0] row_step;
  logic signed [15:0] col;
  logic signed [15:0] col2;
  logic signed [15:0] beam_step;

  assign row2      = delay_row2;
  assign row_step  = beam_row;
  assign col       = delay_col;
  assign col2      = delay_col2;
  assign beam_step = beam_col;

  // ============================================================
  // Group size
  // ============================================================

  always_comb begin
    case (group)
      3'd0:    row_shift = 3'd0;
      3'd1:    row_shift = 3'd1;
      3'd2:    row_shift = 3'd2;
      3'd3:    row_shift = 3'd3;
      default: row_shift = 3'd4;
    endcase
  end

  // ============================================================
  // Row constants
  // ============================================================

  // 2G * R2, G * G * R2, G * (G + 1) * R2 and G * BEAM_ROW
  assign row2_negative       = -17'(row2);
  assign row2_group          = 21'(row2) <<< (row_shift + 3'd1);
  assign row2_group_negative = -22'(row2_group);
  assign row2_square         = 24'(row2) <<< (2 * row_shift);
  assign row2_jump           = 25'(row2_square) + 25'(row2_group >>> 1);
  assign beam_row_group      = 20'(row_step) <<< row_shift;
  assign beam_row_negative   = -17'(row_step);

  // ============================================================
  // Column constants
  // ============================================================

  assign col_negative        = -17'(col);
  assign col2_negative       = -17'(col2);
  assign col_sum             = 17'(col) + 17'(col2);
  assign beam_col_negative   = -17'(beam_step);
  assign phase0_col_negative = -phase0_col;
  assign phase1_col_negative = -phase1_col;

endmodule
