// ============================================================
// ssim_setting_register.sv
// Clock-gated register of one written setting
// ============================================================

module ssim_setting_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic write_clock;

  ssim_clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= write_data;
    end
  end

endmodule
