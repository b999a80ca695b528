// ============================================================
// ssim_reg_bridge_core.sv
// Register port handshake, clk_core half
// ============================================================

module ssim_reg_bridge_core (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_enable,
  input  logic        reg_rst_n,

  // Register half
  input  logic        bridge_request,
  input  logic        held_write,
  output logic        bridge_acknowledge,
  output logic [31:0] core_read_data,

  // Register file
  output logic        write_strobe,
  input  logic [31:0] file_read_data
);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   register_running;
  logic   capture_read;
  logic   read_clock;

  // Crossings from clk_reg
  ssim_sync u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (bridge_request),
    .q     (request_sync)
  );

  ssim_sync u_sync_register_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (reg_rst_n),
    .q     (register_running)
  );

  // Handshake
  // Reset enters RELEASE, so a request raised before a core reset is never
  // performed from a stale synchronizer; the clk_reg half raises it again.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= RELEASE;
      bridge_acknowledge <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= 1'b0;
      case (state)
        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync && register_running) begin
            write_strobe <= held_write;
            state <= ACCESS;
          end
        end

        // The access is issued: it completes even under a register reset
        ACCESS: begin
          bridge_acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!register_running) begin
            bridge_acknowledge <= 1'b0;
            state <= RELEASE;
          end else if (!request_sync) begin
            bridge_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  // Read holding register
  // No reset: it only changes in the access cycle and the clk_reg half samples
  // it after the acknowledge has crossed.
  assign capture_read = (state == ACCESS) && !held_write;

  // The gate stays shut through a core reset: the register has no reset and
  // holds a read that was acknowledged before it.
  ssim_clock_gate u_gate_read (
    .clk         (clk_core),
    .reset_n     (1'b1),
    .enable      (capture_read),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    core_read_data <= file_read_data;
  end

endmodule
