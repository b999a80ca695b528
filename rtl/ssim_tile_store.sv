// ============================================================
// ssim_tile_store.sv
// Double-buffered tile store feeding two geometry lanes
// ============================================================

module ssim_tile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Tile stream
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_last,
  input  logic [63:0] tile_data,

  // Sequencer
  input  logic        open_burst,
  output logic        tile_last_error,
  input  logic        read_enable,
  input  logic [2:0]  group,
  output logic        burst_read_done,
  output logic        busy,

  // Beam router
  input  logic        stall,

  // Geometry lanes
  output logic        lane0_valid,
  output logic [31:0] lane0_record,
  output logic        lane1_valid,
  output logic [31:0] lane1_record,
  output logic [3:0]  cell_tile,
  output logic        cell_tile_start,
  output logic        cell_row_start,
  output logic        cell_group_start,
  output logic        cell_odd
);

  // ============================================================
  // Port registers
  // ============================================================

  logic        port_valid;
  logic        port_ready;
  logic        port_last;
  logic [63:0] port_data;
  logic        port_clock;
  logic        beat_accepted;

  ssim_clock_gate u_port_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (tile_ready),
    .test_enable (test_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= tile_valid;
      port_ready <= tile_ready;
      port_last  <= tile_last;
    end
  end

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= tile_data;
    end
  end

  assign beat_accepted = port_valid && port_ready;

  // ============================================================
  // Loader
  // ============================================================

  logic [8:0] load_beat;
  logic       load_buffer;
  logic [5:0] tile_credit;
  logic       load_tile_start;
  logic       load_tile_end;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_full;

  logic       read_buffer;
  logic       read_tile_end;

  assign load_tile_start = beat_accepted && (load_beat == 9'd0);
  assign load_tile_end   = beat_accepted && (load_beat == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_beat       <= '0;
      load_buffer     <= 1'b0;
      tile_credit     <= '0;
      tile_last_error <= 1'b0;
    end else begin
      if (beat_accepted) begin
        load_beat <= load_beat + 9'd1;
      end
      if (load_tile_end) begin
        load_buffer <= !load_buffer;
      end
      tile_credit     <= tile_credit + (open_burst ? 6'd16 : 6'd0) - (load_tile_start ? 6'd1 : 6'd0);
      tile_last_error <= beat_accepted && (port_last != (load_beat == 9'd511));
    end
  end

  // Buffer occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_tile_end && (read_buffer == b[0])) begin
          buffer_busy[b] <= 1'b0;
          buffer_full[b] <= 1'b0;
        end
        if (load_tile_start && (load_buffer == b[0])) begin
          buffer_busy[b] <= 1'b1;
        end
        if (load_tile_end && (load_buffer == b[0])) begin
          buffer_full[b] <= 1'b1;
        end
      end
    end
  end

  // ============================================================
  // Tile ready
  // ============================================================

  // tile_ready is registered, and the loader counts a transfer one cycle
  // late, through the port registers. The count that the next cycle starts
  // from is the loader's count plus the transfer on the current edge,
  // tile_valid && tile_ready, so ready falls only when the next beat would
  // open a tile and no tile slot is left: with the last beat of a tile owed
  // it stays high until that beat is taken. A tile switch needs a credit
  // and a free buffer, where a buffer freed by the read issued in this
  // cycle already counts as free.
  logic beat_taken;
  logic at_tile_boundary;
  logic near_tile_boundary;
  logic boundary_next;
  logic next_tile_buffer;
  logic next_buffer_free;
  logic tile_slot_available;
  logic ready_next;

  assign beat_taken          = tile_valid && tile_ready;
  assign at_tile_boundary    = beat_accepted ? (load_beat == 9'd511) : (load_beat == 9'd0);
  assign near_tile_boundary  = beat_accepted ? (load_beat == 9'd510) : (load_beat == 9'd511);
  assign boundary_next       = beat_taken ? near_tile_boundary : at_tile_boundary;
  assign next_tile_buffer    = (!beat_accepted && (load_beat == 9'd0)) ? load_buffer : !load_buffer;
  assign next_buffer_free    = !buffer_busy[next_tile_buffer]
                               || (read_tile_end && (read_buffer == next_tile_buffer));
  assign tile_slot_available = (tile_credit != 6'd0) && next_buffer_free;
  assign ready_next          = tile_slot_available || !boundary_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= ready_next;
    end
  end

  // ============================================================
  // Read sequencing
  // ============================================================

  logic [3:0] read_tile;
  logic [8:0] read_cycle;
  logic       reads_finished;
  logic       read_issue;
  logic       read_burst_end;

  assign read_issue     = read_enable && !reads_finished && buffer_full[read_buffer] && !stall;
  assign read_tile_end  = read_issue && (read_cycle == 9'd511);
  assign read_burst_end = read_tile_end && (read_tile == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tile       <= '0;
      read_cycle      <= '0;
      read_buffer     <= 1'b0;
      reads_finished  <= 1'b0;
      burst_read_done <= 1'b0;
    end else begin
      if (read_issue) begin
        read_cycle <= read_cycle + 9'd1;
      end
      if (read_tile_end) begin
        read_tile   <= read_tile + 4'd1;
        read_buffer <= !read_buffer;
      end
      if (!read_enable) begin
        reads_finished <= 1'b0;
      end else if (read_burst_end) begin
        reads_finished <= 1'b1;
      end
      burst_read_done <= read_burst_end;
    end
  end

  // Cell numbers of the two lanes
  logic [9:0] low_mask;
  logic [9:0] group_bit;
  logic [9:0] lane0_cell;
  logic [9:0] lane1_cell;

  always_comb begin
    case (group)
      3'd0:    low_mask = 10'h01f;
      3'd1:    low_mask = 10'h03f;
      3'd2:    low_mask = 10'h07f;
      3'd3:    low_mask = 10'h0ff;
      default: low_mask = 10'h1ff;
    endcase
  end

  assign group_bit  = {low_mask[8:0], 1'b1} & ~low_mask;
  assign lane0_cell = ({1'b0, read_cycle} & low_mask) | ({read_cycle, 1'b0} & ~low_mask & ~group_bit);
  assign lane1_cell = (lane0_cell | group_bit) ^ 10'd1;

  // Boundaries of the lanes' walk over the tile
  logic read_tile_start;
  logic read_row_start;
  logic read_group_start;

  assign read_tile_start  = (read_cycle == 9'd0);
  assign read_row_start   = (read_cycle[4:0] == 5'd0);
  assign read_group_start = read_row_start && ((read_cycle[8:5] & low_mask[8:5]) == 4'd0);

  // ============================================================
  // SRAM buffers
  // ============================================================

  // Index s = 2 * buffer + parity; parity 0 holds the even cells
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [8:0]  sram_address [4];
  logic [31:0] sram_write_data [4];
  logic [31:0] sram_read_data [4];

  assign even_address = lane0_cell[0] ? lane1_cell[9:1] : lane0_cell[9:1];
  assign odd_address  = lane0_cell[0] ? lane0_cell[9:1] : lane1_cell[9:1];

  for (genvar s = 0; s < 4; s++) begin : gen_sram_port
    localparam logic BUFFER = s[1];
    localparam logic PARITY = s[0];

    assign sram_write[s]      = beat_accepted && (load_buffer == BUFFER);
    assign sram_enable[s]     = sram_write[s] || (read_issue && (read_buffer == BUFFER));
    assign sram_address[s]    = sram_write[s] ? load_beat : (PARITY ? odd_address : even_address);
    assign sram_write_data[s] = PARITY ? port_data[63:32] : port_data[31:0];

    // One access per macro and cycle
    logic lane0_read;
    logic lane1_read;

    assign lane0_read = read_issue && (read_buffer == BUFFER) && (lane0_cell[0] == PARITY);
    assign lane1_read = read_issue && (read_buffer == BUFFER) && (lane1_cell[0] == PARITY);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(sram_write[s] && lane0_read) && !(sram_write[s] && lane1_read) && !(lane0_read && lane1_read));
  end

  ssim_sram_sp512x32 u_sram_buffer0_even (
    .clock        (clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  ssim_sram_sp512x32 u_sram_buffer0_odd (
    .clock        (clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  ssim_sram_sp512x32 u_sram_buffer1_even (
    .clock        (clk),
    .enable       (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  ssim_sram_sp512x32 u_sram_buffer1_odd (
    .clock        (clk),
    .enable       (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  // ============================================================
  // Read pipeline: SRAM access
  // ============================================================

  logic       access_valid;
  logic       access_buffer;
  logic       access_parity;
  logic [3:0] access_tile;
  logic       access_tile_start;
  logic       access_row_start;
  logic       access_group_start;
  logic       access_clock;

  ssim_clock_gate u_access_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_issue),
    .test_enable (test_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (!stall) begin
      access_valid <= read_issue;
    end
  end

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_buffer      <= 1'b0;
      access_parity      <= 1'b0;
      access_tile        <= '0;
      access_tile_start  <= 1'b0;
      access_row_start   <= 1'b0;
      access_group_start <= 1'b0;
    end else begin
      access_buffer      <= read_buffer;
      access_parity      <= lane0_cell[0];
      access_tile        <= read_tile;
      access_tile_start  <= read_tile_start;
      access_row_start   <= read_row_start;
      access_group_start <= read_group_start;
    end
  end

  // ============================================================
  // Read pipeline: SRAM output capture
  // ============================================================

  // Each macro output goes straight into its own register
  logic        capture_valid;
  logic        capture_buffer;
  logic        capture_parity;
  logic [3:0]  capture_tile;
  logic        capture_tile_start;
  logic        capture_row_start;
  logic        capture_group_start;
  logic [31:0] capture_buffer0_even;
  logic [31:0] capture_buffer0_odd;
  logic [31:0] capture_buffer1_even;
  logic [31:0] capture_buffer1_odd;
  logic        capture_advance;
  logic [1:0]  capture_buffer_clock;
  logic        capture_clock;

  assign capture_advance = access_valid && !stall;

  ssim_clock_gate u_capture0_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture_advance && !access_buffer),
    .test_enable (test_enable),
    .gated_clock (capture_buffer_clock[0])
  );

  ssim_clock_gate u_capture1_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture_advance && access_buffer),
    .test_enable (test_enable),
    .gated_clock (capture_buffer_clock[1])
  );

  always_ff @(posedge capture_buffer_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture_buffer0_even <= '0;
      capture_buffer0_odd  <= '0;
    end else begin
      capture_buffer0_even <= sram_read_data[0];
      capture_buffer0_odd  <= sram_read_data[1];
    end
  end

  always_ff @(posedge capture_buffer_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      capture_buffer1_even <= '0;
      capture_buffer1_odd  <= '0;
    end else begin
      capture_buffer1_even <= sram_read_data[2];
      capture_buffer1_odd  <= sram_read_data[3];
    end
  end

  ssim_clock_gate u_capture_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture_advance),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (!stall) begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_buffer      <= 1'b0;
      capture_parity      <= 1'b0;
      capture_tile        <= '0;
      capture_tile_start  <= 1'b0;
      capture_row_start   <= 1'b0;
      capture_group_start <= 1'b0;
    end else begin
      capture_buffer      <= access_buffer;
      capture_parity      <= access_parity;
      capture_tile        <= access_tile;
      capture_tile_start  <= access_tile_start;
      capture_row_start   <= access_row_start;
      capture_group_start <= access_group_start;
    end
  end

  // ============================================================
  // Read pipeline: lane registers
  // ============================================================

  logic        lane_valid;
  logic        lane_advance;
  logic        lane_clock;
  logic [31:0] lane0_select;
  logic [31:0] lane1_select;

  assign lane_advance = capture_valid && !stall;
  always_comb begin
    case ({capture_buffer, capture_parity})
      2'b00:   lane0_select = capture_buffer0_even;
      2'b01:   lane0_select = capture_buffer0_odd;
      2'b10:   lane0_select = capture_buffer1_even;
      default: lane0_select = capture_buffer1_odd;
    endcase
    case ({capture_buffer, capture_parity})
      2'b00:   lane1_select = capture_buffer0_odd;
      2'b01:   lane1_select = capture_buffer0_even;
      2'b10:   lane1_select = capture_buffer1_odd;
      default: lane1_select = capture_buffer1_even;
    endcase
  end

  ssim_clock_gate u_lane_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (lane_advance),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (!stall) begin
      lane_valid <= capture_valid;
    end
  end

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane0_record     <= '0;
      lane1_record     <= '0;
      cell_tile        <= '0;
      cell_tile_start  <= 1'b0;
      cell_row_start   <= 1'b0;
      cell_group_start <= 1'b0;
      cell_odd         <= 1'b0;
    end else begin
      lane0_record     <= lane0_select;
      lane1_record     <= lane1_select;
      cell_tile        <= capture_tile;
      cell_tile_start  <= capture_tile_start;
      cell_row_start   <= capture_row_start;
      cell_group_start <= capture_group_start;
      cell_odd         <= capture_parity;
    end
  end

  // Both lanes carry a cell in every read cycle
  assign lane0_valid = lane_valid;
  assign lane1_valid = lane_valid;
  assign busy        = access_valid || capture_valid || lane_valid;

endmodule
