// ============================================================
// ssim_beam_router_output.sv
// Two register stages of one partition's cell port
// ============================================================

module ssim_beam_router_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Routed cell
  input  logic        load,
  input  logic [44:0] load_cell,

  // Partition cell port
  output logic        cell_valid,
  output logic [2:0]  cell_beam,
  output logic [5:0]  cell_bin,
  output logic [9:0]  cell_index0,
  output logic [9:0]  cell_index1,
  output logic [15:0] cell_amplitude,
  output logic        busy
);

  // ============================================================
  // Router stage
  // ============================================================

  logic        route_valid;
  logic [44:0] route_cell;
  logic        route_clock;

  ssim_clock_gate u_route_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (route_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= load;
    end
  end

  always_ff @(posedge route_clock or negedge rst_n) begin
    if (!rst_n) begin
      route_cell <= '0;
    end else begin
      route_cell <= load_cell;
    end
  end

  // ============================================================
  // Stage placed beside the partition
  // ============================================================

  logic        cell_valid_q;
  logic [2:0]  cell_beam_q;
  logic [5:0]  cell_bin_q;
  logic [9:0]  cell_index0_q;
  logic [9:0]  cell_index1_q;
  logic [15:0] cell_amplitude_q;
  logic        cell_clock;

  ssim_clock_gate u_cell_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (route_valid),
    .test_enable (test_enable),
    .gated_clock (cell_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= route_valid;
    end
  end

  always_ff @(posedge cell_clock or negedge rst_n) begin
    if (!rst_n) begin
      cell_beam_q      <= '0;
      cell_bin_q       <= '0;
      cell_index0_q    <= '0;
      cell_index1_q    <= '0;
      cell_amplitude_q <= '0;
    end else begin
      {cell_beam_q, cell_bin_q, cell_index0_q, cell_index1_q, cell_amplitude_q} <= route_cell;
    end
  end

  assign cell_valid     = cell_valid_q;
  assign cell_beam      = cell_beam_q;
  assign cell_bin       = cell_bin_q;
  assign cell_index0    = cell_index0_q;
  assign cell_index1    = cell_index1_q;
  assign cell_amplitude = cell_amplitude_q;
  assign busy           = route_valid || cell_valid_q;

endmodule
