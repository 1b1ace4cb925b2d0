--- a/rtl/ela_top.sv
+++ b/rtl/ela_top.sv
@@ -447,6 +447,7 @@
     .status           (reg_status),
     .rdata            (reg_rdata),
     .running          (running),
+    .trigger          (cap_trig),
     .all_idle         (all_idle),
     .log_busy         (log_busy),
     .sequencer_state  (sequencer_state),
--- a/rtl/ela_top_regs.sv
+++ b/rtl/ela_top_regs.sv
@@ -19,6 +19,7 @@
 
   // Capture state
   input  logic        running,
+  input  logic        trigger,
   input  logic        all_idle,
   input  logic        log_busy,
   input  logic [3:0]  sequencer_state,
@@ -57,6 +58,7 @@
   logic [15:0] read_value;
   logic        segments_write;
   logic        segments_clk;
+  logic        triggered;
 
   // Address classes
   assign is_post_count      = (address[7:6] == 2'b01);
@@ -99,7 +101,7 @@
       case (address)
         ADDR_ID:        read_value = {8'hE1, 8'(SAMPLE_BYTES)};
         ADDR_SEGMENTS:  read_value = {13'd0, segments};
-        ADDR_STATUS:    read_value = {closed_count, 1'b0, log_overflow, sequencer_state, all_idle, running};
+        ADDR_STATUS:    read_value = {closed_count, triggered, log_overflow, sequencer_state, all_idle, running};
         ADDR_LOG_COUNT: read_value = {7'd0, log_count};
         default:        read_value = 16'd0;
       endcase
@@ -168,4 +170,15 @@
     end
   end
 
+  // Trigger seen in this capture
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      triggered <= 1'b0;
+    end else if (start) begin
+      triggered <= 1'b0;
+    end else if (trigger) begin
+      triggered <= 1'b1;
+    end
+  end
+
 endmodule
