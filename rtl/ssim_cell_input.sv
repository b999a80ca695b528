// ============================================================
// ssim_cell_input.sv
// Cell port register, bank decode and hazard compare
// ============================================================

module ssim_cell_input (
  input  logic        clk,
  input  logic        clk_accumulate,
  input  logic        rst_n,

  input  logic        cell_valid,
  input  logic [2:0]  cell_beam,
  input  logic [5:0]  cell_bin,
  input  logic [9:0]  cell_index0,
  input  logic [9:0]  cell_index1,
  input  logic [15:0] cell_amplitude,

  output logic [9:0]  index0,
  output logic [9:0]  index1,
  output logic [15:0] amplitude,
  output logic        captured,
  output logic        accumulate_active,

  output logic        read_valid,
  output logic        read_parity,
  output logic [7:0]  read_address,

  output logic        select_sum,
  output logic        select_delay1,
  output logic        select_delay2,
  output logic        select_even,
  output logic        select_odd,

  output logic        write_valid,
  output logic        write_parity,
  output logic [7:0]  write_address
);

  // Word identity is {bank parity, local beam, bin[5:1]}
  logic [2:0]  beam_port;
  logic [5:0]  bin_port;
  logic [8:0]  identity_port;
  logic [8:0]  identity_read;
  logic [8:0]  identity_fetch;
  logic [8:0]  identity_rotate;
  logic [8:0]  identity_sum;
  logic [8:0]  identity_delay1;
  logic        valid_read;
  logic        valid_fetch;
  logic        valid_rotate;
  logic        valid_sum;
  logic        valid_delay1;
  logic        hit_sum;
  logic        hit_delay1;
  logic        hit_delay2;
  logic        hit_any;

  // ============================================================
  // Port register
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      beam_port <= 3'd0;
      bin_port <= 6'd0;
      index0 <= 10'd0;
      index1 <= 10'd0;
      amplitude <= 16'd0;
    end else begin
      captured <= cell_valid;
      beam_port <= cell_beam;
      bin_port <= cell_bin;
      index0 <= cell_index0;
      index1 <= cell_index1;
      amplitude <= cell_amplitude;
    end
  end

  assign identity_port = {^bin_port, beam_port, bin_port[5:1]};

  // ============================================================
  // Valid pipeline
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_fetch <= 1'b0;
      valid_rotate <= 1'b0;
      valid_sum <= 1'b0;
      valid_delay1 <= 1'b0;
    end else begin
      valid_read <= captured;
      valid_fetch <= valid_read;
      valid_rotate <= valid_fetch;
      valid_sum <= valid_rotate;
      valid_delay1 <= valid_sum;
    end
  end

  assign accumulate_active = captured | valid_read | valid_fetch | valid_rotate | valid_sum | valid_delay1;

  // ============================================================
  // Identity pipeline
  // ============================================================

  always_ff @(posedge clk_accumulate or negedge rst_n) begin
    if (!rst_n) begin
      identity_read <= 9'd0;
      identity_fetch <= 9'd0;
      identity_rotate <= 9'd0;
      identity_sum <= 9'd0;
      identity_delay1 <= 9'd0;
    end else begin
      identity_read <= identity_port;
      identity_fetch <= identity_read;
      identity_rotate <= identity_fetch;
      identity_sum <= identity_rotate;
      identity_delay1 <= identity_sum;
    end
  end

  // ============================================================
  // Hazard compare
  // ============================================================

  // The cell in the fetch stage is compared against the three updates that
  // will sit in the sum, first and second write-delay registers when it
  // reaches the adder. The update written on the edge of its own read is
  // forwarded too, since the macro does not define a same-edge read.
  assign hit_sum = valid_rotate & (identity_fetch == identity_rotate);
  assign hit_delay1 = valid_sum & (identity_fetch == identity_sum);
  assign hit_delay2 = valid_delay1 & (identity_fetch == identity_delay1);
  assign hit_any = hit_sum | hit_delay1 | hit_delay2;

  always_ff @(posedge clk_accumulate or negedge rst_n) begin
    if (!rst_n) begin
      select_sum <= 1'b0;
      select_delay1 <= 1'b0;
      select_delay2 <= 1'b0;
      select_even <= 1'b0;
      select_odd <= 1'b0;
    end else begin
      select_sum <= hit_sum;
      select_delay1 <= hit_delay1 & ~hit_sum;
      select_delay2 <= hit_delay2 & ~hit_delay1 & ~hit_sum;
      select_even <= ~hit_any & ~identity_fetch[8];
      select_odd <= ~hit_any & identity_fetch[8];
    end
  end

  // ============================================================
  // Bank requests
  // ============================================================

  assign read_valid = valid_read;
  assign read_parity = identity_read[8];
  assign read_address = identity_read[7:0];

  assign write_valid = valid_sum;
  assign write_parity = identity_sum[8];
  assign write_address = identity_sum[7:0];

endmodule
