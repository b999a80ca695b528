// ============================================================
// ssim_reg_bridge_reg.sv
// Register port handshake, clk_reg half
// ============================================================

module ssim_reg_bridge_reg (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_enable,
  input  logic        core_rst_n,

  // Controller port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core half
  output logic        bridge_request,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    WAIT_REQUEST_LOW
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_running;
  logic   accept;
  logic   capture_read;
  logic   hold_clock;
  logic   read_clock;

  // Crossings from clk_core
  ssim_sync u_sync_acknowledge (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (bridge_acknowledge),
    .q     (acknowledge_sync)
  );

  ssim_sync u_sync_core_reset (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Handshake
  // A new request waits for the acknowledge of the previous one to fall, and
  // for the core half to be out of reset, so a pending request is simply kept.
  assign accept       = (state == IDLE) && reg_req && core_running && !acknowledge_sync;
  assign capture_read = (state == REQUEST) && core_running && acknowledge_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state <= IDLE;
      bridge_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            bridge_request <= 1'b1;
            state <= REQUEST;
          end
        end

        // A core reset before the acknowledge drops the request; reg_req is
        // still high, so it is accepted again once the core is running.
        REQUEST: begin
          if (!core_running) begin
            bridge_request <= 1'b0;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!core_running) begin
            reg_ack <= 1'b0;
            bridge_request <= 1'b0;
            state <= WAIT_REQUEST_LOW;
          end else if (!reg_req) begin
            reg_ack <= 1'b0;
            bridge_request <= 1'b0;
            state <= IDLE;
          end
        end

        // Transfer done under a core reset: wait for the controller to finish
        WAIT_REQUEST_LOW: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request
  // No reset: these only change when a request is accepted and stay stable
  // until the core half has let go of it.
  // The gate stays shut through a register reset: an access already issued
  // to the core half completes from these registers.
  ssim_clock_gate u_gate_hold (
    .clk         (clk_reg),
    .reset_n     (1'b1),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Read data
  ssim_clock_gate u_gate_read (
    .clk         (clk_reg),
    .reset_n     (rst_reg_n),
    .enable      (capture_read),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
