--- a/tb/ela_model_pkg.sv
+++ b/tb/ela_model_pkg.sv
@@ -187,6 +187,10 @@
     int         log_taken;
     longint     log_end;
 
+    // STATUS.triggered: its value before the start edge, and the edge that sets it (-1 for none)
+    bit         trg_before;
+    longint     trg_at;
+
     // slice state after the capture
     int  sl_seg  [4];
     int  sl_wptr [4];
@@ -288,6 +292,8 @@
       log_ptr = 128;
       log_taken = 0;
       log_end = 0;
+      trg_before = 0;
+      trg_at = -1;
     endfunction
 
     static function int top_kind(logic [7:0] a);
@@ -592,6 +598,7 @@
       logic [15:0] cond, act;
       logic [10:0] in;
       int slot, q;
+      bit trg_seen;
       entry_t en, news[$];
 
       for (int k = 0; k < 4; k++) begin
@@ -623,6 +630,9 @@
       log_ovf = 0;
       segq.delete();
       genq.delete();
+      trg_before = trig_level(fit_e - 1);
+      trg_at = -1;
+      trg_seen = 0;
       cap_valid = 1;
       cap_e = fit_e;
       cap_by_reset = 0;
@@ -678,6 +688,12 @@
               c_close_at = x + longint'(treg[8'h40 + c_seg]) + 1;
               do_trig = 1;
               trig_n = n;
+
+              // A reset that takes edge x+1 keeps triggered from loading.
+              if (!trg_seen && (fit_reset < 0 || x + 1 < fit_reset)) begin
+                trg_seen = 1;
+                trg_at = x + 1;
+              end
             end else if (!c_missed[c_seg]) begin
               c_missed[c_seg] = 1;
               do_missed = 1;
@@ -817,6 +833,20 @@
     // ---------------------------------------------------------------
     // Register reads: value and the bits that can be judged
     // ---------------------------------------------------------------
+    // STATUS.triggered as a read carried out in cycle c sees it
+    function bit trig_level(longint c);
+      if (!cap_valid) return 0;
+      if (c < cap_e) return trg_before;
+      return trg_at >= 0 && c >= trg_at;
+    endfunction
+
+    // The level falls at the start edge and rises at trg_at, so three cycles tell whether it
+    // holds from a to b.
+    function bit trig_steady(longint a, longint b);
+      longint c = (cap_valid && cap_e > a && cap_e < b) ? cap_e : a;
+      return trig_level(a) == trig_level(b) && trig_level(c) == trig_level(a);
+    endfunction
+
     function void top_read(logic [7:0] a, longint wa, longint wb, output logic [15:0] v, output logic [15:0] m);
       int r = win_run(wa, wb);
       int bz = win_busy(wa, wb);
@@ -833,6 +863,8 @@
             m[1] = (bz == 1);
             m[15:2] = '0;
           end
+          v[7] = trig_level(wa);
+          m[7] = trig_steady(wa, wb);
         end
         T_LOG_COUNT: begin
           v = 16'(log_count);
