--- a/tb/fsi_tb.sv
+++ b/tb/fsi_tb.sv
@@ -206,6 +206,8 @@
     repeat (count) @(posedge ring_clk);
   endtask
 
+  realtime trigger_time;                 // last rising edge of sweep_trig
+
   // The trigger rises phase_ns after a core edge.
   task automatic trigger_at(input bit up, input real phase_ns);
     @(posedge core_clk);
@@ -214,6 +216,7 @@
     core_wait(4);
     #(phase_ns);
     sweep_trig = 1'b1;
+    trigger_time = $realtime;
     core_wait(8);
     settle();
     sweep_trig = 1'b0;
@@ -691,14 +694,11 @@
     reg_write(CONTROL, 32'h1);
   endtask
 
-  // A partition arms about 8 core cycles after the trigger edge, or about
-  // 40 when its quiet count was cut short by the gate after the last sweep.
-  // The first frame must complete after the arm reaches the ADC side and
-  // its word must reach the core within 64 cycles of arming, which leaves
-  // first-frame starts from 37 to 53 cycles after the edge. A send 32
-  // cycles after the trigger command starts its first frame 41 to 47
-  // cycles after the edge.
-  localparam int SEND_DELAY = 32;
+  // The trigger task returns 8 core cycles after the rise of sweep_trig, and
+  // a send starts at the ADC's next frame boundary, up to 6 cycles later. A
+  // send 26 cycles after the task therefore starts its first frame 33.75 to
+  // 39.75 cycles after the edge, inside the 40 that the interface allows.
+  localparam int SEND_DELAY = 26;
 
   task automatic send_sweep(input bit up);
     trigger(up);
@@ -1208,6 +1208,8 @@
     if (data[21:0] !== 22'h10FFFF)
       fail($sformatf("LAST_MASK 0x%08h after a failed down-sweep", data));
     $display("trigger: phases, pairing and a full result buffer checked");
+
+    run_abort_restarts();
   endtask
 
   // DIRECTED RUN: TEST MODE
@@ -1678,6 +1680,7 @@
     core_wait(offset);
     settle();
     sweep_trig = 1'b1;
+    trigger_time = $realtime;
     core_wait(8);
     settle();
     sweep_trig = 1'b0;
@@ -1919,6 +1922,295 @@
     $display("clear_edges: clears of SAMPLE_COUNT of every partition checked");
   endtask
 
+  // DIRECTED RUN: RESTART, PARKED ADC CLOCKS
+  // Every ADC stops its clock two idle slots after a sweep's last frame and
+  // restarts it with the next sweep's first frame, exactly 40 core cycles
+  // after the edge of sweep_trig. A frame takes two ADC periods.
+  localparam int  PARK_SLOTS = 2;
+  localparam int  WAKE_CYCLES = 40;
+  localparam real FRAME_NS = 40.0;
+
+  task automatic parked_sweep(input bit up, input int frames, input string what);
+    int starts [4];
+    logic [31:0] counts [4];
+    for (int p = 0; p < 4; p++) begin
+      starts[p] = adc_frames_sent(p);
+      reg_read(part_address(p, SAMPLE_COUNT), counts[p]);
+      adc_send(p, frames);
+    end
+    trigger(up);
+    #(trigger_time + WAKE_CYCLES * period_ns - $realtime);
+    for (int p = 0; p < 4; p++)
+      adc_start(p);
+
+    // A stop acts at the next frame boundary, so every ADC is asked before any is waited for.
+    #((frames + PARK_SLOTS - 1) * FRAME_NS + FRAME_NS / 2.0);
+    for (int p = 0; p < 4; p++)
+      adc_stop(p);
+    for (int p = 0; p < 4; p++)
+      adc_halt(p);
+    core_wait(150);
+
+    for (int p = 0; p < 4; p++) begin
+      reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d, %s", p, what));
+      reg_check(part_address(p, START_FRAME), 32'(starts[p]), $sformatf("START_FRAME of partition %0d, %s", p, what));
+      reg_check(part_address(p, SAMPLE_COUNT), counts[p] + 32'(4 * frames),
+                $sformatf("SAMPLE_COUNT of partition %0d, %s", p, what));
+    end
+
+    // skip the spare frames of the store
+    for (int p = 0; p < 4; p++) begin
+      adc_send(p, sweep_frames - frames);
+      adc_flush(p);
+    end
+  endtask
+
+  task automatic run_parked_clocks();
+    @(posedge ring_clk);
+    #20.0;
+    assert_reset();
+    #400.0;
+    release_with_read("parked ADC clocks");
+    pairs_done = 0;
+    read_taps();
+    fill_tone_frames(TONE_POINTS, 4);
+    configure_lines(TONE_POINTS);
+    for (int p = 0; p < 4; p++)
+      adc_halt(p);
+
+    for (int s = 0; s < 4; s++) begin
+      parked_sweep(s % 2 == 0, sweep_frames - 4, $sformatf("sweep %0d with the ADC clocks parked", s));
+      if (s % 2 == 1)
+        check_tone_record(16'h0000, $sformatf("pair %0d with the ADC clocks parked", s / 2));
+    end
+    for (int p = 0; p < 4; p++)
+      adc_start(p);
+    $display("restart: four sweeps with the ADC clocks parked between them, first frames 40 cycles after the trigger");
+  endtask
+
+  // DIRECTED RUN: TRIGGER, RESTARTS AFTER AN ABORT
+  // Each trial aborts a sweep and triggers the next one an offset in core
+  // cycles after a reference edge. arm cannot be seen from the pins, so every
+  // ADC streams when that trigger rises and the first frame that a partition
+  // takes (START_FRAME) shows when it armed. The ADCs restart from parked
+  // clocks an eighth of a core period after a core edge, so that a trial
+  // repeats exactly, and a search finds the first offset whose trigger is
+  // taken. The ring clock is not locked to the core, so the gate trial's
+  // offset from its packet may vary by a cycle.
+  typedef enum int {ABORT_STOP, ABORT_OVERFLOW, ABORT_GATE} abort_t;
+
+  localparam int RESTART_POINTS = 2;
+  localparam int ABORT_WAKE = 30;        // first frame of the aborted sweep after the reference edge
+  localparam int SILENT_AFTER = 30;      // frames before the ADCs fall silent
+  localparam int FAST_FRAMES = 20;
+  localparam real FAST_QUARTER_NS = 1.0;  // an ADC period of 4 ns
+  localparam int GATE_AFTER = 200;
+  localparam int ARM_CYCLES = 20;
+
+  // A partition takes swp_start on the fifth core edge after the one that
+  // samples sweep_trig (the gates open on the fourth). It arms within 20
+  // cycles of that edge and the ADC side sees the arming two ADC periods
+  // later, so the first frame that begins after then is the latest that the
+  // sweep may start with.
+  localparam int TRIGGER_TO_START = 5;
+
+  int restart_earliest [4];
+  int restart_latest [4];
+  int late_armings;
+
+  // Each event takes a constant index. With adc_frame[p] the simulator made
+  // every run of the bench about four times slower.
+  task automatic frame_after(input int p, input realtime when, output int number);
+    #(when - $realtime);
+    case (p)
+      0: @(posedge adc_frame[0]);
+      1: @(posedge adc_frame[1]);
+      2: @(posedge adc_frame[2]);
+      default: @(posedge adc_frame[3]);
+    endcase
+    number = adc_frames_sent(p);
+  endtask
+
+  // The restart's trigger rises a quarter period after the current core edge.
+  task automatic restart_trigger();
+    realtime edge_time;
+    realtime bound;
+    edge_time = $realtime;
+    bound = edge_time + real'(TRIGGER_TO_START + 1 + ARM_CYCLES) * period_ns + FRAME_NS;
+    fork
+      trigger_pulse(0);
+      frame_after(0, edge_time + period_ns / 4.0, restart_earliest[0]);
+      frame_after(1, edge_time + period_ns / 4.0, restart_earliest[1]);
+      frame_after(2, edge_time + period_ns / 4.0, restart_earliest[2]);
+      frame_after(3, edge_time + period_ns / 4.0, restart_earliest[3]);
+      frame_after(0, bound, restart_latest[0]);
+      frame_after(1, bound, restart_latest[1]);
+      frame_after(2, bound, restart_latest[2]);
+      frame_after(3, bound, restart_latest[3]);
+    join
+  endtask
+
+  task automatic abort_trial(input abort_t kind, input int offset, output bit accepted);
+    logic [31:0] sweeps_start;
+    logic [31:0] sweeps_end;
+    logic [31:0] data;
+    logic [3:0]  enabled;
+    string       what;
+    int          seq;
+    logic [63:0] back;
+    fate_t       fate;
+
+    what = kind == ABORT_STOP ? "ADC stop" : kind == ABORT_OVERFLOW ? "FIFO overflow" : "FORCE_GATE release";
+    reg_read(SWEEPS, sweeps_start);
+    for (int p = 0; p < 4; p++) begin
+      if (kind == ABORT_OVERFLOW)
+        adc_period(p, $rtoi(4000.0 * FAST_QUARTER_NS));
+      adc_stream(p);
+    end
+    sweep_dir = 1'b1;
+    @(posedge core_clk);
+
+    // the aborted sweep, and the restart
+    case (kind)
+      ABORT_STOP, ABORT_OVERFLOW:
+        fork
+          trigger_pulse(0);
+          begin
+            core_wait(ABORT_WAKE);
+            #(period_ns / 8.0);
+            for (int p = 0; p < 4; p++)
+              adc_start(p);
+            if (kind == ABORT_STOP) begin
+              #(SILENT_AFTER * FRAME_NS - FRAME_NS / 2.0);
+              for (int p = 0; p < 4; p++)
+                adc_send(p, 0);
+            end else begin
+              // The new period must land inside the last quarter of the last fast frame.
+              #(FAST_FRAMES * 8.0 * FAST_QUARTER_NS - FAST_QUARTER_NS / 2.0);
+              for (int p = 0; p < 4; p++)
+                adc_period(p, 20_000);
+            end
+          end
+          begin
+            core_wait(offset);
+            if (kind == ABORT_STOP)
+              for (int p = 0; p < 4; p++)
+                adc_stream(p);
+            restart_trigger();
+          end
+        join
+      default: begin
+        fork
+          trigger_pulse(0);
+          begin
+            core_wait(ABORT_WAKE);
+            #(period_ns / 8.0);
+            for (int p = 0; p < 4; p++)
+              adc_start(p);
+          end
+        join
+        // The write that releases partitions 2 and 3 gates 0 and 1, which ends the capture on its edge.
+        core_wait(GATE_AFTER);
+        reg_write(CONTROL, 32'h0000_0C01);
+        u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, CONTROL, 32'h0000_0301, 8'hB5), 0, seq);
+        fork
+          begin
+            u_ring.collect(seq, back, fate);
+            u_ring.fetch_until_done(CHIP_ID, data);
+          end
+          begin
+            u_ring.wait_started(seq);
+            @(posedge core_clk);
+            core_wait(offset);
+            restart_trigger();
+          end
+        join
+        if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
+          fail($sformatf("release of FORCE_GATE: fate %0d, status %h", fate, back[59:56]));
+      end
+    endcase
+
+    reg_read(SWEEPS, sweeps_end);
+    if (sweeps_end - sweeps_start != 1 && sweeps_end - sweeps_start != 2)
+      fail($sformatf("%s at offset %0d: SWEEPS grew by %0d", what, offset, sweeps_end - sweeps_start));
+    accepted = sweeps_end - sweeps_start == 2;
+    wait_idle($sformatf("restart after an abort on %s", what));
+
+    // Every enabled partition must take its first frame between the trigger and the arming bound.
+    enabled = kind == ABORT_GATE ? 4'b1100 : 4'b1111;
+    if (accepted) begin
+      for (int p = 0; p < 4; p++) begin
+        if (!enabled[p])
+          continue;
+        reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d after a restart on %s", p, what));
+        reg_read(part_address(p, START_FRAME), data);
+        if (data < 32'(restart_earliest[p]))
+          fail($sformatf("%s at offset %0d: partition %0d took frame %0d, sent before the trigger (first after it %0d)",
+                         what, offset, p, data, restart_earliest[p]));
+        if (data > 32'(restart_latest[p])) begin
+          late_armings++;
+          $display("restart after %s at offset %0d: partition %0d took frame %0d, after frame %0d at the arming bound",
+                   what, offset, p, data, restart_latest[p]);
+        end
+      end
+    end
+
+    // park the ADCs again
+    if (kind == ABORT_GATE)
+      reg_write(CONTROL, 32'h1);
+    for (int p = 0; p < 4; p++)
+      adc_send(p, 0);
+    for (int p = 0; p < 4; p++)
+      adc_halt(p);
+    wait_idle($sformatf("end of a trial on %s", what));
+  endtask
+
+  // First offset whose trigger is taken
+  task automatic restart_search(input abort_t kind, input int low, input int high, input string what);
+    bit accepted;
+    abort_trial(kind, low, accepted);
+    if (accepted)
+      fail($sformatf("%s: a trigger at offset %0d was taken", what, low));
+    abort_trial(kind, high, accepted);
+    if (!accepted)
+      fail($sformatf("%s: a trigger at offset %0d was refused", what, high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      abort_trial(kind, middle, accepted);
+      if (accepted)
+        high = middle;
+      else
+        low = middle;
+    end
+    $display("trigger: after %s a trigger at offset %0d is refused and one at %0d taken", what, low, high);
+  endtask
+
+  task automatic run_abort_restarts();
+    @(posedge ring_clk);
+    #20.0;
+    assert_reset();
+    #400.0;
+    release_with_read("restarts after an abort");
+    read_taps();
+    fill_tone_frames(RESTART_POINTS, 1);
+    reg_write(SWEEP_POINTS, RESTART_POINTS);
+    reg_write(CONTROL, 32'h1);
+    for (int p = 0; p < 4; p++)
+      adc_halt(p);
+    late_armings = 0;
+
+    restart_search(ABORT_STOP, 220, 700, "an ADC stop");
+    restart_search(ABORT_OVERFLOW, 20, 400, "a FIFO overflow");
+    restart_search(ABORT_GATE, 0, 400, "a FORCE_GATE release");
+    if (late_armings != 0)
+      fail($sformatf("%0d partitions armed more than %0d cycles after swp_start in restarts after an abort",
+                     late_armings, ARM_CYCLES));
+    for (int p = 0; p < 4; p++)
+      adc_start(p);
+    $display("trigger: restarts at once after an ADC stop, an overflow and a FORCE_GATE release armed in time");
+  endtask
+
   // MAIN
   // rst_n falls after time 0, so that every asynchronous reset sees its edge
   // whatever state the flops start in.
@@ -1946,7 +2238,11 @@
     ring_edges(3);
 
     case (test_name)
-      "workload", "restart", "idle", "lines", "fringe", "margins": run_case(test_name);
+      "workload", "idle", "lines", "fringe", "margins": run_case(test_name);
+      "restart": begin
+        run_case(test_name);
+        run_parked_clocks();
+      end
       "ring": run_ring();
       "testmode": run_testmode();
       "resets": run_resets();
