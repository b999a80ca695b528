// ============================================================
// ssim_rotator.sv
// Phase rotation of the cell amplitude
// ============================================================

module ssim_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  index0,
  input  logic [9:0]  index1,
  input  logic [15:0] amplitude,
  output logic [15:0] real0,
  output logic [15:0] imag0,
  output logic [15:0] real1,
  output logic [15:0] imag1
);

  // Lookup order: channel 0 cosine, channel 0 sine, channel 1 cosine, channel 1 sine
  logic [3:0][9:0]  phase;
  logic [3:0][15:0] table_value;
  logic [15:0]      amplitude_table;
  logic [3:0][23:0] product_high;
  logic [3:0][23:0] product_low;
  logic [3:0][15:0] rotated;

  // Cosine is the sine a quarter turn further on
  assign phase[0] = {index0[9:8] + 2'd1, index0[7:0]};
  assign phase[1] = index0;
  assign phase[2] = {index1[9:8] + 2'd1, index1[7:0]};
  assign phase[3] = index1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_table <= 16'd0;
    end else begin
      amplitude_table <= amplitude;
    end
  end

  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_lookup
    logic [7:0]  table_address;
    logic [14:0] magnitude;
    logic [15:0] signed_value;
    logic [23:0] product_sum;

    // Quarter-wave table lookup
    assign table_address = phase[lookup][8] ? ~phase[lookup][7:0] : phase[lookup][7:0];

    ssim_sine_rom u_rom (
      .address (table_address),
      .value   (magnitude)
    );

    assign signed_value = phase[lookup][9] ? -{1'b0, magnitude} : {1'b0, magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_value[lookup] <= 16'd0;
      end else begin
        table_value[lookup] <= signed_value;
      end
    end

    // The amplitude is split into bytes so that each product settles in one
    // cycle. The low byte of the low product cannot carry into the result,
    // so synthesis drops its flops.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_high[lookup] <= 24'd0;
        product_low[lookup] <= 24'd0;
      end else begin
        product_high[lookup] <= 24'($signed({1'b0, amplitude_table[15:8]}) * $signed(table_value[lookup]));
        product_low[lookup] <= 24'($signed({1'b0, amplitude_table[7:0]}) * $signed(table_value[lookup]));
      end
    end

    // Sum and scale by 2^-16
    assign product_sum = $signed(product_high[lookup]) + ($signed(product_low[lookup]) >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotated[lookup] <= 16'd0;
      end else begin
        rotated[lookup] <= 16'($signed(product_sum) >>> 8);
      end
    end
  end

  assign real0 = rotated[0];
  assign imag0 = rotated[1];
  assign real1 = rotated[2];
  assign imag1 = rotated[3];

endmodule
