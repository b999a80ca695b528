// ============================================================
// ssim_geometry_lane.sv
// Delay, beam and phase geometry of one cell
// ============================================================

module ssim_geometry_lane #(
  // Lane 1 takes the rows one group below lane 0's
  parameter bit GROUP_OFFSET = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        stall,

  // Cell from the tile store
  input  logic        in_valid,
  input  logic [31:0] in_record,
  input  logic [1:0]  in_tile_row,
  input  logic        in_tile_start,
  input  logic        in_row_start,
  input  logic        in_group_start,

  // Column terms of the cell in stage 1
  input  logic [31:0] column_delay,
  input  logic [31:0] column_beam,
  input  logic [15:0] column_phase0,
  input  logic [15:0] column_phase1,

  // Active settings
  input  logic [31:0] delay_base,
  input  logic [15:0] delay_row2,
  input  logic [15:0] delay_height,
  input  logic [15:0] beam_row,
  input  logic [15:0] phase0_height,
  input  logic [15:0] phase1_height,
  input  logic [3:0]  scale,

  // Active constants
  input  logic [2:0]         row_shift,
  input  logic signed [16:0] row2_negative,
  input  logic signed [20:0] row2_group,
  input  logic signed [21:0] row2_group_negative,
  input  logic signed [23:0] row2_square,
  input  logic signed [24:0] row2_jump,
  input  logic signed [19:0] beam_row_group,
  input  logic signed [16:0] beam_row_negative,

  // Cell to the beam router
  output logic        out_valid,
  output logic [4:0]  out_beam,
  output logic [5:0]  out_bin,
  output logic [9:0]  out_index0,
  output logic [9:0]  out_index1,
  output logic [15:0] out_amplitude,
  output logic        busy
);

  // ============================================================
  // Operands
  // ============================================================

  logic signed [15:0] height;
  logic [15:0]        amplitude;
  logic [31:0]        row2;
  logic [31:0]        row2_back;
  logic [31:0]        group_step;
  logic [31:0]        group_back;
  logic [31:0]        square_step;
  logic [31:0]        jump_step;
  logic [31:0]        row_step;
  logic [31:0]        row_step_back;
  logic [31:0]        beam_group_step;

  assign height          = in_record[15:0];
  assign amplitude       = in_record[31:16];
  assign row2            = 32'(signed'(delay_row2));
  assign row2_back       = 32'(row2_negative);
  assign group_step      = 32'(row2_group);
  assign group_back      = 32'(row2_group_negative);
  assign square_step     = 32'(row2_square);
  assign jump_step       = 32'(row2_jump);
  assign row_step        = 32'(signed'(beam_row));
  assign row_step_back   = 32'(beam_row_negative);
  assign beam_group_step = 32'(beam_row_group);

  // ============================================================
  // Row terms
  // ============================================================

  // First row of the tile: -64, -32, 0 or 32
  logic [31:0] start_square;
  logic [31:0] start_difference;
  logic [31:0] start_group;
  logic [31:0] start_beam;

  always_comb begin
    case (in_tile_row)
      2'd0: begin
        start_square     = row2 << 12;
        start_difference = row2_back << 7;
        start_group      = group_back << 6;
        start_beam       = row_step_back << 6;
      end
      2'd1: begin
        start_square     = row2 << 10;
        start_difference = row2_back << 6;
        start_group      = group_back << 5;
        start_beam       = row_step_back << 5;
      end
      2'd2: begin
        start_square     = '0;
        start_difference = '0;
        start_group      = '0;
        start_beam       = '0;
      end
      default: begin
        start_square     = row2 << 10;
        start_difference = row2 << 6;
        start_group      = group_step << 5;
        start_beam       = row_step << 5;
      end
    endcase
  end

  // A tile starts from its first row, offset by a group in lane 1. A row
  // inside a group steps by one, the first row of a group by the group
  // size plus one.
  logic        row_jump;
  logic        row_extend;
  logic        row_clock;
  logic [31:0] row_delay;
  logic [31:0] row_difference;
  logic [31:0] row_beam;
  logic [31:0] delay_from;
  logic [31:0] delay_difference;
  logic [31:0] delay_group;
  logic [31:0] delay_square;
  logic [31:0] difference_from;
  logic [31:0] difference_step;
  logic [31:0] difference_group;
  logic [31:0] beam_from;
  logic [31:0] beam_step;
  logic [31:0] beam_group;

  assign row_jump   = in_group_start && !in_tile_start;
  assign row_extend = in_tile_start ? GROUP_OFFSET : row_jump;

  // Delay: R2 * u * u plus the delay base
  assign delay_from       = in_tile_start ? delay_base : row_delay;
  assign delay_difference = in_tile_start ? start_square : row_difference;
  assign delay_group      = in_tile_start ? (GROUP_OFFSET ? start_group : '0)
                                          : (row_jump ? row_difference << row_shift : '0);
  assign delay_square     = !row_extend ? '0 : (in_tile_start ? square_step : jump_step);

  // Difference to the next row: R2 * (2u + 1)
  assign difference_from  = in_tile_start ? start_difference : row_difference;
  assign difference_step  = in_tile_start ? row2 : row2 << 1;
  assign difference_group = row_extend ? group_step : '0;

  // Beam: BEAM_ROW * u
  assign beam_from  = in_tile_start ? start_beam : row_beam;
  assign beam_step  = in_tile_start ? '0 : row_step;
  assign beam_group = row_extend ? beam_group_step : '0;

  ssim_clock_gate u_row_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (in_valid && !stall && in_row_start),
    .test_enable (test_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_delay      <= '0;
      row_difference <= '0;
      row_beam       <= '0;
    end else begin
      row_delay      <= delay_from + delay_difference + delay_group + delay_square;
      row_difference <= difference_from + difference_step + difference_group;
      row_beam       <= beam_from + beam_step + beam_group;
    end
  end

  // ============================================================
  // Stage 1: height products
  // ============================================================

  logic [31:0] height_product;
  logic [15:0] phase0_product;
  logic [15:0] phase1_product;

  // Phases wrap modulo 2^16: only the low 16 bits of each product count
  assign height_product = 32'(height * signed'(delay_height));
  assign phase0_product = 16'(in_record[15:0] * phase0_height);
  assign phase1_product = 16'(in_record[15:0] * phase1_height);

  logic               s1_valid;
  logic [31:0]        s1_height_product;
  logic [15:0]        s1_phase0_product;
  logic [15:0]        s1_phase1_product;
  logic [15:0]        s1_amplitude;
  logic               s1_clock;

  ssim_clock_gate u_stage1_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (in_valid && !stall),
    .test_enable (test_enable),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge s1_clock or negedge rst_n) begin
    if (!rst_n) begin
      s1_height_product <= '0;
      s1_phase0_product <= '0;
      s1_phase1_product <= '0;
      s1_amplitude      <= '0;
    end else begin
      s1_height_product <= height_product;
      s1_phase0_product <= phase0_product;
      s1_phase1_product <= phase1_product;
      s1_amplitude      <= amplitude >> scale;
    end
  end

  // ============================================================
  // Stage 2: sums, range checks, output register
  // ============================================================

  // The low bits of the sums only carry into the fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] delay;
  logic [31:0] beam_sum;
  logic [15:0] phase0;
  logic [15:0] phase1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] delay_half;
  logic [31:0] delay_carry;
  logic        delay_carry16;
  logic        beam_carry15;
  logic        delay_in_range;
  logic        beam_in_range;
  logic        out_clock;

  assign delay_half  = column_delay ^ row_delay ^ s1_height_product;
  assign delay_carry = ((column_delay & row_delay) | (column_delay & s1_height_product)
                        | (row_delay & s1_height_product)) << 1;
  assign delay       = delay_half + delay_carry;
  assign beam_sum    = column_beam + row_beam;
  assign phase0      = column_phase0 + s1_phase0_product;
  assign phase1      = column_phase1 + s1_phase1_product;

  // Range checks
  // The upper bits of a + b are zero exactly when, bit by bit, a ^ b
  // equals (a | b) shifted up by one with the carry from the low bits
  // shifted in. The checks then wait only for the carry into the field,
  // not for the upper bits' carry chain.
  assign delay_carry16  = delay[16] ^ delay_half[16] ^ delay_carry[16];
  assign beam_carry15   = beam_sum[15] ^ column_beam[15] ^ row_beam[15];
  assign delay_in_range = ((delay_half[31:16] ^ delay_carry[31:16])
                           == {delay_half[30:16] | delay_carry[30:16], delay_carry16});
  assign beam_in_range  = ((column_beam[31:15] ^ row_beam[31:15])
                           == {column_beam[30:15] | row_beam[30:15], beam_carry15});

  ssim_clock_gate u_output_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (s1_valid && !stall),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= s1_valid && beam_in_range && delay_in_range;
    end
  end

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_beam      <= '0;
      out_bin       <= '0;
      out_index0    <= '0;
      out_index1    <= '0;
      out_amplitude <= '0;
    end else begin
      out_beam      <= beam_sum[14:10];
      out_bin       <= delay[15:10];
      out_index0    <= phase0[15:6];
      out_index1    <= phase1[15:6];
      out_amplitude <= s1_amplitude;
    end
  end

  assign busy = s1_valid || out_valid;

endmodule
