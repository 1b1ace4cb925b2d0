// ---------------------------------------------------------------
// ela_tb.sv  Self-checking testbench of the ELA top level
// ---------------------------------------------------------------
`timescale 1ns/1ps

module ela_tb;
  import ela_pkg::*;
  import ela_model_pkg::*;

  // ===============================================================
  // Clocks and resets
  // ===============================================================
  real    clk_period = 8.0;
  logic   clk = 1'b0;
  logic   dbg_clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   dbg_rst_n = 1'b1;
  bit     powered = 0;
  longint cyc = 0;
  longint dcyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;
    clk = 1'b0;
    cyc = 0;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cyc++;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // 13.333 ns, unrelated to clk
  initial begin
    dbg_clk = 1'b0;
    dcyc = 0;
    forever begin
      #6.666;
      dbg_clk = 1'b1;
      dcyc++;
      #6.667;
      dbg_clk = 1'b0;
    end
  end

  // ===============================================================
  // Design under test
  // ===============================================================
  probe_t      pv = '0;
  logic [1:0]  xtrig_in = '0;
  wire  [1:0]  xtrig_out;
  logic        dbg_in_valid = 1'b0;
  wire         dbg_in_ready;
  logic [31:0] dbg_in_data = '0;
  wire         dbg_out_valid;
  logic        dbg_out_ready = 1'b0;
  wire  [63:0] dbg_out_data;
  wire  [19:0] scan_out;

  ela_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .probe_n0     (pv[32*0  +: 32]), .probe_n1  (pv[32*1  +: 32]), .probe_n2  (pv[32*2  +: 32]), .probe_n3  (pv[32*3  +: 32]),
    .probe_n4     (pv[32*4  +: 32]), .probe_n5  (pv[32*5  +: 32]), .probe_n6  (pv[32*6  +: 32]), .probe_n7  (pv[32*7  +: 32]),
    .probe_n8     (pv[32*8  +: 32]), .probe_n9  (pv[32*9  +: 32]), .probe_n10 (pv[32*10 +: 32]), .probe_n11 (pv[32*11 +: 32]),
    .probe_n12    (pv[32*12 +: 32]), .probe_n13 (pv[32*13 +: 32]), .probe_n14 (pv[32*14 +: 32]), .probe_n15 (pv[32*15 +: 32]),
    .probe_e0     (pv[32*16 +: 32]), .probe_e1  (pv[32*17 +: 32]), .probe_e2  (pv[32*18 +: 32]), .probe_e3  (pv[32*19 +: 32]),
    .probe_e4     (pv[32*20 +: 32]), .probe_e5  (pv[32*21 +: 32]), .probe_e6  (pv[32*22 +: 32]), .probe_e7  (pv[32*23 +: 32]),
    .probe_e8     (pv[32*24 +: 32]), .probe_e9  (pv[32*25 +: 32]), .probe_e10 (pv[32*26 +: 32]), .probe_e11 (pv[32*27 +: 32]),
    .probe_e12    (pv[32*28 +: 32]), .probe_e13 (pv[32*29 +: 32]), .probe_e14 (pv[32*30 +: 32]), .probe_e15 (pv[32*31 +: 32]),
    .xtrig_in     (xtrig_in),
    .xtrig_out    (xtrig_out),
    .dbg_clk      (dbg_clk),
    .dbg_rst_n    (dbg_rst_n),
    .dbg_in_valid (dbg_in_valid),
    .dbg_in_ready (dbg_in_ready),
    .dbg_in_data  (dbg_in_data),
    .dbg_out_valid(dbg_out_valid),
    .dbg_out_ready(dbg_out_ready),
    .dbg_out_data (dbg_out_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ===============================================================
  // Bookkeeping
  // ===============================================================
  ela_history hist = new;
  ela_checker chk = new(hist);
  string      test = "workload";
  int         seed = 1;
  int         fails = 0;
  longint     tsbase = 0;

  task automatic fail(string what);
    fails++;
    if (fails <= 40) $display("CHECK FAILED at %0t ns (edge %0d): %s", $realtime, cyc, what);
  endtask

  task automatic fatal(string what);
    $display("CHECK FAILED at %0t ns (edge %0d): %s", $realtime, cyc, what);
    $display("BENCH FAIL %s: stopped early", test);
    $finish;
  endtask

  // ===============================================================
  // Probe traffic, cross-trigger inputs and outputs
  // ===============================================================
  localparam int TM_QUIET = 0, TM_BUSY = 1, TM_STEADY = 2, TM_RANDOM = 3, TM_SPARSE = 4;

  int          tmode [4] = '{TM_QUIET, TM_QUIET, TM_QUIET, TM_QUIET};
  int          tpct  [4] = '{0, 0, 0, 0};
  logic [7:0]  pokes [longint];
  logic [1:0]  xsched [longint];
  logic [1:0]  xlevel = '0;

  function automatic logic [7:0] other_byte(logic [7:0] v);
    return v + 8'(1 + $urandom_range(254));
  endfunction

  function automatic logic [255:0] traffic(int k, logic [255:0] cur);
    logic [255:0] v = cur;
    int b;
    case (tmode[k])
      TM_BUSY:
        for (int i = 0; i < 32; i++) v[8*i +: 8] = other_byte(cur[8*i +: 8]);
      TM_STEADY:
        v[7:0] = cur[7:0] + 8'd1;
      TM_RANDOM:
        for (int i = 0; i < 32; i++)
          if ($urandom_range(99) < tpct[k]) v[8*i +: 8] = other_byte(cur[8*i +: 8]);
      TM_SPARSE:
        if ($urandom_range(999) < tpct[k]) begin
          b = $urandom_range(27);
          v[8*b +: 8] = other_byte(cur[8*b +: 8]);
        end
      default: ;
    endcase
    return v;
  endfunction

  // probe bytes and xtrig_in for edge cyc+1, driven half a period ahead
  always @(negedge clk) begin : drive
    longint nx;
    probe_t next;
    logic [1:0] xi;
    nx = cyc + 1;
    next = pv;
    hist.xout.push_back(xtrig_out);
    for (int k = 0; k < 4; k++) next[256*k +: 256] = traffic(k, pv[256*k +: 256]);
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 32; b++)
        if (pokes.exists((nx * 4 + k) * 32 + b)) begin
          next[256*k + 8*b +: 8] = pokes[(nx * 4 + k) * 32 + b];
          pokes.delete((nx * 4 + k) * 32 + b);
        end
    xi = xsched.exists(nx) ? xsched[nx] : xlevel;
    if (xsched.exists(nx)) xsched.delete(nx);
    if (hist.probe.size() != nx) fatal($sformatf("probe history out of step (%0d entries for edge %0d)", hist.probe.size(), nx));
    pv = next;
    xtrig_in = xi;
    hist.probe.push_back(next);
    hist.xin.push_back(xi);
  end

  task automatic poke(longint at_edge, int k, int b, logic [7:0] v);
    pokes[(at_edge * 4 + k) * 32 + b] = v;
  endtask

  task automatic xpulse(longint at_edge, logic [1:0] v);
    xsched[at_edge] = v;
  endtask

  task automatic wait_edge(longint at_edge);
    while (cyc < at_edge) @(posedge clk);
  endtask

  // ===============================================================
  // Debug host
  // ===============================================================
  ela_txn q_cmd[$];
  ela_txn offered;
  ela_txn cur;
  int     next_id = 0;
  int     exp_words = 0;
  int     ready_pct = 80;
  int     gap_max = 2;
  int     gap = 0;
  int     hold_words = -1;
  int     dbg_low = 0;
  int     cap_edges = 0;
  int     cap_recent = 0;
  longint offer_since = 0;
  bit     held_ok = 0;
  bit     prev_fire = 0;
  bit     last_offer = 0;
  logic [63:0] last_word = '0;

  // dbg_clk edges since rst_n fell
  always @(posedge dbg_clk) cap_edges <= rst_n ? 0 : cap_edges + 1;

  always begin : host
    bit in_fire, out_fire;
    logic [63:0] word;
    wait (powered);
    @(negedge dbg_clk);
    in_fire = dbg_in_valid && dbg_in_ready;
    out_fire = dbg_out_valid && dbg_out_ready;
    word = dbg_out_data;

    // The port stays quiet in either reset. It sees a capture reset at the second dbg_clk edge
    // after rst_n falls: a word can still be offered at that edge, and stays on offer until it
    // is taken, but dbg_in_ready is low from then on.
    dbg_low = dbg_rst_n ? 0 : dbg_low + 1;
    cap_recent = !rst_n ? 4 : (cap_recent > 0 ? cap_recent - 1 : 0);
    if (rst_n) held_ok = 0;
    else if (cap_edges <= 2) held_ok = dbg_out_valid;
    else if (prev_fire) held_ok = 0;
    prev_fire = out_fire;
    if ((dbg_low >= 2 || (!rst_n && cap_edges >= 2)) && dbg_in_ready)
      fail("dbg_in_ready high in reset");
    if ((dbg_low >= 2 || (!rst_n && cap_edges >= 3 && !held_ok)) && dbg_out_valid)
      fail("dbg_out_valid high in reset");
    if (dbg_rst_n && last_offer && (!dbg_out_valid || dbg_out_data !== last_word))
      fail($sformatf("response word %016h withdrawn or changed before it was taken", last_word));
    last_offer = dbg_rst_n && dbg_out_valid && !dbg_out_ready;
    last_word = dbg_out_data;

    @(posedge dbg_clk);
    #0.5;
    if (in_fire) begin
      if (cur != null) fail($sformatf("command %08h accepted while the response of %08h is open", offered.cmd, cur.cmd));
      offered.t_accept = cyc;
      if (cap_recent > 0) offered.cap_cut = 1;
      chk.add_txn(offered);
      cur = offered;
      offered = null;
      exp_words = -1;
      dbg_in_valid = 1'b0;
      gap = $urandom_range(gap_max);
    end
    if (out_fire) begin
      if (cur == null) fail($sformatf("response word %016h with no command open", word));
      else begin
        cur.words.push_back(word);
        if (cur.words.size() == 1) begin
          cur.t_hdr = cyc;
          exp_words = 1 + int'(word[51:32]) + (cur.has_trailer() ? 1 : 0);
          if (word[51:32] > 20'd2048) begin
            fail($sformatf("header %016h gives %0d data words", word, word[51:32]));
            exp_words = 1 + (cur.has_trailer() ? 1 : 0);
          end
        end
        if (cur.words.size() == exp_words) begin
          cur.t_end = cyc;
          cur.done = 1;
          cur = null;
        end
      end
    end
    if (offered == null && q_cmd.size() != 0) begin
      if (gap > 0) gap--;
      else begin
        offered = q_cmd.pop_front();
        offer_since = dcyc;
        dbg_in_data = offered.cmd;
        dbg_in_valid = 1'b1;
      end
    end
    if (offered != null && dcyc - offer_since > 60000) fatal($sformatf("command %08h never accepted", offered.cmd));
    dbg_out_ready = ($urandom_range(99) < ready_pct);
    if (cur != null && hold_words >= 0 && cur.words.size() >= hold_words) dbg_out_ready = 1'b0;
  end

  // a debug reset abandons the open response
  always @(negedge dbg_rst_n)
    if (cur != null) begin
      cur.dbg_cut = 1;
      cur.t_end = cyc;
      cur.done = 1;
      cur = null;
    end

  always @(negedge rst_n)
    if (cur != null) cur.cap_cut = 1;

  // ===============================================================
  // Commands
  // ===============================================================
  function automatic logic [31:0] c_write(int tg, int a, int d);
    return {OP_WRITE, 4'(tg), 8'(a), 16'(d)};
  endfunction

  function automatic logic [31:0] c_read(int tg, int a);
    return {OP_READ, 4'(tg), 8'(a), 16'h0000};
  endfunction

  function automatic logic [31:0] c_trace(int tg, int first, int n);
    return {OP_TRACE, 4'(tg), 9'(first), 6'd0, 9'(n - 1)};
  endfunction

  function automatic logic [31:0] c_log(int first, int n);
    return {OP_LOG, 4'd0, 8'(first), 8'd0, 8'(n - 1)};
  endfunction

  task automatic post(logic [31:0] c, output ela_txn t);
    t = new;
    t.id = next_id++;
    t.cmd = c;
    q_cmd.push_back(t);
  endtask

  task automatic wait_txn(ela_txn t);
    longint since = dcyc;
    while (!t.done) begin
      @(posedge dbg_clk);
      if (dcyc - since > 20000) fatal($sformatf("no response to command %08h", t.cmd));
    end
  endtask

  task automatic send(logic [31:0] c, output ela_txn t);
    post(c, t);
    wait_txn(t);
  endtask

  task automatic wr(int tg, int a, int d);
    ela_txn t;
    send(c_write(tg, a, d), t);
  endtask

  task automatic rd(int tg, int a, output logic [15:0] v);
    ela_txn t;
    send(c_read(tg, a), t);
    v = (t.words.size() > 0) ? t.words[0][15:0] : 16'h0;
  endtask

  // ===============================================================
  // Read-back store
  // ===============================================================
  line_t       rb [int];
  logic [47:0] lb_ts [int];
  logic [47:0] lb_info [int];

  task automatic read_trace(int k, int first, int n);
    ela_txn t;
    send(c_trace(k + 1, first, n), t);
    if (t.words.size() == 4 * n + 2 && t.words[0][59:56] == ST_OK)
      for (int i = 0; i < n; i++) begin
        line_t l;
        for (int j = 0; j < 4; j++) l[64*j +: 64] = t.words[1 + 4*i + j];
        rb[k * 512 + (first + i) % 512] = l;
      end
    else fail($sformatf("TRACE of slice %0d lines %0d+%0d not answered in full", k, first, n));
  endtask

  task automatic read_log(int first, int n);
    ela_txn t;
    send(c_log(first, n), t);
    if (t.words.size() == 2 * n + 2 && t.words[0][59:56] == ST_OK)
      for (int i = 0; i < n; i++) begin
        lb_ts[(first + i) % 256] = t.words[1 + 2*i][47:0];
        lb_info[(first + i) % 256] = t.words[2 + 2*i][47:0];
      end
    else fail($sformatf("LOG of entries %0d+%0d not answered in full", first, n));
  endtask

  task automatic read_all_slices();
    int keep = ready_pct;
    ready_pct = 92;
    for (int k = 0; k < 4; k++) read_trace(k, 0, 512);
    ready_pct = keep;
  endtask

  function automatic void slice_lines(int k, output line_t lines[int]);
    lines.delete();
    for (int l = 0; l < 512; l++)
      if (rb.exists(k * 512 + l)) lines[l] = rb[k * 512 + l];
  endfunction

  // ===============================================================
  // Configuration
  // ===============================================================
  select_t cfg_sel [4];
  bmask_t  cfg_mask [4];
  int      cfg_segs = 0;

  localparam int IN_X0 = 1 << 8, IN_X1 = 1 << 9, IN_CZ = 1 << 10;

  function automatic int in_m(int k, int c);
    return 1 << (2 * k + c);
  endfunction

  function automatic logic [15:0] cond_any(int sel);
    return {1'b1, 3'b000, 1'b0, 11'(sel)};
  endfunction

  function automatic logic [15:0] cond_all(int sel);
    return {1'b1, 3'b000, 1'b1, 11'(sel)};
  endfunction

  localparam int A_GO = 1 << 4, A_TRIG = 1 << 5, A_STOP = 1 << 6, A_LOG = 1 << 7, A_LOAD = 1 << 10;

  function automatic logic [15:0] act(int next, int flags, int xo = 0);
    return 16'(flags | (next & 15) | ((xo & 3) << 8));
  endfunction

  task automatic slot(int q, int s, logic [15:0] c, logic [15:0] a);
    wr(0, 8'h80 + 8 * q + 2 * s, c);
    wr(0, 8'h81 + 8 * q + 2 * s, a);
  endtask

  task automatic clear_program(int states);
    for (int q = 0; q < states; q++) begin
      wr(0, 8'h80 + 8 * q, 0);
      wr(0, 8'h82 + 8 * q, 0);
    end
  endtask

  task automatic set_segments(int s);
    wr(0, T_SEGMENTS, s);
    for (int k = 0; k < 4; k++) wr(k + 1, S_CONFIG, {9'd0, 3'(s), 3'd0, 1'b1});
    cfg_segs = s;
  endtask

  task automatic set_config(int k, bit compress);
    wr(k + 1, S_CONFIG, {9'd0, 3'(cfg_segs), 3'd0, compress});
  endtask

  task automatic set_select(int k, select_t s);
    for (int b = 0; b < B; b++)
      if (s[5*b +: 5] != cfg_sel[k][5*b +: 5]) wr(k + 1, S_SELECT + b, s[5*b +: 5]);
    cfg_sel[k] = s;
  endtask

  task automatic set_mask(int k, bmask_t m);
    wr(k + 1, S_BYTE_MASK, m);
    cfg_mask[k] = m;
  endtask

  // comparator c of slice k: sample byte b equal to v
  task automatic cmp_byte(int k, int c, int b, logic [7:0] v);
    logic [7:0] base = c ? S_CMP1_VALUE : S_CMP0_VALUE;
    int w = b / 2;
    wr(k + 1, base + w, (b % 2) ? {v, 8'h00} : {8'h00, v});
    wr(k + 1, base + 8 + w, (b % 2) ? 16'hFF00 : 16'h00FF);
  endtask

  task automatic cfg_reset_view();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < B; b++) cfg_sel[k][5*b +: 5] = 5'(b);
      cfg_mask[k] = FULL_MASK;
    end
    cfg_segs = 0;
  endtask

  // ===============================================================
  // Capture control
  // ===============================================================
  longint t_started;
  longint t_start_hdr;

  task automatic start_capture();
    ela_txn t;
    send(c_write(0, T_CONTROL, 1), t);
    t_started = cyc;
    t_start_hdr = t.t_hdr;
    if (t.words.size() == 0 || t.words[0][59:56] != ST_OK) fail("start refused");
  endtask

  task automatic wait_idle();
    logic [15:0] v;
    for (int i = 0; i < 400; i++) begin
      rd(0, T_STATUS, v);
      if (!v[0] && v[1]) return;
      repeat (20) @(posedge clk);
    end
    fatal("capture never became idle");
  endtask

  task automatic verify(string tag);
    int n = chk.verify(cyc, tag);
    if (n != 0) fail($sformatf("%s: %0d response words or xtrig_out cycles differ from the model", tag, n));
  endtask

  // ===============================================================
  // Trigger status
  // ===============================================================
  localparam int TS_BEFORE = 0, TS_AFTER = 1, TS_ACROSS = 2;

  // Judges bit 7 of a STATUS read against set_at, the edge n+5 of the first trigger since the
  // last start or capture reset (-1 for none). The read is carried out inside its window from
  // acceptance to header, so a window that holds set_at, or the start edge, is only counted.
  task automatic judge_triggered(ela_txn t, longint set_at, string when, output int kind);
    bit v;
    kind = TS_ACROSS;
    if (t.words.size() == 0 || t.words[0][59:56] != ST_OK) begin
      fail($sformatf("STATUS read %s not answered OK", when));
      return;
    end
    v = t.words[0][7];
    if (set_at >= 0 && t.t_accept >= set_at) begin
      kind = TS_AFTER;
      if (!v) fail($sformatf("triggered reads 0 %s: read from edge %0d to %0d, set at edge %0d", when, t.t_accept, t.t_hdr, set_at));
    end else if ((set_at < 0 || t.t_hdr < set_at) && t.t_accept > t_start_hdr + 1) begin
      kind = TS_BEFORE;
      if (v) fail($sformatf("triggered reads 1 %s: read from edge %0d to %0d, set at edge %0d", when, t.t_accept, t.t_hdr, set_at));
    end
  endtask

  task automatic check_triggered(longint set_at, string when, output int kind);
    ela_txn t;
    send(c_read(0, T_STATUS), t);
    judge_triggered(t, set_at, when, kind);
  endtask

  // reads back to back from now until edge upto, counted by kind
  task automatic poll_triggered(longint set_at, longint upto, string when, output int seen[3]);
    int kind;
    seen = '{0, 0, 0};
    while (cyc < upto) begin
      check_triggered(set_at, when, kind);
      seen[kind]++;
    end
  endtask

  // ===============================================================
  // Resets
  // ===============================================================
  // Keeps both reset edges clear of a clk edge, so that the timestamp origin
  // and the first lost edge are known exactly.
  function automatic real clk_phase(real t);
    real half = clk_period / 2.0;
    real p = t - half;
    while (p >= clk_period) p -= clk_period;
    while (p < 0.0) p += clk_period;
    return p;
  endfunction

  // Time since the last rising edge of dbg_clk
  function automatic real dbg_phase(real t);
    real p = t - 6.666;
    while (p >= 13.333) p -= 13.333;
    while (p < 0.0) p += 13.333;
    return p;
  endfunction

  task automatic pulse_reset(bit cap, bit dbg, real len = 107.0);
    real t0 = $realtime;
    while (clk_phase(t0) < 0.4 || clk_phase(t0) > clk_period - 0.4 ||
           clk_phase(t0 + len) < 0.4 || clk_phase(t0 + len) > clk_period - 0.4 ||
           dbg_phase(t0) < 0.4 || dbg_phase(t0) > 13.333 - 0.4 ||
           dbg_phase(t0 + len) < 0.4 || dbg_phase(t0 + len) > 13.333 - 0.4) begin
      #0.3;
      t0 = $realtime;
    end
    if (cap) begin
      rst_n = 1'b0;
      chk.add_reset(cyc + 1, 0);
    end
    if (dbg) dbg_rst_n = 1'b0;
    #(len);
    if (cap) begin
      rst_n = 1'b1;
      tsbase = cyc + 2;
      for (int i = chk.events.size() - 1; i >= 0; i--)
        if (chk.events[i].kind == EV_CAPRST) begin
          chk.events[i].tsbase = tsbase;
          break;
        end
      cfg_reset_view();
    end
    if (dbg) dbg_rst_n = 1'b1;
  endtask

  // ===============================================================
  // Trace decoding against the driven probes
  // ===============================================================
  // Decodes segment s of slice k with its close entry from the read-back log.
  task automatic decode_seg(int k, int s, ela_decoder dc, ela_recovery rc, output bit wrapped, output int close);
    line_t lines[int];
    logic [47:0] info, ts;
    int size = 512 >> cfg_segs;
    if (!lb_info.exists(2 * s + 1)) begin
      fail($sformatf("close entry of segment %0d not read back", s));
      wrapped = 0;
      close = 0;
      return;
    end
    info = lb_info[2 * s + 1];
    ts = lb_ts[2 * s + 1];
    close = int'(info[9*k +: 9]);
    wrapped = info[38 + k];
    slice_lines(k, lines);
    dc.run(lines, s * size, size, close, wrapped);
    if (!dc.ok) begin
      fail($sformatf("slice %0d segment %0d does not decode: %s", k, s, dc.err));
      return;
    end
    rc.run(dc, hist, k, cfg_sel[k], cfg_mask[k], longint'(ts) + tsbase);
    if (rc.wrong != 0)
      fail($sformatf("slice %0d segment %0d: %0d samples decode wrongly, first %s", k, s, rc.wrong, rc.first_error));
  endtask

  // Diagnostic listing of read-back and model lines, record by record
  int    dump_k, dump_first, dump_n;
  string dump_arg;

  function automatic string line_records(line_t l);
    string r = $sformatf("hdr %02h |", l[7:0]);
    for (int j = 1; j < 32; j++) r = {r, $sformatf(" %02h", l[8*j +: 8])};
    return r;
  endfunction

  task automatic dump_lines(int k, int first, int n);
    for (int i = 0; i < n; i++) begin
      int l = (first + i) % 512;
      $display("DUMP slice %0d line %3d model %s%s", k, l, line_records(chk.m.mem[k][l]), chk.m.mem_ok[k][l] ? "" : " (unknown)");
      if (rb.exists(k * 512 + l)) $display("DUMP slice %0d line %3d dut   %s", k, l, line_records(rb[k * 512 + l]));
    end
  endtask

  // ===============================================================
  // Tests
  // ===============================================================
  task automatic settle();
    repeat (30) @(posedge dbg_clk);
  endtask

  // ---------------- workload ----------------
  task automatic t_workload();
    real spc = 2.0;
    int  post_count = 40;
    longint len;
    int order [4][32];
    if (!$value$plusargs("capture=%d", len)) len = 28000;
    // the two passes together sample every probe byte of every slice
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 32; p++) order[k][p] = p;
      order[k].shuffle();
    end
    slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
    wr(0, 8'h40, post_count);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 4; k++) begin
        select_t s;
        for (int b = 0; b < B; b++) s[5*b +: 5] = 5'(order[k][(pass * B + b) % 32]);
        set_select(k, s);
      end
      if (pass == 1) for (int k = 0; k < 4; k++) set_config(k, 0);
      for (int k = 0; k < 4; k++) tmode[k] = TM_BUSY;
      start_capture();
      xpulse(t_started + len, 2'b01);
      wait_edge(t_started + len + post_count + 8);
      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
      wait_idle();
      read_log(0, 2);
      read_all_slices();
      verify($sformatf("workload compress=%0d", 1 - pass));
      for (int k = 0; k < 4; k++) begin
        ela_decoder dc = new;
        ela_recovery rc = new;
        bit wrapped;
        int close;
        real r;
        decode_seg(k, 0, dc, rc, wrapped, close);
        r = (rc.window > 0) ? real'(rc.recovered) / real'(rc.window) : 0.0;
        $display("INFO slice %0d compress=%0d: %0d of %0d samples recovered, window from edge %0d to %0d",
                 k, 1 - pass, rc.recovered, rc.window, rc.first_known, rc.close_abs);
        if (rc.window < 700) fail($sformatf("slice %0d holds only %0d samples", k, rc.window));
        if (r < spc) spc = r;
      end
    end
    $display("FIGURE samples_per_cycle %0.4f", spc);
    if (spc != 1.0) fail("a captured sample was not recovered");
  endtask

  // ---------------- keyframe ----------------
  task automatic t_keyframe();
    for (int k = 0; k < 4; k++) begin
      for (int b = 1; b < 32; b++) poke(cyc + 2, k, b, 8'($urandom));
    end
    repeat (3) @(posedge clk);
    for (int setup = 0; setup < 2; setup++) begin
      int nseg = setup ? 64 : 1;
      longint at;
      int posts[64];
      set_segments(setup ? 6 : 0);
      clear_program(1);
      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
      for (int s = 0; s < nseg; s++) begin
        posts[s] = setup ? 80 + $urandom_range(20) : 40;
        wr(0, 8'h40 + s, posts[s]);
      end
      for (int k = 0; k < 4; k++) tmode[k] = TM_STEADY;
      start_capture();
      // one trigger per segment, each after the previous close
      at = t_started + (setup ? 20 : 7000);
      for (int s = 0; s < nseg; s++) begin
        xpulse(at, 2'b01);
        at = at - 3 + posts[s] + 6 + (setup ? 5 + $urandom_range(15) : 0);
      end
      wait_edge(at + 10);
      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
      wait_idle();
      read_log(0, 2 * nseg);
      read_all_slices();
      verify($sformatf("keyframe %0d segments", nseg));
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < nseg; s++) begin
          ela_decoder dc = new;
          ela_recovery rc = new;
          bit wrapped;
          int close;
          decode_seg(k, s, dc, rc, wrapped, close);
          if (!wrapped) fail($sformatf("slice %0d segment %0d did not wrap", k, s));
          if (rc.first_known < 0) fail($sformatf("slice %0d segment %0d holds no keyframe", k, s));
          else if (rc.window < ((512 / nseg) - 5) * 31 / 6)
            fail($sformatf("slice %0d segment %0d recovers only %0d samples from its keyframes", k, s, rc.window));
        end
    end
  endtask

  // ---------------- marker ----------------
  task automatic t_marker();
    longint trig_n [4];
    longint stop_n;
    int posts[4] = '{12, 60, 3, 200};
    set_segments(2);
    for (int k = 0; k < 4; k++) poke(cyc + 2, k, 31, 8'h00);
    cmp_byte(2, 0, 15, 8'hA5);
    cmp_byte(3, 1, 14, 8'h5A);
    for (int s = 0; s < 4; s++) wr(0, 8'h40 + s, posts[s]);
    slot(0, 0, cond_any(in_m(2, 0)), act(0, A_TRIG));
    slot(0, 1, cond_any(in_m(3, 1)), act(0, A_STOP));
    set_mask(0, 16'hA5C3);
    tmode[0] = TM_BUSY;
    tmode[1] = TM_BUSY;
    tmode[2] = TM_SPARSE;
    tpct[2] = 30;
    tmode[3] = TM_SPARSE;
    tpct[3] = 5;
    start_capture();
    // probe byte 15 feeds sample byte 15 of slice 2, probe byte 14 sample byte 14 of slice 3
    trig_n[0] = t_started + 40;
    for (int s = 1; s < 4; s++) trig_n[s] = trig_n[s-1] + posts[s-1] + 6 + 20 + 7 * s;
    stop_n = trig_n[3] + 2;
    for (int s = 0; s < 4; s++) begin
      poke(trig_n[s], 2, 15, 8'hA5);
      poke(trig_n[s] + 1, 2, 15, 8'h00);
    end
    poke(stop_n, 3, 14, 8'h5A);
    poke(stop_n + 1, 3, 14, 8'h00);
    wait_edge(stop_n + 20);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    read_log(0, 8);
    read_all_slices();
    verify("marker");
    for (int s = 0; s < 4; s++) begin
      longint close_n = (s == 3) ? stop_n + 4 : trig_n[s] + posts[s] + 5;
      if (longint'(lb_ts[2 * s]) + tsbase != trig_n[s])
        fail($sformatf("segment %0d: TRIGGER stamp gives sample %0d, trigger sample is %0d", s, longint'(lb_ts[2*s]) + tsbase, trig_n[s]));
      if (longint'(lb_ts[2 * s + 1]) + tsbase != close_n)
        fail($sformatf("segment %0d: CLOSE stamp gives sample %0d, closing sample is %0d", s, longint'(lb_ts[2*s+1]) + tsbase, close_n));
      for (int k = 0; k < 4; k++) begin
        ela_decoder dc = new;
        ela_recovery rc = new;
        bit wrapped;
        int close;
        decode_seg(k, s, dc, rc, wrapped, close);
        if (rc.markers.size() != 1 || rc.markers[0] != trig_n[s] + 4)
          fail($sformatf("slice %0d segment %0d: marker at %p, trigger sample %0d", k, s, rc.markers, trig_n[s]));
        if (dc.ok && dc.recs.size() > 0 && dc.recs[dc.recs.size()-1].kind != DR_DATA)
          fail($sformatf("slice %0d segment %0d does not end with the closing record", k, s));
      end
    end
  endtask

  // ---------------- segments ----------------
  task automatic t_segments();
    longint trig_n [64];
    int posts [64];
    longint at;
    int wrapped_count [4] = '{0, 0, 0, 0};
    set_segments(6);
    // short post-trigger counts keep the busy slice's marker inside its 8 lines
    for (int s = 0; s < 64; s++) begin
      posts[s] = $urandom_range(8);
      wr(0, 8'h40 + s, posts[s]);
    end
    slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
    set_mask(0, 16'h5A3C);
    tmode[0] = TM_BUSY;
    tmode[1] = TM_RANDOM;
    tpct[1] = 8;
    tmode[2] = TM_SPARSE;
    tpct[2] = 40;
    tmode[3] = TM_SPARSE;
    tpct[3] = 3;
    start_capture();
    at = t_started + 12;
    for (int s = 0; s < 64; s++) begin
      at += (s % 3 == 0) ? 2 + $urandom_range(8) : 20 + $urandom_range(40);
      trig_n[s] = at - 3;
      xpulse(at, 2'b01);
      at = trig_n[s] + posts[s] + 6;
    end

    // Triggered stays set from the first trigger on. A read that lies wholly between the close
    // of a segment and the trigger of the next sees it after the close.
    begin
      int later = 0;
      int kind;
      ela_txn t;
      while (cyc < at) begin
        send(c_read(0, T_STATUS), t);
        judge_triggered(t, trig_n[0] + 5, "during the segments", kind);
        for (int s = 1; s < 64; s++)
          if (kind == TS_AFTER && t.t_accept > trig_n[s-1] + posts[s-1] + 6 && t.t_hdr < trig_n[s] + 4) later++;
      end
      $display("INFO %0d STATUS reads fell between a segment close and the next trigger", later);
      if (later == 0) fail("no STATUS read fell between a segment close and the next trigger");
    end
    wait_edge(at + 10);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    begin
      int kind;
      check_triggered(trig_n[0] + 5, "after 64 segments", kind);
      if (kind != TS_AFTER) fail("the read after 64 segments was not judged");
    end
    read_log(0, 128);
    read_all_slices();
    verify("segments");
    for (int s = 0; s < 64; s++) begin
      if (longint'(lb_ts[2 * s]) + tsbase != trig_n[s])
        fail($sformatf("segment %0d: TRIGGER stamp gives sample %0d, trigger %0d was driven", s, longint'(lb_ts[2*s]) + tsbase, trig_n[s]));
      for (int k = 0; k < 4; k++) begin
        ela_decoder dc = new;
        ela_recovery rc = new;
        bit wrapped;
        int close;
        decode_seg(k, s, dc, rc, wrapped, close);
        wrapped_count[k] += wrapped;
        if (rc.close_abs != trig_n[s] + posts[s] + 5)
          fail($sformatf("slice %0d segment %0d closes at %0d, expected %0d", k, s, rc.close_abs, trig_n[s] + posts[s] + 5));
        if (rc.markers.size() != 1 || rc.markers[0] != trig_n[s] + 4)
          fail($sformatf("slice %0d segment %0d holds markers %p, trigger %0d gives %0d", k, s, rc.markers, s, trig_n[s] + 4));
      end
    end
    $display("INFO wrapped segments per slice: %0d %0d %0d %0d", wrapped_count[0], wrapped_count[1], wrapped_count[2], wrapped_count[3]);
    if (wrapped_count[0] == 0 || wrapped_count[3] == 64) fail("the run did not mix wrapped and unwrapped segments");

    // Burst over the marker. Slice 2 changes every byte on the 20 samples that
    // follow each marker, 400 bytes against the 248 of a segment, and is quiet
    // until the close, so only the closing record dates its data.
    begin
      int burst_k = 2;
      int post_count = 1000;
      longint close_n [3];
      longint stop_n;
      set_segments(6);
      for (int s = 0; s < 2; s++) wr(0, 8'h40 + s, post_count);
      slot(0, 1, cond_any(IN_X1), act(0, A_STOP));
      for (int b = 0; b < B; b++) poke(cyc + 2, burst_k, b, 8'h00);
      start_capture();
      at = t_started + 20;
      for (int s = 0; s < 2; s++) begin
        trig_n[s] = at - 3;
        xpulse(at, 2'b01);
        for (int i = 0; i < 20; i++)
          for (int b = 0; b < B; b++) poke(trig_n[s] + 5 + i, burst_k, b, 8'(17 * (i + 1) + 3 * b + 64 * s));
        close_n[s] = trig_n[s] + post_count + 5;
        at = close_n[s] + 30;
      end

      // segment 2 has no trigger and closes on a stop
      stop_n = close_n[1] + 20;
      xpulse(stop_n + 3, 2'b10);
      close_n[2] = stop_n + 4;
      wait_edge(close_n[2] + 10);
      wait_idle();
      begin
        int kind;
        check_triggered(trig_n[0] + 5, "after a stop in a segment without a trigger", kind);
      end
      read_log(0, 6);
      for (int k = 0; k < 4; k++) read_trace(k, 0, 24);
      verify("segments burst");

      for (int s = 0; s < 3; s++) begin
        if (s < 2 && longint'(lb_ts[2 * s]) + tsbase != trig_n[s])
          fail($sformatf("burst segment %0d: TRIGGER stamp gives sample %0d, trigger %0d was driven", s, longint'(lb_ts[2*s]) + tsbase, trig_n[s]));
        if (longint'(lb_ts[2 * s + 1]) + tsbase != close_n[s])
          fail($sformatf("burst segment %0d: CLOSE stamp gives sample %0d, closing sample is %0d", s, longint'(lb_ts[2*s+1]) + tsbase, close_n[s]));
        for (int k = 0; k < 4; k++) begin
          ela_decoder dc = new;
          ela_recovery rc = new;
          bit wrapped;
          int close;
          int markers = (s < 2 && k != burst_k) ? 1 : 0;
          longint anchor_abs = -1;
          longint anchor_rel = 0;
          drec_t last;
          sample_t truth;
          line_t cl;
          decode_seg(k, s, dc, rc, wrapped, close);
          if (!dc.ok) continue;

          // markers: none left in the burst slice, none made from padding
          if (rc.markers.size() != markers || (markers == 1 && rc.markers[0] != trig_n[s] + 4))
            fail($sformatf("slice %0d burst segment %0d holds markers %p, expected %0d at %0d", k, s, rc.markers, markers, trig_n[s] + 4));
          if (k == burst_k && s < 2) begin
            if (!wrapped) fail($sformatf("burst segment %0d of slice %0d did not wrap", s, k));
            if (rc.first_known < 0 || rc.first_known > trig_n[s] + 23)
              fail($sformatf("burst segment %0d of slice %0d keeps no burst sample (first known %0d)", s, k, rc.first_known));
          end

          // closing record: full, with the bytes of the closing sample
          last = dc.recs[dc.recs.size() - 1];
          truth = crossbar(hist.probe_at(close_n[s]), k, cfg_sel[k]);
          if (last.kind != DR_DATA || last.mask != cfg_mask[k])
            fail($sformatf("slice %0d burst segment %0d ends on mask %04h, not the full closing record", k, s, last.mask));
          for (int b = 0; b < B; b++)
            if (cfg_mask[k][b] && last.data[8*b +: 8] != truth[8*b +: 8])
              fail($sformatf("slice %0d burst segment %0d: byte %0d of the closing record is %02h, sample %0d gave %02h",
                             k, s, b, last.data[8*b +: 8], close_n[s], truth[8*b +: 8]));

          // Time of the closing record from a record of known sample: the
          // last unique burst sample, the marker, or the first record of an
          // unwrapped segment 2.
          if (k == burst_k && s < 2) begin
            for (int i = 18; i >= 0 && anchor_abs < 0; i--) begin
              sample_t v = crossbar(hist.probe_at(trig_n[s] + 5 + i), k, cfg_sel[k]);
              foreach (dc.recs[r])
                if (dc.recs[r].kind == DR_DATA && dc.recs[r].mask == FULL_MASK && dc.recs[r].data == v) begin
                  anchor_abs = trig_n[s] + 5 + i;
                  anchor_rel = dc.recs[r].t;
                end
            end
          end else if (s < 2) begin
            foreach (dc.recs[r])
              if (dc.recs[r].kind == DR_MARKER) begin
                anchor_abs = longint'(lb_ts[2 * s]) + tsbase + 4;
                anchor_rel = dc.recs[r].t;
              end
          end else if (!wrapped) begin
            anchor_abs = longint'(lb_ts[3]) + tsbase + 1;
            anchor_rel = 0;
          end
          if (anchor_abs < 0)
            fail($sformatf("slice %0d burst segment %0d holds no record of known sample", k, s));
          else if (anchor_abs + dc.t_last - anchor_rel != close_n[s])
            fail($sformatf("slice %0d burst segment %0d: closing record dated %0d, closing sample is %0d",
                           k, s, anchor_abs + dc.t_last - anchor_rel, close_n[s]));

          // end of data after the closing record
          cl = rb[k * 512 + close];
          if (dc.end_line != close)
            fail($sformatf("slice %0d burst segment %0d: closing record ends in line %0d, close line is %0d", k, s, dc.end_line, close));
          else
            for (int j = dc.end_byte; j < 32; j++)
              if (cl[8*j +: 8] != 8'h00)
                fail($sformatf("slice %0d burst segment %0d: byte %0d of close line %0d is %02h after the closing record",
                               k, s, j, close, cl[8*j +: 8]));
          if (k == burst_k)
            $display("INFO burst segment %0d of slice %0d: %0d records kept, close line %0d padded from byte %0d",
                     s, k, dc.recs.size(), close, dc.end_byte);
        end
      end
    end
  endtask

  // ---------------- ring ----------------
  function automatic int reg_list(int i);
    // RW slice registers in ring order: CONFIG, BYTE_MASK, SELECT, comparator words
    if (i == 0) return S_CONFIG;
    if (i == 1) return S_BYTE_MASK;
    if (i < 2 + B) return S_SELECT + i - 2;
    i -= 2 + B;
    return (i / W) * 8 + ((i / W) >= 3 ? 8'h48 : 8'h40) + i % W;
  endfunction

  task automatic t_ring();
    int nregs = 2 + B + 6 * W;
    logic [15:0] v;
    logic [15:0] val [4][256];
    ela_txn t;
    // reset values, read-only registers included
    for (int k = 0; k < 4; k++) begin
      rd(k + 1, S_ID, v);
      rd(k + 1, S_STATUS, v);
      rd(k + 1, S_WPTR, v);
      for (int i = 0; i < nregs; i++) rd(k + 1, reg_list(i), v);
    end
    // every register written and read back
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nregs; i++) begin
        int a = reg_list(i);
        val[k][a] = 16'($urandom);
        if (a == S_BYTE_MASK && val[k][a] == 0) val[k][a] = 16'h0001;
        post(c_write(k + 1, a, val[k][a]), t);
      end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nregs; i++) post(c_read(k + 1, reg_list(i)), t);
    wait_txn(t);
    // top registers
    for (int i = 0; i < 24; i++) begin
      int a = (i < 8) ? 8'h40 + $urandom_range(63) : 8'h80 + 8 * $urandom_range(15) + $urandom_range(4);
      post(c_write(0, a, $urandom), t);
      post(c_read(0, a), t);
    end
    wait_txn(t);
    verify("ring read-back");

    // writes during a capture are refused, reads answered
    set_segments(0);
    for (int k = 0; k < 4; k++) set_mask(k, FULL_MASK);
    clear_program(16);
    slot(0, 0, cond_any(IN_X0), act(0, A_STOP));
    for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
    for (int k = 0; k < 4; k++) tpct[k] = 20;
    start_capture();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++) begin
        int a = reg_list($urandom_range(nregs - 1));
        post(c_write(k + 1, a, $urandom), t);
        post(c_read(k + 1, a), t);
        post(c_read(k + 1, S_ID), t);
      end
    post(c_write(0, T_SEGMENTS, 3), t);
    post(c_write(0, 8'h45, 16'h1234), t);
    post(c_write(0, 8'h81, 16'h0020), t);
    post(c_read(0, T_SEGMENTS), t);
    post(c_read(0, T_STATUS), t);
    wait_txn(t);
    xpulse(cyc + 5, 2'b01);
    repeat (20) @(posedge clk);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nregs; i++) post(c_read(k + 1, reg_list(i)), t);
    for (int k = 0; k < 4; k++) post(c_read(k + 1, S_STATUS), t);
    post(c_read(0, T_SEGMENTS), t);
    post(c_read(0, 8'h45), t);
    post(c_read(0, 8'h81), t);
    wait_txn(t);
    verify("ring during capture");

    // Select sweep: SELECT[b] = (b + r) % 32 over r = 0 to 31 brings every probe byte
    // to every sample byte of every slice, and each capture drives every probe bit
    // both ways.
    for (int k = 0; k < 4; k++) begin
      set_mask(k, FULL_MASK);
      set_config(k, 1);
    end
    ready_pct = 100;
    gap_max = 0;
    for (int r = 0; r < 32; r++) begin
      longint at;
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < B; b++) begin
          cfg_sel[k][5*b +: 5] = 5'((b + r) % 32);
          post(c_write(k + 1, S_SELECT + b, (b + r) % 32), t);
        end
      wait_txn(t);
      start_capture();
      at = t_started + 4;
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 4; k++)
          for (int p = 0; p < 32; p++) poke(at + i, k, p, 8'(i == 0 ? 8'h00 : i == 1 ? 8'hFF : i == 2 ? 8'h55 : 8'hAA) ^ 8'(p));
      xpulse(at + 6, 2'b01);
      wait_edge(at + 16);
      wait_idle();
      read_log(0, 2);
      for (int k = 0; k < 4; k++) read_trace(k, 0, int'(lb_info[1][9*k +: 9]) + 1);
    end
    ready_pct = 80;
    gap_max = 2;
    verify("select sweep");
  endtask

  // ---------------- resets ----------------
  task automatic short_capture(int len);
    clear_program(1);
    slot(0, 0, cond_any(IN_X1), act(0, A_STOP));
    for (int k = 0; k < 4; k++) tmode[k] = TM_BUSY;
    start_capture();
    xpulse(t_started + len, 2'b10);
    wait_edge(t_started + len + 10);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    read_log(0, 2);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 16);
  endtask

  task automatic t_resets();
    ela_txn t, t2;
    logic [15:0] v;
    int judged;
    check_triggered(-1, "after the power-up reset", judged);
    set_segments(0);
    short_capture(200);
    check_triggered(-1, "after a capture stopped without a trigger", judged);
    verify("resets set-up");

    // capture reset after two of four beats of a TRACE response
    hold_words = 3;
    post(c_trace(1, 0, 1), t);
    while (t.words.size() < 3) @(posedge dbg_clk);
    repeat (6) @(posedge dbg_clk);
    pulse_reset(1, 0);
    hold_words = -1;
    wait_txn(t);
    // the third beat may have been on offer already and then counts as sent
    if (t.words.size() != 6 || t.words[0][59:56] != ST_OK || t.words[4] != 0 ||
        t.words[5] != {OP_TRACE, ST_ABORTED, 56'd0})
      fail($sformatf("TRACE cut by a capture reset after two beats answered %p", t.words));
    send(c_read(0, T_STATUS), t2);
    verify("capture reset in a TRACE response");

    // debug reset during a response, then an access in the first cycle after it
    hold_words = 5;
    post(c_trace(2, 0, 4), t);
    while (t.words.size() < 5) @(posedge dbg_clk);
    hold_words = -1;
    post(c_read(3, S_ID), t2);
    pulse_reset(0, 1);
    $display("INFO debug reset at edge %0d cut the TRACE of 4 lines after %0d of 18 words", cyc, t.words.size());
    wait_txn(t2);
    if (!t.dbg_cut) fail("debug reset did not cut the TRACE response");
    verify("debug reset in a TRACE response");

    // capture over a debug reset
    clear_program(1);
    slot(0, 0, cond_any(IN_X1), act(0, A_STOP));
    for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
    for (int k = 0; k < 4; k++) tpct[k] = 30;
    start_capture();
    repeat (40) @(posedge clk);
    pulse_reset(0, 1);
    repeat (40) @(posedge clk);
    xpulse(cyc + 4, 2'b10);
    repeat (20) @(posedge clk);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    read_log(0, 2);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 40);
    verify("capture over a debug reset");

    // capture reset in mid-traffic
    clear_program(1);
    slot(0, 0, cond_any(IN_X1), act(0, A_STOP));
    for (int k = 0; k < 4; k++) tmode[k] = TM_BUSY;
    start_capture();
    repeat (150) @(posedge clk);
    pulse_reset(1, 0);
    post(c_read(0, T_STATUS), t);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_txn(t);
    read_log(0, 2);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 120);
    verify("capture reset in mid-traffic");

    // Triggered kept through a debug reset alone, then cleared by a capture reset alone while
    // the post-trigger count runs. The read after the capture reset waits for dbg_in_ready, so
    // it is the first access that the port takes.
    begin
      longint set_at, reset_end;
      clear_program(1);
      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
      wr(0, 8'h40, 3000);
      for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
      for (int k = 0; k < 4; k++) tpct[k] = 30;
      start_capture();
      xpulse(t_started + 20, 2'b01);
      set_at = t_started + 22;
      wait_edge(set_at);
      check_triggered(set_at, "in the post-trigger part", judged);
      if (judged != TS_AFTER) fail("the read in the post-trigger part was not judged");
      pulse_reset(0, 1);
      check_triggered(set_at, "after a debug reset alone", judged);
      if (judged != TS_AFTER) fail("the read after the debug reset was not judged");
      pulse_reset(1, 0);
      reset_end = cyc;
      send(c_read(0, T_STATUS), t);
      judge_triggered(t, -1, "in the first read after a capture reset alone", judged);
      if (judged != TS_BEFORE) fail("the first read after the capture reset was not judged");
      $display("INFO first STATUS read after the capture reset accepted %0d edges after rst_n rose", t.t_accept - reset_end);
      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
      verify("triggered over resets");
    end

    // minimum-length resets alone and together, each followed at once by an access
    for (int kind = 0; kind < 3; kind++) begin
      post(c_read(4, S_CONFIG), t);
      wait_txn(t);
      pulse_reset(kind != 1, kind != 0);
      post(c_read(1 + kind, S_ID), t);
      wait_txn(t);
      post(c_read(0, T_ID), t);
      wait_txn(t);
    end
    verify("minimum-length resets");

    // fresh trace lines for the sweeps
    short_capture(120);
    verify("sweep set-up");

    // reset start swept over every cycle of a command and its response
    for (int kind = 0; kind < 3; kind++)
      for (int d = 0; d < 44; d++) begin
        ready_pct = 100;
        gap_max = 0;
        @(negedge dbg_clk);
        // a WRITE stores the value that SELECT already holds, so a cut one changes nothing
        if (d % 2) post(c_trace(1 + d % 4, 2 * d, 2), t);
        else if (d % 4 == 2) post(c_write(4, S_SELECT + d % B, 16'hA5E0 | (d % B)), t);
        else post(c_read(4, S_SELECT + d % B), t);
        repeat (d / 2 + 1) @(posedge dbg_clk);
        #(1.3 + 0.7 * (d % 2));
        post(c_read(0, T_ID), t2);
        pulse_reset(kind != 1, kind != 0);
        wait_txn(t2);
        if (kind != 1) begin
          post(c_read(4, S_CONFIG), t2);
          wait_txn(t2);
        end
      end
    ready_pct = 80;
    gap_max = 2;
    verify("reset sweeps");
  endtask

  // ---------------- readout gate ----------------
  task automatic t_readout_gate();
    int saw_not_idle = 0;
    set_segments(0);
    clear_program(1);
    slot(0, 0, cond_any(IN_X1), act(0, A_STOP | A_LOG));
    slot(0, 1, cond_any(IN_X0), act(0, A_LOG));
    for (int run = 0; run < 6; run++) begin
      ela_txn ts [$];
      ela_txn t;
      longint stop_at;
      bit ok_seen;
      for (int k = 0; k < 4; k++) tmode[k] = TM_BUSY;
      ready_pct = 100;
      gap_max = 0;
      start_capture();
      // log entries up to the last sample that the sequencer evaluates
      stop_at = t_started + 60;
      for (longint x = stop_at - 4; x <= stop_at + 8; x++) xpulse(x, (x == stop_at) ? 2'b11 : 2'b01);
      wait_edge(stop_at - 12 + 3 * run);
      for (int i = 0; i < 7; i++) post(c_trace(1 + run % 4, 24, 32), t);
      wait_txn(t);
      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
      // collect the burst from the event list
      ok_seen = 0;
      for (int i = chk.events.size() - 1; i >= 0 && ts.size() < 7; i--)
        if (chk.events[i].kind == EV_TXN && chk.events[i].txn.op() == OP_TRACE) ts.push_front(chk.events[i].txn);
      foreach (ts[i]) begin
        logic [3:0] st = ts[i].words[0][59:56];
        if (st == ST_OK) ok_seen = 1;
        else if (st == ST_NOT_IDLE) begin
          saw_not_idle++;
          if (ok_seen) fail("NOT_IDLE after an OK in one burst");
        end
      end
      if (!ok_seen) fail($sformatf("no TRACE of run %0d was served", run));
      ready_pct = 80;
      gap_max = 2;
      wait_idle();
      verify($sformatf("readout gate %0d", run));
    end
    $display("INFO %0d TRACE requests answered NOT_IDLE", saw_not_idle);
    if (saw_not_idle == 0) fail("no TRACE request met a busy slice");
  endtask

  // ---------------- overflow ----------------
  task automatic t_overflow();
    longint t0, n0, f1, m, close1;
    ela_txn t;
    set_segments(1);
    clear_program(1);
    slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
    wr(0, 8'h40, 3);
    wr(0, 8'h41, 10);
    start_capture();

    // Segment 0, laid out for 16 sample bytes. Thirteen records of 8 bytes after
    // the first full record end on byte 31 of line 3, so the next sample is the
    // keyframe of line 4. Twelve more and one of 5 bytes leave the marker at
    // byte 29 of line 7, and the marker's own sample is the keyframe of line 8.
    t0 = t_started + 20;
    for (int i = 0; i < 25; i++)
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < 4; b++) poke(t0 + 3 * i + (i >= 13 ? 4 : 0), k, 4 * (i % 4) + b, 8'(17 * i + b + 1));
    for (int k = 0; k < 4; k++) poke(t0 + 79, k, 3, 8'h77);
    n0 = t0 + 80;
    xpulse(n0 + 3, 2'b01);

    // segment 1: quiet for 65,534 samples and more
    f1 = n0 + 3 + 5 + 1;
    m = f1 + 65534 + 100;
    poke(f1 + 100, 0, 5, 8'h11);
    poke(f1 + 99, 2, 5, 8'h22);
    poke(f1 + 50, 3, 5, 8'h33);
    poke(f1 + 50 + 65534, 3, 6, 8'h44);
    xpulse(m - 4 + 3, 2'b01);
    close1 = m - 4 + 10 + 5;
    wait_edge(close1 + 10);
    wait_idle();
    read_log(0, 4);
    for (int k = 0; k < 4; k++) begin
      read_trace(k, 0, 10);
      read_trace(k, 256, 6);
    end
    verify("overflow");

    // keyframe lines of segment 0
    for (int k = 0; k < 4; k++) begin
      line_t l4 = rb[k * 512 + 4];
      line_t l7 = rb[k * 512 + 7];
      line_t l8 = rb[k * 512 + 8];
      sample_t s4 = crossbar(hist.probe_at(t0 + 37), k, cfg_sel[k]);
      sample_t s8 = crossbar(hist.probe_at(n0 + 4), k, cfg_sel[k]);
      if (l4[7:0] != 8'h81 || l4[23:8] != FULL_MASK || l4[39:24] != 16'd1 || l4[40 +: 128] != s4[127:0])
        fail($sformatf("slice %0d line 4 (header %02h) does not start with the full record of the next sample", k, l4[7:0]));
      if (l4[168 +: 16] != 16'h00F0 || l4[184 +: 16] != 16'd6)
        fail($sformatf("slice %0d line 4: the record behind the keyframe is not a plain change record", k));
      if (l7[232 +: 16] != 16'h0 || {l8[15:8], l7[248 +: 8]} != 16'd5)
        fail($sformatf("slice %0d: the marker does not run from byte 29 of line 7 into line 8", k));
      if (l8[7:0] != 8'h82 || l8[16 +: 16] != FULL_MASK || l8[32 +: 16] != 16'd0 || l8[48 +: 128] != s8[127:0])
        fail($sformatf("slice %0d line 8 (header %02h) does not hold the marker's sample as its keyframe", k, l8[7:0]));
    end
    begin
      ela_decoder dc [4];
      ela_recovery rc [4];
      bit wr_;
      int cl;
      for (int k = 0; k < 4; k++) begin
        dc[k] = new;
        rc[k] = new;
        decode_seg(k, 0, dc[k], rc[k], wr_, cl);
        if (rc[k].markers.size() != 1 || rc[k].markers[0] != n0 + 4)
          fail($sformatf("slice %0d: marker of segment 0 at %p, expected %0d", k, rc[k].markers, n0 + 4));
        dc[k] = new;
        rc[k] = new;
        decode_seg(k, 1, dc[k], rc[k], wr_, cl);
      end
      // slice 0: marker exactly 65,534 after its last record
      if (!(dc[0].recs.size() >= 3 && dc[0].recs[2].kind == DR_MARKER && dc[0].recs[2].t - dc[0].recs[1].t == 65534))
        fail("slice 0: the marker 65,534 samples after the last record is not alone with that delta");
      // slice 1: idle record coded 65,535 after 65,534 quiet samples
      if (!(dc[1].recs.size() >= 3 && dc[1].recs[1].kind == DR_IDLE && dc[1].recs[1].t == 65534 &&
            dc[1].recs[2].kind == DR_MARKER && dc[1].recs[2].t == 65634))
        fail("slice 1: no idle record after 65,534 quiet samples");
      // slice 3: data record with the largest delta and no idle record
      if (!(dc[3].recs.size() >= 3 && dc[3].recs[2].kind == DR_DATA && dc[3].recs[2].t - dc[3].recs[1].t == 65534))
        fail("slice 3: the change 65,534 samples after the last record is not a plain data record");
      for (int k = 0; k < 4; k++)
        if (rc[k].markers.size() != 1 || rc[k].markers[0] != m)
          fail($sformatf("slice %0d: marker of segment 1 at %p, expected %0d", k, rc[k].markers, m));
    end

    // Slice 0 without a byte mask or compression: every sample is full but gives
    // no data record. A marker that falls 65,534 samples into segment 1 takes
    // the place of the idle record due with it. The segment closes 65,534
    // samples after the marker, so the closing sample is full in every slice
    // and meets the next idle record: slice 0 writes the idle record there, and
    // the other slices a full record with delta 65,534 and no idle record.
    set_mask(0, 16'h0000);
    set_config(0, 0);
    wr(0, 8'h40, 0);
    wr(0, 8'h41, 65533);
    start_capture();
    n0 = t_started + 20;
    xpulse(n0 + 3, 2'b01);
    f1 = n0 + 5 + 1;
    m = f1 + 65533;
    xpulse(m - 4 + 3, 2'b01);
    close1 = m + 65534;
    wait_edge(close1 + 20);
    wait_idle();
    read_log(0, 4);
    for (int k = 0; k < 4; k++) read_trace(k, 256, 2);
    verify("overflow without a byte mask");
    begin
      line_t l = rb[256];
      if (l[7:0] != 8'h81 || l[39:8] != 32'hFFFE_0000 || l[71:40] != 32'hFFFF_0000 || l[255:72] != '0)
        fail($sformatf("slice 0: segment 1 does not hold the marker with delta 65,534 and the idle record of its close (%s)",
                       line_records(l)));
    end
    for (int k = 1; k < 4; k++) begin
      ela_decoder dc = new;
      ela_recovery rc = new;
      bit wr_;
      int cl;
      int n;
      decode_seg(k, 1, dc, rc, wr_, cl);
      n = dc.recs.size();
      if (!(n == 3 && dc.recs[1].kind == DR_MARKER && dc.recs[2].kind == DR_DATA && dc.recs[2].mask == FULL_MASK &&
            dc.recs[2].t - dc.recs[1].t == 65534))
        fail($sformatf("slice %0d: the closing record 65,534 samples after the marker is not a full record with that delta", k));
      if (rc.markers.size() != 1 || rc.markers[0] != m)
        fail($sformatf("slice %0d: marker of segment 1 at %p, expected %0d", k, rc.markers, m));
    end
  endtask

  // ---------------- log ----------------
  task automatic t_log();
    longint t0;
    logic [15:0] v;
    int missed = 0, logs = 0;
    int posts[4] = '{600, 400, 5, 5};
    set_segments(2);
    for (int s = 0; s < 4; s++) wr(0, 8'h40 + s, posts[s]);
    slot(0, 0, cond_any(IN_X0), act(1, A_TRIG | A_GO));
    slot(1, 0, cond_any(IN_X0), act(1, A_TRIG));
    slot(1, 1, cond_any(IN_X1), act(1, A_LOG));
    for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
    for (int k = 0; k < 4; k++) tpct[k] = 10;
    start_capture();
    t0 = t_started + 10;
    xpulse(t0, 2'b01);
    for (longint x = t0 + 50; x < t0 + 350; x++) xpulse(x, 2'b01);
    // LOG actions around the close of segment 0 (trigger sample t0-3, close t0+602)
    for (longint x = t0 + 598; x < t0 + 612; x++) xpulse(x, 2'b10);
    xpulse(t0 + 700, 2'b01);
    for (longint x = t0 + 750; x < t0 + 950; x++) xpulse(x, 2'b10);
    xpulse(t0 + 1200, 2'b01);
    xpulse(t0 + 1300, 2'b01);
    wait_edge(t0 + 1320);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    rd(0, T_STATUS, v);
    if (!v[6]) fail("log_overflow not set");
    rd(0, T_LOG_COUNT, v);
    if (v != 128) fail($sformatf("LOG_COUNT is %0d after the general area filled", v));
    read_log(0, 256);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 16);
    verify("log");
    for (int i = 128; i < 256; i++)
      if (lb_info.exists(i)) begin
        if (lb_info[i][47:46] == LOG_MISSED) missed++;
        if (lb_info[i][47:46] == LOG_ACTION) logs++;
      end
    if (missed != 1) fail($sformatf("%0d MISSED entries, one expected", missed));
    for (int s = 0; s < 4; s++)
      if (lb_info[2 * s][47:46] != LOG_TRIGGER || lb_info[2 * s + 1][47:46] != LOG_CLOSE)
        fail($sformatf("segment entries of segment %0d are not TRIGGER and CLOSE", s));
    $display("INFO log: %0d LOG entries and %0d MISSED in the general area", logs, missed);

    // exactly 128 entries, so the general area fills without a drop; slice 3
    // records nothing and closes on an all-zero line
    set_segments(0);
    set_mask(3, 16'h0000);
    clear_program(2);
    slot(0, 0, cond_any(IN_X1), act(0, A_LOG));
    slot(0, 1, cond_any(IN_X0), act(0, A_STOP));
    start_capture();
    t0 = t_started + 10;
    for (longint x = t0; x < t0 + 128; x++) xpulse(x, 2'b10);
    xpulse(t0 + 140, 2'b01);
    wait_edge(t0 + 160);
    wait_idle();
    rd(0, T_STATUS, v);
    if (v[6]) fail("log_overflow set by exactly 128 entries");
    rd(0, T_LOG_COUNT, v);
    if (v != 128) fail($sformatf("LOG_COUNT is %0d after 128 LOG actions", v));
    read_log(128, 128);
    read_trace(3, 0, 2);
    verify("log of 128 entries");
    if (rb[3 * 512] != '0) fail("slice 3 with no record did not close on an all-zero line");

    // One slot triggers and logs on every sample of 64 segments with a post-trigger
    // count of 0. Segment entries then take every write, so the queue fills:
    // LOG, then MISSED and LOG of one sample, then LOG, and the rest is dropped.
    set_segments(6);
    for (int s = 0; s < 64; s++) wr(0, 8'h40 + s, 0);
    slot(0, 0, cond_any(IN_X0), act(0, A_TRIG | A_LOG));
    slot(0, 1, 16'h0000, 16'h0000);
    start_capture();
    t0 = t_started + 10;
    for (longint x = t0; x < t0 + 160; x++) xpulse(x, 2'b01);
    wait_edge(t0 + 180);
    wait_idle();
    rd(0, T_STATUS, v);
    if (!v[6] || v[15:8] != 8'd64) fail($sformatf("STATUS %04h after 64 segments and a full queue", v));
    read_log(0, 256);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 16);
    verify("log queue");
    if (lb_info[128][47:46] != LOG_ACTION || lb_info[129][47:46] != LOG_MISSED ||
        lb_info[130][47:46] != LOG_ACTION || lb_info[131][47:46] != LOG_ACTION)
      fail("the general area does not start with LOG, MISSED, LOG, LOG");
    if (lb_ts[129] != lb_ts[128] + 1 || lb_ts[130] != lb_ts[129] || lb_ts[131] != lb_ts[130] + 1)
      fail("the first four general entries do not stamp samples n, n+1, n+1, n+2");
  endtask

  // ---------------- errors ----------------
  task automatic t_errors();
    ela_txn t;
    int bad_top [5] = '{8'h05, 8'h3F, 8'h85, 8'h87, 8'hFE};
    int bad_slice [7] = '{8'h05, 8'h0F, 8'h20, 8'h58, 8'h80, 8'hFF, 8'h30};
    foreach (bad_top[i]) begin
      post(c_read(0, bad_top[i]), t);
      post(c_write(0, bad_top[i], 16'hBEEF), t);
    end
    for (int k = 0; k < 4; k++)
      foreach (bad_slice[i]) begin
        post(c_read(k + 1, bad_slice[i]), t);
        post(c_write(k + 1, bad_slice[i], 16'h1234), t);
      end
    // read-only registers
    post(c_write(0, T_ID, 16'h0001), t);
    post(c_write(0, T_STATUS, 16'h0001), t);
    post(c_write(0, T_LOG_COUNT, 16'h0001), t);
    for (int k = 0; k < 4; k++) begin
      post(c_write(k + 1, S_ID, 16'h0001), t);
      post(c_write(k + 1, S_STATUS, 16'h0001), t);
      post(c_write(k + 1, S_WPTR, 16'h0001), t);
    end
    // opcodes and targets
    for (int op = 0; op < 16; op++)
      if (!(op inside {1, 2, 3, 4})) post({4'(op), 4'd1, 8'h01, 16'h0000}, t);
    for (int tg = 5; tg < 16; tg += 3) begin
      post(c_read(tg, 0), t);
      post(c_write(tg, 1, 16'h0001), t);
      post(c_trace(tg, 0, 1), t);
    end
    post(c_trace(0, 0, 1), t);
    // reserved fields are ignored
    post(c_trace(1, 3, 2) | 32'h0000_7E00, t);
    post(c_log(5, 3) | 32'h0F00_FF00, t);
    // segment count 7 is stored as 6
    post(c_write(0, T_SEGMENTS, 7), t);
    post(c_read(0, T_SEGMENTS), t);
    post(c_write(2, S_CONFIG, 16'h0071), t);
    post(c_read(2, S_CONFIG), t);
    post(c_write(0, T_SEGMENTS, 0), t);
    post(c_write(2, S_CONFIG, 16'h0001), t);
    // stop while not capturing
    post(c_write(0, T_CONTROL, 2), t);
    post(c_read(0, T_STATUS), t);
    post(c_read(0, T_CONTROL), t);
    wait_txn(t);
    verify("errors idle");

    // while capturing
    clear_program(1);
    slot(0, 0, cond_any(IN_X0), act(0, A_STOP));
    for (int k = 0; k < 4; k++) tmode[k] = TM_RANDOM;
    for (int k = 0; k < 4; k++) tpct[k] = 5;
    start_capture();
    post(c_trace(1, 0, 4), t);
    post(c_log(0, 4), t);
    post(c_write(0, T_CONTROL, 1), t);
    post(c_write(0, T_SEGMENTS, 2), t);
    post(c_write(3, S_CONFIG, 16'h0000), t);
    post(c_write(3, S_BYTE_MASK, 16'h0003), t);
    post(c_read(3, S_BYTE_MASK), t);
    post(c_read(0, 8'h40), t);
    post(c_read(0, T_ID), t);
    post(c_write(0, 8'h05, 16'h0001), t);
    wait_txn(t);
    xpulse(cyc + 3, 2'b01);
    repeat (12) @(posedge clk);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    post(c_read(0, T_SEGMENTS), t);
    post(c_read(3, S_CONFIG), t);
    post(c_write(0, T_CONTROL, 2), t);
    wait_txn(t);
    verify("errors while capturing");
  endtask

  // ---------------- sequencer ----------------
  task automatic t_sequencer();
    longint t0;
    int kind;
    int seen[3];
    check_triggered(-1, "after the power-up reset", kind);
    set_segments(1);
    for (int k = 0; k < 4; k++) poke(cyc + 2, k, 31, 8'h00);
    cmp_byte(0, 0, 15, 8'h3C);
    cmp_byte(1, 1, 15, 8'hC3);
    cmp_byte(2, 0, 15, 8'h99);
    // comparator 1 of slice 3: any change of sample bit 8*14 (edge only)
    wr(4, S_CMP1_EDGE + 7, 16'h0001);
    for (int s = 0; s < 2; s++) wr(0, 8'h40 + s, 6);
    for (int k = 0; k < 4; k++) tmode[k] = TM_SPARSE;
    for (int k = 0; k < 4; k++) tpct[k] = 100;

    // program 1: a chain over matches of different slices, xtrig_in and the counter
    wr(0, 8'h84, 25);
    slot(0, 0, cond_any(in_m(0, 0)), act(1, A_GO | A_LOAD, 1));
    slot(1, 0, cond_any(IN_CZ), act(2, A_GO | A_LOG));
    slot(1, 1, cond_any(in_m(1, 1)), act(0, A_LOG, 2));
    slot(2, 0, cond_all(in_m(2, 0) | IN_X1), act(3, A_GO | A_TRIG, 3));
    slot(2, 1, cond_any(in_m(2, 0)), act(0, A_LOG, 1));
    slot(3, 0, cond_any(in_m(3, 1) | IN_X0), act(3, A_STOP | A_LOG, 2));
    start_capture();
    t0 = t_started + 20;
    poke(t0, 0, 15, 8'h3C);
    poke(t0 + 1, 0, 15, 8'h00);
    for (int i = 0; i < 3; i++) begin
      poke(t0 + 5 + 4 * i, 1, 15, 8'hC3);
      poke(t0 + 6 + 4 * i, 1, 15, 8'h00);
    end
    // slice 2 matches alone, then together with xtrig_in[1]
    poke(t0 + 40, 2, 15, 8'h99);
    poke(t0 + 41, 2, 15, 8'h00);
    poke(t0 + 50, 2, 15, 8'h99);
    poke(t0 + 51, 2, 15, 8'h00);
    xpulse(t0 + 50 + 3, 2'b10);
    poke(t0 + 90, 3, 14, 8'h01);
    // the trigger falls on sample t0+50
    poll_triggered(t0 + 55, t0 + 80, "around the chain's trigger", seen);
    if (seen[TS_BEFORE] == 0 || seen[TS_AFTER] == 0) fail($sformatf("chain trigger: %p reads before, after and across", seen));
    wait_edge(t0 + 110);
    wait_idle();
    check_triggered(t0 + 55, "after the chain's stop", kind);
    read_log(0, 4);
    read_log(128, 16);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
    verify("sequencer chain");

    // program 2: slot priority, OR and AND of no input, trigger and stop in one slot
    clear_program(4);
    wr(0, 8'h8C, 4);
    slot(0, 0, cond_any(IN_X0), act(0, A_LOG, 1));
    slot(0, 1, cond_any(IN_X0 | IN_X1), act(1, A_GO | A_LOG, 2));
    slot(1, 0, cond_any(0), act(0, A_GO | A_STOP));
    slot(1, 1, cond_all(0), act(2, A_GO | A_LOAD, 3));
    slot(2, 0, cond_all(IN_CZ), act(3, A_GO, 1));
    slot(3, 0, cond_any(IN_X0), act(3, A_TRIG | A_STOP, 3));
    start_capture();
    t0 = t_started + 20;
    xpulse(t0, 2'b01);
    xpulse(t0 + 4, 2'b11);
    xpulse(t0 + 8, 2'b10);
    xpulse(t0 + 40, 2'b01);
    poll_triggered(t0 + 42, t0 + 25, "after a start", seen);
    if (seen[TS_BEFORE] == 0) fail("no read judged between the start and the trigger");
    wait_edge(t0 + 60);
    wait_idle();
    check_triggered(t0 + 42, "after a trigger and a stop in one slot", kind);
    if (kind != TS_AFTER) fail("the read after the trigger and stop was not judged");
    read_log(0, 2);
    read_log(128, 8);
    for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
    verify("sequencer priority");

    // program 3: counter reload and countdown with xtrig_out on every state
    clear_program(4);
    wr(0, 8'h84, 3);
    wr(0, 8'h8C, 7);
    slot(0, 0, cond_any(IN_X0), act(1, A_GO | A_LOAD, 1));
    slot(1, 0, cond_any(IN_CZ), act(2, A_GO | A_LOAD, 2));
    slot(1, 1, cond_any(IN_X1), act(1, A_LOAD));
    slot(2, 0, cond_any(IN_CZ), act(3, A_GO | A_TRIG, 3));
    slot(3, 0, cond_all(IN_X0 | IN_X1), act(0, A_GO | A_LOG, 1));
    slot(3, 1, cond_any(in_m(0, 0)), act(3, A_STOP));
    start_capture();
    t0 = t_started + 20;
    xpulse(t0, 2'b01);
    xpulse(t0 + 2, 2'b10);
    xpulse(t0 + 30, 2'b11);
    xpulse(t0 + 34, 2'b01);
    poke(t0 + 70, 0, 15, 8'h3C);
    poke(t0 + 71, 0, 15, 8'h00);
    wait_edge(t0 + 90);
    wait_idle();
    read_log(0, 4);
    read_log(128, 8);
    verify("sequencer counter");

    // Program 4: every comparator bit on its own. Comparator 0 compares all bits
    // with a value and comparator 1 wants every bit toggled. The sample walks
    // one bit away from each in turn, and a match pulses xtrig_out.
    begin
      sample_t base [4];
      sample_t cur [4];
      clear_program(4);
      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w < W; w++) base[k][16*w +: 16] = 16'($urandom);
        for (int w = 0; w < W; w++) begin
          wr(k + 1, S_CMP0_VALUE + w, base[k][16*w +: 16]);
          wr(k + 1, S_CMP0_MASK + w, 16'hFFFF);
          wr(k + 1, S_CMP0_EDGE + w, 16'h0000);
          wr(k + 1, S_CMP1_MASK + w, 16'h0000);
          wr(k + 1, S_CMP1_EDGE + w, 16'hFFFF);
        end
      end
      slot(0, 0, cond_any(in_m(0, 0) | in_m(1, 0) | in_m(2, 0) | in_m(3, 0)), act(0, 0, 1));
      slot(0, 1, cond_any(in_m(0, 1) | in_m(1, 1) | in_m(2, 1) | in_m(3, 1)), act(0, 0, 2));
      for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
      start_capture();
      t0 = t_started + 20;
      for (int i = 0; i <= 8 * B; i++)
        for (int k = 0; k < 4; k++) begin
          cur[k] = (i == 0) ? base[k] : base[k] ^ (sample_t'(1) << (i - 1));
          for (int b = 0; b < B; b++) poke(t0 + i, k, b, cur[k][8*b +: 8]);
        end
      for (int i = 0; i <= 8 * B; i++)
        for (int k = 0; k < 4; k++) begin
          cur[k] = (i == 0) ? ~cur[k] : cur[k] ^ ~(sample_t'(1) << (i - 1));
          for (int b = 0; b < B; b++) poke(t0 + 8 * B + 2 + i, k, b, cur[k][8*b +: 8]);
        end
      wait_edge(t0 + 16 * B + 10);
      wr(0, T_CONTROL, 2);
      wait_idle();
      check_triggered(-1, "after a capture stopped without a trigger", kind);
      verify("sequencer comparator bits");
    end

    // Program 5: reads back to back across the first trigger, whose edge n+5 moves by one cycle
    // per capture against them. Every read after the start is judged unless its window holds
    // the edge.
    begin
      int count[3] = '{0, 0, 0};
      longint lead = 1000, lag = 1000;
      clear_program(4);
      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG));
      slot(0, 1, cond_any(IN_X1), act(0, A_STOP));
      wr(0, 8'h40, 400);
      ready_pct = 100;
      gap_max = 0;
      for (int d = 0; d < 24; d++) begin
        ela_txn reads[$];
        ela_txn t;
        longint set_at;
        start_capture();
        xpulse(t_started + 40 + d, 2'b01);
        set_at = t_started + 40 + d + 2;
        for (int i = 0; i < 8; i++) begin
          post(c_read(0, T_STATUS), t);
          reads.push_back(t);
        end
        wait_txn(t);
        xpulse(cyc + 4, 2'b10);
        foreach (reads[i]) begin
          judge_triggered(reads[i], set_at, $sformatf("in sweep step %0d", d), kind);
          count[kind]++;
          if (kind == TS_BEFORE && set_at - reads[i].t_hdr < lead) lead = set_at - reads[i].t_hdr;
          if (kind == TS_AFTER && reads[i].t_accept - set_at < lag) lag = reads[i].t_accept - set_at;
          if (kind == TS_ACROSS && reads[i].t_accept > t_start_hdr + 1)
            $display("INFO sweep step %0d: read from edge n+5-%0d to n+5+%0d reads %0d", d,
                     set_at - reads[i].t_accept, reads[i].t_hdr - set_at, reads[i].words[0][7]);
        end
        wait_idle();
      end
      ready_pct = 80;
      gap_max = 2;
      $display("INFO triggered sweep: %0d reads before edge n+5, %0d after, %0d across; nearest ended %0d edges before it, nearest began %0d after",
               count[TS_BEFORE], count[TS_AFTER], count[TS_ACROSS], lead, lag);
      if (lead > 1 || lag > 1) fail("the sweep placed no read next to edge n+5");
      verify("sequencer trigger status");
    end

    // Program 6: segment 0 has a post-trigger count of 0, so it closes at the trigger's edge
    // n+5, the edge that sets triggered. The next two slots step the state on samples n+1 and
    // n+2, and the second stops, which closes segment 1 at edge n+6. State 1 then marks a read
    // carried out in the cycle before edge n+5 and a closed count of 1 one carried out in the
    // cycle after it.
    begin
      int at_state [4] = '{0, 0, 0, 0};
      int closed_in [4] = '{0, 0, 1, 2};
      clear_program(4);
      slot(0, 0, cond_any(IN_X0), act(1, A_GO | A_TRIG));
      slot(1, 0, cond_all(0), act(2, A_GO));
      slot(2, 0, cond_all(0), act(3, A_GO | A_STOP));
      wr(0, 8'h40, 0);
      ready_pct = 100;
      gap_max = 0;
      for (int d = 0; d < 24; d++) begin
        ela_txn reads[$];
        ela_txn t;
        start_capture();
        xpulse(t_started + 40 + d, 2'b01);
        for (int i = 0; i < 8; i++) begin
          post(c_read(0, T_STATUS), t);
          reads.push_back(t);
        end
        wait_txn(t);
        foreach (reads[i]) begin
          logic [15:0] v;
          int st;
          if (reads[i].words.size() == 0 || reads[i].words[0][59:56] != ST_OK) begin
            fail($sformatf("STATUS read %0d of post count 0 step %0d not answered OK", i, d));
            continue;
          end
          v = reads[i].words[0][15:0];
          st = int'(v[5:2]);
          if (v[7] != (v[15:8] != 8'd0))
            fail($sformatf("post count 0 step %0d: STATUS %04h shows triggered %0d with closed count %0d", d, v, v[7], v[15:8]));
          if (st > 3 || v[15:8] != 8'(closed_in[st & 3]))
            fail($sformatf("post count 0 step %0d: STATUS %04h shows state %0d with closed count %0d", d, v, st, v[15:8]));
          else at_state[st]++;
        end
        wait_idle();
      end
      ready_pct = 80;
      gap_max = 2;
      $display("INFO post count 0 sweep: %0d reads before edge n+4, %0d in the cycle before edge n+5, %0d in the cycle after it, %0d later",
               at_state[0], at_state[1], at_state[2], at_state[3]);
      if (at_state[1] == 0) fail("no read of the post count 0 sweep fell in the cycle before edge n+5");
      if (at_state[2] == 0) fail("no read of the post count 0 sweep fell in the cycle after edge n+5");
      verify("sequencer post count 0");
    end

    // Program 7: a stop on sample n, and a trigger with a log and an xtrig_out pulse on one of
    // samples n+1 to n+3, which reach the sequencer after cap_run has fallen. The log entry
    // shows that the slot acted, and the trigger must leave no trace.
    for (int late = 1; late <= 3; late++) begin
      longint stop_n, trig_n;
      clear_program(4);
      slot(0, 0, cond_any(IN_X0), act(0, A_TRIG | A_LOG, 1));
      slot(0, 1, cond_any(IN_X1), act(0, A_STOP, 2));
      start_capture();
      stop_n = t_started + 30;
      trig_n = stop_n + late;
      xpulse(stop_n + 3, 2'b10);
      xpulse(trig_n + 3, 2'b01);
      wait_edge(stop_n + 20);
      wait_idle();
      check_triggered(-1, $sformatf("after a trigger on sample n+%0d of a stop", late), kind);
      if (kind != TS_BEFORE) fail($sformatf("the read after a trigger on sample n+%0d of a stop was not judged", late));
      read_log(0, 2);
      read_log(128, 1);
      for (int k = 0; k < 4; k++) read_trace(k, 0, 8);
      verify($sformatf("sequencer trigger on sample n+%0d of a stop", late));
      if (longint'(lb_ts[0]) + tsbase == trig_n)
        fail($sformatf("TRIGGER entry written for sample n+%0d of a stop", late));
      if (lb_info[1][47:46] != LOG_CLOSE || lb_info[1][36] || longint'(lb_ts[1]) + tsbase != stop_n + 4)
        fail($sformatf("CLOSE entry %012h at stamp %0d after a trigger on sample n+%0d of a stop", lb_info[1], lb_ts[1], late));
      if (lb_info[128][47:46] != LOG_ACTION || longint'(lb_ts[128]) + tsbase != trig_n)
        fail($sformatf("no LOG entry for sample n+%0d of a stop", late));
      for (int k = 0; k < 4; k++) begin
        ela_decoder dc = new;
        ela_recovery rc = new;
        bit wrapped;
        int close;
        decode_seg(k, 0, dc, rc, wrapped, close);
        if (rc.markers.size() != 0)
          fail($sformatf("slice %0d holds markers %p after a trigger on sample n+%0d of a stop", k, rc.markers, late));
      end
    end
  endtask

  // ---------------- random ----------------
  task automatic t_random();
    int segs = $urandom_range(6);
    int nseg = 1 << segs;
    int states = 2 + $urandom_range(6);
    int len = 2500 + $urandom_range(1500);
    logic [15:0] v;
    ela_txn t;
    set_segments(segs);
    for (int k = 0; k < 4; k++) begin
      select_t s;
      for (int b = 0; b < B; b++) s[5*b +: 5] = 5'($urandom_range(31));
      set_select(k, s);
      if ($urandom_range(3) == 0) set_mask(k, 16'($urandom) | 16'h0001);
      set_config(k, $urandom_range(3) != 0);
      for (int c = 0; c < 2; c++) begin
        int w = $urandom_range(W - 1);
        wr(k + 1, (c ? S_CMP1_VALUE : S_CMP0_VALUE) + w, $urandom);
        wr(k + 1, (c ? S_CMP1_MASK : S_CMP0_MASK) + w, 16'h0003 << $urandom_range(14));
        if ($urandom_range(2) == 0) wr(k + 1, (c ? S_CMP1_EDGE : S_CMP0_EDGE) + $urandom_range(W - 1), 16'h0001 << $urandom_range(15));
      end
      tmode[k] = $urandom_range(1, 4);
      tpct[k] = (tmode[k] == TM_SPARSE) ? 50 + $urandom_range(400) : 2 + $urandom_range(30);
    end
    for (int s = 0; s < nseg; s++) wr(0, 8'h40 + s, $urandom_range(nseg > 8 ? 40 : 300));
    // state 0 waits for xtrig_in[0], which starts only once the capture runs
    slot(0, 0, cond_any(IN_X0), act(1, A_GO | A_TRIG, $urandom_range(3)));
    for (int q = 1; q < states; q++) begin
      for (int s = 0; s < 2; s++) begin
        int flags = 0;
        int sel = $urandom_range(2047) & ($urandom_range(1) ? 16'h0700 : 16'h07FF);
        if (sel == 0) sel = IN_CZ;
        if ($urandom_range(3) == 0) flags |= A_GO;
        if ($urandom_range(2) == 0) flags |= A_TRIG;
        else if ($urandom_range(3) == 0) flags |= A_LOG;
        if ($urandom_range(40) == 0) flags |= A_STOP;
        if ($urandom_range(3) == 0) flags |= A_LOAD;
        slot(q, s, $urandom_range(1) ? cond_any(sel) : cond_all(sel & 16'h0303),
             act($urandom_range(states - 1), flags, $urandom_range(3)));
      end
      wr(0, 8'h84 + 8 * q, $urandom_range(60));
    end
    start_capture();
    for (longint x = t_started + 10; x < t_started + len; x += 1 + $urandom_range(60))
      xpulse(x, 2'($urandom_range(1, 3)));
    wait_edge(t_started + len);
    rd(0, T_STATUS, v);
    if (v[0]) send(c_write(0, T_CONTROL, 2), t);
    for (int k = 0; k < 4; k++) tmode[k] = TM_QUIET;
    wait_idle();
    rd(0, T_STATUS, v);
    rd(0, T_LOG_COUNT, v);
    for (int k = 0; k < 4; k++) begin
      rd(k + 1, S_STATUS, v);
      rd(k + 1, S_WPTR, v);
    end
    read_log(0, 256);
    read_all_slices();
    verify("random");
    $display("INFO random: %0d segments, %0d states, capture of %0d cycles", nseg, states, len);
  endtask

  // ===============================================================
  // Main
  // ===============================================================
  initial begin
    real limit_ms;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    limit_ms = (test == "overflow") ? 3.0 : 2.0;
    hist.probe.push_back('0);
    hist.probe.push_back('0);
    hist.xin.push_back('0);
    hist.xin.push_back('0);
    hist.xout.push_back('0);
    cfg_reset_view();
    chk.add_reset(0, 0);

    // Power-up reset
    // The clocks run for a few cycles before both resets are asserted for their minimum length.
    // In two-state simulation a reset net that starts low never falls, so registers on a gated
    // clock would keep their random start values, where in silicon the reset level clears them.
    // Outputs are judged from the assertion on.
    #(40.3);
    rst_n = 1'b0;
    dbg_rst_n = 1'b0;
    powered = 1;
    chk.xout_from = cyc + 1;
    #(107.0);
    rst_n = 1'b1;
    dbg_rst_n = 1'b1;
    tsbase = cyc + 2;
    chk.events[0].tsbase = tsbase;
    settle();
    fork
      begin
        #(limit_ms * 1.0e6);
        fatal($sformatf("watchdog: %s still running after %0.1f ms", test, limit_ms));
      end
    join_none
    case (test)
      "workload":     t_workload();
      "keyframe":     t_keyframe();
      "marker":       t_marker();
      "segments":     t_segments();
      "ring":         t_ring();
      "resets":       t_resets();
      "readout_gate": t_readout_gate();
      "overflow":     t_overflow();
      "log":          t_log();
      "errors":       t_errors();
      "sequencer":    t_sequencer();
      "random":       t_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    settle();
    verify($sformatf("%s end", test));
    if ($value$plusargs("dump=%s", dump_arg) && $sscanf(dump_arg, "%d,%d,%d", dump_k, dump_first, dump_n) == 3)
      dump_lines(dump_k, dump_first, dump_n);
    $display("FIGURE cycles %0d", cyc);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test, fails);
    $finish;
  end

endmodule
