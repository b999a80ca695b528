// ============================================================
// ssim_readout.sv
// Sample readout port and bank clear after reset
// ============================================================

module ssim_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd_req,
  input  logic [2:0]       rd_beam,
  input  logic [5:0]       rd_sample,
  input  logic [3:0][31:0] read_data,
  output logic             rd_valid,
  output logic [63:0]      rd_data,
  output logic             request,
  output logic [2:0]       request_beam,
  output logic [3:0]       readout_read,
  output logic [7:0]       readout_address,
  output logic             xf_cleared,
  output logic [7:0]       clear_address
);

  logic [5:0] request_sample;
  logic [5:0] bin;
  logic       parity;
  logic       parity_issue;
  logic       valid_read;
  logic       parity_read;
  logic       valid_capture;
  logic       parity_capture;
  logic       clk_data;

  // ============================================================
  // Port register
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_beam <= 3'd0;
      request_sample <= 6'd0;
    end else begin
      request <= rd_req;
      request_beam <= rd_beam;
      request_sample <= rd_sample;
    end
  end

  // ============================================================
  // Bank read
  // ============================================================

  assign bin = {request_sample[0], request_sample[1], request_sample[2],
                request_sample[3], request_sample[4], request_sample[5]};
  assign parity = ^bin;

  // Both channels share the word address, in banks parity and 2 + parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_read <= 4'd0;
      readout_address <= 8'd0;
      parity_issue <= 1'b0;
      valid_read <= 1'b0;
      parity_read <= 1'b0;
      valid_capture <= 1'b0;
      parity_capture <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      readout_read <= {4{request}} & (parity ? 4'b1010 : 4'b0101);
      readout_address <= {request_beam, bin[5:1]};
      parity_issue <= parity;
      valid_read <= |readout_read;
      parity_read <= parity_issue;
      valid_capture <= valid_read;
      parity_capture <= parity_read;
      rd_valid <= valid_capture;
    end
  end

  // ============================================================
  // Read data register
  // ============================================================

  ssim_clock_gate u_data_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (valid_capture),
    .test_enable (scan_en),
    .gated_clock (clk_data)
  );

  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= parity_capture ? {read_data[3], read_data[1]} : {read_data[2], read_data[0]};
    end
  end

  // ============================================================
  // Clear after reset
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_cleared <= 1'b0;
      clear_address <= 8'd0;
    end else if (!xf_cleared) begin
      xf_cleared <= (clear_address == 8'd255);
      clear_address <= clear_address + 8'd1;
    end
  end

endmodule
