// ============================================================
// ssim_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================

module ssim_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Under test_mode the pin drives every reset directly, so shifting a 0
  // through the second stage cannot clear the chains.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
