// ============================================================
// ssim_echo_collector.sv
// Credit-based readout of the partitions to the echo port
// ============================================================

module ssim_echo_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Sequencer
  input  logic        readout_start,
  output logic        burst_done,

  // Register file
  input  logic        beam_last,

  // Partition 0
  input  logic [3:0]  part0_beams_done,
  output logic        part0_rd_req_q,
  output logic [2:0]  part0_rd_beam_q,
  output logic [5:0]  part0_rd_sample_q,
  input  logic        part0_rd_valid,
  input  logic [63:0] part0_rd_data,

  // Partition 1
  input  logic [3:0]  part1_beams_done,
  output logic        part1_rd_req_q,
  output logic [2:0]  part1_rd_beam_q,
  output logic [5:0]  part1_rd_sample_q,
  input  logic        part1_rd_valid,
  input  logic [63:0] part1_rd_data,

  // Partition 2
  input  logic [3:0]  part2_beams_done,
  output logic        part2_rd_req_q,
  output logic [2:0]  part2_rd_beam_q,
  output logic [5:0]  part2_rd_sample_q,
  input  logic        part2_rd_valid,
  input  logic [63:0] part2_rd_data,

  // Partition 3
  input  logic [3:0]  part3_beams_done,
  output logic        part3_rd_req_q,
  output logic [2:0]  part3_rd_beam_q,
  output logic [5:0]  part3_rd_sample_q,
  input  logic        part3_rd_valid,
  input  logic [63:0] part3_rd_data,

  // Echo port
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic        echo_last,
  output logic [63:0] echo_data
);

  // ============================================================
  // Credit sizing
  // ============================================================

  // A credit is held from the cycle after the read is issued until the word
  // leaves the echo port: request register, partition-side request register,
  // the partition's read latency, two return registers and the output
  // register. One more credit keeps one read per cycle with echo_ready high.
  localparam int PART_READ_LATENCY = 5;
  localparam int ROUND_TRIP        = PART_READ_LATENCY + 5;
  localparam int CAPACITY          = ROUND_TRIP + 1;
  localparam int FIFO_DEPTH        = CAPACITY - 1;
  localparam int POINTER_WIDTH     = $clog2(FIFO_DEPTH);
  localparam int CREDIT_WIDTH      = $clog2(CAPACITY + 1);

  // xf_beams_done still shows the previous burst until xf_start has passed
  // the partition's port register, two cycles after readout_start.
  localparam int HOLDOFF_CYCLES    = 3;

  localparam logic [CREDIT_WIDTH-1:0]  CREDIT_LIMIT = CREDIT_WIDTH'(CAPACITY);
  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(FIFO_DEPTH - 1);

  // ============================================================
  // Read issue
  // ============================================================

  logic                      reading;
  logic [1:0]                holdoff_count;
  logic [10:0]               read_index;
  logic [1:0]                read_partition;
  logic [2:0]                read_local_beam;
  logic [3:0]                selected_beams_done;
  logic                      beam_ready;
  logic [CREDIT_WIDTH-1:0]   credits_used;
  logic                      issue;
  logic                      transfer;

  assign read_partition  = read_index[7:6];
  assign read_local_beam = read_index[10:8];

  always_comb begin
    case (read_partition)
      2'd0:    selected_beams_done = part0_beams_done;
      2'd1:    selected_beams_done = part1_beams_done;
      2'd2:    selected_beams_done = part2_beams_done;
      default: selected_beams_done = part3_beams_done;
    endcase
  end

  assign beam_ready = selected_beams_done > {1'b0, read_local_beam};
  assign issue      = reading && (holdoff_count == 2'd0) && beam_ready && (credits_used != CREDIT_LIMIT);
  assign transfer   = echo_valid && echo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      holdoff_count <= 2'd0;
      read_index <= '0;
    end else begin
      if (readout_start) begin
        reading <= 1'b1;
        holdoff_count <= 2'(HOLDOFF_CYCLES);
      end else if (holdoff_count != 2'd0) begin
        holdoff_count <= holdoff_count - 2'd1;
      end

      if (issue) begin
        read_index <= read_index + 11'd1;
        if (read_index == 11'd2047) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + CREDIT_WIDTH'(issue) - CREDIT_WIDTH'(transfer);
    end
  end

  // ============================================================
  // Request registers
  // ============================================================

  logic [3:0] request_part;
  logic [2:0] request_beam;
  logic [5:0] request_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_part <= '0;
      request_beam <= '0;
      request_sample <= '0;
    end else begin
      request_part <= issue ? (4'b0001 << read_partition) : 4'b0000;
      request_beam <= read_local_beam;
      request_sample <= read_index[5:0];
    end
  end

  // Copies placed beside each partition; the partition pins are checked
  // against xf_beams_done here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part0_rd_req_q <= 1'b0;
      part0_rd_beam_q <= '0;
      part0_rd_sample_q <= '0;
      part1_rd_req_q <= 1'b0;
      part1_rd_beam_q <= '0;
      part1_rd_sample_q <= '0;
      part2_rd_req_q <= 1'b0;
      part2_rd_beam_q <= '0;
      part2_rd_sample_q <= '0;
      part3_rd_req_q <= 1'b0;
      part3_rd_beam_q <= '0;
      part3_rd_sample_q <= '0;
    end else begin
      part0_read_after_done: assert (!part0_rd_req_q || (part0_beams_done > {1'b0, part0_rd_beam_q}));
      part1_read_after_done: assert (!part1_rd_req_q || (part1_beams_done > {1'b0, part1_rd_beam_q}));
      part2_read_after_done: assert (!part2_rd_req_q || (part2_beams_done > {1'b0, part2_rd_beam_q}));
      part3_read_after_done: assert (!part3_rd_req_q || (part3_beams_done > {1'b0, part3_rd_beam_q}));

      part0_rd_req_q <= request_part[0];
      part0_rd_beam_q <= request_beam;
      part0_rd_sample_q <= request_sample;
      part1_rd_req_q <= request_part[1];
      part1_rd_beam_q <= request_beam;
      part1_rd_sample_q <= request_sample;
      part2_rd_req_q <= request_part[2];
      part2_rd_beam_q <= request_beam;
      part2_rd_sample_q <= request_sample;
      part3_rd_req_q <= request_part[3];
      part3_rd_beam_q <= request_beam;
      part3_rd_sample_q <= request_sample;
    end
  end

  // ============================================================
  // Return registers beside each partition
  // ============================================================

  logic        part0_rd_valid_q;
  logic        part1_rd_valid_q;
  logic        part2_rd_valid_q;
  logic        part3_rd_valid_q;
  logic [63:0] part0_rd_data_q;
  logic [63:0] part1_rd_data_q;
  logic [63:0] part2_rd_data_q;
  logic [63:0] part3_rd_data_q;
  logic        part0_rd_clock;
  logic        part1_rd_clock;
  logic        part2_rd_clock;
  logic        part3_rd_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part0_rd_valid_q <= 1'b0;
      part1_rd_valid_q <= 1'b0;
      part2_rd_valid_q <= 1'b0;
      part3_rd_valid_q <= 1'b0;
    end else begin
      part0_rd_valid_q <= part0_rd_valid;
      part1_rd_valid_q <= part1_rd_valid;
      part2_rd_valid_q <= part2_rd_valid;
      part3_rd_valid_q <= part3_rd_valid;
    end
  end

  ssim_clock_gate u_gate_part0_rd (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part0_rd_valid),
    .test_enable (test_enable),
    .gated_clock (part0_rd_clock)
  );

  ssim_clock_gate u_gate_part1_rd (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part1_rd_valid),
    .test_enable (test_enable),
    .gated_clock (part1_rd_clock)
  );

  ssim_clock_gate u_gate_part2_rd (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part2_rd_valid),
    .test_enable (test_enable),
    .gated_clock (part2_rd_clock)
  );

  ssim_clock_gate u_gate_part3_rd (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part3_rd_valid),
    .test_enable (test_enable),
    .gated_clock (part3_rd_clock)
  );

  always_ff @(posedge part0_rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      part0_rd_data_q <= '0;
    end else begin
      part0_rd_data_q <= part0_rd_data;
    end
  end

  always_ff @(posedge part1_rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      part1_rd_data_q <= '0;
    end else begin
      part1_rd_data_q <= part1_rd_data;
    end
  end

  always_ff @(posedge part2_rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      part2_rd_data_q <= '0;
    end else begin
      part2_rd_data_q <= part2_rd_data;
    end
  end

  always_ff @(posedge part3_rd_clock or negedge rst_n) begin
    if (!rst_n) begin
      part3_rd_data_q <= '0;
    end else begin
      part3_rd_data_q <= part3_rd_data;
    end
  end

  // ============================================================
  // Return registers before the select
  // ============================================================

  logic        part0_return_valid;
  logic        part1_return_valid;
  logic        part2_return_valid;
  logic        part3_return_valid;
  logic [63:0] part0_return_data;
  logic [63:0] part1_return_data;
  logic [63:0] part2_return_data;
  logic [63:0] part3_return_data;
  logic        part0_return_clock;
  logic        part1_return_clock;
  logic        part2_return_clock;
  logic        part3_return_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part0_return_valid <= 1'b0;
      part1_return_valid <= 1'b0;
      part2_return_valid <= 1'b0;
      part3_return_valid <= 1'b0;
    end else begin
      part0_return_valid <= part0_rd_valid_q;
      part1_return_valid <= part1_rd_valid_q;
      part2_return_valid <= part2_rd_valid_q;
      part3_return_valid <= part3_rd_valid_q;
    end
  end

  ssim_clock_gate u_gate_part0_return (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part0_rd_valid_q),
    .test_enable (test_enable),
    .gated_clock (part0_return_clock)
  );

  ssim_clock_gate u_gate_part1_return (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part1_rd_valid_q),
    .test_enable (test_enable),
    .gated_clock (part1_return_clock)
  );

  ssim_clock_gate u_gate_part2_return (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part2_rd_valid_q),
    .test_enable (test_enable),
    .gated_clock (part2_return_clock)
  );

  ssim_clock_gate u_gate_part3_return (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (part3_rd_valid_q),
    .test_enable (test_enable),
    .gated_clock (part3_return_clock)
  );

  always_ff @(posedge part0_return_clock or negedge rst_n) begin
    if (!rst_n) begin
      part0_return_data <= '0;
    end else begin
      part0_return_data <= part0_rd_data_q;
    end
  end

  always_ff @(posedge part1_return_clock or negedge rst_n) begin
    if (!rst_n) begin
      part1_return_data <= '0;
    end else begin
      part1_return_data <= part1_rd_data_q;
    end
  end

  always_ff @(posedge part2_return_clock or negedge rst_n) begin
    if (!rst_n) begin
      part2_return_data <= '0;
    end else begin
      part2_return_data <= part2_rd_data_q;
    end
  end

  always_ff @(posedge part3_return_clock or negedge rst_n) begin
    if (!rst_n) begin
      part3_return_data <= '0;
    end else begin
      part3_return_data <= part3_rd_data_q;
    end
  end

  // Select: one read is issued per cycle, so at most one partition returns
  logic        return_valid;
  logic [63:0] return_data;

  assign return_valid = part0_return_valid
                      | part1_return_valid
                      | part2_return_valid
                      | part3_return_valid;

  assign return_data = ({64{part0_return_valid}} & part0_return_data)
                     | ({64{part1_return_valid}} & part1_return_data)
                     | ({64{part2_return_valid}} & part2_return_data)
                     | ({64{part3_return_valid}} & part3_return_data);

  // ============================================================
  // FIFO
  // ============================================================

  logic [63:0]              fifo_data [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fifo_count;
  logic                     fifo_empty;
  logic                     fifo_push;
  logic                     fifo_pop;
  logic                     output_free;
  logic                     output_load;

  assign output_free = !echo_valid || echo_ready;
  assign fifo_empty  = (fifo_count == '0);
  assign fifo_pop    = output_free && !fifo_empty;
  assign fifo_push   = return_valid && !(output_free && fifo_empty);
  assign output_load = output_free && (!fifo_empty || return_valid);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
    logic        entry_clock;
    logic [63:0] entry_data;

    ssim_clock_gate u_gate_entry (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (fifo_push && (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= return_data;
      end
    end

    assign fifo_data[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_no_overflow: assert (!fifo_push || (fifo_count < (POINTER_WIDTH + 1)'(FIFO_DEPTH)));

      if (fifo_push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end

      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end

      fifo_count <= fifo_count + (POINTER_WIDTH + 1)'(fifo_push) - (POINTER_WIDTH + 1)'(fifo_pop);
    end
  end

  // ============================================================
  // Echo output register
  // ============================================================

  logic        output_clock;
  logic [10:0] output_count;
  logic        burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      echo_valid <= !output_free || !fifo_empty || return_valid;
      burst_done <= transfer && burst_end;
    end
  end

  ssim_clock_gate u_gate_output (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  // Words are counted as they enter the register; the count wraps at the
  // end of every burst since a burst always sends 2,048 words. With
  // beam_last set, echo_last also marks the last sample of each beam, so
  // the end of the burst has a register of its own.
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      echo_data <= '0;
      echo_last <= 1'b0;
      burst_end <= 1'b0;
      output_count <= '0;
    end else begin
      echo_data <= fifo_empty ? return_data : fifo_data[read_pointer];
      echo_last <= (output_count == 11'd2047) || (beam_last && (output_count[5:0] == 6'd63));
      burst_end <= (output_count == 11'd2047);
      output_count <= output_count + 11'd1;
    end
  end

endmodule
