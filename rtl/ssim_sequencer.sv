// ============================================================
// ssim_sequencer.sv
// Burst queue and phase sequencing
// ============================================================

module ssim_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // Register file
  input  logic       start_request,
  output logic       start_overrun,
  output logic       settings_load,
  output logic [2:0] phase,
  output logic [1:0] outstanding,

  // Front end
  output logic       open_burst,
  output logic       read_enable,
  input  logic       burst_read_done,
  input  logic       front_busy,

  // Partitions
  input  logic [3:0] xf_cleared,
  output logic       xf_start,

  // Echo collector
  output logic       readout_start,
  input  logic       burst_done
);

  localparam logic [2:0] PHASE_IDLE       = 3'd0;
  localparam logic [2:0] PHASE_CLEAR      = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_DRAIN      = 3'd3;
  localparam logic [2:0] PHASE_OUTPUT     = 3'd4;

  // Cycles with the front end empty before the transform starts. The last
  // cell enters a partition port register at the start of this wait and is
  // written 5 edges later; xf_start reaches the port register 9 edges after
  // it, one more than the partition's update latency limit of 8.
  localparam int         DRAIN_CYCLES     = 8;
  localparam int         DRAIN_WIDTH      = $clog2(DRAIN_CYCLES);
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_LAST = DRAIN_WIDTH'(DRAIN_CYCLES - 1);

  logic                   start_accepted;
  logic [DRAIN_WIDTH-1:0] drain_count;

  // ============================================================
  // Burst queue
  // ============================================================

  // A burst that completes in the same cycle frees its slot for the START
  assign start_accepted = start_request && ((outstanding != 2'd2) || burst_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      open_burst <= 1'b0;
      start_overrun <= 1'b0;
    end else begin
      outstanding <= outstanding + {1'b0, start_accepted} - {1'b0, burst_done};
      open_burst <= start_accepted;
      start_overrun <= start_request && !start_accepted;
    end
  end

  // ============================================================
  // Phases
  // ============================================================

  // The collector holds off its reads until xf_start has reached the
  // partitions, so both start from the same register
  assign readout_start = xf_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      settings_load <= 1'b0;
      read_enable <= 1'b0;
      drain_count <= '0;
      xf_start <= 1'b0;
    end else begin
      settings_load <= 1'b0;
      xf_start <= 1'b0;

      // The active settings are loaded at the edge that raises read_enable
      if (settings_load) begin
        read_enable <= 1'b1;
      end else if (burst_read_done) begin
        read_enable <= 1'b0;
      end

      case (phase)
        PHASE_CLEAR: begin
          if (&xf_cleared) begin
            phase <= PHASE_IDLE;
          end
        end

        PHASE_IDLE: begin
          if (outstanding != 2'd0) begin
            settings_load <= 1'b1;
            phase <= PHASE_ACCUMULATE;
          end
        end

        PHASE_ACCUMULATE: begin
          if (burst_read_done) begin
            drain_count <= '0;
            phase <= PHASE_DRAIN;
          end
        end

        PHASE_DRAIN: begin
          if (front_busy) begin
            drain_count <= '0;
          end else if (drain_count == DRAIN_LAST) begin
            xf_start <= 1'b1;
            phase <= PHASE_OUTPUT;
          end else begin
            drain_count <= drain_count + 1'b1;
          end
        end

        PHASE_OUTPUT: begin
          if (burst_done) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
