Release 1.1 change to rtl/ and tb/: CONFIG bit 8 (BEAM_LAST) frames
echo_last by beam, and a burst-end register keeps the end of the burst at
word 2,047. The reference model is unchanged. make eco-source applies it
with patch -p1 to a copy in build/eco/beam_last/src.

--- a/rtl/ssim_echo_collector.sv
+++ b/rtl/ssim_echo_collector.sv
@@ -12,6 +12,9 @@
   input  logic        readout_start,
   output logic        burst_done,
 
+  // Register file
+  input  logic        beam_last,
+
   // Partition 0
   input  logic [3:0]  part0_beams_done,
   output logic        part0_rd_req_q,
@@ -464,6 +467,7 @@
 
   logic        output_clock;
   logic [10:0] output_count;
+  logic        burst_end;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -471,7 +475,7 @@
       burst_done <= 1'b0;
     end else begin
       echo_valid <= !output_free || !fifo_empty || return_valid;
-      burst_done <= transfer && echo_last;
+      burst_done <= transfer && burst_end;
     end
   end
 
@@ -484,15 +488,19 @@
   );
 
   // Words are counted as they enter the register; the count wraps at the
-  // end of every burst since a burst always sends 2,048 words.
+  // end of every burst since a burst always sends 2,048 words. With
+  // beam_last set, echo_last also marks the last sample of each beam, so
+  // the end of the burst has a register of its own.
   always_ff @(posedge output_clock or negedge rst_n) begin
     if (!rst_n) begin
       echo_data <= '0;
       echo_last <= 1'b0;
+      burst_end <= 1'b0;
       output_count <= '0;
     end else begin
       echo_data <= fifo_empty ? return_data : fifo_data[read_pointer];
-      echo_last <= (output_count == 11'd2047);
+      echo_last <= (output_count == 11'd2047) || (beam_last && (output_count[5:0] == 6'd63));
+      burst_end <= (output_count == 11'd2047);
       output_count <= output_count + 11'd1;
     end
   end
--- a/rtl/ssim_reg_file.sv
+++ b/rtl/ssim_reg_file.sv
@@ -28,6 +28,7 @@
   input  logic [3:0]  xf_saturated,
 
   // Active settings
+  output logic        beam_last,
   output logic [2:0]  group,
   output logic [3:0]  scale,
   output logic [31:0] delay_base,
@@ -71,13 +72,13 @@
   localparam logic [7:0] ADDRESS_PHASE1_COL    = 8'h29;
   localparam logic [7:0] ADDRESS_PHASE1_HEIGHT = 8'h2A;
 
-  localparam int SETTINGS_WIDTH = 7 + 32 + 4 * 16 + 32 + 2 * 16 + 6 * 16;
+  localparam int SETTINGS_WIDTH = 8 + 32 + 4 * 16 + 32 + 2 * 16 + 6 * 16;
 
   // ============================================================
   // Written settings
   // ============================================================
 
-  logic [6:0]  written_config;
+  logic [7:0]  written_config;
   logic [31:0] written_delay_base;
   logic [15:0] written_delay_col;
   logic [15:0] written_delay_col2;
@@ -93,12 +94,12 @@
   logic [15:0] written_phase1_col;
   logic [15:0] written_phase1_height;
 
-  ssim_setting_register #(.WIDTH(7)) u_config (
+  ssim_setting_register #(.WIDTH(8)) u_config (
     .clk          (clk),
     .rst_n        (rst_n),
     .test_enable  (test_enable),
     .write_enable (write_strobe && (address == ADDRESS_CONFIG)),
-    .write_data   ({write_data[7:4], write_data[2:0]}),
+    .write_data   ({write_data[8:4], write_data[2:0]}),
     .value        (written_config)
   );
 
@@ -265,7 +266,8 @@
     end
   end
 
-  assign {scale,
+  assign {beam_last,
+          scale,
           group,
           delay_base,
           delay_col,
@@ -373,7 +375,7 @@
     case (address)
       ADDRESS_STATUS:        read_data = {26'd0, outstanding, 1'b0, phase};
       ADDRESS_ERRORS:        read_data = {29'd0, errors};
-      ADDRESS_CONFIG:        read_data = {24'd0, written_config[6:3], 1'b0, written_config[2:0]};
+      ADDRESS_CONFIG:        read_data = {23'd0, written_config[7:3], 1'b0, written_config[2:0]};
       ADDRESS_BURST_COUNT:   read_data = burst_count;
       ADDRESS_CONTENTION:    read_data = contention_count;
       ADDRESS_DELAY_BASE:    read_data = written_delay_base;
--- a/rtl/ssim_top.sv
+++ b/rtl/ssim_top.sv
@@ -143,6 +143,7 @@
   logic [31:0] beam_base;
   logic [15:0] beam_row;
   logic [15:0] beam_col;
+  logic        beam_last;
   logic [15:0] phase0_base;
   logic [15:0] phase0_col;
   logic [15:0] phase0_height;
@@ -167,6 +168,7 @@
     .tile_last_error (tile_last_error),
     .contention      (contention),
     .xf_saturated    (xf_saturated),
+    .beam_last       (beam_last),
     .group           (group),
     .scale           (scale),
     .delay_base      (delay_base),
@@ -421,6 +423,7 @@
     .test_enable       (scan_en),
     .readout_start     (readout_start),
     .burst_done        (burst_done),
+    .beam_last         (beam_last),
     .part0_beams_done  (part0_beams_done),
     .part0_rd_req_q    (part0_rd_req),
     .part0_rd_beam_q   (part0_rd_beam),
--- a/tb/ssim_tb.sv
+++ b/tb/ssim_tb.sv
@@ -14,6 +14,7 @@
   localparam int  BEATS         = 8192;
   localparam int  TILE_BEATS    = 512;
   localparam int  WORDS         = 2048;
+  localparam int  BEAM_WORDS    = 64;
   localparam int  SLOTS         = 4;
   localparam int  SETTING_LINES = 32;
   localparam int  BURST_BOUND   = 13500;
@@ -37,6 +38,7 @@
   localparam logic [31:0] TILE_LAST_BIT = 32'h1;
   localparam logic [31:0] OVERRUN_BIT   = 32'h2;
   localparam logic [31:0] SATURATED_BIT = 32'h4;
+  localparam logic [31:0] BEAM_LAST_BIT = 32'h100;
 
   localparam string CASES = "tests/cases";
 
@@ -285,6 +287,7 @@
   // ============================================================
 
   int     expect_slots [$];
+  bit     expect_beam_last [$];
   int     echo_word        = 0;
   int     echo_gap         = 0;
   int     echo_stall_left  = 0;
@@ -296,8 +299,24 @@
   bit     echo_held        = 1'b0;
   logic [63:0] held_data   = 64'd0;
   logic   held_last        = 1'b0;
+  longint beam_ends_seen   = 0;
+
+  // Held word release: the sink takes words below echo_stop_word, then
+  // holds that one until the core edge release_delay after the first edge
+  // past release_ns
+  int     echo_stop_word   = -1;
+  real    release_ns       = 0.0;
+  int     release_delay    = 0;
+  real    release_edge_ns  = 0.0;
+  real    last_word_ns     = 0.0;
+  longint beam_end_holds   = 0;
+  real    core_edge_ns     = 0.0;
+  real    core_period_ns   = 0.0;
 
   always @(posedge clk_core) begin
+    core_period_ns = $realtime - core_edge_ns;
+    core_edge_ns = $realtime;
+
     // A word offered and not taken must stay unchanged until it is taken
     if (checks_armed && echo_held) begin
       if (!echo_valid) fail("echo_valid fell before its word was taken");
@@ -306,6 +325,7 @@
       end
     end
     echo_held = checks_armed && echo_valid && !echo_ready;
+    if (echo_held && echo_last) beam_end_holds++;
     held_data = echo_data;
     held_last = echo_last;
 
@@ -320,12 +340,16 @@
           fail($sformatf("burst %0d word %0d (beam %0d, sample %0d): expected %h, seen %h",
                          bursts_done, echo_word, echo_word / 64, echo_word % 64, expected, echo_data));
         end
-        if (echo_last !== (echo_word == WORDS - 1)) begin
-          fail($sformatf("echo_last is %b at word %0d", echo_last, echo_word));
+        if (echo_last !== (echo_word == WORDS - 1 || (expect_beam_last[0] && echo_word % BEAM_WORDS == BEAM_WORDS - 1))) begin
+          fail($sformatf("burst %0d with BEAM_LAST %0d: echo_last is %b at word %0d",
+                         bursts_done, expect_beam_last[0], echo_last, echo_word));
         end
+        if (echo_last && echo_word != WORDS - 1) beam_ends_seen++;
+        if (echo_word == WORDS - 1) last_word_ns = $realtime;
         echo_word = echo_word + 1;
         if (echo_word == WORDS) begin
           void'(expect_slots.pop_front());
+          void'(expect_beam_last.pop_front());
           echo_word = 0;
           bursts_done = bursts_done + 1;
           bursts_since_reset = bursts_since_reset + 1;
@@ -335,9 +359,24 @@
     end
 
     // Sink readiness: echo_gap 0 always, 1 random, 2 random with long
-    // stalls, 3 every other cycle
+    // stalls, 3 every other cycle, 4 random with stalls around the end of
+    // every beam
     if (echo_hold) begin
       echo_ready <= 1'b0;
+    end else if (echo_stop_word >= 0) begin
+      if (release_ns > 0.0 && $realtime + core_period_ns > release_ns) begin
+        if (release_delay == 0) begin
+          echo_ready <= 1'b1;
+          echo_stop_word = -1;
+          release_ns = 0.0;
+          release_edge_ns = $realtime + core_period_ns;
+        end else begin
+          release_delay = release_delay - 1;
+          echo_ready <= 1'b0;
+        end
+      end else begin
+        echo_ready <= echo_word < echo_stop_word;
+      end
     end else if (echo_gap == 0) begin
       echo_ready <= 1'b1;
     end else if (echo_gap == 3) begin
@@ -348,6 +387,10 @@
     end else if (echo_gap == 2 && $urandom_range(199) == 0) begin
       echo_stall_left = $urandom_range(300, 20);
       echo_ready <= 1'b0;
+    end else if (echo_gap == 4 && echo_valid && echo_ready && (echo_word + 2) % BEAM_WORDS < 4) begin
+      // Words 62, 63, 0 and 1 of each beam: a stall of one to four cycles
+      echo_stall_left = (echo_word / BEAM_WORDS + echo_word) % 4;
+      echo_ready <= 1'b0;
     end else begin
       echo_ready <= $urandom_range(99) >= 55;
     end
@@ -356,6 +399,7 @@
   // A core reset abandons every burst in flight and closes the tile port
   always @(negedge rst_core_n) begin
     expect_slots.delete();
+    expect_beam_last.delete();
     echo_word = 0;
     echo_held = 1'b0;
     beats_taken = 0;
@@ -613,15 +657,28 @@
     end
   endtask
 
+  function automatic logic [31:0] slot_config(input int slot);
+    for (int i = 0; i < SETTING_LINES; i++) begin
+      logic [39:0] line;
+      line = setting_memory[slot*SETTING_LINES + i];
+      if (line[39:32] == CONFIG) return line[31:0];
+    end
+    $display("BENCH FAIL: %s has no CONFIG line in the settings of slot %0d", test_name, slot);
+    $finish;
+    return 32'd0;
+  endfunction
+
   task automatic start_burst();
     starts_granted++;
     reg_write_word(CONTROL, 32'h1);
   endtask
 
-  // A burst for the source and the checker alike
-  task automatic queue_burst(input int slot);
+  // A burst for the source and the checker alike, with the BEAM_LAST that
+  // its framing must follow
+  task automatic queue_burst(input int slot, input bit beam_last = 1'b0);
     source_slots.push_back(slot);
     expect_slots.push_back(slot);
+    expect_beam_last.push_back(beam_last);
   endtask
 
   task automatic wait_bursts(input longint count);
@@ -686,47 +743,66 @@
   // ============================================================
 
   task automatic run_workload();
-    longint longest;
-    longint isolated;
-    longint contention;
+    bit          framing [0:2] = '{1'b0, 1'b1, 1'b0};
+    logic [31:0] config_value;
+    longint      longest;
+    longint      isolated;
+    longint      worst_isolated;
+    longint      contention;
     logic [31:0] value;
 
-    watchdog_cycles = 90000;
+    watchdog_cycles = 110000;
     for (int frame = 0; frame < 3; frame++) load_workload_slot(frame, frame);
+    config_value = slot_config(0);
     power_on();
 
+    // Bursts at BEAM_LAST 0, 1, 0, each CONFIG written while the burst
+    // before the one it is meant for runs
     write_settings(0);
-    for (int frame = 0; frame < 3; frame++) queue_burst(frame);
+    for (int frame = 0; frame < 3; frame++) queue_burst(frame, framing[frame]);
     source_enable = 1'b1;
     start_burst();
     start_burst();
+    reg_write_word(CONFIG, config_value | BEAM_LAST_BIT);
     wait_bursts(1);
     start_burst();
+    reg_write_word(CONFIG, config_value);
     wait_bursts(3);
 
     longest = 0;
     for (int i = 1; i < 3; i++) begin
+      $display("burst %0d at BEAM_LAST %0d: %0d cycles after burst %0d",
+               i, framing[i], last_word_cycle[i] - last_word_cycle[i-1], i - 1);
       if (last_word_cycle[i] - last_word_cycle[i-1] > longest) longest = last_word_cycle[i] - last_word_cycle[i-1];
     end
     $display("FIGURE burst_cycles %0d", longest);
     if (longest > BURST_BOUND) fail($sformatf("burst_cycles %0d is above %0d", longest, BURST_BOUND));
 
-    // Isolated burst from idle
-    wait_core_cycles(500);
-    first_beat_cycle = -1;
-    queue_burst(0);
-    start_burst();
-    wait_bursts(4);
-    isolated = last_word_cycle[3] - first_beat_cycle;
-    $display("isolated burst: tiles %0d cycles, last beat to first echo word %0d, readout %0d",
-             last_beat_cycle - first_beat_cycle, first_word_cycle - last_beat_cycle, last_word_cycle[3] - first_word_cycle);
-    $display("FIGURE isolated_burst_cycles %0d", isolated);
-    if (isolated > BURST_BOUND) fail($sformatf("isolated burst took %0d cycles, above %0d", isolated, BURST_BOUND));
-
-    contention = expected_contention(0) * 2 + expected_contention(1) + expected_contention(2);
+    // Isolated bursts from idle at BEAM_LAST 0 and 1
+    worst_isolated = 0;
+    for (int beam_last = 0; beam_last < 2; beam_last++) begin
+      if (beam_last != 0) reg_write_word(CONFIG, config_value | BEAM_LAST_BIT);
+      wait_core_cycles(500);
+      first_beat_cycle = -1;
+      queue_burst(0, beam_last[0]);
+      start_burst();
+      wait_bursts(4 + beam_last);
+      isolated = last_word_cycle[3 + beam_last] - first_beat_cycle;
+      $display("isolated burst at BEAM_LAST %0d: %0d cycles, tiles %0d, last beat to first echo word %0d, readout %0d",
+               beam_last, isolated, last_beat_cycle - first_beat_cycle, first_word_cycle - last_beat_cycle,
+               last_word_cycle[3 + beam_last] - first_word_cycle);
+      if (isolated > worst_isolated) worst_isolated = isolated;
+    end
+    $display("FIGURE isolated_burst_cycles %0d", worst_isolated);
+    if (worst_isolated > BURST_BOUND) fail($sformatf("isolated burst took %0d cycles, above %0d", worst_isolated, BURST_BOUND));
+
+    $display("echo_last seen at %0d beam ends before word %0d", beam_ends_seen, WORDS - 1);
+    check_equal("beam ends framed in the bursts at BEAM_LAST 1", beam_ends_seen, 2 * (WORDS / BEAM_WORDS - 1));
+    reg_expect(CONFIG, config_value | BEAM_LAST_BIT);
+    contention = expected_contention(0) * 3 + expected_contention(1) + expected_contention(2);
     reg_read_word(CONTENTION, value);
     $display("CONTENTION %0d, model %0d", value, contention);
-    finish_burst_checks(4, contention, 32'd0);
+    finish_burst_checks(5, contention, 32'd0);
   endtask
 
   // ============================================================
@@ -826,7 +902,7 @@
     count = bursts_done + 1;
     echo_gap = 0;
     echo_hold = (partition == 0);
-    queue_burst(slot);
+    queue_burst(slot, 1'b1);
     start_burst();
 
     wait (echo_valid);
@@ -843,6 +919,9 @@
     $display("echo_gaps: paced readout of partition %0d", partition);
   endtask
 
+  // Every burst runs at BEAM_LAST 1. The first adds stalls of one to four
+  // cycles on words 62 to 1 around each beam end, so that the word carrying
+  // echo_last, and the one after it, wait in the output register.
   task automatic run_echo_gaps();
     watchdog_cycles = 120000;
     load_workload_slot(0, 0);
@@ -850,19 +929,24 @@
     power_on();
 
     write_settings(0);
-    queue_burst(0);
-    queue_burst(1);
-    echo_gap = 1;
+    reg_write_word(CONFIG, slot_config(0) | BEAM_LAST_BIT);
+    queue_burst(0, 1'b1);
+    queue_burst(1, 1'b1);
+    echo_gap = 4;
     source_enable = 1'b1;
     start_burst();
     start_burst();
     wait_bursts(1);
+    $display("echo_gaps: echo_last held for %0d cycles in the first burst", beam_end_holds);
+    if (beam_end_holds < WORDS / BEAM_WORDS) fail("echo_last held fewer times than the beams of a burst");
     echo_gap = 2;
     wait_bursts(2);
     finish_burst_checks(2, 0, 32'd0);
 
     // One paced burst for each partition
     for (int partition = 0; partition < 4; partition++) paced_burst(partition % 2, partition);
+    check_equal("beam ends framed at BEAM_LAST 1", beam_ends_seen, 6 * (WORDS / BEAM_WORDS - 1));
+    reg_expect(CONFIG, slot_config(0) | BEAM_LAST_BIT);
     finish_burst_checks(6, 0, 32'd0);
   endtask
 
@@ -957,7 +1041,7 @@
     longint      raised;
     longint      acknowledged;
 
-    watchdog_cycles = 50000;
+    watchdog_cycles = 80000;
     load_workload_slot(0, 0);
     load_slot(1, "workload/beats_1.hex", "registers/regs_1.hex", "registers/echo_1.hex", "registers/expect_1.hex");
     foreach (seen_phase[i]) seen_phase[i] = 1'b0;
@@ -981,7 +1065,13 @@
 
     // Read and write: unused bits read 0, then distinct values per register
     reg_write_word(CONFIG, 32'hFFFF_FFFF);
+    reg_expect(CONFIG, 32'h1F7);
+    reg_write_word(CONFIG, BEAM_LAST_BIT);
+    reg_expect(CONFIG, BEAM_LAST_BIT);
+    reg_write_word(CONFIG, ~BEAM_LAST_BIT);
     reg_expect(CONFIG, 32'hF7);
+    reg_write_word(CONFIG, 32'h0000_0000);
+    reg_expect(CONFIG, 32'h0);
     foreach (settings[i]) begin
       reg_write_word(settings[i], 32'hFFFF_FFFF);
       reg_expect(settings[i], masks[i]);
@@ -1014,7 +1104,7 @@
     // Two STARTs queue, a third is refused with START_OVERRUN
     write_settings(0);
     queue_burst(0);
-    queue_burst(1);
+    queue_burst(1, 1'b1);
     start_burst();
     read_status(phase, outstanding);
     check_equal("STATUS.OUTSTANDING after one START", outstanding, 1);
@@ -1044,9 +1134,13 @@
     wait (beats_taken >= 2 * TILE_BEATS);
     write_settings(1);
 
-    // Follow STATUS to the end of both bursts
+    // BEAM_LAST set one core cycle before the second burst's settings load
+    // frames that burst
+    write_at_load(0, slot_config(1) | BEAM_LAST_BIT, 1);
+
+    // Follow STATUS into the second burst's readout
     previous_phase = 2;
-    while (bursts_done < 2) begin
+    while (bursts_done < 1 || echo_word < WORDS / 2) begin
       read_status(phase, outstanding);
       seen_phase[phase] = 1'b1;
       seen_outstanding[outstanding] = 1'b1;
@@ -1060,7 +1154,60 @@
              seen_outstanding[0], seen_outstanding[1], seen_outstanding[2]);
     if (!seen_phase[2] || !seen_phase[4]) fail("STATUS.PHASE 2 or 4 not seen during the bursts");
     if (!seen_outstanding[1] || !seen_outstanding[2]) fail("STATUS.OUTSTANDING 1 or 2 not seen");
-    finish_burst_checks(2, expected_contention(0) + expected_contention(1), 32'd0);
+
+    // BEAM_LAST cleared in the very cycle of the third burst's settings
+    // load: the third burst still frames every beam, the fourth only the
+    // end of the burst
+    queue_burst(1, 1'b1);
+    start_burst();
+    write_at_load(1, slot_config(1), 0);
+    queue_burst(1, 1'b0);
+    start_burst();
+    wait_bursts(4);
+    reg_expect(CONFIG, slot_config(1));
+    finish_burst_checks(4, expected_contention(0) + 3 * expected_contention(1), 32'd0);
+  endtask
+
+  // ============================================================
+  // CONFIG written against a settings load
+  // ============================================================
+
+  // The core half of the register port writes on the fourth core edge
+  // after the register edge that takes the request (two synchronizer
+  // stages, then the access cycle). A queued burst loads its settings on
+  // the third core edge after its predecessor's last word is taken. With
+  // that word held by the sink and taken on the first core edge after the
+  // take edge, the write falls in the load cycle and misses the load; one
+  // edge later it makes it. delay gives the edges added to the release.
+  task automatic write_at_load(input longint burst, input logic [31:0] value, input int delay);
+    real take_ns;
+
+    wait (bursts_done == burst && echo_word >= WORDS / 2);
+    echo_stop_word = WORDS - 1;
+    wait (echo_word == WORDS - 1 && echo_valid && !echo_ready);
+    wait_core_cycles(3);
+    fork
+      reg_write_word(CONFIG, value);
+      begin
+        @(posedge clk_reg);
+        take_ns = $realtime + 2.0 * REG_HALF_NS;
+        release_delay = delay;
+        release_ns = take_ns;
+        @(posedge clk_reg);
+        #(DRIVE_NS);
+        if (port_state != PORT_TAKEN || taken_edges != 0) fail("bench: CONFIG write not taken on the planned edge");
+      end
+    join
+    wait (bursts_done == burst + 1);
+    $display("CONFIG 0x%03h written %0d core edges before burst %0d loads its settings: last word %0.3f ns after the take edge",
+             value, delay, burst + 1, last_word_ns - take_ns);
+    if (last_word_ns - release_edge_ns > 0.01 || release_edge_ns - last_word_ns > 0.01) begin
+      fail("bench: held last word not taken on the planned edge");
+    end
+    if (last_word_ns - take_ns <= delay * core_period_ns + 0.001 || last_word_ns - take_ns > (delay + 1) * core_period_ns) begin
+      fail($sformatf("bench: last word taken %0.3f ns after the take edge, not in core cycle %0d after it",
+                     last_word_ns - take_ns, delay + 1));
+    end
   endtask
 
   // ============================================================
@@ -1114,17 +1261,20 @@
     // The source restarts at the first beat of tile 0
     source_slots.delete();
     source_beat = 0;
-    queue_burst(0);
+    queue_burst(0, 1'b1);
     write_settings(0);
+    reg_write_word(CONFIG, slot_config(0) | BEAM_LAST_BIT);
     check_port_closed(10);
     start_burst();
-    queue_burst(0);
+    queue_burst(0, 1'b1);
     start_burst();
 
-    // Reset in mid-burst: readout of the first burst, with the second
-    // loading. A START in the first register cycle after it falls in the
-    // clear and runs with the settings at 0.
+    // Reset in mid-burst: readout of the first burst at BEAM_LAST 1, with
+    // the second loading. A START in the first register cycle after it
+    // falls in the clear and runs with the settings at 0, so echo_last
+    // marks word 2,047 alone.
     wait (bursts_done == 0 && echo_word == 1000);
+    check_equal("beam ends framed before the reset", beam_ends_seen, 1000 / BEAM_WORDS);
     wait_core_cycles(7);
     fork
       pulse_core_reset();
@@ -1132,13 +1282,14 @@
         @(posedge rst_core_n);
         source_slots.delete();
         source_beat = 0;
-        queue_burst(1);
+        queue_burst(1, 1'b0);
         start_burst();
       end
     join
     read_status(phase, outstanding);
     if (access_ack_cycle - core_release_cycle < CLEAR_MIN) check_equal("STATUS.PHASE during the clear", phase, 1);
     check_equal("STATUS.OUTSTANDING after a START in the clear", outstanding, 1);
+    reg_expect(CONFIG, 32'd0);
     reg_expect(BURST_COUNT, 32'd0);
     reg_expect(DELAY_BASE, 32'd0);
     wait_bursts(1);
@@ -1169,7 +1320,7 @@
 
   logic [7:0] setting_addresses [0:14] = '{8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19, 8'h1A,
                                            8'h20, 8'h21, 8'h22, 8'h28, 8'h29, 8'h2A};
-  logic [31:0] setting_masks [0:14] = '{32'hF7, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
+  logic [31:0] setting_masks [0:14] = '{32'h1F7, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                         32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                         32'hFFFF, 32'hFFFF, 32'hFFFF};
   logic [31:0] setting_shadow [0:14];
