--- a/rtl/ela_slice_ring_node.sv
+++ b/rtl/ela_slice_ring_node.sv
@@ -161,6 +161,7 @@
 
   // CONFIG
   logic config_clk;
+  logic eco_mode;
 
   ela_clock_gate u_config_gate (
     .clk       (clk),
@@ -172,9 +173,11 @@
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       compress <= 1'b1;
+      eco_mode <= 1'b0;
       segments <= 3'd0;
     end else begin
       compress <= write_data[0];
+      eco_mode <= write_data[1];
       segments <= (write_data[6:4] == 3'd7) ? 3'd6 : write_data[6:4];
     end
   end
@@ -265,7 +268,7 @@
       read_value = {8'h5c, 8'(SAMPLE_BYTES)};
     end
     if (served_address == ADDR_CONFIG) begin
-      read_value = {9'b0, segments, 3'b0, compress};
+      read_value = {9'b0, segments, 2'b0, eco_mode, compress};
     end
     if (served_address == ADDR_BYTE_MASK) begin
       read_value = 16'(byte_mask);
