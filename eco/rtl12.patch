diff -ru a/rtl/part/adc_capture.sv b/rtl/part/adc_capture.sv
--- a/rtl/part/adc_capture.sv
+++ b/rtl/part/adc_capture.sv
@@ -7,6 +7,7 @@
   input  logic        adc_frame,
 
   input  logic        arm,               // core domain, asynchronous here
+  input  logic        sweep_odd,         // core domain, asynchronous here
 
   input  logic        fifo_full,
   output logic        fifo_write,
@@ -129,9 +130,16 @@
   // ARMING
   // ---------------------------------------------------------------
 
+  // arm and sweep_odd cross as a Gray-coded pair: arm changes at arming and
+  // disarming, sweep_odd one core cycle after each disarming, so one bit
+  // changes at a time. A sweep starts on any armed code whose sweep_odd is the
+  // one that the next sweep carries, so the ADC side needs no edge while the
+  // sweep is disarmed and may have its clock stopped then.
   logic arm_sync;
   logic armed;
-  logic arm_rise;
+  logic sweep_odd_sync;
+  logic sweep_next;                      // sweep_odd of the next sweep to start
+  logic arm_rise;                        // a new sweep starts
 
   sync_cell u_arm_sync (
     .clk   (adc_clk),
@@ -140,16 +148,27 @@
     .q     (arm_sync)
   );
 
+  sync_cell u_sweep_odd_sync (
+    .clk   (adc_clk),
+    .rst_n (rst_n),
+    .d     (sweep_odd),
+    .q     (sweep_odd_sync)
+  );
+
+  assign arm_rise = arm_sync && sweep_odd_sync == sweep_next;
+
   always_ff @(posedge adc_clk or negedge rst_n) begin
     if (!rst_n) begin
       armed <= 1'b0;
+      sweep_next <= 1'b0;
     end else begin
       armed <= arm_sync;
+      if (arm_rise) begin
+        sweep_next <= !sweep_next;
+      end
     end
   end
 
-  assign arm_rise = arm_sync && !armed;
-
   // ---------------------------------------------------------------
   // WORD ASSEMBLY
   // ---------------------------------------------------------------
diff -ru a/rtl/part/channel_serializer.sv b/rtl/part/channel_serializer.sv
--- a/rtl/part/channel_serializer.sv
+++ b/rtl/part/channel_serializer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic        flush,             // sweep_start: drop the word in progress
   input  logic        word_load,
   input  logic [47:0] word_samples,      // channel c in bits 12c+11:12c
   output logic        word_ready,
@@ -25,20 +26,26 @@
       smp_valid <= 1'b0;
       smp_channel <= '0;
       smp_data <= '0;
-    end else if (word_load && word_ready) begin
-      pending <= word_samples[47:12];
-      remaining <= 2'd3;
-      smp_valid <= 1'b1;
-      smp_channel <= 2'd0;
-      smp_data <= word_samples[11:0];
-    end else if (remaining != 2'd0) begin
-      pending <= {12'd0, pending[35:12]};
-      remaining <= remaining - 2'd1;
-      smp_valid <= 1'b1;
-      smp_channel <= smp_channel + 2'd1;
-      smp_data <= pending[11:0];
     end else begin
-      smp_valid <= 1'b0;
+      if (word_load && word_ready) begin
+        pending <= word_samples[47:12];
+        remaining <= 2'd3;
+        smp_valid <= 1'b1;
+        smp_channel <= 2'd0;
+        smp_data <= word_samples[11:0];
+      end else if (remaining != 2'd0) begin
+        pending <= {12'd0, pending[35:12]};
+        remaining <= remaining - 2'd1;
+        smp_valid <= 1'b1;
+        smp_channel <= smp_channel + 2'd1;
+        smp_data <= pending[11:0];
+      end else begin
+        smp_valid <= 1'b0;
+      end
+      if (flush) begin
+        remaining <= '0;
+        smp_valid <= 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/part/cordic_vector.sv b/rtl/part/cordic_vector.sv
--- a/rtl/part/cordic_vector.sv
+++ b/rtl/part/cordic_vector.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic        flush,             // sweep_start: drop every output in flight
   input  logic        fir_valid,
   input  logic [1:0]  fir_channel,
   input  logic [15:0] fir_x,
@@ -93,6 +94,9 @@
         stage_valid[s] <= stage_valid[s - 1];
         stage_channel[s] <= stage_channel[s - 1];
       end
+      if (flush) begin
+        stage_valid <= '0;
+      end
     end
   end
 
@@ -115,7 +119,7 @@
       cor_phase <= '0;
       cor_mag <= '0;
     end else begin
-      cor_valid <= stage_valid[STAGES - 1];
+      cor_valid <= stage_valid[STAGES - 1] && !flush;
       cor_channel <= stage_channel[STAGES - 1];
       cor_phase <= z_rounded[17:4];
       cor_mag <= x_rounded[21:6];
diff -ru a/rtl/part/fsi_part.sv b/rtl/part/fsi_part.sv
--- a/rtl/part/fsi_part.sv
+++ b/rtl/part/fsi_part.sv
@@ -81,6 +81,7 @@
   // ---------------------------------------------------------------
 
   logic        arm;
+  logic        sweep_odd;
   logic        fifo_full;
   logic        fifo_write;
   logic [53:0] fifo_write_word;
@@ -95,6 +96,7 @@
     .adc_lane    (adc_lane),
     .adc_frame   (adc_frame),
     .arm         (arm),
+    .sweep_odd   (sweep_odd),
     .fifo_full   (fifo_full),
     .fifo_write  (fifo_write),
     .fifo_word   (fifo_write_word),
@@ -149,6 +151,7 @@
     .core_rst_n        (core_rst_n),
     .adc_rst_n         (adc_rst_n),
     .arm               (arm),
+    .sweep_odd         (sweep_odd),
     .start_frame       (start_frame),
     .fifo_empty        (fifo_empty),
     .fifo_word         (fifo_read_word),
@@ -220,6 +223,7 @@
   channel_serializer u_channel_serializer (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .flush        (sweep_start),
     .word_load    (word_load),
     .word_samples (word_samples),
     .word_ready   (word_ready),
@@ -247,6 +251,7 @@
   cordic_vector u_cordic_vector (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
+    .flush       (sweep_start),
     .fir_valid   (fir_valid),
     .fir_channel (fir_channel),
     .fir_x       (fir_x),
diff -ru a/rtl/part/hilbert_fir.sv b/rtl/part/hilbert_fir.sv
--- a/rtl/part/hilbert_fir.sv
+++ b/rtl/part/hilbert_fir.sv
@@ -72,7 +72,7 @@
       in_data <= '0;
     end else begin
       in_start <= sweep_start;
-      in_valid <= smp_valid;
+      in_valid <= smp_valid && !sweep_start;
       in_channel <= smp_channel;
       in_data <= signed'(smp_data);
     end
@@ -155,7 +155,7 @@
         pair_diff[i] <= 13'(window[HALF + 2 * i + 1]) - 13'(window[HALF - 2 * i - 1]);
       end
       centre <= window[HALF];
-      diff_valid <= in_valid && full;
+      diff_valid <= in_valid && full && !sweep_start;
       diff_channel <= in_channel;
     end
   end
@@ -191,7 +191,7 @@
       product_channel <= '0;
     end else begin
       product_centre <= centre;
-      product_valid <= diff_valid;
+      product_valid <= diff_valid && !sweep_start;
       product_channel <= diff_channel;
     end
   end
@@ -248,7 +248,7 @@
         tree_channel[s] <= '0;
       end else begin
         tree_centre[s] <= tree_centre[s - 1];
-        tree_valid[s] <= tree_valid[s - 1];
+        tree_valid[s] <= tree_valid[s - 1] && !sweep_start;
         tree_channel[s] <= tree_channel[s - 1];
       end
     end
@@ -272,7 +272,7 @@
       fir_x <= '0;
       fir_y <= '0;
     end else begin
-      fir_valid <= tree_valid[TREE_LATENCY];
+      fir_valid <= tree_valid[TREE_LATENCY] && !sweep_start;
       fir_channel <= tree_channel[TREE_LATENCY];
       fir_x <= {tree_centre[TREE_LATENCY], 4'b0000};
       fir_y <= accumulator[31:11];
diff -ru a/rtl/part/part_control.sv b/rtl/part/part_control.sv
--- a/rtl/part/part_control.sv
+++ b/rtl/part/part_control.sv
@@ -9,6 +9,7 @@
 
   input  logic         adc_rst_n,        // ADC domain reset, asynchronous here
   output logic         arm,
+  output logic         sweep_odd,
   input  logic [31:0]  start_frame,
 
   input  logic         fifo_empty,
@@ -73,8 +74,10 @@
 
   localparam int NPAIRS = (TAPS + 1) / 4;
 
-  // Arm stays low this long between sweeps. 64 cycles cover the 16 that the
-  // ADC side needs and the drain of the filter, CORDIC and unwrap pipeline.
+  // After a capture the clock request stays up this long, so that the filter,
+  // CORDIC and unwrap pipeline drains. An accepted swp_start ends the quiet
+  // time at once: sweep_start flushes that pipeline, and the ADC side starts
+  // a sweep on the sweep_odd code, so that it needs no low time of arm.
   localparam int QUIET_CYCLES = 64;
   localparam int STOP_CYCLES = 64;
 
@@ -235,13 +238,17 @@
   logic        quiet_done;
   logic        stop_expired;
   logic        point_live;
+  logic        point_valid;
   logic        last_word;
   logic        last_point;
 
   assign points_request = (swp_points_q == 8'd0 || swp_points_q > 8'd128) ? 8'd128 : swp_points_q;
   assign quiet_done = quiet_count == 7'(QUIET_CYCLES);
   assign stop_expired = state == CAPTURE && !accept && stop_count == 6'(STOP_CYCLES - 1);
-  assign point_live = pt_valid && (state == CAPTURE || state == DRAIN);
+  // A point of an aborted sweep that arrives in the sweep_start cycle itself
+  // is too late for the flush and must not count in the new sweep.
+  assign point_valid = pt_valid && !sweep_start;
+  assign point_live = point_valid && (state == CAPTURE || state == DRAIN);
   assign last_word = accept && words_left == 15'd1;
   assign last_point = point_live && points_left == 10'd1;
 
@@ -328,6 +335,8 @@
     // Reset leaves the pipeline empty, so the first sweep after it may arm at once.
     if (!core_rst_n) begin
       quiet_count <= 7'(QUIET_CYCLES);
+    end else if (swp_start_q) begin
+      quiet_count <= 7'(QUIET_CYCLES);
     end else if (arm) begin
       quiet_count <= '0;
     end else if (!quiet_done) begin
@@ -365,6 +374,22 @@
     end
   end
 
+  // sweep_odd steps one cycle after each disarming, so that {sweep_odd, arm}
+  // changes one bit at a time on its way to the ADC side
+  logic arm_q;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      arm_q <= 1'b0;
+      sweep_odd <= 1'b0;
+    end else begin
+      arm_q <= arm;
+      if (arm_q && !arm) begin
+        sweep_odd <= !sweep_odd;
+      end
+    end
+  end
+
   // START_FRAME is stable in the ADC domain before the first word can leave the FIFO
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -409,7 +434,7 @@
       dec_mag <= '0;
     end else begin
       dec_valid <= point_live;
-      if (pt_valid) begin
+      if (point_valid) begin
         dec_channel <= pt_channel;
         dec_point <= pt_index;
         dec_diff <= pt_diff;
diff -ru a/rtl/part/unwrap_decimate.sv b/rtl/part/unwrap_decimate.sv
--- a/rtl/part/unwrap_decimate.sv
+++ b/rtl/part/unwrap_decimate.sv
@@ -17,8 +17,8 @@
 );
 
   // Each stage restarts its per-channel state from a first flag carried with
-  // the data, and sweep_start reaches only the step stage. Outputs of the
-  // previous sweep still in flight therefore finish undisturbed.
+  // the data. sweep_start clears the step stage's state and every valid flag,
+  // so that no output of the previous sweep still in flight reaches the new one.
 
   // ---------------------------------------------------------------
   // PHASE STEP
@@ -48,11 +48,12 @@
       if (cor_valid) begin
         previous_phase[cor_channel] <= cor_phase;
       end
+      // sweep_start wins: an output flushed in that cycle must not mark its channel started
       for (int c = 0; c < 4; c++) begin
-        if (cor_valid && cor_channel == 2'(c)) begin
-          started[c] <= 1'b1;
-        end else if (sweep_start) begin
+        if (sweep_start) begin
           started[c] <= 1'b0;
+        end else if (cor_valid && cor_channel == 2'(c)) begin
+          started[c] <= 1'b1;
         end
       end
     end
@@ -67,7 +68,7 @@
       step_delta <= '0;
       step_mag <= '0;
     end else begin
-      step_valid <= cor_valid;
+      step_valid <= cor_valid && !sweep_start;
       step_channel <= cor_channel;
       step_first <= first;
       step_delta <= first ? signed'({1'b0, cor_phase}) : 15'(signed'(step));
@@ -104,7 +105,7 @@
       if (step_valid) begin
         unwrapped[step_channel] <= phase_next;
       end
-      phase_valid <= step_valid;
+      phase_valid <= step_valid && !sweep_start;
       phase_channel <= step_channel;
       phase_first <= step_first;
       phase_value <= phase_next;
@@ -160,7 +161,7 @@
         position[phase_channel] <= position_now + 7'd1;
         point[phase_channel] <= point_now + 7'(position_now == 7'd127);
       end
-      sum_valid <= phase_valid && position_now == 7'd127;
+      sum_valid <= phase_valid && position_now == 7'd127 && !sweep_start;
       sum_channel <= phase_channel;
       sum_point <= point_now;
       sum_phase <= phase_sum_next;
@@ -191,7 +192,7 @@
       if (sum_valid) begin
         previous_sum[sum_channel] <= sum_phase;
       end
-      pt_valid <= sum_valid;
+      pt_valid <= sum_valid && !sweep_start;
       pt_channel <= sum_channel;
       pt_index <= sum_point;
       pt_diff <= sum_phase - base;
