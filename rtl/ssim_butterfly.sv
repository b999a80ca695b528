// ============================================================
// ssim_butterfly.sv
// Radix-2 inverse butterfly datapath with saturation
// ============================================================

module ssim_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_channel,
  input  logic             issue_parity,
  input  logic [4:0]       issue_twiddle,
  input  logic [3:0][31:0] read_data,
  output logic [31:0]      sum_word,
  output logic [31:0]      diff_word,
  output logic             saturation
);

  logic        channel_read;
  logic        parity_read;
  logic [4:0]  twiddle_read;
  logic        channel_capture;
  logic        parity_capture;
  logic [4:0]  twiddle_capture;
  logic [31:0] operand0;
  logic [31:0] operand1;
  logic [16:0] sum_real_full;
  logic [16:0] sum_imag_full;
  logic [16:0] diff_real_full;
  logic [16:0] diff_imag_full;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;
  logic [31:0] sum_halve;
  logic [15:0] diff_real;
  logic [15:0] diff_imag;
  logic [15:0] weight_real;
  logic [15:0] weight_imag;
  logic [31:0] sum_product;
  logic [23:0] real_real_high;
  logic [23:0] real_real_low;
  logic [23:0] imag_imag_high;
  logic [23:0] imag_imag_low;
  logic [23:0] real_imag_high;
  logic [23:0] real_imag_low;
  logic [23:0] imag_real_high;
  logic [23:0] imag_real_low;
  logic [31:0] product_real;
  logic [31:0] product_imag;
  logic        saturate_real;
  logic        saturate_imag;
  logic [15:0] result_real;
  logic [15:0] result_imag;

  // ============================================================
  // Control alignment with the bank read
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_read <= 1'b0;
      parity_read <= 1'b0;
      twiddle_read <= 5'd0;
      channel_capture <= 1'b0;
      parity_capture <= 1'b0;
      twiddle_capture <= 5'd0;
    end else begin
      channel_read <= issue_channel;
      parity_read <= issue_parity;
      twiddle_read <= issue_twiddle;
      channel_capture <= channel_read;
      parity_capture <= parity_read;
      twiddle_capture <= twiddle_read;
    end
  end

  // ============================================================
  // Add, subtract and halve
  // ============================================================

  assign operand0 = read_data[{channel_capture, parity_capture}];
  assign operand1 = read_data[{channel_capture, ~parity_capture}];

  assign sum_real_full = 17'($signed(operand0[15:0])) + 17'($signed(operand1[15:0]));
  assign sum_imag_full = 17'($signed(operand0[31:16])) + 17'($signed(operand1[31:16]));
  assign diff_real_full = 17'($signed(operand0[15:0])) - 17'($signed(operand1[15:0]));
  assign diff_imag_full = 17'($signed(operand0[31:16])) - 17'($signed(operand1[31:16]));

  ssim_twiddle_rom u_twiddle (
    .address      (twiddle_capture),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_halve <= 32'd0;
      diff_real <= 16'd0;
      diff_imag <= 16'd0;
      weight_real <= 16'd0;
      weight_imag <= 16'd0;
    end else begin
      sum_halve <= {16'($signed(sum_imag_full) >>> 1), 16'($signed(sum_real_full) >>> 1)};
      diff_real <= 16'($signed(diff_real_full) >>> 1);
      diff_imag <= 16'($signed(diff_imag_full) >>> 1);
      weight_real <= twiddle_real;
      weight_imag <= twiddle_imag;
    end
  end

  // ============================================================
  // Partial products
  // ============================================================

  // Each 16x16 product is split on the difference: a signed high byte and
  // an unsigned low byte, recombined in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_product <= 32'd0;
      real_real_high <= 24'd0;
      real_real_low <= 24'd0;
      imag_imag_high <= 24'd0;
      imag_imag_low <= 24'd0;
      real_imag_high <= 24'd0;
      real_imag_low <= 24'd0;
      imag_real_high <= 24'd0;
      imag_real_low <= 24'd0;
    end else begin
      sum_product <= sum_halve;
      real_real_high <= 24'($signed(diff_real[15:8]) * $signed(weight_real));
      real_real_low <= 24'($signed({1'b0, diff_real[7:0]}) * $signed(weight_real));
      imag_imag_high <= 24'($signed(diff_imag[15:8]) * $signed(weight_imag));
      imag_imag_low <= 24'($signed({1'b0, diff_imag[7:0]}) * $signed(weight_imag));
      real_imag_high <= 24'($signed(diff_real[15:8]) * $signed(weight_imag));
      real_imag_low <= 24'($signed({1'b0, diff_real[7:0]}) * $signed(weight_imag));
      imag_real_high <= 24'($signed(diff_imag[15:8]) * $signed(weight_real));
      imag_real_low <= 24'($signed({1'b0, diff_imag[7:0]}) * $signed(weight_real));
    end
  end

  // ============================================================
  // Sum, scale and saturate
  // ============================================================

  // The products fit 32 bits, so the terms may wrap on the way
  assign product_real = {real_real_high, 8'd0} - {imag_imag_high, 8'd0}
                      + 32'($signed(real_real_low)) - 32'($signed(imag_imag_low));
  assign product_imag = {real_imag_high, 8'd0} + {imag_real_high, 8'd0}
                      + 32'($signed(real_imag_low)) + 32'($signed(imag_real_low));

  assign saturate_real = product_real[31] ^ product_real[30];
  assign saturate_imag = product_imag[31] ^ product_imag[30];
  assign result_real = saturate_real ? {product_real[31], {15{~product_real[31]}}} : 16'($signed(product_real) >>> 15);
  assign result_imag = saturate_imag ? {product_imag[31], {15{~product_imag[31]}}} : 16'($signed(product_imag) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= 32'd0;
      diff_word <= 32'd0;
      saturation <= 1'b0;
    end else begin
      sum_word <= sum_product;
      diff_word <= {result_imag, result_real};
      saturation <= saturate_real | saturate_imag;
    end
  end

endmodule
