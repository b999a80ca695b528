// ============================================================
// ssim_clock_gate.sv
// Integrated clock gate with scan enable
// ============================================================
//
// The gate is open while its domain's reset is active, so that the gated
// registers see clock edges during reset as well as the reset pin. A
// register's asynchronous reset does not need them; a simulation that
// starts the reset net already low (no falling edge) does.

module ssim_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
