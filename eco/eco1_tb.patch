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
--- a/tb/ela_tb.sv
+++ b/tb/ela_tb.sv
@@ -458,11 +458,13 @@
   // Capture control
   // ===============================================================
   longint t_started;
+  longint t_start_hdr;
 
   task automatic start_capture();
     ela_txn t;
     send(c_write(0, T_CONTROL, 1), t);
     t_started = cyc;
+    t_start_hdr = t.t_hdr;
     if (t.words.size() == 0 || t.words[0][59:56] != ST_OK) fail("start refused");
   endtask
 
@@ -482,6 +484,47 @@
   endtask
 
   // ===============================================================
+  // Trigger status
+  // ===============================================================
+  localparam int TS_BEFORE = 0, TS_AFTER = 1, TS_ACROSS = 2;
+
+  // Judges bit 7 of a STATUS read against set_at, the edge n+5 of the first trigger since the
+  // last start or capture reset (-1 for none). The read is carried out inside its window from
+  // acceptance to header, so a window that holds set_at, or the start edge, is only counted.
+  task automatic judge_triggered(ela_txn t, longint set_at, string when, output int kind);
+    bit v;
+    kind = TS_ACROSS;
+    if (t.words.size() == 0 || t.words[0][59:56] != ST_OK) begin
+      fail($sformatf("STATUS read %s not answered OK", when));
+      return;
+    end
+    v = t.words[0][7];
+    if (set_at >= 0 && t.t_accept >= set_at) begin
+      kind = TS_AFTER;
+      if (!v) fail($sformatf("triggered reads 0 %s: read from edge %0d to %0d, set at edge %0d", when, t.t_accept, t.t_hdr, set_at));
+    end else if ((set_at < 0 || t.t_hdr < set_at) && t.t_accept > t_start_hdr + 1) begin
+      kind = TS_BEFORE;
+      if (v) fail($sformatf("triggered reads 1 %s: read from edge %0d to %0d, set at edge %0d", when, t.t_accept, t.t_hdr, set_at));
+    end
+  endtask
+
+  task automatic check_triggered(longint set_at, string when, output int kind);
+    ela_txn t;
+    send(c_read(0, T_STATUS), t);
+    judge_triggered(t, set_at, when, kind);
+  endtask
+
+  // reads back to back from now until edge upto, counted by kind
+  task automatic poll_triggered(longint set_at, longint upto, string when, output int seen[3]);
+    int kind;
+    seen = '{0, 0, 0};
+    while (cyc < upto) begin
+      check_triggered(set_at, when, kind);
+      seen[kind]++;
+    end
+  endtask
+
+  // ===============================================================
   // Resets
   // ===============================================================
   // Keeps both reset edges clear of a clk edge, so that the timestamp origin
@@ -753,9 +796,30 @@
       xpulse(at, 2'b01);
       at = trig_n[s] + posts[s] + 6;
     end
+
+    // Triggered stays set from the first trigger on. A read that lies wholly between the close
+    // of a segment and the trigger of the next sees it after the close.
+    begin
+      int later = 0;
+      int kind;
+      ela_txn t;
+      while (cyc < at) begin
+        send(c_read(0, T_STATUS), t);
+        judge_triggered(t, trig_n[0] + 5, "during the segments", kind);
+        for (int s = 1; s < 64; s++)
+          if (kind == TS_AFTER && t.t_accept > trig_n[s-1] + posts[s-1] + 6 && t.t_hdr < trig_n[s] + 4) later++;
+      end
+      $display("INFO %0d STATUS reads fell between a segment close and the next trigger", later);
+      if (later == 0) fail("no STATUS read fell between a segment close and the next trigger");
+    end
     wait_edge(at + 10);
     for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
     wait_idle();
+    begin
+      int kind;
+      check_triggered(trig_n[0] + 5, "after 64 segments", kind);
+      if (kind != TS_AFTER) fail("the read after 64 segments was not judged");
+    end
     read_log(0, 128);
     read_all_slices();
     verify("segments");
@@ -807,6 +871,10 @@
       close_n[2] = stop_n + 4;
       wait_edge(close_n[2] + 10);
       wait_idle();
+      begin
+        int kind;
+        check_triggered(trig_n[0] + 5, "after a stop in a segment without a trigger", kind);
+      end
       read_log(0, 6);
       for (int k = 0; k < 4; k++) read_trace(k, 0, 24);
       verify("segments burst");
@@ -1020,8 +1088,11 @@
   task automatic t_resets();
     ela_txn t, t2;
     logic [15:0] v;
+    int judged;
+    check_triggered(-1, "after the power-up reset", judged);
     set_segments(0);
     short_capture(200);
+    check_triggered(-1, "after a capture stopped without a trigger", judged);
     verify("resets set-up");
 
     // capture reset after two of four beats of a TRACE response
@@ -1082,6 +1153,35 @@
     for (int k = 0; k < 4; k++) read_trace(k, 0, 120);
     verify("capture reset in mid-traffic");
 
+    // Triggered kept through a debug reset alone, then cleared by a capture reset alone while
+    // the post-trigger count runs. The read after the capture reset waits for dbg_in_ready, so
+    // it is the first access that the port takes.
+    begin
+      longint set_at, reset_end;
+      clear_program(1);
+      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
+      wr(0, 8'h40, 3000);
+      for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
+      for (int k = 0; k < 4; k++) tpct[k] = 30;
+      start_capture();
+      xpulse(t_started + 20, 2'b01);
+      set_at = t_started + 22;
+      wait_edge(set_at);
+      check_triggered(set_at, "in the post-trigger part", judged);
+      if (judged != TS_AFTER) fail("the read in the post-trigger part was not judged");
+      pulse_reset(0, 1);
+      check_triggered(set_at, "after a debug reset alone", judged);
+      if (judged != TS_AFTER) fail("the read after the debug reset was not judged");
+      pulse_reset(1, 0);
+      reset_end = cyc;
+      send(c_read(0, T_STATUS), t);
+      judge_triggered(t, -1, "in the first read after a capture reset alone", judged);
+      if (judged != TS_BEFORE) fail("the first read after the capture reset was not judged");
+      $display("INFO first STATUS read after the capture reset accepted %0d edges after rst_n rose", t.t_accept - reset_end);
+      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
+      verify("triggered over resets");
+    end
+
     // minimum-length resets alone and together, each followed at once by an access
     for (int kind = 0; kind < 3; kind++) begin
       post(c_read(4, S_CONFIG), t);
@@ -1469,6 +1569,9 @@
   // ---------------- sequencer ----------------
   task automatic t_sequencer();
     longint t0;
+    int kind;
+    int seen[3];
+    check_triggered(-1, "after the power-up reset", kind);
     set_segments(1);
     for (int k = 0; k < 4; k++) poke(cyc + 2, k, 31, 8'h00);
     cmp_byte(0, 0, 15, 8'h3C);
@@ -1503,8 +1606,12 @@
     poke(t0 + 51, 2, 15, 8'h00);
     xpulse(t0 + 50 + 3, 2'b10);
     poke(t0 + 90, 3, 14, 8'h01);
+    // the trigger falls on sample t0+50
+    poll_triggered(t0 + 55, t0 + 80, "around the chain's trigger", seen);
+    if (seen[TS_BEFORE] == 0 || seen[TS_AFTER] == 0) fail($sformatf("chain trigger: %p reads before, after and across", seen));
     wait_edge(t0 + 110);
     wait_idle();
+    check_triggered(t0 + 55, "after the chain's stop", kind);
     read_log(0, 4);
     read_log(128, 16);
     for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
@@ -1525,8 +1632,12 @@
     xpulse(t0 + 4, 2'b11);
     xpulse(t0 + 8, 2'b10);
     xpulse(t0 + 40, 2'b01);
+    poll_triggered(t0 + 42, t0 + 25, "after a start", seen);
+    if (seen[TS_BEFORE] == 0) fail("no read judged between the start and the trigger");
     wait_edge(t0 + 60);
     wait_idle();
+    check_triggered(t0 + 42, "after a trigger and a stop in one slot", kind);
+    if (kind != TS_AFTER) fail("the read after the trigger and stop was not judged");
     read_log(0, 2);
     read_log(128, 8);
     for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
@@ -1591,8 +1702,142 @@
       wait_edge(t0 + 16 * B + 10);
       wr(0, T_CONTROL, 2);
       wait_idle();
+      check_triggered(-1, "after a capture stopped without a trigger", kind);
       verify("sequencer comparator bits");
     end
+
+    // Program 5: reads back to back across the first trigger, whose edge n+5 moves by one cycle
+    // per capture against them. Every read after the start is judged unless its window holds
+    // the edge.
+    begin
+      int count[3] = '{0, 0, 0};
+      longint lead = 1000, lag = 1000;
+      clear_program(4);
+      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
+      slot(0, 1, cond_any(IN_X1), act(0, A_STOP));
+      wr(0, 8'h40, 400);
+      ready_pct = 100;
+      gap_max = 0;
+      for (int d = 0; d < 24; d++) begin
+        ela_txn reads[$];
+        ela_txn t;
+        longint set_at;
+        start_capture();
+        xpulse(t_started + 40 + d, 2'b01);
+        set_at = t_started + 40 + d + 2;
+        for (int i = 0; i < 8; i++) begin
+          post(c_read(0, T_STATUS), t);
+          reads.push_back(t);
+        end
+        wait_txn(t);
+        xpulse(cyc + 4, 2'b10);
+        foreach (reads[i]) begin
+          judge_triggered(reads[i], set_at, $sformatf("in sweep step %0d", d), kind);
+          count[kind]++;
+          if (kind == TS_BEFORE && set_at - reads[i].t_hdr < lead) lead = set_at - reads[i].t_hdr;
+          if (kind == TS_AFTER && reads[i].t_accept - set_at < lag) lag = reads[i].t_accept - set_at;
+          if (kind == TS_ACROSS && reads[i].t_accept > t_start_hdr + 1)
+            $display("INFO sweep step %0d: read from edge n+5-%0d to n+5+%0d reads %0d", d,
+                     set_at - reads[i].t_accept, reads[i].t_hdr - set_at, reads[i].words[0][7]);
+        end
+        wait_idle();
+      end
+      ready_pct = 80;
+      gap_max = 2;
+      $display("INFO triggered sweep: %0d reads before edge n+5, %0d after, %0d across; nearest ended %0d edges before it, nearest began %0d after",
+               count[TS_BEFORE], count[TS_AFTER], count[TS_ACROSS], lead, lag);
+      if (lead > 1 || lag > 1) fail("the sweep placed no read next to edge n+5");
+      verify("sequencer trigger status");
+    end
+
+    // Program 6: segment 0 has a post-trigger count of 0, so it closes at the trigger's edge
+    // n+5, the edge that sets triggered. The next two slots step the state on samples n+1 and
+    // n+2, and the second stops, which closes segment 1 at edge n+6. State 1 then marks a read
+    // carried out in the cycle before edge n+5 and a closed count of 1 one carried out in the
+    // cycle after it.
+    begin
+      int at_state [4] = '{0, 0, 0, 0};
+      int closed_in [4] = '{0, 0, 1, 2};
+      clear_program(4);
+      slot(0, 0, cond_any(IN_X0), act(1, A_GO | A_TRIG));
+      slot(1, 0, cond_all(0), act(2, A_GO));
+      slot(2, 0, cond_all(0), act(3, A_GO | A_STOP));
+      wr(0, 8'h40, 0);
+      ready_pct = 100;
+      gap_max = 0;
+      for (int d = 0; d < 24; d++) begin
+        ela_txn reads[$];
+        ela_txn t;
+        start_capture();
+        xpulse(t_started + 40 + d, 2'b01);
+        for (int i = 0; i < 8; i++) begin
+          post(c_read(0, T_STATUS), t);
+          reads.push_back(t);
+        end
+        wait_txn(t);
+        foreach (reads[i]) begin
+          logic [15:0] v;
+          int st;
+          if (reads[i].words.size() == 0 || reads[i].words[0][59:56] != ST_OK) begin
+            fail($sformatf("STATUS read %0d of post count 0 step %0d not answered OK", i, d));
+            continue;
+          end
+          v = reads[i].words[0][15:0];
+          st = int'(v[5:2]);
+          if (v[7] != (v[15:8] != 8'd0))
+            fail($sformatf("post count 0 step %0d: STATUS %04h shows triggered %0d with closed count %0d", d, v, v[7], v[15:8]));
+          if (st > 3 || v[15:8] != 8'(closed_in[st & 3]))
+            fail($sformatf("post count 0 step %0d: STATUS %04h shows state %0d with closed count %0d", d, v, st, v[15:8]));
+          else at_state[st]++;
+        end
+        wait_idle();
+      end
+      ready_pct = 80;
+      gap_max = 2;
+      $display("INFO post count 0 sweep: %0d reads before edge n+4, %0d in the cycle before edge n+5, %0d in the cycle after it, %0d later",
+               at_state[0], at_state[1], at_state[2], at_state[3]);
+      if (at_state[1] == 0) fail("no read of the post count 0 sweep fell in the cycle before edge n+5");
+      if (at_state[2] == 0) fail("no read of the post count 0 sweep fell in the cycle after edge n+5");
+      verify("sequencer post count 0");
+    end
+
+    // Program 7: a stop on sample n, and a trigger with a log and an xtrig_out pulse on one of
+    // samples n+1 to n+3, which reach the sequencer after cap_run has fallen. The log entry
+    // shows that the slot acted, and the trigger must leave no trace.
+    for (int late = 1; late <= 3; late++) begin
+      longint stop_n, trig_n;
+      clear_program(4);
+      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG | A_LOG, 1));
+      slot(0, 1, cond_any(IN_X1), act(0, A_STOP, 2));
+      start_capture();
+      stop_n = t_started + 30;
+      trig_n = stop_n + late;
+      xpulse(stop_n + 3, 2'b10);
+      xpulse(trig_n + 3, 2'b01);
+      wait_edge(stop_n + 20);
+      wait_idle();
+      check_triggered(-1, $sformatf("after a trigger on sample n+%0d of a stop", late), kind);
+      if (kind != TS_BEFORE) fail($sformatf("the read after a trigger on sample n+%0d of a stop was not judged", late));
+      read_log(0, 2);
+      read_log(128, 1);
+      for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
+      verify($sformatf("sequencer trigger on sample n+%0d of a stop", late));
+      if (longint'(lb_ts[0]) + tsbase == trig_n)
+        fail($sformatf("TRIGGER entry written for sample n+%0d of a stop", late));
+      if (lb_info[1][47:46] != LOG_CLOSE || lb_info[1][36] || longint'(lb_ts[1]) + tsbase != stop_n + 4)
+        fail($sformatf("CLOSE entry %012h at stamp %0d after a trigger on sample n+%0d of a stop", lb_info[1], lb_ts[1], late));
+      if (lb_info[128][47:46] != LOG_ACTION || longint'(lb_ts[128]) + tsbase != trig_n)
+        fail($sformatf("no LOG entry for sample n+%0d of a stop", late));
+      for (int k = 0; k < 4; k++) begin
+        ela_decoder dc = new;
+        ela_recovery rc = new;
+        bit wrapped;
+        int close;
+        decode_seg(k, 0, dc, rc, wrapped, close);
+        if (rc.markers.size() != 0)
+          fail($sformatf("slice %0d holds markers %p after a trigger on sample n+%0d of a stop", k, rc.markers, late));
+      end
+    end
   endtask
 
   // ---------------- random ----------------
