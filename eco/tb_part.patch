diff -ruN a/tb/part/fsi_part_tb.sv b/tb/part/fsi_part_tb.sv
--- a/tb/part/fsi_part_tb.sv
+++ b/tb/part/fsi_part_tb.sv
@@ -198,6 +198,7 @@
   bit          adc_parked;
   bit          adc_stream;               // repeat a filler frame while nothing is queued
   bit          adc_on_core;              // lanes timed on core_clk, for test mode
+  bit          adc_locked;               // clock at three core periods, edges tied to the grid
   int          adc_gap;                  // idle clock periods after each frame on core_clk
   real         adc_half_ns;
 
@@ -269,10 +270,21 @@
       entry = {FRAME_PATTERN, FILLER};
     adc_busy = sending;
     for (int bit_time = 0; bit_time < 4; bit_time++) begin
-      #(first);
+      if (adc_locked) begin
+        @(grid);
+        #(period_ns / 8.0);
+      end else begin
+        #(first);
+      end
       adc_frame = sending & entry[51 - bit_time];
       adc_lane = sending ? lanes_for(entry[47:0], bit_time) : '0;
-      #(second);
+      if (adc_locked) begin
+        @(grid);
+        @(grid);
+        #(period_ns / 8.0);
+      end else begin
+        #(second);
+      end
       adc_clk = bit_time % 2 == 0;
     end
     if (sending && entry[51:48] == FRAME_PATTERN)
@@ -289,6 +301,7 @@
     adc_parked = 1'b0;
     adc_stream = 1'b0;
     adc_on_core = 1'b0;
+    adc_locked = 1'b0;
     adc_gap = 0;
     adc_half_ns = ADC_PERIOD_NS / 2.0;
     #3.1;
@@ -1701,6 +1714,201 @@
     check_reset_values(1'b1, "a reset after a replay");
   endtask
 
+  // RUN: CLEARING WRITES
+  // With the ADC clock locked to three core periods, a sweep's words are
+  // taken every six core cycles at a fixed phase. Reads of SAMPLE_COUNT
+  // spread over every phase locate it: a read performed at edge X returns the
+  // increments of edges up to X - 1. A clear aimed at that phase then meets
+  // an increment at its own edge, and one aimed an edge earlier does not.
+  localparam int WORD_CYCLES = 6;
+  localparam int PHASE_READS = 24;
+
+  function automatic longint increments_before(input longint at, input int phase);
+    return (at - 1 - phase) / WORD_CYCLES;
+  endfunction
+
+  // cfg_ack of the access rises on core edge ack_at
+  task automatic cfg_access_at(input bit write, input logic [7:0] address, input logic [31:0] data,
+                               input longint ack_at, output logic [31:0] read_data);
+    while (core_cycles < ack_at - 3)
+      edge_settle();
+    if (core_cycles != ack_at - 3)
+      fail($sformatf("an access for core edge %0d planned too late", ack_at));
+    cfg_access(write, address, data, read_data);
+    if (ack_edge != ack_at)
+      fail($sformatf("cfg_ack for 0x%02h rose on core edge %0d, planned for %0d", address, ack_edge, ack_at));
+  endtask
+
+  function automatic longint next_edge(input int phase, input longint after);
+    longint at;
+    at = after + 1;
+    while ((at - phase) % WORD_CYCLES != 0)
+      at++;
+    return at;
+  endfunction
+
+  task automatic locate_increments(output int phase, output longint base);
+    logic [31:0] value [PHASE_READS];
+    longint at [PHASE_READS];
+    bit fits;
+    for (int n = 0; n < PHASE_READS; n++) begin
+      cfg_access_at(1'b0, SAMPLE_COUNT, 32'h0, next_edge(n % WORD_CYCLES, core_cycles + 3), value[n]);
+      at[n] = ack_edge;
+    end
+    phase = -1;
+    for (int candidate = 0; candidate < WORD_CYCLES; candidate++) begin
+      fits = 1'b1;
+      for (int n = 0; n < PHASE_READS; n++)
+        if (longint'(value[n]) - 4 * increments_before(at[n], candidate) !=
+            longint'(value[0]) - 4 * increments_before(at[0], candidate))
+          fits = 1'b0;
+      if (fits) begin
+        if (phase >= 0)
+          fail("reads of SAMPLE_COUNT fit more than one phase of increments");
+        phase = candidate;
+        base = longint'(value[0]) - 4 * increments_before(at[0], candidate);
+      end
+    end
+    if (phase < 0)
+      fail("SAMPLE_COUNT does not grow by 4 every six cycles at a fixed phase");
+    $display("clear: SAMPLE_COUNT grows on core edges %0d modulo %0d", phase, WORD_CYCLES);
+  endtask
+
+  // A clear on edge at, then a read in the next free cycle and one later on
+  task automatic timed_clear(input int phase, input longint at, input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    longint clear_edge;
+    cfg_access_at(1'b1, SAMPLE_COUNT, 32'hFFFF_FFFF, at, data);
+    if (data !== 32'h0)
+      fail($sformatf("%s: the clearing write returned data 0x%08h", what, data));
+    clear_edge = ack_edge;
+    cfg_read(SAMPLE_COUNT, data);
+    expected = 32'(4 * (increments_before(ack_edge, phase) - increments_before(clear_edge + 1, phase)));
+    if (data !== expected)
+      fail($sformatf("%s: SAMPLE_COUNT read 0x%08h on core edge %0d after the clear on edge %0d, expected 0x%08h",
+                     what, data, ack_edge - clear_edge, clear_edge, expected));
+    core_wait(40);
+    cfg_read(SAMPLE_COUNT, data);
+    expected = 32'(4 * (increments_before(ack_edge, phase) - increments_before(clear_edge + 1, phase)));
+    if (data !== expected)
+      fail($sformatf("%s: SAMPLE_COUNT read 0x%08h %0d edges after the clear, expected 0x%08h",
+                     what, data, ack_edge - clear_edge, expected));
+  endtask
+
+  // A clearing write held through a reset is performed in the first cycle
+  // after it, and the next sweep counts from 0.
+  task automatic clear_after_reset(input longint release_edge, input int seed, input string what);
+    wait_level(ACK, 1'b1, 40, $sformatf("cfg_ack of a clear after %s", what));
+    if (core_cycles != release_edge + RELEASE_EDGES + ACK_CYCLES - 1)
+      fail($sformatf("%s: cfg_ack of the clear rose on core edge %0d after rst_n rose, expected %0d", what,
+                     core_cycles - release_edge + 1, RELEASE_EDGES + ACK_CYCLES));
+    if (cfg_rdata !== 32'h0)
+      fail($sformatf("%s: the clearing write returned data 0x%08h", what, cfg_rdata));
+    cfg_req = 1'b0;
+    wait_level(ACK, 1'b0, 40, $sformatf("cfg_ack release after %s", what));
+    cfg_check(SAMPLE_COUNT, 32'h0, $sformatf("SAMPLE_COUNT after a clear after %s", what));
+    wait_level(READY, 1'b1, 200, $sformatf("stat_ready after %s", what));
+    for (int i = 0; i < npairs; i++)
+      coefficient[i] = COEF_RESET[i];
+    clean_sweep(1'b0, 1, seed, $sformatf("one point after a clear after %s", what));
+  endtask
+
+  task automatic held_clear();
+    cfg_we = 1'b1;
+    cfg_addr = SAMPLE_COUNT;
+    cfg_wdata = 32'h0000_0001;
+    cfg_req = 1'b1;
+  endtask
+
+  task automatic run_clear();
+    logic [31:0] data;
+    longint release_edge;
+    longint base;
+    int phase;
+    int second_phase;
+    int first_frame;
+    int frames;
+
+    read_taps();
+    clean_sweep(1'b1, 1, 32, "one point before the clears");
+
+    // a clear with no traffic, and the next sweep counts from 0
+    cfg_write(SAMPLE_COUNT, 32'h0);
+    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a clear");
+    cfg_check(START_FRAME, 32'(frames_sent - 128 - taps + 1), "START_FRAME after a clear");
+    clean_sweep(1'b1, 1, 33, "one point after a clear");
+
+    // clears in the traffic of a locked ADC
+    adc_stop();
+    adc_locked = 1'b1;
+    adc_restart();
+    frames = 128 * 3 + taps - 1;
+    fill_words(frames, 34);
+    model_sweep(1'b0, 3);
+    start_sweep(1'b0, 3, frames, first_frame);
+    wait_frames(first_frame + 40);
+    locate_increments(phase, base);
+    timed_clear(phase, next_edge(phase, core_cycles + 10), "a clear on the edge of an increment");
+    locate_increments(second_phase, base);
+    if (second_phase != phase)
+      fail($sformatf("increments moved from phase %0d to %0d across a clear", phase, second_phase));
+    timed_clear(phase, next_edge(phase, core_cycles + 10) - 1, "a clear an edge before an increment");
+    cfg_write(SAMPLE_COUNT, 32'h1234_5678);
+    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a clear");
+    finish_sweep("three points with clears");
+    check_points(3, "three points with clears");
+    cfg_read(SAMPLE_COUNT, data);
+    if (data == 32'h0 || data >= 32'(4 * frames))
+      fail($sformatf("SAMPLE_COUNT read %0d after the sweep with clears", data));
+    check_status(32'h1, 1'b0, "three points with clears");
+    adc_stop();
+    adc_locked = 1'b0;
+    adc_restart();
+
+    // a clear in the first cycle after each reset ends
+    edge_settle();
+    rst_n = 1'b0;
+    held_clear();
+    #(MIN_RESET_NS);
+    frames_sent = 0;
+    edge_settle();
+    rst_n = 1'b1;
+    release_edge = core_cycles + 1;
+    clear_after_reset(release_edge, 35, "a reset of both domains");
+
+    adc_stop();
+    edge_settle();
+    rst_n = 1'b0;
+    held_clear();
+    #(MIN_RESET_NS);
+    frames_sent = 0;
+    edge_settle();
+    rst_n = 1'b1;
+    release_edge = core_cycles + 1;
+    fork
+      clear_after_reset(release_edge, 36, "a reset with the ADC clock stopped");
+      begin
+        core_wait(100);
+        adc_restart();
+      end
+    join
+
+    core_clock(1'b0);
+    edge_settle();
+    rst_n = 1'b0;
+    #(MIN_RESET_NS);
+    frames_sent = 0;
+    edge_settle();
+    rst_n = 1'b1;
+    #(3.0 * ADC_PERIOD_NS);
+    edge_settle();
+    held_clear();
+    core_clock(1'b1);
+    release_edge = core_cycles + 1;
+    clear_after_reset(release_edge, 37, "a reset with the core clock stopped");
+  endtask
+
   // MAIN
   // rst_n falls after time 0, so that every asynchronous reset sees its edge.
   initial begin
@@ -1755,6 +1963,7 @@
       "abort": run_abort();
       "fit": run_fit();
       "resets": run_resets();
+      "clear": run_clear();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
