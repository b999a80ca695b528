// ============================================================
// ssim_accumulator.sv
// Read-modify-write accumulation with forwarding
// ============================================================

module ssim_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] read_even,
  input  logic [31:0] read_odd,
  input  logic        select_sum,
  input  logic        select_delay1,
  input  logic        select_delay2,
  input  logic        select_even,
  input  logic        select_odd,
  input  logic [15:0] rotated_real,
  input  logic [15:0] rotated_imag,
  output logic [31:0] sum
);

  logic [31:0] delay1;
  logic [31:0] delay2;
  logic [31:0] base;

  // One-hot selects, registered a cycle ahead
  assign base = ({32{select_sum}} & sum)
              | ({32{select_delay1}} & delay1)
              | ({32{select_delay2}} & delay2)
              | ({32{select_even}} & read_even)
              | ({32{select_odd}} & read_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 32'd0;
      delay1 <= 32'd0;
      delay2 <= 32'd0;
    end else begin
      sum <= {base[31:16] + rotated_imag, base[15:0] + rotated_real};
      delay1 <= sum;
      delay2 <= delay1;
    end
  end

endmodule
