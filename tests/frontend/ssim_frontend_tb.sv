// ============================================================
// ssim_frontend_tb.sv
// Front-end testbench writing every handed cell
// ============================================================

`timescale 1ns/1ps

module ssim_frontend_tb;

  parameter int BURSTS    = 16;
  parameter int RUN_WORDS = 1;

  localparam int BEATS        = 8192;
  localparam int TILE_BEATS   = 512;
  localparam int DESCRIPTOR   = 32;
  localparam int QUIET_CYCLES = 8;

  // Descriptor words
  localparam int WORD_GROUP        = 0;
  localparam int WORD_SCALE        = 1;
  localparam int WORD_SETTINGS     = 2;
  localparam int WORD_OPEN_AT      = 16;
  localparam int WORD_START_GAP    = 17;
  localparam int WORD_RESET_AT     = 18;
  localparam int WORD_RESET_CYCLES = 19;
  localparam int WORD_STREAM_FIRST = 20;
  localparam int WORD_STREAM_COUNT = 21;
  localparam int WORD_STALL_FIRST  = 22;
  localparam int WORD_STALL_COUNT  = 23;
  localparam int WORD_CYCLE_LIMIT  = 24;
  localparam int WORD_HALF_RATE    = 25;
  localparam int WORD_OFFER_PARITY = 26;

  // Every beat but a tile's first has room in the buffer being loaded, so
  // tile_ready, one register behind, takes it by a half-rate source's second
  // offer; 16 cycles leave margin. A tile's first beat may wait for a free
  // buffer through the gap between bursts and a tile's read, thousands of
  // cycles, so only the burst's cycle limit holds it.
  localparam int BEAT_WAIT = 16;

  localparam int STATE_WAIT  = 0;
  localparam int STATE_READ  = 1;
  localparam int STATE_DRAIN = 2;
  localparam int STATE_RESET = 3;

  // ============================================================
  // Front end
  // ============================================================

  logic        clk_core = 1'b0;
  logic        core_rst_n;
  logic        tile_valid;
  logic        tile_ready;
  logic        tile_last;
  logic [63:0] tile_data;
  logic        open_burst;
  logic        tile_last_error;
  logic        read_enable;
  logic        burst_read_done;
  logic        tile_store_busy;
  logic [2:0]  group;
  logic [3:0]  scale;
  logic [31:0] delay_base;
  logic [15:0] delay_col;
  logic [15:0] delay_col2;
  logic [15:0] delay_row2;
  logic [15:0] delay_height;
  logic [31:0] beam_base;
  logic [15:0] beam_row;
  logic [15:0] beam_col;
  logic [15:0] phase0_base;
  logic [15:0] phase0_col;
  logic [15:0] phase0_height;
  logic [15:0] phase1_base;
  logic [15:0] phase1_col;
  logic [15:0] phase1_height;
  logic        stall;
  logic        lane0_out_valid;
  logic [4:0]  lane0_out_beam;
  logic [5:0]  lane0_out_bin;
  logic [9:0]  lane0_out_index0;
  logic [9:0]  lane0_out_index1;
  logic [15:0] lane0_out_amplitude;
  logic        lane0_busy;
  logic        lane1_out_valid;
  logic [4:0]  lane1_out_beam;
  logic [5:0]  lane1_out_bin;
  logic [9:0]  lane1_out_index0;
  logic [9:0]  lane1_out_index1;
  logic [15:0] lane1_out_amplitude;
  logic        lane1_busy;

  always #4 clk_core = !clk_core;

  ssim_frontend_harness u_frontend (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .tile_valid          (tile_valid),
    .tile_ready          (tile_ready),
    .tile_last           (tile_last),
    .tile_data           (tile_data),
    .open_burst          (open_burst),
    .tile_last_error     (tile_last_error),
    .read_enable         (read_enable),
    .burst_read_done     (burst_read_done),
    .tile_store_busy     (tile_store_busy),
    .group               (group),
    .scale               (scale),
    .delay_base          (delay_base),
    .delay_col           (delay_col),
    .delay_col2          (delay_col2),
    .delay_row2          (delay_row2),
    .delay_height        (delay_height),
    .beam_base           (beam_base),
    .beam_row            (beam_row),
    .beam_col            (beam_col),
    .phase0_base         (phase0_base),
    .phase0_col          (phase0_col),
    .phase0_height       (phase0_height),
    .phase1_base         (phase1_base),
    .phase1_col          (phase1_col),
    .phase1_height       (phase1_height),
    .stall               (stall),
    .lane0_out_valid     (lane0_out_valid),
    .lane0_out_beam      (lane0_out_beam),
    .lane0_out_bin       (lane0_out_bin),
    .lane0_out_index0    (lane0_out_index0),
    .lane0_out_index1    (lane0_out_index1),
    .lane0_out_amplitude (lane0_out_amplitude),
    .lane0_busy          (lane0_busy),
    .lane1_out_valid     (lane1_out_valid),
    .lane1_out_beam      (lane1_out_beam),
    .lane1_out_bin       (lane1_out_bin),
    .lane1_out_index0    (lane1_out_index0),
    .lane1_out_index1    (lane1_out_index1),
    .lane1_out_amplitude (lane1_out_amplitude),
    .lane1_busy          (lane1_busy)
  );

  // ============================================================
  // Stimulus
  // ============================================================

  logic [31:0] descriptor  [BURSTS * DESCRIPTOR];
  logic [63:0] beat_memory [BURSTS * BEATS];
  logic [31:0] run_memory  [RUN_WORDS];

  string folder;
  int    trace;

  int cycle;
  int state;
  int read_burst;
  int burst_cycles;
  int read_cycles;
  int wait_left;
  int quiet;
  int reset_left;
  int opened;

  int stream_burst;
  int stream_beat;
  bit stream_started;
  int stream_index;
  int stream_end;
  int stream_idle;
  int stream_beats;
  bit stream_half_rate;
  int stream_parity;
  bit stream_offered;
  int stream_offered_at;
  bit stream_late;
  bit opened_queued [BURSTS];
  int beat_wait;
  int tile_wait;

  bit pattern_on;
  int pattern_index;
  int pattern_end;
  int pattern_gap;
  int pattern_hold;

  int contention_stalls;
  int pattern_stalls;
  int stall_cycles;
  int tile_last_errors;
  int read_gaps;
  bit reads_seen;

  function automatic logic [31:0] word(input int burst, input int index);
    return descriptor[burst * DESCRIPTOR + index];
  endfunction

  task automatic apply_settings(input int burst);
    group         <= word(burst, WORD_GROUP);
    scale         <= word(burst, WORD_SCALE);
    delay_base    <= word(burst, WORD_SETTINGS + 0);
    delay_col     <= word(burst, WORD_SETTINGS + 1);
    delay_col2    <= word(burst, WORD_SETTINGS + 2);
    delay_row2    <= word(burst, WORD_SETTINGS + 3);
    delay_height  <= word(burst, WORD_SETTINGS + 4);
    beam_base     <= word(burst, WORD_SETTINGS + 5);
    beam_row      <= word(burst, WORD_SETTINGS + 6);
    beam_col      <= word(burst, WORD_SETTINGS + 7);
    phase0_base   <= word(burst, WORD_SETTINGS + 8);
    phase0_col    <= word(burst, WORD_SETTINGS + 9);
    phase0_height <= word(burst, WORD_SETTINGS + 10);
    phase1_base   <= word(burst, WORD_SETTINGS + 11);
    phase1_col    <= word(burst, WORD_SETTINGS + 12);
    phase1_height <= word(burst, WORD_SETTINGS + 13);
  endtask

  // Active settings are zero after a core reset
  task automatic clear_settings();
    group         <= '0;
    scale         <= '0;
    delay_base    <= '0;
    delay_col     <= '0;
    delay_col2    <= '0;
    delay_row2    <= '0;
    delay_height  <= '0;
    beam_base     <= '0;
    beam_row      <= '0;
    beam_col      <= '0;
    phase0_base   <= '0;
    phase0_col    <= '0;
    phase0_height <= '0;
    phase1_base   <= '0;
    phase1_col    <= '0;
    phase1_height <= '0;
  endtask

  task automatic start_wait(input int burst);
    state        = STATE_WAIT;
    wait_left    = word(burst, WORD_START_GAP);
    burst_cycles = 0;
  endtask

  // ============================================================
  // Handed cells
  // ============================================================

  // Sampled before the edge, as the router samples them
  task automatic monitor();
    if (core_rst_n && lane0_out_valid && !stall) begin
      $fwrite(trace, "C %0d 0 %0d %0d %0d %0d %0d %0d\n", read_burst, lane0_out_beam, lane0_out_bin,
              lane0_out_index0, lane0_out_index1, lane0_out_amplitude, cycle);
    end
    if (core_rst_n && lane1_out_valid && !stall) begin
      $fwrite(trace, "C %0d 1 %0d %0d %0d %0d %0d %0d\n", read_burst, lane1_out_beam, lane1_out_bin,
              lane1_out_index0, lane1_out_index1, lane1_out_amplitude, cycle);
    end
    if (core_rst_n && stall) begin
      stall_cycles++;
    end
    // Read cycles lost to an empty tile store
    if ((state == STATE_READ) && u_frontend.lane_in_valid[0]) begin
      reads_seen = 1'b1;
    end else if ((state == STATE_READ) && reads_seen && !stall) begin
      read_gaps++;
    end
    if (core_rst_n && tile_last_error) begin
      tile_last_errors++;
      $fwrite(trace, "X %0d tile_last_error %0d\n", read_burst, cycle);
    end
  endtask

  // ============================================================
  // Stall: the router's contention rule and a pattern
  // ============================================================

  task automatic drive_stall();
    logic conflict;
    logic held;

    conflict = !stall && lane0_out_valid && lane1_out_valid
               && (lane0_out_beam[1:0] == lane1_out_beam[1:0]);

    held = 1'b0;
    if (pattern_on) begin
      if ((pattern_gap == 0) && (pattern_hold == 0) && (pattern_index < pattern_end)) begin
        pattern_gap  = run_memory[pattern_index][31:16];
        pattern_hold = run_memory[pattern_index][15:0];
        pattern_index++;
      end
      if (pattern_gap > 0) begin
        pattern_gap--;
      end else if (pattern_hold > 0) begin
        pattern_hold--;
        held = 1'b1;
      end
    end

    if (conflict) begin
      contention_stalls++;
    end else if (held) begin
      pattern_stalls++;
    end
    stall <= conflict || held;
  endtask

  // ============================================================
  // Tile stream
  // ============================================================

  task automatic drive_stream();
    logic next_valid;
    int   waited;

    if (tile_valid && tile_ready) begin
      waited = cycle - stream_offered_at;
      if (stream_beat % TILE_BEATS == 0) begin
        tile_wait = (waited > tile_wait) ? waited : tile_wait;
      end else begin
        beat_wait = (waited > beat_wait) ? waited : beat_wait;
      end
      stream_offered = 1'b0;
      stream_late    = 1'b0;
      stream_beat++;
      stream_beats--;
      if (stream_beat == BEATS) begin
        stream_burst++;
        stream_started = 1'b0;
      end
    end

    // Wait of the beat on offer
    if (stream_offered && !stream_late && (stream_beat % TILE_BEATS != 0)
        && (cycle - stream_offered_at >= BEAT_WAIT)) begin
      stream_late = 1'b1;
      $display("STREAM burst %0d beat %0d offered at cycle %0d not taken within %0d cycles",
               stream_burst, stream_beat, stream_offered_at, BEAT_WAIT);
    end

    if (!stream_started && (stream_burst < opened)) begin
      stream_started   = 1'b1;
      stream_beat      = 0;
      stream_index     = word(stream_burst, WORD_STREAM_FIRST);
      stream_end       = stream_index + word(stream_burst, WORD_STREAM_COUNT);
      stream_idle      = 0;
      stream_beats     = 0;
      stream_half_rate = word(stream_burst, WORD_HALF_RATE);
      stream_parity    = word(stream_burst, WORD_OFFER_PARITY);
    end

    // A half-rate source offers on the edges of one parity only
    next_valid = 1'b0;
    if (stream_started) begin
      if ((stream_idle == 0) && (stream_beats == 0) && (stream_index < stream_end)) begin
        stream_idle  = run_memory[stream_index][31:16];
        stream_beats = run_memory[stream_index][15:0];
        stream_index++;
      end
      if (stream_idle > 0) begin
        stream_idle--;
      end else if (stream_beats > 0) begin
        next_valid = !stream_half_rate || ((cycle + 1) % 2 == stream_parity);
      end
    end

    // First offer of a beat
    if (next_valid && !stream_offered) begin
      stream_offered    = 1'b1;
      stream_offered_at = cycle + 1;

      // Tile slot at a tile's last beat at half rate
      if (stream_half_rate && (stream_beat % TILE_BEATS == TILE_BEATS - 1)) begin
        $fwrite(trace, "H %0d %0d %0d %0d %0d %0d\n", stream_burst, stream_beat, stream_offered_at,
                opened_queued[stream_burst], u_frontend.u_tile_store.tile_credit == 0,
                u_frontend.u_tile_store.buffer_busy[!u_frontend.u_tile_store.load_buffer]);
      end
    end

    // Data and tile_last are noise while tile_valid is low
    tile_valid <= next_valid;
    if (next_valid) begin
      tile_data <= beat_memory[stream_burst * BEATS + stream_beat];
      tile_last <= (stream_beat % TILE_BEATS) == (TILE_BEATS - 1);
    end else begin
      tile_data <= {$urandom, $urandom};
      tile_last <= $urandom;
    end
  endtask

  // ============================================================
  // Burst control as the sequencer gives it
  // ============================================================

  task automatic open_next();
    open_burst <= 1'b1;
    opened_queued[opened] = (state != STATE_WAIT);
    opened++;
  endtask

  task automatic core_reset();
    $fwrite(trace, "R %0d %0d\n", read_burst, cycle);
    core_rst_n  <= 1'b0;
    tile_valid  <= 1'b0;
    open_burst  <= 1'b0;
    read_enable <= 1'b0;
    stall       <= 1'b0;
    clear_settings();
    reset_left     = word(read_burst, WORD_RESET_CYCLES);
    read_burst++;
    opened         = read_burst;
    stream_burst   = read_burst;
    stream_started = 1'b0;
    stream_offered = 1'b0;
    stream_late    = 1'b0;
    pattern_on     = 1'b0;
    state          = STATE_RESET;
  endtask

  task automatic control();
    open_burst <= 1'b0;
    burst_cycles++;

    case (state)
      STATE_WAIT: begin
        if (opened <= read_burst) begin
          open_next();
        end else if (wait_left > 0) begin
          wait_left--;
        end else begin
          apply_settings(read_burst);
          read_enable   <= 1'b1;
          read_cycles   = 0;
          pattern_on    = 1'b1;
          pattern_index = word(read_burst, WORD_STALL_FIRST);
          pattern_end   = pattern_index + word(read_burst, WORD_STALL_COUNT);
          pattern_gap   = 0;
          pattern_hold  = 0;
          reads_seen    = 1'b0;
          state         = STATE_READ;
        end
      end

      STATE_READ, STATE_DRAIN: begin
        read_cycles++;
        if ((read_burst + 1 < BURSTS) && (opened == read_burst + 1)
            && (word(read_burst + 1, WORD_OPEN_AT) == read_cycles)) begin
          open_next();
        end
        if (state == STATE_READ) begin
          if (burst_read_done) begin
            read_enable <= 1'b0;
            quiet = 0;
            state = STATE_DRAIN;
          end
        end else if (tile_store_busy || lane0_busy || lane1_busy) begin
          quiet = 0;
        end else if (quiet < QUIET_CYCLES) begin
          quiet++;
        end else begin
          $fwrite(trace, "D %0d %0d\n", read_burst, cycle);
          pattern_on = 1'b0;
          read_burst++;
          if (read_burst < BURSTS) begin
            start_wait(read_burst);
          end
        end
        if ((state == STATE_READ) && (word(read_burst, WORD_RESET_AT) == read_cycles)) begin
          core_reset();
        end
      end

      STATE_RESET: begin
        if (reset_left > 1) begin
          reset_left--;
        end else begin
          core_rst_n <= 1'b1;
          start_wait(read_burst);
        end
      end

      default: begin
      end
    endcase
  endtask

  // ============================================================
  // Run
  // ============================================================

  initial begin
    if (!$value$plusargs("build=%s", folder)) begin
      $display("ERROR no +build=FOLDER");
      $finish;
    end
    $readmemh({folder, "/bursts.hex"}, descriptor);
    $readmemh({folder, "/beats.hex"}, beat_memory);
    $readmemh({folder, "/runs.hex"}, run_memory);
    trace = $fopen({folder, "/trace.txt"}, "w");

    core_rst_n  = 1'b0;
    tile_valid  = 1'b0;
    tile_last   = 1'b0;
    tile_data   = '0;
    open_burst  = 1'b0;
    read_enable = 1'b0;
    stall       = 1'b0;
    clear_settings();

    cycle             = 0;
    opened            = 0;
    read_burst        = 0;
    stream_burst      = 0;
    stream_started    = 1'b0;
    stream_offered    = 1'b0;
    stream_late       = 1'b0;
    pattern_on        = 1'b0;
    contention_stalls = 0;
    pattern_stalls    = 0;
    stall_cycles      = 0;
    tile_last_errors  = 0;
    read_gaps         = 0;
    beat_wait         = 0;
    tile_wait         = 0;

    repeat (4) @(posedge clk_core);
    core_rst_n <= 1'b1;
    start_wait(0);

    while (read_burst < BURSTS) begin
      @(posedge clk_core);
      cycle++;
      monitor();
      if (state != STATE_RESET) begin
        drive_stall();
        drive_stream();
      end
      control();
      if (burst_cycles > word(read_burst < BURSTS ? read_burst : BURSTS - 1, WORD_CYCLE_LIMIT)) begin
        $fwrite(trace, "T %0d %0d state %0d\n", read_burst, cycle, state);
        $display("TIMEOUT burst %0d after %0d cycles in state %0d", read_burst, burst_cycles, state);
        $fclose(trace);
        $fatal(1, "timeout");
      end
    end

    // Nothing may be handed after the last burst
    repeat (64) begin
      @(posedge clk_core);
      cycle++;
      monitor();
    end

    $fwrite(trace, "END cycles %0d stall %0d contention %0d pattern %0d read_gaps %0d tile_last_errors %0d ",
            cycle, stall_cycles, contention_stalls, pattern_stalls, read_gaps, tile_last_errors);
    $fwrite(trace, "beat_wait %0d tile_wait %0d\n", beat_wait, tile_wait);
    $fclose(trace);
    $display("FRONTEND SIMULATION DONE %0d cycles", cycle);
    $finish;
  end

endmodule
