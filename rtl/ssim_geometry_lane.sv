// ============================================================
// ssim_geometry_lane.sv
// Delay, beam and phase geometry of one cell
// ============================================================

module ssim_geometry_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        stall,

  // Cell from the tile store
  input  logic        in_valid,
  input  logic [31:0] in_record,
  input  logic [6:0]  in_row,
  input  logic [6:0]  in_col,

  // Active settings
  input  logic [31:0] delay_base,
  input  logic [15:0] delay_col,
  input  logic [15:0] delay_col2,
  input  logic [15:0] delay_row2,
  input  logic [15:0] delay_height,
  input  logic [31:0] beam_base,
  input  logic [15:0] beam_row,
  input  logic [15:0] beam_col,
  input  logic [15:0] phase0_base,
  input  logic [15:0] phase0_col,
  input  logic [15:0] phase0_height,
  input  logic [15:0] phase1_base,
  input  logic [15:0] phase1_col,
  input  logic [15:0] phase1_height,
  input  logic [3:0]  scale,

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

  logic signed [6:0]  row_offset;
  logic signed [6:0]  col_offset;
  logic signed [15:0] height;
  logic [15:0]        amplitude;

  logic signed [15:0] delay_col_coefficient;
  logic signed [15:0] delay_col2_coefficient;
  logic signed [15:0] delay_row2_coefficient;
  logic signed [8:0]  delay_height_low;
  logic signed [7:0]  delay_height_high;
  logic signed [15:0] beam_row_coefficient;
  logic signed [15:0] beam_col_coefficient;
  logic signed [15:0] phase0_col_coefficient;
  logic signed [15:0] phase1_col_coefficient;

  // R - 64 and C - 64 as 7-bit two's complement
  assign row_offset = {!in_row[6], in_row[5:0]};
  assign col_offset = {!in_col[6], in_col[5:0]};
  assign height     = in_record[15:0];
  assign amplitude  = in_record[31:16];

  assign delay_col_coefficient  = delay_col;
  assign delay_col2_coefficient = delay_col2;
  assign delay_row2_coefficient = delay_row2;
  assign delay_height_low       = {1'b0, delay_height[7:0]};
  assign delay_height_high      = delay_height[15:8];
  assign beam_row_coefficient   = beam_row;
  assign beam_col_coefficient   = beam_col;
  assign phase0_col_coefficient = phase0_col;
  assign phase1_col_coefficient = phase1_col;

  // ============================================================
  // Stage 1: products of the offsets and of the height
  // ============================================================

  logic [12:0]        row_square;
  logic [12:0]        col_square;
  logic signed [22:0] delay_col_product;
  logic signed [23:0] height_product_low;
  logic signed [23:0] height_product_high;
  logic signed [22:0] beam_row_product;
  logic signed [22:0] beam_col_product;
  logic [15:0]        phase0_col_product;
  logic [15:0]        phase1_col_product;
  logic [15:0]        phase0_low_product;
  logic [15:0]        phase1_low_product;
  logic [7:0]         phase0_high_product;
  logic [7:0]         phase1_high_product;

  assign row_square          = 13'(row_offset * row_offset);
  assign col_square          = 13'(col_offset * col_offset);
  assign delay_col_product   = delay_col_coefficient * col_offset;
  assign height_product_low  = height * delay_height_low;
  assign height_product_high = height * delay_height_high;
  assign beam_row_product    = beam_row_coefficient * row_offset;
  assign beam_col_product    = beam_col_coefficient * col_offset;

  // Phases wrap modulo 2^16: only the low 16 bits of each product count.
  // The products are summed in stage 2, which has the time to spare.
  assign phase0_col_product  = 16'(phase0_col_coefficient * col_offset);
  assign phase1_col_product  = 16'(phase1_col_coefficient * col_offset);
  assign phase0_low_product  = 16'(in_record[15:0] * phase0_height[7:0]);
  assign phase1_low_product  = 16'(in_record[15:0] * phase1_height[7:0]);
  assign phase0_high_product = in_record[7:0] * phase0_height[15:8];
  assign phase1_high_product = in_record[7:0] * phase1_height[15:8];

  logic               s1_valid;
  logic [12:0]        s1_row_square;
  logic [12:0]        s1_col_square;
  logic signed [22:0] s1_delay_col_product;
  logic signed [23:0] s1_height_product_low;
  logic signed [23:0] s1_height_product_high;
  logic signed [22:0] s1_beam_row_product;
  logic signed [22:0] s1_beam_col_product;
  logic [15:0]        s1_phase0_col_product;
  logic [15:0]        s1_phase1_col_product;
  logic [15:0]        s1_phase0_low_product;
  logic [15:0]        s1_phase1_low_product;
  logic [7:0]         s1_phase0_high_product;
  logic [7:0]         s1_phase1_high_product;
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
      s1_row_square          <= '0;
      s1_col_square          <= '0;
      s1_delay_col_product   <= '0;
      s1_height_product_low  <= '0;
      s1_height_product_high <= '0;
      s1_beam_row_product    <= '0;
      s1_beam_col_product    <= '0;
      s1_phase0_col_product  <= '0;
      s1_phase1_col_product  <= '0;
      s1_phase0_low_product  <= '0;
      s1_phase1_low_product  <= '0;
      s1_phase0_high_product <= '0;
      s1_phase1_high_product <= '0;
      s1_amplitude           <= '0;
    end else begin
      s1_row_square          <= row_square;
      s1_col_square          <= col_square;
      s1_delay_col_product   <= delay_col_product;
      s1_height_product_low  <= height_product_low;
      s1_height_product_high <= height_product_high;
      s1_beam_row_product    <= beam_row_product;
      s1_beam_col_product    <= beam_col_product;
      s1_phase0_col_product  <= phase0_col_product;
      s1_phase1_col_product  <= phase1_col_product;
      s1_phase0_low_product  <= phase0_low_product;
      s1_phase1_low_product  <= phase1_low_product;
      s1_phase0_high_product <= phase0_high_product;
      s1_phase1_high_product <= phase1_high_product;
      s1_amplitude           <= amplitude >> scale;
    end
  end

  // ============================================================
  // Stage 2: square terms split in halves, beam and phase sums
  // ============================================================

  logic signed [7:0]  col_square_low;
  logic signed [6:0]  col_square_high;
  logic signed [7:0]  row_square_low;
  logic signed [6:0]  row_square_high;
  logic signed [31:0] delay_middle;
  // The low bits of the beam, phase and delay sums only carry into the fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] beam_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0] col2_product_low;
  logic signed [22:0] col2_product_high;
  logic signed [23:0] row2_product_low;
  logic signed [22:0] row2_product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        phase0;
  logic [15:0]        phase1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign col_square_low    = {1'b0, s1_col_square[6:0]};
  assign col_square_high   = {1'b0, s1_col_square[12:7]};
  assign row_square_low    = {1'b0, s1_row_square[6:0]};
  assign row_square_high   = {1'b0, s1_row_square[12:7]};
  assign delay_middle      = signed'(delay_base) + 32'(s1_delay_col_product)
                             + 32'(s1_height_product_low) + (32'(s1_height_product_high) <<< 8);
  assign beam_sum          = signed'(beam_base) + 32'(s1_beam_row_product) + 32'(s1_beam_col_product);
  assign col2_product_low  = delay_col2_coefficient * col_square_low;
  assign col2_product_high = delay_col2_coefficient * col_square_high;
  assign row2_product_low  = delay_row2_coefficient * row_square_low;
  assign row2_product_high = delay_row2_coefficient * row_square_high;
  assign phase0            = phase0_base + s1_phase0_col_product + s1_phase0_low_product
                             + {s1_phase0_high_product, 8'd0};
  assign phase1            = phase1_base + s1_phase1_col_product + s1_phase1_low_product
                             + {s1_phase1_high_product, 8'd0};

  logic               s2_valid;
  logic signed [31:0] s2_delay_middle;
  logic signed [23:0] s2_col2_product_low;
  logic signed [22:0] s2_col2_product_high;
  logic signed [23:0] s2_row2_product_low;
  logic signed [22:0] s2_row2_product_high;
  logic [4:0]         s2_beam;
  logic               s2_beam_in_range;
  logic [9:0]         s2_index0;
  logic [9:0]         s2_index1;
  logic [15:0]        s2_amplitude;
  logic               s2_clock;

  ssim_clock_gate u_stage2_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (s1_valid && !stall),
    .test_enable (test_enable),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clock or negedge rst_n) begin
    if (!rst_n) begin
      s2_delay_middle      <= '0;
      s2_col2_product_low  <= '0;
      s2_col2_product_high <= '0;
      s2_row2_product_low  <= '0;
      s2_row2_product_high <= '0;
      s2_beam              <= '0;
      s2_beam_in_range     <= 1'b0;
      s2_index0            <= '0;
      s2_index1            <= '0;
      s2_amplitude         <= '0;
    end else begin
      s2_delay_middle      <= delay_middle;
      s2_col2_product_low  <= col2_product_low;
      s2_col2_product_high <= col2_product_high;
      s2_row2_product_low  <= row2_product_low;
      s2_row2_product_high <= row2_product_high;
      s2_beam              <= beam_sum[14:10];
      s2_beam_in_range     <= (beam_sum[31:15] == 17'd0);
      s2_index0            <= phase0[15:6];
      s2_index1            <= phase1[15:6];
      s2_amplitude         <= s1_amplitude;
    end
  end

  // ============================================================
  // Stage 3: delay sum, range checks, output register
  // ============================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] delay;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               delay_in_range;
  logic               out_clock;

  assign delay          = s2_delay_middle
                          + 32'(s2_col2_product_low) + (32'(s2_col2_product_high) <<< 7)
                          + 32'(s2_row2_product_low) + (32'(s2_row2_product_high) <<< 7);
  assign delay_in_range = (delay[31:16] == 16'd0);

  ssim_clock_gate u_output_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (s2_valid && !stall),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= s2_valid && s2_beam_in_range && delay_in_range;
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
      out_beam      <= s2_beam;
      out_bin       <= delay[15:10];
      out_index0    <= s2_index0;
      out_index1    <= s2_index1;
      out_amplitude <= s2_amplitude;
    end
  end

  assign busy = s1_valid || s2_valid || out_valid;

endmodule
