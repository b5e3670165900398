--- a/tb/part/fsi_part_tb.sv
+++ b/tb/part/fsi_part_tb.sv
@@ -201,6 +201,12 @@
   bit          adc_locked;               // clock at three core periods, edges tied to the grid
   int          adc_gap;                  // idle clock periods after each frame on core_clk
   real         adc_half_ns;
+  bit          park_when_empty;          // stop the clock once the queue and the tail are out
+  int          park_tail;                // idle slots still to send before parking
+  bit          mark_next;                // note the number of the next queued frame sent
+  int          marked_frame;
+  real         bound_ns;                 // first frame that starts at or after this time
+  int          bound_frame;
 
   localparam logic [3:0]  FRAME_PATTERN = 4'b1100;
   localparam logic [47:0] FILLER = 48'hA5A_5A5_A5A_5A5;
@@ -264,9 +270,13 @@
     first = $floor(adc_half_ns * 500.0 + 0.5) / 1000.0;
     second = adc_half_ns - first;
     sending = frame_queue.size() != 0 || adc_stream;
-    if (frame_queue.size() != 0)
+    if (frame_queue.size() != 0) begin
+      if (mark_next) begin
+        marked_frame = frames_sent;
+        mark_next = 1'b0;
+      end
       entry = frame_queue.pop_front();
-    else
+    end else
       entry = {FRAME_PATTERN, FILLER};
     adc_busy = sending;
     for (int bit_time = 0; bit_time < 4; bit_time++) begin
@@ -286,6 +296,8 @@
         #(second);
       end
       adc_clk = bit_time % 2 == 0;
+      if (bit_time == 0 && sending && entry[51:48] == FRAME_PATTERN && bound_frame < 0 && $realtime >= bound_ns)
+        bound_frame = frames_sent;
     end
     if (sending && entry[51:48] == FRAME_PATTERN)
       frames_sent++;
@@ -304,13 +316,26 @@
     adc_locked = 1'b0;
     adc_gap = 0;
     adc_half_ns = ADC_PERIOD_NS / 2.0;
+    park_when_empty = 1'b0;
+    park_tail = 0;
+    mark_next = 1'b0;
+    marked_frame = 0;
+    bound_ns = 0.0;
+    bound_frame = 0;
     #3.1;
     forever begin
       if (adc_on_core)
         core_slot();
-      else if (adc_run)
+      else if (adc_run) begin
         pin_slot();
-      else begin
+        if (park_when_empty && frame_queue.size() == 0) begin
+          if (park_tail == 0) begin
+            adc_run = 1'b0;
+            park_when_empty = 1'b0;
+          end else
+            park_tail--;
+        end
+      end else begin
         adc_busy = 1'b0;
         adc_parked = 1'b1;
         @(adc_run or adc_on_core);
@@ -714,6 +739,162 @@
       fail($sformatf("%s: SAMPLE_COUNT grew by %0d with %0d frames sent and %0d points made", what, grown, sent, points));
   endtask
 
+  // SWEEPS RIGHT AFTER AN ABORT
+  // The next sweep starts RESTART_CYCLES after stat_capture_done rose, with
+  // time for one register read in between, and its first frame follows at
+  // the usual delay. The count of the aborted sweep lies between
+  // aborted_low and aborted_high words.
+  localparam int RESTART_CYCLES = 10;
+
+  task automatic restart_sweep(input bit to_half, input int seed, input logic [31:0] status,
+                               input logic [31:0] count_start, input int aborted_low, input int aborted_high,
+                               input string what);
+    longint done_edge;
+    longint start_edge;
+    logic [31:0] data;
+    int frames;
+    int first_frame;
+
+    done_edge = core_cycles;
+    if (stat_flag !== 1'b1)
+      fail($sformatf("%s: stat_flag low after the aborted capture", what));
+    frames = 128 + taps - 1;
+    fill_words(frames, seed);
+    model_sweep(to_half, 1);
+    cfg_check(PART_STATUS, status, $sformatf("PART_STATUS before %s", what));
+    while (core_cycles < done_edge + RESTART_CYCLES - 1)
+      edge_settle();
+    start_sweep(to_half, 1, frames, first_frame);
+    start_edge = core_cycles - SEND_DELAY;
+    finish_sweep(what);
+    check_points(1, what);
+    cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME after %s", what));
+    check_status(32'h1, 1'b0, what);
+    cfg_read(SAMPLE_COUNT, data);
+    data = data - count_start - 32'(4 * frames);
+    if (data[1:0] != 2'b00 || data < 32'(4 * aborted_low) || data > 32'(4 * aborted_high))
+      fail($sformatf("%s: the aborted sweep counted %0d samples, expected %0d to %0d", what, data, 4 * aborted_low,
+                     4 * aborted_high));
+    $display("%s: swp_start %0d cycles after stat_capture_done, every point matches", what, start_edge - done_edge);
+  endtask
+
+  // A partition arms at most 20 core cycles after the edge that takes
+  // swp_start, and arm reaches the ADC side through a two-flop synchronizer.
+  // Every frame that begins 20 core cycles and two ADC periods after that
+  // edge or later is therefore after arming, and the first of them is the
+  // latest frame that the sweep may start with.
+  localparam int ARM_CYCLES = 20;
+  localparam int STREAM_SPARE = 16;
+
+  // The ADC streams the sweep's words without a gap from just before
+  // swp_start, so the first frame taken tells when the partition armed.
+  task automatic streamed_sweep(input bit to_half, input int points, input int seed, input string what);
+    logic [31:0] count_before;
+    logic [31:0] start_frame;
+    int frames;
+    int offset;
+    int earliest;
+
+    frames = 128 * points + taps - 1;
+    cfg_read(SAMPLE_COUNT, count_before);
+    fill_words(frames + STREAM_SPARE, seed);
+    clear_points();
+    bound_frame = 0;
+    mark_next = 1'b1;
+    queue_words(0, frames + STREAM_SPARE);
+    pulse_start(to_half, points);
+    earliest = frames_sent;
+    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
+    bound_frame = -1;
+    edge_settle();
+    if (stat_capture_done !== 1'b0)
+      fail($sformatf("%s: stat_capture_done still high after swp_start", what));
+    wait_level(CAPTURE_DONE, 1'b1, 20 * frames, $sformatf("stat_capture_done after %s", what));
+    core_wait(2);
+    if (bound_frame < 0)
+      fail($sformatf("%s: no frame sent after the arming bound", what));
+    cfg_read(START_FRAME, start_frame);
+    $display("%s: first frame %0d, the first after swp_start %0d, the first after the arming bound %0d", what,
+             start_frame, earliest, bound_frame);
+    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
+      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
+    offset = int'(start_frame) - marked_frame;
+    if (offset < 0 || offset > STREAM_SPARE)
+      fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, marked_frame));
+    for (int n = 0; n < frames; n++)
+      sweep_words[n] = sweep_words[n + offset];
+    model_sweep(to_half, points);
+    check_points(points, what);
+    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after %s", what));
+    check_status(32'h1, 1'b0, what);
+  endtask
+
+  // RESTARTS WHILE THE DATAPATH IS FULL
+  // A two-point sweep is aborted by a one-cycle swp_abort once frame
+  // QUICK_ABORT_FRAME is sent, and the next sweep starts QUICK_GAPS[i] cycles
+  // after swp_abort falls, with the ADC streaming on from the same words. At
+  // the short gaps the serializer and filter still hold samples of the aborted
+  // sweep when sweep_start comes, at 13 to 15 the last sample of its point 0
+  // is in the unwrap stages, and at 16 that point is on pt_valid in the
+  // sweep_start cycle itself. None of them may reach the new sweep.
+  localparam int QUICK_ABORT_FRAME = 140;
+  localparam int QUICK_GAPS [8] = '{0, 1, 2, 3, 13, 14, 15, 16};
+
+  task automatic quick_restart(input int gap, input int seed);
+    logic [31:0] start_frame;
+    int frames;
+    int stream;
+    int first_frame;
+    int earliest;
+    string what;
+
+    what = $sformatf("a restart %0d cycles after an abort", gap);
+    frames = 128 + taps - 1;
+    stream = QUICK_ABORT_FRAME + 40 + frames;
+    fill_words(stream, seed);
+    first_frame = frames_sent;
+    clear_points();
+    pulse_start(1'b0, 2);
+    core_wait(SEND_DELAY - 1);
+    queue_words(0, stream);
+    wait_frames(first_frame + QUICK_ABORT_FRAME);
+
+    swp_abort = 1'b1;
+    edge_settle();
+    swp_abort = 1'b0;
+    repeat (gap)
+      edge_settle();
+    swp_start = 1'b1;
+    swp_half = 1'b1;
+    swp_points = 8'd1;
+    edge_settle();
+    swp_start = 1'b0;
+    swp_half = 1'b0;
+    swp_points = 8'h54;
+    earliest = frames_sent;
+    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
+    bound_frame = -1;
+
+    // the point monitor takes this edge first
+    #0.1;
+    if (dec_total != 0)
+      fail($sformatf("%s: %0d points of the aborted sweep", what, dec_total));
+    clear_points();
+    wait_level(CAPTURE_DONE, 1'b0, 4, $sformatf("stat_capture_done low after %s", what));
+    wait_level(CAPTURE_DONE, 1'b1, 20 * frames, $sformatf("stat_capture_done after %s", what));
+    core_wait(2);
+    frame_queue.delete();
+
+    cfg_read(START_FRAME, start_frame);
+    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
+      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
+    for (int n = 0; n < frames; n++)
+      sweep_words[n] = sweep_words[n + int'(start_frame) - first_frame];
+    model_sweep(1'b1, 1);
+    check_points(1, what);
+    check_status(32'h1, 1'b0, what);
+  endtask
+
   // REPLAY
   longint ref_values [128];
 
@@ -1296,13 +1477,62 @@
         fail($sformatf("stat_capture_done rose %0d cycles after swp_start with no frame sent", core_cycles - start_edge));
     end
     wait_level(CAPTURE_DONE, 1'b1, 60, "stat_capture_done with no frame sent");
-    check_status(32'h25, 1'b1, "a sweep with no frame");
-    cfg_check(START_FRAME, frame_before, "START_FRAME after a sweep with no frame");
-    cfg_check(SAMPLE_COUNT, count_before, "SAMPLE_COUNT after a sweep with no frame");
     if (dec_total != 0)
       fail("points from a sweep with no frame");
+    restart_sweep(1'b1, 38, 32'h25, count_before, 0, 0, "one point right after a sweep with no frame");
+    core_wait(100);
+
+    // the same with a stop after the first point, and the clock parked
+    frames = 128 * 2 + taps - 1;
+    fill_words(frames, 39);
+    model_sweep(1'b0, 1);
+    cfg_read(SAMPLE_COUNT, count_before);
+    start_sweep(1'b0, 2, frames, first_frame);
+    wait_frames(first_frame + 200);
+    adc_stop();
+    frame_queue.delete();
+    wait_level(CAPTURE_DONE, 1'b1, STOP_CYCLES, "stat_capture_done after the second ADC stop");
+    check_points(1, "a second sweep whose ADC stops");
+    adc_restart();
+    restart_sweep(1'b0, 40, 32'h25, count_before, 128 + taps - 1, frames_sent - first_frame,
+                  "one point right after an ADC stop");
     core_wait(100);
 
+    // the clock parked two slots after each sweep and woken with its first frame
+    // Sweeps 1 and 2 end with two spare frames and park right at the end of
+    // the second, which is then still in the capture registers when the next
+    // sweep wakes the clock. It is taken in the edge that starts that sweep,
+    // and the start must win over it.
+    frames = 128 + taps - 1;
+    adc_wait_idle(10_000);
+    adc_stop();
+    for (int i = 0; i < 4; i++) begin
+      fill_words(frames, 41 + i);
+      model_sweep(1'(i % 2), 1);
+      cfg_read(SAMPLE_COUNT, count_before);
+      first_frame = frames_sent;
+      clear_points();
+      pulse_start(1'(i % 2), 1);
+      core_wait(SEND_DELAY);
+      queue_words(0, frames);
+      if (i == 1 || i == 2) begin
+        queue_idle(2);
+        park_tail = 0;
+      end else
+        park_tail = 2;
+      park_when_empty = 1'b1;
+      adc_restart();
+      wait (adc_parked == 1'b0);
+      wait (adc_parked == 1'b1);
+      finish_sweep($sformatf("sweep %0d with the ADC clock parked", i));
+      check_points(1, $sformatf("sweep %0d with the ADC clock parked", i));
+      cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME of sweep %0d with the ADC clock parked", i));
+      cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames),
+                $sformatf("SAMPLE_COUNT of sweep %0d with the ADC clock parked", i));
+      check_status(32'h1, 1'b0, $sformatf("sweep %0d with the ADC clock parked", i));
+    end
+    adc_restart();
+
     // slots of a wrong pattern inside a sweep are dropped and not counted
     frames = 128 + taps - 1;
     fill_words(frames, 11);
@@ -1352,16 +1582,13 @@
     adc_period(FAST_PERIOD_NS);
     queue_words(FAST_AFTER, frames - FAST_AFTER);
     wait_level(CAPTURE_DONE, 1'b1, 2000, "stat_capture_done after a FIFO overflow");
-    adc_wait_idle(100_000);
+    frame_queue.delete();
     adc_period(ADC_PERIOD_NS);
-    core_wait(20);
     check_points(2, "a sweep with a FIFO overflow");
-    check_status(32'h39, 1'b1, "a FIFO overflow");
-    check_partial_count(count_before, 2, frames_sent - first_frame, "a FIFO overflow");
+    restart_sweep(1'b1, 14, 32'h39, count_before, 128 * 2 + taps - 1, frames_sent + 1 - first_frame,
+                  "one point right after a FIFO overflow");
     core_wait(100);
 
-    clean_sweep(1'b1, 1, 14, "one point after a FIFO overflow");
-
     // a short stop of the core clock loses nothing
     frames = 128 * 2 + taps - 1;
     fill_words(frames, 15);
@@ -1467,6 +1694,28 @@
 
     clean_sweep(1'b1, 1, 21, "one point after the aborts");
     replay(1'b1, 1, 0, 0, "replay after the aborts");
+
+    // a streamed sweep started right after an abort in the first point
+    adc_stream = 1'b1;
+    frames = 128 * 2 + taps - 1;
+    fill_words(frames, 42);
+    start_sweep(1'b0, 2, frames, first_frame);
+    wait_frames(first_frame + 100);
+    swp_abort = 1'b1;
+    wait_level(CAPTURE_DONE, 1'b1, 20, "stat_capture_done after an abort in the first point");
+    frame_queue.delete();
+    if (stat_flag !== 1'b1 || dec_total != 0)
+      fail($sformatf("an abort in the first point: stat_flag %b and %0d points", stat_flag, dec_total));
+    swp_abort = 1'b0;
+    streamed_sweep(1'b1, 2, 43, "two streamed points right after an abort");
+    adc_stream = 1'b0;
+    adc_wait_idle(10_000);
+
+    // restarts while the aborted sweep is still in the datapath
+    foreach (QUICK_GAPS[i])
+      quick_restart(QUICK_GAPS[i], 44 + i);
+    adc_wait_idle(10_000);
+    $display("abort: %0d restarts right after an abort match the model", $size(QUICK_GAPS));
   endtask
 
   // RUN: FIT
