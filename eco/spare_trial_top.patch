--- a/rtl/ela_top.sv
+++ b/rtl/ela_top.sv
@@ -424,6 +424,7 @@
   logic        log_busy;
   logic [3:0]  sequencer_state;
   logic        log_overflow;
+  logic        log_missed;
   logic [7:0]  closed_count;
   logic [8:0]  log_count;
   logic        config_write;
@@ -452,6 +453,7 @@
     .log_busy         (log_busy),
     .sequencer_state  (sequencer_state),
     .log_overflow     (log_overflow),
+    .missed           (log_missed),
     .closed_count     (closed_count),
     .log_count        (log_count),
     .config_write     (config_write),
@@ -563,6 +565,7 @@
     .event_segment (event_segment),
     .busy          (log_busy),
     .overflow      (log_overflow),
+    .missed        (log_missed),
     .entry_count   (log_count),
     .read_request  (log_read),
     .read_address  (log_address),
--- a/rtl/ela_top_regs.sv
+++ b/rtl/ela_top_regs.sv
@@ -24,6 +24,7 @@
   input  logic        log_busy,
   input  logic [3:0]  sequencer_state,
   input  logic        log_overflow,
+  input  logic        missed,
   input  logic [7:0]  closed_count,
   input  logic [8:0]  log_count,
 
@@ -59,6 +60,7 @@
   logic        segments_write;
   logic        segments_clk;
   logic        triggered;
+  logic        trigger_missed;
 
   // Address classes
   assign is_post_count      = (address[7:6] == 2'b01);
@@ -102,7 +104,7 @@
         ADDR_ID:        read_value = {8'hE1, 8'(SAMPLE_BYTES)};
         ADDR_SEGMENTS:  read_value = {13'd0, segments};
         ADDR_STATUS:    read_value = {closed_count, triggered, log_overflow, sequencer_state, all_idle, running};
-        ADDR_LOG_COUNT: read_value = {7'd0, log_count};
+        ADDR_LOG_COUNT: read_value = {trigger_missed, 6'd0, log_count};
         default:        read_value = 16'd0;
       endcase
     end
@@ -181,4 +183,15 @@
     end
   end
 
+  // Trigger missed in this capture
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trigger_missed <= 1'b0;
+    end else if (start) begin
+      trigger_missed <= 1'b0;
+    end else if (missed) begin
+      trigger_missed <= 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/ela_trigger_log.sv
+++ b/rtl/ela_trigger_log.sv
@@ -27,6 +27,7 @@
   // State
   output logic        busy,
   output logic        overflow,
+  output logic        missed,
   output logic [8:0]  entry_count,
 
   // Reads
@@ -413,6 +414,7 @@
   // State
   // ---------------------------------------------------------------
 
-  assign busy = pending_events || deferred_valid || (queued != 3'd0);
+  assign busy   = pending_events || deferred_valid || (queued != 3'd0);
+  assign missed = stage_missed[0];
 
 endmodule
