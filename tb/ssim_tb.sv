// ============================================================
// ssim_tb.sv
// Self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module ssim_tb;

  // ============================================================
  // Constants
  // ============================================================

  localparam int  BEATS         = 8192;
  localparam int  TILE_BEATS    = 512;
  localparam int  WORDS         = 2048;
  localparam int  BEAM_WORDS    = 64;
  localparam int  SLOTS         = 4;
  localparam int  SETTING_LINES = 32;
  localparam int  BURST_BOUND   = 13500;
  localparam int  CLEAR_MIN     = 256;
  localparam int  CLEAR_MAX     = 300;
  localparam int  MAX_ERRORS    = 40;

  localparam real REG_HALF_NS   = 25.0;
  localparam real REG_PHASE_NS  = 3.217;
  localparam real RESET_NS      = 150.0;
  localparam real DRIVE_NS      = 1.0;

  localparam logic [7:0] CONTROL       = 8'h00;
  localparam logic [7:0] STATUS        = 8'h01;
  localparam logic [7:0] ERRORS        = 8'h02;
  localparam logic [7:0] CONFIG        = 8'h03;
  localparam logic [7:0] BURST_COUNT   = 8'h04;
  localparam logic [7:0] CONTENTION    = 8'h05;
  localparam logic [7:0] DELAY_BASE    = 8'h10;

  localparam logic [31:0] TILE_LAST_BIT = 32'h1;
  localparam logic [31:0] OVERRUN_BIT   = 32'h2;
  localparam logic [31:0] SATURATED_BIT = 32'h4;
  localparam logic [31:0] BEAM_LAST_BIT = 32'h100;

  localparam string CASES = "tests/cases";

  // ============================================================
  // Design
  // ============================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = 8'd0;
  logic [31:0] reg_wdata  = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic        tile_last  = 1'b0;
  logic [63:0] tile_data  = 64'd0;

  logic        echo_valid;
  logic        echo_ready = 1'b0;
  logic        echo_last;
  logic [63:0] echo_data;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [11:0] scan_in    = 12'd0;
  logic [11:0] scan_out;

  ssim_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_last  (tile_last),
    .tile_data  (tile_data),
    .echo_valid (echo_valid),
    .echo_ready (echo_ready),
    .echo_last  (echo_last),
    .echo_data  (echo_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ============================================================
  // Clocks
  // ============================================================

  real core_half_ns       = 4.3475;
  bit  core_clock_stopped = 1'b0;
  bit  reg_clock_stopped  = 1'b0;

  // A stopped clock holds its level and restarts on its own grid
  initial begin
    real period_ns;
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    forever begin
      #(core_half_ns);
      if (!core_clock_stopped) clk_core = ~clk_core;
    end
  end

  // The register clock starts at an odd offset so that its edges drift
  // across the core clock and never line up with it.
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_NS);
      if (!reg_clock_stopped) clk_reg = ~clk_reg;
    end
  end

  // ============================================================
  // Run state
  // ============================================================

  string  test_name       = "";
  int     errors          = 0;
  bit     checks_armed    = 1'b0;
  longint core_cycle      = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s at %0.1f ns, cycle %0d: %s", test_name, $realtime, core_cycle, text);
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endfunction

  // ============================================================
  // Case data
  // ============================================================

  logic [63:0] beat_memory    [0:SLOTS*BEATS-1];
  logic [63:0] echo_memory    [0:SLOTS*WORDS-1];
  logic [39:0] setting_memory [0:SLOTS*SETTING_LINES-1];
  logic [31:0] expect_memory  [0:SLOTS*4-1];

  logic [63:0] beat_file    [0:BEATS-1];
  logic [63:0] echo_file    [0:WORDS-1];
  logic [39:0] setting_file [0:SETTING_LINES-1];
  logic [31:0] expect_file  [0:3];

  // Fill each buffer with a marker first, so that a short or missing file
  // is caught here instead of as a mismatch much later.
  task automatic load_slot(input int slot, input string beats, input string settings, input string echo,
                           input string expected);
    for (int i = 0; i < BEATS; i++) beat_file[i] = '1;
    for (int i = 0; i < WORDS; i++) echo_file[i] = '1;
    for (int i = 0; i < SETTING_LINES; i++) setting_file[i] = '1;
    for (int i = 0; i < 4; i++) expect_file[i] = '1;
    $readmemh({CASES, "/", beats}, beat_file);
    $readmemh({CASES, "/", settings}, setting_file);
    $readmemh({CASES, "/", echo}, echo_file);
    $readmemh({CASES, "/", expected}, expect_file);
    if (beat_file[BEATS-1] === '1 || echo_file[WORDS-1] === '1 || setting_file[0] === '1 || expect_file[2] === '1) begin
      $display("BENCH FAIL: %s cannot read the files of slot %0d (%s)", test_name, slot, beats);
      $finish;
    end
    for (int i = 0; i < BEATS; i++) beat_memory[slot*BEATS + i] = beat_file[i];
    for (int i = 0; i < WORDS; i++) echo_memory[slot*WORDS + i] = echo_file[i];
    for (int i = 0; i < SETTING_LINES; i++) setting_memory[slot*SETTING_LINES + i] = setting_file[i];
    for (int i = 0; i < 4; i++) expect_memory[slot*4 + i] = expect_file[i];
  endtask

  task automatic load_workload_slot(input int slot, input int frame);
    load_slot(slot, $sformatf("workload/beats_%0d.hex", frame), "workload/regs.hex",
              $sformatf("workload/echo_%0d.hex", frame), $sformatf("workload/expect_%0d.hex", frame));
  endtask

  function automatic logic expected_saturated(input int slot);
    return expect_memory[slot*4][0];
  endfunction

  function automatic longint expected_contention(input int slot);
    return expect_memory[slot*4 + 1];
  endfunction

  // ============================================================
  // Core clock: cycle count, watchdog, reset monitor
  // ============================================================

  int     core_reset_tail = 0;
  longint core_release_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: %s watchdog expired after %0d cycles", test_name, core_cycle);
      $finish;
    end

    // tile_ready and echo_valid stay low while the reset or its
    // synchronized copy is active
    if (checks_armed && (!rst_core_n || core_reset_tail > 0)) begin
      if (tile_ready) fail("tile_ready high during core reset");
      if (echo_valid) fail("echo_valid high during core reset");
    end
    if (!rst_core_n) begin
      core_reset_tail <= 2;
    end else if (core_reset_tail > 0) begin
      if (core_reset_tail == 2) core_release_cycle <= core_cycle;
      core_reset_tail <= core_reset_tail - 1;
    end
  end

  // ============================================================
  // Tile source
  // ============================================================

  int     source_slots [$];
  int     source_beat      = 0;
  bit     source_enable    = 1'b0;
  int     source_gap       = 0;
  longint source_stop      = 64'h7FFF_FFFF_FFFF_FFFF;
  bit     last_flip [0:BEATS-1];
  longint beats_taken      = 0;
  longint starts_granted   = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle  = -1;

  initial begin
    for (int i = 0; i < BEATS; i++) last_flip[i] = 1'b0;
  end

  always @(posedge clk_core) begin
    bit offer;

    if (tile_valid && tile_ready) begin
      beats_taken = beats_taken + 1;
      if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
      if (beats_taken > starts_granted * BEATS) begin
        fail($sformatf("tile beat %0d accepted without a START", beats_taken));
      end
      if (source_slots.size() == 0) begin
        fail("tile beat accepted while the source offered nothing");
      end else begin
        source_beat = source_beat + 1;
        if (source_beat == BEATS) begin
          last_beat_cycle = core_cycle;
          void'(source_slots.pop_front());
          source_beat = 0;
        end
      end
    end

    offer = source_enable && source_slots.size() > 0 && beats_taken < source_stop
            && (source_gap == 0 || $urandom_range(99) >= source_gap);
    tile_valid <= offer;
    if (source_slots.size() > 0) begin
      tile_data <= beat_memory[source_slots[0]*BEATS + source_beat];
      tile_last <= ((source_beat % TILE_BEATS) == TILE_BEATS - 1) ^ last_flip[source_beat];
    end
  end

  // ============================================================
  // Echo sink and checker
  // ============================================================

  int     expect_slots [$];
  bit     expect_beam_last [$];
  int     echo_word        = 0;
  int     echo_gap         = 0;
  int     echo_stall_left  = 0;
  bit     echo_hold        = 1'b0;
  longint bursts_done      = 0;
  longint bursts_since_reset = 0;
  longint last_word_cycle [$];
  longint first_word_cycle = -1;
  bit     echo_held        = 1'b0;
  logic [63:0] held_data   = 64'd0;
  logic   held_last        = 1'b0;
  longint beam_ends_seen   = 0;

  // Held word release: the sink takes words below echo_stop_word, then
  // holds that one until the core edge release_delay after the first edge
  // past release_ns
  int     echo_stop_word   = -1;
  real    release_ns       = 0.0;
  int     release_delay    = 0;
  real    release_edge_ns  = 0.0;
  real    last_word_ns     = 0.0;
  longint beam_end_holds   = 0;
  real    core_edge_ns     = 0.0;
  real    core_period_ns   = 0.0;

  always @(posedge clk_core) begin
    core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;

    // A word offered and not taken must stay unchanged until it is taken
    if (checks_armed && echo_held) begin
      if (!echo_valid) fail("echo_valid fell before its word was taken");
      else if (echo_data !== held_data || echo_last !== held_last) begin
        fail($sformatf("held echo word changed from %h to %h", held_data, echo_data));
      end
    end
    echo_held = checks_armed && echo_valid && !echo_ready;
    if (echo_held && echo_last) beam_end_holds++;
    held_data = echo_data;
    held_last = echo_last;

    if (checks_armed && echo_valid && echo_ready) begin
      if (expect_slots.size() == 0) begin
        fail($sformatf("unexpected echo word %h", echo_data));
      end else begin
        logic [63:0] expected;
        expected = echo_memory[expect_slots[0]*WORDS + echo_word];
        if (echo_word == 0) first_word_cycle = core_cycle;
        if (echo_data !== expected) begin
          fail($sformatf("burst %0d word %0d (beam %0d, sample %0d): expected %h, seen %h",
                         bursts_done, echo_word, echo_word / 64, echo_word % 64, expected, echo_data));
        end
        if (echo_last !== (echo_word == WORDS - 1 || (expect_beam_last[0] && echo_word % BEAM_WORDS == BEAM_WORDS - 1))) begin
          fail($sformatf("burst %0d with BEAM_LAST %0d: echo_last is %b at word %0d",
                         bursts_done, expect_beam_last[0], echo_last, echo_word));
        end
        if (echo_last && echo_word != WORDS - 1) beam_ends_seen++;
        if (echo_word == WORDS - 1) last_word_ns = $realtime;
        echo_word = echo_word + 1;
        if (echo_word == WORDS) begin
          void'(expect_slots.pop_front());
          void'(expect_beam_last.pop_front());
          echo_word = 0;
          bursts_done = bursts_done + 1;
          bursts_since_reset = bursts_since_reset + 1;
          last_word_cycle.push_back(core_cycle);
        end
      end
    end

    // Sink readiness: echo_gap 0 always, 1 random, 2 random with long
    // stalls, 3 every other cycle, 4 random with stalls around the end of
    // every beam
    if (echo_hold) begin
      echo_ready <= 1'b0;
    end else if (echo_stop_word >= 0) begin
      if (release_ns > 0.0 && $realtime + core_period_ns > release_ns) begin
        if (release_delay == 0) begin
          echo_ready <= 1'b1;
          echo_stop_word = -1;
          release_ns = 0.0;
          release_edge_ns = $realtime + core_period_ns;
        end else begin
          release_delay = release_delay - 1;
          echo_ready <= 1'b0;
        end
      end else begin
        echo_ready <= echo_word < echo_stop_word;
      end
    end else if (echo_gap == 0) begin
      echo_ready <= 1'b1;
    end else if (echo_gap == 3) begin
      echo_ready <= !echo_ready;
    end else if (echo_stall_left > 0) begin
      echo_stall_left = echo_stall_left - 1;
      echo_ready <= 1'b0;
    end else if (echo_gap == 2 && $urandom_range(199) == 0) begin
      echo_stall_left = $urandom_range(300, 20);
      echo_ready <= 1'b0;
    end else if (echo_gap == 4 && echo_valid && echo_ready && (echo_word + 2) % BEAM_WORDS < 4) begin
      // Words 62, 63, 0 and 1 of each beam: a stall of one to four cycles
      echo_stall_left = (echo_word / BEAM_WORDS + echo_word) % 4;
      echo_ready <= 1'b0;
    end else begin
      echo_ready <= $urandom_range(99) >= 55;
    end
  end

  // A core reset abandons every burst in flight and closes the tile port
  always @(negedge rst_core_n) begin
    expect_slots.delete();
    expect_beam_last.delete();
    echo_word = 0;
    echo_held = 1'b0;
    beats_taken = 0;
    starts_granted = 0;
    bursts_since_reset = 0;
  end

  // ============================================================
  // Register port monitor
  // ============================================================

  bit     prev_ack        = 1'b0;
  bit     ack_armed       = 1'b1;
  bit     reading         = 1'b0;
  logic [31:0] prev_rdata = 32'd0;
  int     core_low_edges  = 0;
  int     core_high_edges = 0;
  int     reg_resets      = 0;
  longint reg_cycle       = 0;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (checks_armed) begin
      if (!rst_reg_n && reg_ack) fail("reg_ack high during register reset");
      if (core_low_edges >= 4 && reg_ack) fail("reg_ack high while the core reset is active");
      if (reg_ack && !prev_ack && !ack_armed) fail("reg_ack rose again before reg_req fell");
      if (reg_ack && prev_ack && reading && reg_rdata !== prev_rdata) fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_ack && !prev_ack) ack_armed = 1'b0;
    if (!reg_ack && !reg_req) ack_armed = 1'b1;
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;

    // Core reset as seen from this domain: count the edges since it fell,
    // and keep counting for two edges after it rose.
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = core_high_edges + 1;
      if (core_high_edges > 2) core_low_edges = 0;
    end
  end

  // The controller drops its request as soon as its own reset is asserted
  always @(negedge rst_reg_n) begin
    reg_resets++;
    reg_req <= 1'b0;
    if (checks_armed) begin
      #0.5;
      if (reg_ack) fail("reg_ack did not fall at once on register reset");
    end
  end

  // ============================================================
  // Register port latency
  // ============================================================

  // The block takes a request on the first clk_reg edge that samples reg_req
  // high while the port is ready, and raises reg_ack exactly ACK_EDGES edges
  // later. The port is ready from the third edge after reg_ack fell, once
  // both resets are out of their two-stage synchronizers and the released
  // core reset has passed the clk_reg half's two-flop copy, which the
  // register reset clears. Under test_mode the reset synchronizers follow
  // their pins.
  localparam int ACK_EDGES = 3;

  typedef enum {PORT_IDLE, PORT_TAKEN, PORT_ACKNOWLEDGED, PORT_DROPPED} port_state_t;

  logic [1:0]  core_release    = 2'b00;
  logic [1:0]  reg_release     = 2'b00;
  logic [1:0]  core_seen       = 2'b00;
  wire         core_released   = test_mode ? rst_core_n : core_release[1];
  wire         reg_released    = test_mode ? rst_reg_n : reg_release[1];
  port_state_t port_state      = PORT_IDLE;
  int          port_holdoff    = 0;
  int          taken_edges     = 0;
  bit          ack_due         = 1'b0;
  bit          ack_seen        = 1'b0;
  longint      transfers_timed = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_release <= 2'b00;
    else core_release <= {core_release[0], 1'b1};
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) reg_release <= 2'b00;
    else reg_release <= {reg_release[0], 1'b1};
  end

  always @(posedge clk_reg or negedge reg_released) begin
    if (!reg_released) core_seen <= 2'b00;
    else core_seen <= {core_seen[0], core_released};
  end

  // Expected transfer state
  always @(posedge clk_reg or negedge reg_released) begin
    ack_due = 1'b0;
    if (!reg_released) begin
      port_state = PORT_IDLE;
      port_holdoff = 0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_holdoff > 0) begin
            port_holdoff--;
          end else if (reg_req && core_seen[1]) begin
            port_state = PORT_TAKEN;
            taken_edges = 0;
          end
        end

        // A core reset that reaches the clk_reg half before reg_ack drops
        // the request, and the block takes it again after the reset
        PORT_TAKEN: begin
          taken_edges++;
          if (!core_seen[1]) begin
            port_state = PORT_IDLE;
          end else if (taken_edges == ACK_EDGES) begin
            port_state = PORT_ACKNOWLEDGED;
            ack_due = 1'b1;
          end
        end

        PORT_ACKNOWLEDGED: begin
          if (!core_seen[1]) begin
            port_state = PORT_DROPPED;
          end else if (!reg_req) begin
            port_state = PORT_IDLE;
            port_holdoff = 2;
          end
        end

        PORT_DROPPED: begin
          if (!reg_req) port_state = PORT_IDLE;
        end
      endcase
    end
  end

  // reg_ack only moves on a rising clk_reg edge or a register reset
  always @(negedge clk_reg) begin
    if (checks_armed) begin
      if (reg_ack && !ack_seen && !ack_due) begin
        if (port_state == PORT_TAKEN) begin
          fail($sformatf("reg_ack rose %0d clk_reg cycles after the request was taken, expected %0d",
                         taken_edges, ACK_EDGES));
        end else begin
          fail("reg_ack rose before the register port was ready to take the request");
        end
      end
      if (ack_due && !reg_ack) begin
        fail($sformatf("reg_ack did not rise %0d clk_reg cycles after the request was taken", ACK_EDGES));
      end
    end
    if (ack_due && reg_ack) transfers_timed++;
    ack_seen = reg_ack;
  end

  // ============================================================
  // Register controller
  // ============================================================

  bit     access_acked       = 1'b0;
  longint access_raise_cycle = 0;
  longint access_ack_cycle   = 0;
  int     access_clocks      = 0;

  // done is 0 when the controller's reset aborted the transfer, or when no
  // reg_ack came within the limit (limit 0 waits for ever). Inputs change
  // DRIVE_NS after the edge, because a task run from an initial block
  // assigns at once and would race the edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input int limit = 0);
    int resets_at_start;
    int clocks;
    rdata = 32'd0;
    done = 1'b0;
    @(posedge clk_reg);
    resets_at_start = reg_resets;
    if (!rst_reg_n) return;
    #(DRIVE_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_acked = 1'b0;
    reading = !write;
    access_raise_cycle = core_cycle;
    clocks = 0;
    forever begin
      @(posedge clk_reg);
      clocks++;
      if (reg_resets != resets_at_start) break;
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        access_acked = 1'b1;
        access_ack_cycle = core_cycle;
        break;
      end
      if (limit > 0 && clocks >= limit) break;
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    if (done) begin
      forever begin
        @(posedge clk_reg);
        clocks++;
        if (reg_resets != resets_at_start || !reg_ack) break;
      end
    end
    reading = 1'b0;
    access_clocks = clocks;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) fail($sformatf("write of 0x%02h was not acknowledged", address));
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
    if (!done) fail($sformatf("read of 0x%02h was not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read_word(address, data);
    check_equal($sformatf("register 0x%02h", address), data, expected);
  endtask

  // STATUS format: PHASE 0 to 4, OUTSTANDING 0 to 2, no other bit set
  task automatic read_status(output int phase, output int outstanding);
    logic [31:0] data;
    reg_read_word(STATUS, data);
    phase = int'(data[2:0]);
    outstanding = int'(data[5:4]);
    if ((data & ~32'h37) != 0 || phase > 4 || outstanding > 2) begin
      fail($sformatf("STATUS reads 0x%08h", data));
    end
  endtask

  task automatic write_settings(input int slot);
    for (int i = 0; i < SETTING_LINES; i++) begin
      logic [39:0] line;
      line = setting_memory[slot*SETTING_LINES + i];
      if (line === '1) break;
      reg_write_word(line[39:32], line[31:0]);
    end
  endtask

  function automatic logic [31:0] slot_config(input int slot);
    for (int i = 0; i < SETTING_LINES; i++) begin
      logic [39:0] line;
      line = setting_memory[slot*SETTING_LINES + i];
      if (line[39:32] == CONFIG) return line[31:0];
    end
    $display("BENCH FAIL: %s has no CONFIG line in the settings of slot %0d", test_name, slot);
    $finish;
    return 32'd0;
  endfunction

  task automatic start_burst();
    starts_granted++;
    reg_write_word(CONTROL, 32'h1);
  endtask

  // A burst for the source and the checker alike, with the BEAM_LAST that
  // its framing must follow
  task automatic queue_burst(input int slot, input bit beam_last = 1'b0);
    source_slots.push_back(slot);
    expect_slots.push_back(slot);
    expect_beam_last.push_back(beam_last);
  endtask

  task automatic wait_bursts(input longint count);
    wait (bursts_done >= count);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // Both resets fall ahead of the first clock edge. The checks wait for two
  // register clock edges, because a flip-flop that starts at 0 sees no
  // reset edge and is cleared only by its first clock.
  task automatic power_on();
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #120.0;
    checks_armed = 1'b1;
    #(100.0 + 0.37);
    rst_reg_n = 1'b1;
    #11.3;
    rst_core_n = 1'b1;
  endtask

  // Asserted off any clock edge, held for the minimum length
  task automatic pulse_core_reset();
    #1.37;
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic check_reset_values();
    logic [7:0] readable [$] = '{CONTROL, ERRORS, CONFIG, BURST_COUNT, CONTENTION,
                                  8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A,
                                  8'h20, 8'h21, 8'h22, 8'h28, 8'h29, 8'h2A};
    int phase;
    int outstanding;
    foreach (readable[i]) reg_expect(readable[i], 32'd0);
    read_status(phase, outstanding);
    check_equal("STATUS.OUTSTANDING after reset", outstanding, 0);
  endtask

  task automatic finish_burst_checks(input longint count, input longint contention, input logic [31:0] errors_bits);
    int phase;
    int outstanding;
    reg_expect(BURST_COUNT, 32'(count));
    reg_expect(CONTENTION, 32'(contention));
    reg_expect(ERRORS, errors_bits);
    read_status(phase, outstanding);
    check_equal("STATUS.PHASE when idle", phase, 0);
    check_equal("STATUS.OUTSTANDING when idle", outstanding, 0);
  endtask

  // ============================================================
  // Run: workload
  // ============================================================

  task automatic run_workload();
    bit          framing [0:2] = '{1'b0, 1'b1, 1'b0};
    logic [31:0] config_value;
    longint      longest;
    longint      isolated;
    longint      worst_isolated;
    longint      contention;
    logic [31:0] value;

    watchdog_cycles = 110000;
    for (int frame = 0; frame < 3; frame++) load_workload_slot(frame, frame);
    config_value = slot_config(0);
    power_on();

    // Bursts at BEAM_LAST 0, 1, 0, each CONFIG written while the burst
    // before the one it is meant for runs
    write_settings(0);
    for (int frame = 0; frame < 3; frame++) queue_burst(frame, framing[frame]);
    source_enable = 1'b1;
    start_burst();
    start_burst();
    reg_write_word(CONFIG, config_value | BEAM_LAST_BIT);
    wait_bursts(1);
    start_burst();
    reg_write_word(CONFIG, config_value);
    wait_bursts(3);

    longest = 0;
    for (int i = 1; i < 3; i++) begin
      $display("burst %0d at BEAM_LAST %0d: %0d cycles after burst %0d",
               i, framing[i], last_word_cycle[i] - last_word_cycle[i-1], i - 1);
      if (last_word_cycle[i] - last_word_cycle[i-1] > longest) longest = last_word_cycle[i] - last_word_cycle[i-1];
    end
    $display("FIGURE burst_cycles %0d", longest);
    if (longest > BURST_BOUND) fail($sformatf("burst_cycles %0d is above %0d", longest, BURST_BOUND));

    // Isolated bursts from idle at BEAM_LAST 0 and 1
    worst_isolated = 0;
    for (int beam_last = 0; beam_last < 2; beam_last++) begin
      if (beam_last != 0) reg_write_word(CONFIG, config_value | BEAM_LAST_BIT);
      wait_core_cycles(500);
      first_beat_cycle = -1;
      queue_burst(0, beam_last[0]);
      start_burst();
      wait_bursts(4 + beam_last);
      isolated = last_word_cycle[3 + beam_last] - first_beat_cycle;
      $display("isolated burst at BEAM_LAST %0d: %0d cycles, tiles %0d, last beat to first echo word %0d, readout %0d",
               beam_last, isolated, last_beat_cycle - first_beat_cycle, first_word_cycle - last_beat_cycle,
               last_word_cycle[3 + beam_last] - first_word_cycle);
      if (isolated > worst_isolated) worst_isolated = isolated;
    end
    $display("FIGURE isolated_burst_cycles %0d", worst_isolated);
    if (worst_isolated > BURST_BOUND) fail($sformatf("isolated burst took %0d cycles, above %0d", worst_isolated, BURST_BOUND));

    $display("echo_last seen at %0d beam ends before word %0d", beam_ends_seen, WORDS - 1);
    check_equal("beam ends framed in the bursts at BEAM_LAST 1", beam_ends_seen, 2 * (WORDS / BEAM_WORDS - 1));
    reg_expect(CONFIG, config_value | BEAM_LAST_BIT);
    contention = expected_contention(0) * 3 + expected_contention(1) + expected_contention(2);
    reg_read_word(CONTENTION, value);
    $display("CONTENTION %0d, model %0d", value, contention);
    finish_burst_checks(5, contention, 32'd0);
  endtask

  // ============================================================
  // Run: single bursts of one case
  // ============================================================

  task automatic run_single(input string folder);
    logic [31:0] errors_bits;
    logic [31:0] value;
    logic [31:0] previous;

    watchdog_cycles = 40000;
    load_slot(0, {folder, "/beats.hex"}, {folder, "/regs.hex"}, {folder, "/echo.hex"}, {folder, "/expect.hex"});
    power_on();

    write_settings(0);
    reg_expect(ERRORS, 32'd0);
    queue_burst(0);
    source_enable = 1'b1;
    start_burst();

    // CONTENTION read while it counts: never falling, never past the total
    previous = 0;
    while (bursts_done < 1) begin
      reg_read_word(CONTENTION, value);
      if (value < previous || value > expected_contention(0)) begin
        fail($sformatf("CONTENTION read %0d during the burst, after %0d, of %0d", value, previous, expected_contention(0)));
      end
      previous = value;
    end

    reg_read_word(CONTENTION, value);
    $display("CONTENTION %0d, model %0d", value, expected_contention(0));
    errors_bits = expected_saturated(0) ? SATURATED_BIT : 32'd0;
    finish_burst_checks(1, expected_contention(0), errors_bits);

    // Clearing a set bit and writing 0 to a clear bit
    reg_write_word(ERRORS, ~errors_bits);
    reg_expect(ERRORS, errors_bits);
    reg_write_word(ERRORS, errors_bits);
    reg_expect(ERRORS, 32'd0);
  endtask

  // ============================================================
  // Run: saturate
  // ============================================================

  // After the scene that limits both components, one scene limits only
  // real parts and one only imaginary parts, so ERRORS.SATURATED must
  // follow each component alone.
  task automatic run_saturate();
    string       parts [2] = '{"real", "imag"};
    longint      contention;

    run_single("saturate");
    watchdog_cycles = 90000;
    contention = expected_contention(0);

    foreach (parts[i]) begin
      load_slot(i + 1, "saturate/beats_axis.hex", {"saturate/regs_", parts[i], ".hex"},
                {"saturate/echo_", parts[i], ".hex"}, {"saturate/expect_", parts[i], ".hex"});
      if (!expected_saturated(i + 1)) fail({"bench: the ", parts[i], " scene does not saturate"});

      write_settings(i + 1);
      queue_burst(i + 1);
      start_burst();
      wait_bursts(i + 2);
      $display("saturate: %s parts alone", parts[i]);
      contention += expected_contention(i + 1);
      finish_burst_checks(i + 2, contention, SATURATED_BIT);
      reg_write_word(ERRORS, SATURATED_BIT);
      reg_expect(ERRORS, 32'd0);
    end
  endtask

  // ============================================================
  // Run: echo_gaps
  // ============================================================

  // Stage 5 of the transform finishes local beam 0 with 448 butterflies
  // still to issue, so a partition's last butterfly comes about 430 cycles
  // after the first echo word, and each read of the partition pauses its
  // butterflies for one cycle. The sink lets the collector run up to the
  // first read of the target partition, holds, and then takes a word every
  // other cycle from PACE_RESUME cycles after the first word. The target is
  // then paused in every second cycle across its last butterfly, which must
  // wait, with the sequence frozen, until the pause ends. Partition 0 was
  // already paused once by each of the collector's first PACE_CREDITS
  // reads, so it finishes that much later.
  localparam int PACE_CREDITS = 11;
  localparam int PACE_RESUME  = 396;

  task automatic paced_burst(input int slot, input int partition);
    longint count;
    longint first;

    count = bursts_done + 1;
    echo_gap = 0;
    echo_hold = (partition == 0);
    queue_burst(slot, 1'b1);
    start_burst();

    wait (echo_valid);
    first = core_cycle;
    if (partition > 0) begin
      wait (echo_word >= 64 * partition - PACE_CREDITS);
      echo_hold = 1'b1;
    end
    wait (core_cycle >= first + PACE_RESUME + (partition == 0 ? PACE_CREDITS : 0));
    echo_gap = 3;
    echo_hold = 1'b0;
    wait_bursts(count);
    echo_gap = 0;
    $display("echo_gaps: paced readout of partition %0d", partition);
  endtask

  // Every burst runs at BEAM_LAST 1. The first adds stalls of one to four
  // cycles on words 62 to 1 around each beam end, so that the word carrying
  // echo_last, and the one after it, wait in the output register.
  task automatic run_echo_gaps();
    watchdog_cycles = 120000;
    load_workload_slot(0, 0);
    load_workload_slot(1, 1);
    power_on();

    write_settings(0);
    reg_write_word(CONFIG, slot_config(0) | BEAM_LAST_BIT);
    queue_burst(0, 1'b1);
    queue_burst(1, 1'b1);
    echo_gap = 4;
    source_enable = 1'b1;
    start_burst();
    start_burst();
    wait_bursts(1);
    $display("echo_gaps: echo_last held for %0d cycles in the first burst", beam_end_holds);
    if (beam_end_holds < WORDS / BEAM_WORDS) fail("echo_last held fewer times than the beams of a burst");
    echo_gap = 2;
    wait_bursts(2);
    finish_burst_checks(2, 0, 32'd0);

    // One paced burst for each partition
    for (int partition = 0; partition < 4; partition++) paced_burst(partition % 2, partition);
    check_equal("beam ends framed at BEAM_LAST 1", beam_ends_seen, 6 * (WORDS / BEAM_WORDS - 1));
    reg_expect(CONFIG, slot_config(0) | BEAM_LAST_BIT);
    finish_burst_checks(6, 0, 32'd0);
  endtask

  // ============================================================
  // Run: tile_last
  // ============================================================

  task automatic run_tile_last();
    watchdog_cycles = 40000;
    load_workload_slot(0, 0);

    // Early in tile 3, missing in tile 7, high on every beat of tile 10
    last_flip[3*TILE_BEATS + 100] = 1'b1;
    last_flip[7*TILE_BEATS + TILE_BEATS - 1] = 1'b1;
    for (int i = 0; i < TILE_BEATS - 1; i++) last_flip[10*TILE_BEATS + i] = 1'b1;
    power_on();

    write_settings(0);
    queue_burst(0);
    source_enable = 1'b1;
    start_burst();

    source_stop = 3 * TILE_BEATS;
    wait (beats_taken == source_stop);
    wait_core_cycles(20);
    reg_expect(ERRORS, 32'd0);

    source_stop = 4 * TILE_BEATS;
    wait (beats_taken == source_stop);
    wait_core_cycles(20);
    reg_expect(ERRORS, TILE_LAST_BIT);
    reg_write_word(ERRORS, 32'd0);
    reg_expect(ERRORS, TILE_LAST_BIT);
    reg_write_word(ERRORS, ~TILE_LAST_BIT);
    reg_expect(ERRORS, TILE_LAST_BIT);
    reg_write_word(ERRORS, TILE_LAST_BIT);
    reg_expect(ERRORS, 32'd0);

    source_stop = 7 * TILE_BEATS;
    wait (beats_taken == source_stop);
    wait_core_cycles(20);
    reg_expect(ERRORS, 32'd0);

    source_stop = 8 * TILE_BEATS;
    wait (beats_taken == source_stop);
    wait_core_cycles(20);
    reg_expect(ERRORS, TILE_LAST_BIT);
    reg_write_word(ERRORS, TILE_LAST_BIT);
    reg_expect(ERRORS, 32'd0);

    source_stop = 11 * TILE_BEATS;
    wait (beats_taken == source_stop);
    wait_core_cycles(20);
    reg_expect(ERRORS, TILE_LAST_BIT);
    reg_write_word(ERRORS, 32'hFFFF_FFFF);
    reg_expect(ERRORS, 32'd0);

    source_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_bursts(1);
    finish_burst_checks(1, 0, 32'd0);
  endtask

  // ============================================================
  // Run: registers
  // ============================================================

  // Polled STATUS may skip the short drain phase
  function automatic bit legal_phase_step(input int from, input int to);
    case (from)
      0:       return to == 0 || to == 2;
      1:       return to == 1 || to == 0 || to == 2;
      2:       return to == 2 || to == 3 || to == 4;
      3:       return to == 3 || to == 4;
      4:       return to == 4 || to == 2 || to == 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_registers();
    logic [7:0]  settings [$] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A,
                                  8'h20, 8'h21, 8'h22, 8'h28, 8'h29, 8'h2A};
    logic [31:0] masks    [$] = '{32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF,
                                  32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    logic [7:0]  unmapped [$] = '{8'h06, 8'h07, 8'h08, 8'h0F, 8'h15, 8'h17, 8'h1B, 8'h1F, 8'h23, 8'h27,
                                  8'h2B, 8'h30, 8'h40, 8'h80, 8'h90, 8'hA0, 8'hFF};
    logic [31:0] shadow   [$];
    bit          seen_phase [0:7];
    bit          seen_outstanding [0:3];
    int          phase;
    int          outstanding;
    int          previous_phase;
    longint      raised;
    longint      acknowledged;

    watchdog_cycles = 80000;
    load_workload_slot(0, 0);
    load_slot(1, "workload/beats_1.hex", "registers/regs_1.hex", "registers/echo_1.hex", "registers/expect_1.hex");
    foreach (seen_phase[i]) seen_phase[i] = 1'b0;
    foreach (seen_outstanding[i]) seen_outstanding[i] = 1'b0;
    power_on();

    // Clear after reset: PHASE 1 for 256 to 300 cycles, then 0
    repeat (12) begin
      read_status(phase, outstanding);
      raised = access_raise_cycle - core_release_cycle;
      acknowledged = access_ack_cycle - core_release_cycle;
      seen_phase[phase] = 1'b1;
      // Four cycles of slack cover the release of the synchronized reset
      if (phase == 1 && raised > CLEAR_MAX + 4) fail($sformatf("PHASE 1 read %0d cycles after reset", raised));
      if (phase != 1 && acknowledged < CLEAR_MIN) fail($sformatf("PHASE %0d read %0d cycles after reset", phase, acknowledged));
    end
    if (!seen_phase[1]) fail("PHASE 1 never seen during the clear");
    if (!seen_phase[0]) fail("PHASE 0 never seen after the clear");
    check_reset_values();
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0);

    // Read and write: unused bits read 0, then distinct values per register
    reg_write_word(CONFIG, 32'hFFFF_FFFF);
    reg_expect(CONFIG, 32'h1F7);
    reg_write_word(CONFIG, BEAM_LAST_BIT);
    reg_expect(CONFIG, BEAM_LAST_BIT);
    reg_write_word(CONFIG, ~BEAM_LAST_BIT);
    reg_expect(CONFIG, 32'hF7);
    reg_write_word(CONFIG, 32'h0000_0000);
    reg_expect(CONFIG, 32'h0);
    foreach (settings[i]) begin
      reg_write_word(settings[i], 32'hFFFF_FFFF);
      reg_expect(settings[i], masks[i]);
    end
    foreach (settings[i]) begin
      shadow.push_back((32'h9E37_79B9 * (i + 3)) & masks[i]);
      reg_write_word(settings[i], 32'h9E37_79B9 * (i + 3));
    end
    reg_write_word(CONFIG, 32'h0000_0052);
    foreach (settings[i]) reg_expect(settings[i], shadow[i]);
    reg_expect(CONFIG, 32'h52);

    // Unmapped and read-only addresses ignore writes
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_write_word(STATUS, 32'hFFFF_FFFF);
    reg_write_word(BURST_COUNT, 32'hFFFF_FFFF);
    reg_write_word(CONTENTION, 32'hFFFF_FFFF);
    reg_write_word(ERRORS, 32'hFFFF_FFFF);
    reg_write_word(CONTROL, 32'hFFFF_FFFE);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0);
    foreach (settings[i]) reg_expect(settings[i], shadow[i]);
    reg_expect(CONFIG, 32'h52);
    reg_expect(CONTROL, 32'd0);
    reg_expect(BURST_COUNT, 32'd0);
    reg_expect(CONTENTION, 32'd0);
    reg_expect(ERRORS, 32'd0);
    read_status(phase, outstanding);
    check_equal("STATUS.OUTSTANDING after CONTROL without START", outstanding, 0);

    // Two STARTs queue, a third is refused with START_OVERRUN
    write_settings(0);
    queue_burst(0);
    queue_burst(1, 1'b1);
    start_burst();
    read_status(phase, outstanding);
    check_equal("STATUS.OUTSTANDING after one START", outstanding, 1);
    start_burst();
    read_status(phase, outstanding);
    check_equal("STATUS.OUTSTANDING after two STARTs", outstanding, 2);
    reg_write_word(CONTROL, 32'h1);
    read_status(phase, outstanding);
    check_equal("STATUS.OUTSTANDING after a third START", outstanding, 2);
    reg_expect(CONTROL, 32'd0);
    reg_expect(ERRORS, OVERRUN_BIT);
    reg_write_word(ERRORS, 32'd0);
    reg_expect(ERRORS, OVERRUN_BIT);
    reg_write_word(ERRORS, TILE_LAST_BIT | SATURATED_BIT);
    reg_expect(ERRORS, OVERRUN_BIT);
    reg_write_word(ERRORS, OVERRUN_BIT);
    reg_expect(ERRORS, 32'd0);

    // The second settings are written once the first burst accumulates
    source_enable = 1'b1;
    previous_phase = 0;
    do begin
      read_status(phase, outstanding);
      seen_phase[phase] = 1'b1;
      seen_outstanding[outstanding] = 1'b1;
    end while (phase != 2);
    wait (beats_taken >= 2 * TILE_BEATS);
    write_settings(1);

    // BEAM_LAST set one core cycle before the second burst's settings load
    // frames that burst
    write_at_load(0, slot_config(1) | BEAM_LAST_BIT, 1);

    // Follow STATUS into the second burst's readout
    previous_phase = 2;
    while (bursts_done < 1 || echo_word < WORDS / 2) begin
      read_status(phase, outstanding);
      seen_phase[phase] = 1'b1;
      seen_outstanding[outstanding] = 1'b1;
      if (!legal_phase_step(previous_phase, phase)) begin
        fail($sformatf("STATUS.PHASE went from %0d to %0d", previous_phase, phase));
      end
      previous_phase = phase;
    end
    $display("STATUS phases seen: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d, OUTSTANDING seen: 0:%0d 1:%0d 2:%0d",
             seen_phase[0], seen_phase[1], seen_phase[2], seen_phase[3], seen_phase[4],
             seen_outstanding[0], seen_outstanding[1], seen_outstanding[2]);
    if (!seen_phase[2] || !seen_phase[4]) fail("STATUS.PHASE 2 or 4 not seen during the bursts");
    if (!seen_outstanding[1] || !seen_outstanding[2]) fail("STATUS.OUTSTANDING 1 or 2 not seen");

    // BEAM_LAST cleared in the very cycle of the third burst's settings
    // load: the third burst still frames every beam, the fourth only the
    // end of the burst
    queue_burst(1, 1'b1);
    start_burst();
    write_at_load(1, slot_config(1), 0);
    queue_burst(1, 1'b0);
    start_burst();
    wait_bursts(4);
    reg_expect(CONFIG, slot_config(1));
    finish_burst_checks(4, expected_contention(0) + 3 * expected_contention(1), 32'd0);
  endtask

  // ============================================================
  // CONFIG written against a settings load
  // ============================================================

  // The core half of the register port writes on the fourth core edge
  // after the register edge that takes the request (two synchronizer
  // stages, then the access cycle). A queued burst loads its settings on
  // the third core edge after its predecessor's last word is taken. With
  // that word held by the sink and taken on the first core edge after the
  // take edge, the write falls in the load cycle and misses the load; one
  // edge later it makes it. delay gives the edges added to the release.
  task automatic write_at_load(input longint burst, input logic [31:0] value, input int delay);
    real take_ns;

    wait (bursts_done == burst && echo_word >= WORDS / 2);
    echo_stop_word = WORDS - 1;
    wait (echo_word == WORDS - 1 && echo_valid && !echo_ready);
    wait_core_cycles(3);
    fork
      reg_write_word(CONFIG, value);
      begin
        @(posedge clk_reg);
        take_ns = $realtime + 2.0 * REG_HALF_NS;
        release_delay = delay;
        release_ns = take_ns;
        @(posedge clk_reg);
        #(DRIVE_NS);
        if (port_state != PORT_TAKEN || taken_edges != 0) fail("bench: CONFIG write not taken on the planned edge");
      end
    join
    wait (bursts_done == burst + 1);
    $display("CONFIG 0x%03h written %0d core edges before burst %0d loads its settings: last word %0.3f ns after the take edge",
             value, delay, burst + 1, last_word_ns - take_ns);
    if (last_word_ns - release_edge_ns > 0.01 || release_edge_ns - last_word_ns > 0.01) begin
      fail("bench: held last word not taken on the planned edge");
    end
    if (last_word_ns - take_ns <= delay * core_period_ns + 0.001 || last_word_ns - take_ns > (delay + 1) * core_period_ns) begin
      fail($sformatf("bench: last word taken %0.3f ns after the take edge, not in core cycle %0d after it",
                     last_word_ns - take_ns, delay + 1));
    end
  endtask

  // ============================================================
  // Run: reset_core
  // ============================================================

  task automatic check_port_closed(input int cycles);
    longint taken;
    taken = beats_taken;
    wait_core_cycles(cycles);
    if (beats_taken != taken) fail("tile port accepted beats before START");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int phase;
    int outstanding;

    watchdog_cycles = 70000;
    load_workload_slot(0, 0);
    load_slot(1, "workload/beats_0.hex", "reset_core/regs.hex", "reset_core/echo.hex", "reset_core/expect.hex");
    power_on();

    // Reset in mid-tile: 301 beats of tile 5 accepted
    write_settings(0);
    queue_burst(0);
    source_enable = 1'b1;
    source_stop = 5 * TILE_BEATS + 301;
    start_burst();
    wait (beats_taken == source_stop);

    // The source keeps offering its next beat straight through the reset
    source_stop = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_core_cycles(3);
    fork
      pulse_core_reset();
      begin
        @(posedge rst_core_n);
        @(posedge clk_core);
        if (!tile_valid) fail("bench: no beat offered after the reset");
        if (tile_ready) fail("tile_ready high in the first cycle after the core reset");
      end
      begin
        @(posedge rst_core_n);
        reg_expect(CONFIG, 32'd0);
      end
    join
    check_reset_values();
    check_port_closed(400);

    // The source restarts at the first beat of tile 0
    source_slots.delete();
    source_beat = 0;
    queue_burst(0, 1'b1);
    write_settings(0);
    reg_write_word(CONFIG, slot_config(0) | BEAM_LAST_BIT);
    check_port_closed(10);
    start_burst();
    queue_burst(0, 1'b1);
    start_burst();

    // Reset in mid-burst: readout of the first burst at BEAM_LAST 1, with
    // the second loading. A START in the first register cycle after it
    // falls in the clear and runs with the settings at 0, so echo_last
    // marks word 2,047 alone.
    wait (bursts_done == 0 && echo_word == 1000);
    check_equal("beam ends framed before the reset", beam_ends_seen, 1000 / BEAM_WORDS);
    wait_core_cycles(7);
    fork
      pulse_core_reset();
      begin
        @(posedge rst_core_n);
        source_slots.delete();
        source_beat = 0;
        queue_burst(1, 1'b0);
        start_burst();
      end
    join
    read_status(phase, outstanding);
    if (access_ack_cycle - core_release_cycle < CLEAR_MIN) check_equal("STATUS.PHASE during the clear", phase, 1);
    check_equal("STATUS.OUTSTANDING after a START in the clear", outstanding, 1);
    reg_expect(CONFIG, 32'd0);
    reg_expect(BURST_COUNT, 32'd0);
    reg_expect(DELAY_BASE, 32'd0);
    wait_bursts(1);
    reg_expect(BURST_COUNT, 32'd1);
    reg_expect(CONTENTION, 32'(expected_contention(1)));
    reg_expect(ERRORS, expected_saturated(1) ? SATURATED_BIT : 32'd0);
    reg_write_word(ERRORS, 32'hFFFF_FFFF);

    queue_burst(0);
    write_settings(0);
    start_burst();
    wait_bursts(2);
    finish_burst_checks(2, expected_contention(1), 32'd0);
  endtask

  // ============================================================
  // Runs: reset across register handshakes
  // ============================================================

  // Cycles of one plain transfer, from reg_req to reg_ack seen low
  task automatic handshake_length(output int clocks);
    logic [31:0] unused;
    bit done;
    reg_access(1'b0, CONFIG, 32'd0, unused, done);
    clocks = access_clocks;
    $display("register transfer: %0d clk_reg cycles", clocks);
  endtask

  logic [7:0] setting_addresses [0:14] = '{8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A,
                                           8'h20, 8'h21, 8'h22, 8'h28, 8'h29, 8'h2A};
  logic [31:0] setting_masks [0:14] = '{32'h1F7, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                        32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                        32'hFFFF, 32'hFFFF, 32'hFFFF};
  logic [31:0] setting_shadow [0:14];

  task automatic check_settings(input string when);
    for (int i = 0; i < 15; i++) begin
      logic [31:0] data;
      reg_read_word(setting_addresses[i], data);
      if (data !== setting_shadow[i]) begin
        fail($sformatf("%s: register 0x%02h is 0x%08h, expected 0x%08h", when, setting_addresses[i], data, setting_shadow[i]));
      end
    end
  endtask

  // One transfer on DELAY_BASE with a reset asserted a given number of
  // register cycles after reg_req rose. ack_at_reset tells whether reg_ack
  // had risen by then, and for a core reset also whether it rose within the
  // three register cycles that the reset takes to reach the register half.
  task automatic reset_in_transfer(input bit core, input bit write, input int offset,
                                   output logic [31:0] rdata, output bit done, output bit ack_at_reset);
    logic [31:0] old_value;
    old_value = 32'h3C5A_96E1 ^ (32'(offset) << 8);
    ack_at_reset = 1'b0;
    fork
      reg_access(write, DELAY_BASE, ~old_value, rdata, done, core ? 400 : 0);
      begin
        @(posedge clk_reg);
        repeat (offset) @(posedge clk_reg);
        #(17.3);
        ack_at_reset = reg_ack || access_acked;
        if (core) begin
          rst_core_n = 1'b0;
          fork
            #(RESET_NS);
            repeat (3) begin
              @(posedge clk_reg);
              #(DRIVE_NS);
              if (reg_ack) ack_at_reset = 1'b1;
            end
          join
          rst_core_n = 1'b1;
        end else begin
          rst_reg_n = 1'b0;
          #(RESET_NS);
          rst_reg_n = 1'b1;
        end
      end
    join
  endtask

  task automatic run_reset_reg();
    int          length;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          done;
    bit          ack_at_reset;
    int          phase;
    int          outstanding;

    watchdog_cycles = 60000;
    load_workload_slot(0, 0);
    power_on();

    write_settings(0);
    for (int i = 0; i < 15; i++) setting_shadow[i] = 32'd0;
    for (int i = 0; i < SETTING_LINES; i++) begin
      logic [39:0] line;
      line = setting_memory[i];
      if (line === '1) break;
      for (int j = 0; j < 15; j++) if (setting_addresses[j] == line[39:32]) setting_shadow[j] = line[31:0];
    end
    queue_burst(0);
    source_enable = 1'b1;
    start_burst();
    do read_status(phase, outstanding); while (phase != 2);
    handshake_length(length);

    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset <= length + 3; offset++) begin
        old_value = 32'h3C5A_96E1 ^ (32'(offset) << 8);
        reg_write_word(DELAY_BASE, old_value);
        setting_shadow[1] = old_value;
        reset_in_transfer(1'b0, write[0], offset, rdata, done, ack_at_reset);
        $display("register reset in a %s at offset %0d: reg_ack had risen %0b, transfer done %0b",
                 write != 0 ? "write" : "read", offset, ack_at_reset, done);

        // The access in the first register cycle after the reset
        reg_read_word(DELAY_BASE, data);
        if (write != 0) begin
          if (data !== old_value && data !== ~old_value) begin
            fail($sformatf("write cut by register reset at offset %0d left 0x%08h", offset, data));
          end
          if ((done || ack_at_reset) && data !== ~old_value) begin
            fail($sformatf("acknowledged write at offset %0d lost: 0x%08h", offset, data));
          end
          setting_shadow[1] = data;
          check_settings($sformatf("after register reset in a write at offset %0d", offset));
        end else begin
          check_equal($sformatf("DELAY_BASE after register reset in a read at offset %0d", offset), data, old_value);
          if (done) check_equal($sformatf("read completed before register reset at offset %0d", offset), rdata, old_value);
        end
      end
    end

    wait_bursts(1);
    finish_burst_checks(1, 0, 32'd0);
  endtask

  task automatic run_reset_handshake_core();
    int          length;
    logic [31:0] old_value;
    logic [31:0] rdata;
    bit          done;
    bit          ack_at_reset;

    watchdog_cycles = 60000;
    power_on();
    handshake_length(length);

    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset <= length + 3; offset++) begin
        old_value = 32'h3C5A_96E1 ^ (32'(offset) << 8);
        reg_write_word(DELAY_BASE, old_value);
        reset_in_transfer(1'b1, write[0], offset, rdata, done, ack_at_reset);
        $display("core reset in a %s at offset %0d: performed before the reset %0b, transfer done %0b, read data 0x%08h",
                 write != 0 ? "write" : "read", offset, ack_at_reset, done, rdata);

        for (int i = 0; i < 15; i++) setting_shadow[i] = 32'd0;
        if (write != 0) begin
          // Performed before the reset: cleared by it; else performed after it
          if (!ack_at_reset) begin
            if (!done) fail($sformatf("write held across core reset at offset %0d was never acknowledged", offset));
            setting_shadow[1] = ~old_value;
          end
          check_settings($sformatf("after core reset in a write at offset %0d", offset));
        end else begin
          if (!ack_at_reset) begin
            if (!done) fail($sformatf("read held across core reset at offset %0d was never acknowledged", offset));
            else check_equal($sformatf("read held across core reset at offset %0d", offset), rdata, 32'd0);
          end else if (done) begin
            check_equal($sformatf("read acknowledged before core reset at offset %0d", offset), rdata, old_value);
          end
          check_settings($sformatf("after core reset in a read at offset %0d", offset));
        end
      end
    end
  endtask

  // ============================================================
  // Run: reset_both
  // ============================================================

  bit traffic_on = 1'b0;

  task automatic random_traffic();
    logic [7:0] readable [$] = '{STATUS, ERRORS, CONFIG, BURST_COUNT, CONTENTION, 8'h10, 8'h19, 8'h2A, 8'h33};
    logic [31:0] data;
    bit done;

    // Settings first, so that every burst started below is the known one
    for (int i = 0; i < 15 && traffic_on; i++) begin
      logic [39:0] line;
      line = setting_memory[i];
      reg_access(1'b1, line[39:32], line[31:0], data, done);
    end
    while (traffic_on && rst_reg_n && rst_core_n) begin
      case ($urandom_range(3))
        0: begin
          if (starts_granted - bursts_since_reset < 2) begin
            queue_burst(0);
            starts_granted++;
            reg_access(1'b1, CONTROL, 32'h1, data, done);
          end
        end
        1: begin
          logic [39:0] line;
          line = setting_memory[$urandom_range(14)];
          reg_access(1'b1, line[39:32], line[31:0], data, done);
        end
        default: begin
          reg_access(1'b0, readable[$urandom_range(readable.size() - 1)], 32'd0, data, done);
        end
      endcase
      repeat ($urandom_range(40)) begin
        if (!traffic_on) break;
        @(posedge clk_reg);
      end
    end
  endtask

  task automatic run_reset_both();
    int delay;
    int phase;
    int outstanding;

    watchdog_cycles = 160000;
    load_workload_slot(0, 0);
    power_on();

    for (int round = 0; round < 5; round++) begin
      source_slots.delete();
      source_beat = 0;
      source_enable = 1'b1;
      source_gap = 30;
      echo_gap = 1;
      traffic_on = 1'b1;
      delay = $urandom_range(26000, 300);
      fork
        random_traffic();
        begin
          wait_core_cycles(delay);
          #(3.1 + $urandom_range(40));
          $display("reset_both: round %0d, both resets after %0d cycles with %0d beats and %0d bursts done",
                   round, delay, beats_taken, bursts_since_reset);
          traffic_on = 1'b0;
          rst_core_n = 1'b0;
          rst_reg_n = 1'b0;
          #(RESET_NS);
          rst_core_n = 1'b1;
          rst_reg_n = 1'b1;
        end
      join
      source_slots.delete();
      source_beat = 0;
      wait (rst_core_n && rst_reg_n);

      // The first access after the reset, then a clean state
      read_status(phase, outstanding);
      check_equal("STATUS.OUTSTANDING after both resets", outstanding, 0);
      check_reset_values();
      check_port_closed(50);
    end

    // A clean burst
    source_gap = 0;
    echo_gap = 0;
    write_settings(0);
    queue_burst(0);
    start_burst();
    wait_bursts(bursts_done + 1);
    finish_burst_checks(1, 0, 32'd0);
  endtask

  // ============================================================
  // Run: reset_no_clock
  // ============================================================

  // No clock edge may reach a register between the assertion and the end
  // of the stop, so a register that lost its reset keeps its old value. The
  // clocks then run for three register periods before the release, which
  // the reset synchronizers need.
  //
  // In test mode the synchronizers follow the reset pins, so both resets are
  // released before the clocks restart and every register leaves reset
  // without having seen an edge in it. test_mode falls once both
  // synchronizers have caught up, three register periods later.
  task automatic reset_without_clocks(input bit both, input bit core_first, input bit test = 1'b0);
    string  stopped;
    longint core_at_stop;
    longint reg_at_stop;

    core_clock_stopped = 1'b1;
    reg_clock_stopped = both;
    #0.2;
    core_at_stop = core_cycle;
    reg_at_stop = reg_cycle;
    stopped = both ? (test ? "both clocks in test mode" : "both clocks") : "clk_core";
    test_mode = test;
    $display("reset_no_clock: %s stopped at cycle %0d, tile_ready %b, echo_valid %b, echo_ready %b, reg_ack %b",
             stopped, core_cycle, tile_ready, echo_valid, echo_ready, reg_ack);
    if (!reg_ack) fail("bench: reg_ack not high when the reset falls");

    rst_core_n = 1'b0;
    if (both) rst_reg_n = 1'b0;
    #(DRIVE_NS);
    if (tile_ready) fail({"tile_ready did not fall in reset with ", stopped, " stopped"});
    if (echo_valid) fail({"echo_valid did not fall in reset with ", stopped, " stopped"});
    if (both && reg_ack) fail({"reg_ack did not fall in reset with ", stopped, " stopped"});

    // With clk_reg running, the reset reaches reg_ack through the register
    // half's synchronizer, as in the reset monitor
    fork
      #(RESET_NS - DRIVE_NS);
      if (!both) begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE_NS);
        if (reg_ack) fail("reg_ack high four clk_reg edges into the core reset with clk_core stopped");
      end
    join
    if (tile_ready) fail({"tile_ready high at the end of the reset with ", stopped, " stopped"});
    if (echo_valid) fail({"echo_valid high at the end of the reset with ", stopped, " stopped"});
    if (reg_ack) fail({"reg_ack high at the end of the reset with ", stopped, " stopped"});
    if (core_cycle != core_at_stop) fail("bench: clk_core ran while stopped");
    if (both && reg_cycle != reg_at_stop) fail("bench: clk_reg ran while stopped");

    if (test) begin
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      #(DRIVE_NS);
      core_clock_stopped = 1'b0;
      reg_clock_stopped = 1'b0;
      repeat (3) @(posedge clk_reg);
      #(DRIVE_NS);
      test_mode = 1'b0;
      return;
    end

    // Restart, then three full register periods still in reset
    core_clock_stopped = 1'b0;
    reg_clock_stopped = 1'b0;
    @(posedge clk_reg);
    repeat (3) @(posedge clk_reg);
    #7.3;
    if (!both) begin
      rst_core_n = 1'b1;
    end else if (core_first) begin
      rst_core_n = 1'b1;
      #11.3;
      rst_reg_n = 1'b1;
    end else begin
      rst_reg_n = 1'b1;
      #11.3;
      rst_core_n = 1'b1;
    end
  endtask

  // A read of DELAY_BASE is in reg_ack when the reset falls. The
  // controller holds reg_req until it sees reg_ack low, so that only the
  // reset can lower reg_ack; its own reset drops reg_req at once.
  task automatic reset_in_read(input logic [31:0] delay_base, input bit both, input bit core_first,
                               input bit test = 1'b0);
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_write = 1'b0;
    reg_addr = DELAY_BASE;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    reading = 1'b1;
    @(posedge reg_ack);
    #(DRIVE_NS);
    check_equal("read acknowledged before the reset", reg_rdata, delay_base);
    fork
      reset_without_clocks(both, core_first, test);
      begin
        wait (!reg_ack);
        @(posedge clk_reg);
        #(DRIVE_NS);
        reg_req = 1'b0;
        reading = 1'b0;
      end
    join
  endtask

  // The block as after a clean reset: the clear restarts, registers at 0,
  // no echo word, the tile port closed while the source still offers the
  // abandoned burst
  task automatic check_clean_after_reset();
    int phase;
    int outstanding;

    echo_hold = 1'b0;
    echo_gap = 0;
    read_status(phase, outstanding);
    if (access_ack_cycle - core_release_cycle < CLEAR_MIN) check_equal("STATUS.PHASE in the clear", phase, 1);
    check_equal("STATUS.OUTSTANDING after the reset", outstanding, 0);
    check_reset_values();
    check_port_closed(400);
    read_status(phase, outstanding);
    check_equal("STATUS.PHASE after the clear", phase, 0);
    if (source_slots.size() == 0 || !tile_valid) fail("bench: no beat offered after the reset");
    source_slots.delete();
    source_beat = 0;
  endtask

  task automatic run_reset_no_clock();
    int          phase;
    int          outstanding;
    longint      target;
    longint      first_beat;
    logic [31:0] errors_bits;

    watchdog_cycles = 170000;
    load_workload_slot(0, 0);
    errors_bits = expected_saturated(0) ? SATURATED_BIT : 32'd0;
    power_on();
    source_enable = 1'b1;

    // Rounds: accumulation then readout, first with clk_core alone stopped,
    // then with both clocks stopped and both resets asserted, and last in
    // accumulation in test mode. The last round's settings are all 0, so
    // every cell goes to bin 0 of beam 0 and partition 0 takes one in every
    // cycle. The clear writes word 0 on the first edge after the release, so
    // a read stage that kept its valid bit through the reset reads the old
    // word on that edge and writes it back elsewhere in the clear.
    for (int round = 0; round < 5; round++) begin
      bit both;
      bit readout;
      bit test;
      both = round >= 2;
      readout = round < 4 && round[0];
      test = round == 4;

      write_settings(0);
      if (test) begin
        for (int i = 0; i < 15; i++) reg_write_word(setting_addresses[i], 32'd0);
      end
      first_beat = beats_taken;
      queue_burst(0);
      start_burst();
      if (!readout) begin
        // Mid-tile, with the source streaming and cells in the lanes,
        // counted from this burst's first beat: beats_taken still holds the
        // clean burst of the round before
        wait (beats_taken >= first_beat + 5 * TILE_BEATS + 301);
        read_status(phase, outstanding);
        check_equal("STATUS.PHASE before the reset in accumulation", phase, 2);
      end else begin
        // Readout of one burst with the next loading, words held by the sink
        queue_burst(0);
        start_burst();
        wait (expect_slots.size() == 2 && echo_word >= 1000);
        echo_hold = 1'b1;
        wait_core_cycles(40);
        if (!echo_valid || echo_ready) fail("bench: no echo word held before the reset in readout");
      end
      reset_in_read(test ? 32'd0 : setting_memory[1][31:0], both, round == 3, test);
      check_clean_after_reset();

      // A full clean burst from tile 0
      write_settings(0);
      queue_burst(0);
      target = bursts_done + 1;
      start_burst();
      wait_bursts(target);
      finish_burst_checks(1, expected_contention(0), errors_bits);
    end
  endtask

  // ============================================================
  // Main
  // ============================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s", test_name);

    case (test_name)
      "workload":             run_workload();
      "contention":           run_single("contention");
      "echo_gaps":            run_echo_gaps();
      "reset_core":           run_reset_core();
      "reset_reg":            run_reset_reg();
      "reset_both":           run_reset_both();
      "reset_handshake_core": run_reset_handshake_core();
      "tile_last":            run_tile_last();
      "registers":            run_registers();
      "saturate":             run_saturate();
      "range":                run_single("range");
      "reset_no_clock":       run_reset_no_clock();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase

    wait_core_cycles(20);
    $display("%s: %0d bursts checked, %0d cycles", test_name, bursts_done, core_cycle);
    if (expect_slots.size() != 0 || echo_word != 0) fail("bursts still expected at the end");
    if (transfers_timed == 0) fail("no register transfer was timed");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s had %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
