--- a/rtl/part/part_control.sv
+++ b/rtl/part/part_control.sv
@@ -376,6 +376,10 @@
 
   // The count trails the accept by a cycle to keep the adder off the word checks
   logic word_taken;
+  logic sample_count_clear;
+
+  // A write clears the count at the edge that acknowledges it, and an increment at that edge is lost
+  assign sample_count_clear = cfg_req_q && !cfg_ack && cfg_we_q && cfg_addr_q == ADDR_SAMPLE_COUNT;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -383,7 +387,9 @@
       sample_count <= '0;
     end else begin
       word_taken <= accept;
-      if (word_taken) begin
+      if (sample_count_clear) begin
+        sample_count <= '0;
+      end else if (word_taken) begin
         sample_count <= sample_count + 32'd4;
       end
     end
--- a/rtl/top/fsi_top.sv
+++ b/rtl/top/fsi_top.sv
@@ -226,6 +226,10 @@
   logic         result_rd_req;
   logic         result_rd_ack;
   logic [31:0]  result_rd_data;
+  logic         clear_triggers_refused;
+  logic         clear_sweeps;
+  logic         clear_unpaired;
+  logic         clear_records_dropped;
 
   reg_bank u_reg_bank (
     .clk              (core_clk_core),
@@ -266,6 +270,10 @@
     .records_dropped  (records_dropped),
     .last_status      (last_status),
     .last_ref_length  (last_ref_length),
+    .clear_triggers_refused (clear_triggers_refused),
+    .clear_sweeps     (clear_sweeps),
+    .clear_unpaired   (clear_unpaired),
+    .clear_records_dropped (clear_records_dropped),
     .result_rd_req    (result_rd_req),
     .result_rd_ack    (result_rd_ack),
     .result_rd_data   (result_rd_data)
@@ -370,6 +378,8 @@
     .process_running   (process_running),
     .sweeps            (sweeps),
     .triggers_refused  (triggers_refused),
+    .clear_sweeps      (clear_sweeps),
+    .clear_triggers_refused (clear_triggers_refused),
     .last_status       (last_status),
     .last_ref_length   (last_ref_length)
   );
@@ -392,7 +402,9 @@
     .result_held     (result_held),
     .result_words    (result_words),
     .unpaired        (unpaired),
-    .records_dropped (records_dropped)
+    .records_dropped (records_dropped),
+    .clear_unpaired  (clear_unpaired),
+    .clear_records_dropped (clear_records_dropped)
   );
 
   // REFERENCE CAPTURE
--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -46,6 +46,10 @@
   input  logic [15:0]  records_dropped,
   input  logic [21:0]  last_status,
   input  logic [31:0]  last_ref_length,
+  output logic         clear_triggers_refused,
+  output logic         clear_sweeps,
+  output logic         clear_unpaired,
+  output logic         clear_records_dropped,
 
   // RESULT BUFFER
   output logic         result_rd_req,
@@ -130,6 +134,12 @@
 
   assign write_top = (state == IDLE) && acc_req && acc_we && !to_partition;
 
+  // COUNTER CLEARS
+  assign clear_triggers_refused = write_top && (acc_addr == ADDR_TRIGGERS_REFUSED);
+  assign clear_sweeps = write_top && (acc_addr == ADDR_SWEEPS);
+  assign clear_unpaired = write_top && (acc_addr == ADDR_UNPAIRED);
+  assign clear_records_dropped = write_top && (acc_addr == ADDR_RECORDS_DROPPED);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
--- a/rtl/top/result_writer.sv
+++ b/rtl/top/result_writer.sv
@@ -22,7 +22,9 @@
   output logic        result_held,
   output logic [8:0]  result_words,
   output logic [15:0] unpaired,
-  output logic [15:0] records_dropped
+  output logic [15:0] records_dropped,
+  input  logic        clear_unpaired,
+  input  logic        clear_records_dropped
 );
 
   localparam logic [8:0] RECORD_WORDS = 9'd17;
@@ -121,6 +123,14 @@
           held_mask <= mask_in;
         end
       end
+
+      // A clear wins over an increment at the same edge
+      if (clear_unpaired) begin
+        unpaired <= 16'h0;
+      end
+      if (clear_records_dropped) begin
+        records_dropped <= 16'h0;
+      end
     end
   end
 
--- a/rtl/top/sweep_ctrl.sv
+++ b/rtl/top/sweep_ctrl.sv
@@ -71,6 +71,8 @@
   output logic        process_running,
   output logic [15:0] sweeps,
   output logic [15:0] triggers_refused,
+  input  logic        clear_sweeps,
+  input  logic        clear_triggers_refused,
   output logic [21:0] last_status,
   output logic [31:0] last_ref_length
 );
@@ -445,10 +447,14 @@
       sweeps <= 16'h0;
       triggers_refused <= 16'h0;
     end else begin
-      if (accept) begin
+      if (clear_sweeps) begin
+        sweeps <= 16'h0;
+      end else if (accept) begin
         sweeps <= sweeps + 16'h1;
       end
-      if (trig_rise && sweep_enable && !accept) begin
+      if (clear_triggers_refused) begin
+        triggers_refused <= 16'h0;
+      end else if (trig_rise && sweep_enable && !accept) begin
         triggers_refused <= triggers_refused + 16'h1;
       end
     end
