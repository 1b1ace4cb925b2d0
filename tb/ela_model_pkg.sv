// ---------------------------------------------------------------
// ela_model_pkg.sv  Reference model and trace decoder of the ELA
// ---------------------------------------------------------------
package ela_model_pkg;
  import ela_pkg::*;

  localparam int B = SAMPLE_BYTES;
  localparam int W = SAMPLE_BYTES / 2;

  typedef logic [8*B-1:0]   sample_t;
  typedef logic [1023:0]    probe_t;
  typedef logic [255:0]     line_t;
  typedef logic [15:0]      bmask_t;
  typedef logic [5*B-1:0]   select_t;
  typedef logic [4*8*B-1:0] quad_t;

  localparam bmask_t FULL_MASK = bmask_t'((32'd1 << B) - 1);
  localparam logic [63:0] ALL_ONES = 64'hFFFF_FFFF_FFFF_FFFF;

  // Timing bounds that the specification leaves to the design. The slices are
  // idle and the log queue drained within IDLE_LATENCY cycles of the closing
  // sample, and a capture reset may lose lines and entries of the last
  // RESET_MARGIN cycles before it.
  localparam int IDLE_LATENCY = 40;
  localparam int RESET_MARGIN = 16;

  // Register addresses
  localparam logic [7:0] T_ID = 8'h00, T_CONTROL = 8'h01, T_SEGMENTS = 8'h02, T_STATUS = 8'h03, T_LOG_COUNT = 8'h04;
  localparam logic [7:0] S_ID = 8'h00, S_CONFIG = 8'h01, S_BYTE_MASK = 8'h02, S_STATUS = 8'h03, S_WPTR = 8'h04;
  localparam logic [7:0] S_SELECT = 8'h10, S_CMP0_VALUE = 8'h40, S_CMP0_MASK = 8'h48, S_CMP0_EDGE = 8'h50;
  localparam logic [7:0] S_CMP1_VALUE = 8'h60, S_CMP1_MASK = 8'h68, S_CMP1_EDGE = 8'h70;

  // Register kinds
  localparam int RK_NONE = 0, RK_RO = 1, RK_CAP = 2, RK_CONTROL = 3;

  // ===============================================================
  // Recorded stimulus and outputs, indexed by clk at_edge
  // ===============================================================
  class ela_history;
    probe_t     probe[$];
    logic [1:0] xin[$];
    logic [1:0] xout[$];

    function probe_t probe_at(longint n);
      if (n < 0 || n >= probe.size()) return '0;
      return probe[n];
    endfunction

    function logic [1:0] xin_at(longint n);
      if (n < 0 || n >= xin.size()) return '0;
      return xin[n];
    endfunction

    function logic [1:0] xout_at(longint n);
      if (n < 0 || n >= xout.size()) return '0;
      return xout[n];
    endfunction
  endclass

  // ===============================================================
  // Sample helpers
  // ===============================================================
  function automatic sample_t crossbar(probe_t p, int k, select_t sel);
    sample_t s;
    for (int b = 0; b < B; b++) s[8*b +: 8] = p[256*k + 8*int'(sel[5*b +: 5]) +: 8];
    return s;
  endfunction

  function automatic bmask_t byte_changes(sample_t a, sample_t b);
    bmask_t m = '0;
    for (int i = 0; i < B; i++) m[i] = (a[8*i +: 8] != b[8*i +: 8]);
    return m;
  endfunction

  function automatic int popcount16(bmask_t m);
    int n = 0;
    for (int i = 0; i < 16; i++) n += int'(m[i]);
    return n;
  endfunction

  function automatic logic [63:0] header_word(logic [3:0] op, logic [3:0] st, logic [3:0] tgt, int len,
                                              logic [15:0] af, logic [15:0] dat);
    return {op, st, tgt, 20'(len), af, dat};
  endfunction

  // ===============================================================
  // One debug transaction as the host saw it
  // ===============================================================
  class ela_txn;
    int          id;
    logic [31:0] cmd;
    longint      t_accept;
    longint      t_hdr;
    longint      t_end;
    logic [63:0] words[$];
    bit          done;
    bit          dbg_cut;
    bit          cap_cut;
    string       note;

    function logic [3:0] op();  return cmd[31:28]; endfunction
    function logic [3:0] tgt(); return cmd[27:24]; endfunction
    function bit has_trailer(); return cmd[31:28] == OP_TRACE || cmd[31:28] == OP_LOG; endfunction
  endclass

  localparam int EV_TXN = 0, EV_CAPRST = 1;

  class ela_event;
    int     kind;
    ela_txn txn;
    longint at_edge;
    longint tsbase;
  endclass

  // ===============================================================
  // Samples and matches of one capture, shared by all fit candidates
  // ===============================================================
  class ela_scope;
    longint     base;
    longint     last;
    quad_t      xs[$];
    logic [63:0] chg[$];
    logic [7:0] mt[$];
    logic [1:0] xi[$];

    function sample_t sample(int k, longint n);
      quad_t q = xs[n - base];
      return q[8*B*k +: 8*B];
    endfunction

    function bmask_t changes(int k, longint n);
      logic [63:0] c = chg[n - base];
      return c[16*k +: 16];
    endfunction

    function logic [7:0] match_bits(longint n);
      if (n < base || n > last) return '0;
      return mt[n - base];
    endfunction

    function logic [1:0] xtrig(longint n);
      if (n < base || n > last) return '0;
      return xi[n - base];
    endfunction
  endclass

  // Log entry on its way to the log SRAMs
  typedef struct packed {
    logic [7:0]  index;
    logic [47:0] ts;
    logic [47:0] info;
    logic        sure;
  } entry_t;

  // ===============================================================
  // The ELA: registers, capture, log and debug responses
  // ===============================================================
  class ela_model;
    ela_history h;

    // registers
    logic [15:0] treg [256];
    logic [15:0] sreg [4][256];

    // memories
    line_t       mem     [4][512];
    bit          mem_ok  [4][512];
    logic [47:0] log_ts  [256];
    logic [47:0] log_info[256];
    bit          log_ok  [256];

    // capture summary
    bit      cap_valid;
    longint  cap_e;
    longint  cap_end;
    bit      cap_by_reset;
    bit      cap_error;
    string   cap_msg;
    longint  tsbase;

    // top state after the capture
    logic [3:0] seq_state;
    int         closed;
    bit         log_ovf;
    int         log_count;
    int         log_ptr;
    int         log_taken;
    longint     log_end;

    // STATUS.triggered: its value before the start edge, and the edge that sets it (-1 for none)
    bit         trg_before;
    longint     trg_at;

    // slice state after the capture
    int  sl_seg  [4];
    int  sl_wptr [4];

    // expected xtrig_out, by at_edge
    logic [1:0] xout_exp [longint];

    // fit parameters of the capture in the current scope
    ela_scope sc;
    longint   fit_e;
    longint   fit_stop;
    longint   fit_reset;
    int       start_id;

    // report control
    bit       report;
    int       mismatches;
    int       printed;
    string    tag;

    // ---------------- capture working state ----------------
    logic [3:0]  c_state;
    logic [15:0] c_cnt;
    int          c_seg;
    bit          c_post;
    longint      c_close_at;
    logic [63:0] c_missed;
    int          c_nseg;
    entry_t      segq[$];
    entry_t      genq[$];

    bit          c_compress [4];
    bmask_t      c_bmask [4];
    int          c_segs [4];

    bit          s_cap     [4];
    bit          s_newseg  [4];
    int          s_seg     [4];
    int          s_first   [4];
    int          s_size    [4];
    int          s_line    [4];
    int          s_off     [4];
    line_t       s_buf     [4];
    logic [4:0]  s_hfirst  [4];
    bit          s_hkf     [4];
    bit          s_kfdue   [4];
    bit          s_wrapped [4];
    int          s_wptr    [4];
    longint      s_last    [4];
    bit          s_firstrec[4];
    longint      s_segstart[4];
    int          s_wring   [4][8];
    bit          s_rring   [4][8];
    bit          s_any     [4];
    longint      s_unsure_from;

    function new(ela_history hist);
      h = hist;
      for (int k = 0; k < 4; k++)
        for (int l = 0; l < 512; l++) begin
          mem[k][l] = '0;
          mem_ok[k][l] = 0;
        end
      for (int i = 0; i < 256; i++) begin
        log_ts[i] = '0;
        log_info[i] = '0;
        log_ok[i] = 0;
      end
      tsbase = 0;
      report = 0;
      tag = "";
      reset_capture_domain();
    endfunction

    function ela_model clone();
      ela_model c = new this;
      return c;
    endfunction

    // ---------------------------------------------------------------
    // Register map
    // ---------------------------------------------------------------
    function void reset_capture_domain();
      for (int a = 0; a < 256; a++) treg[a] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 256; a++) sreg[k][a] = '0;
        sreg[k][S_CONFIG] = 16'h0001;
        sreg[k][S_BYTE_MASK] = FULL_MASK;
        for (int b = 0; b < B; b++) sreg[k][S_SELECT + b] = 16'(b);
        sl_seg[k] = 0;
        sl_wptr[k] = 0;
      end
      cap_valid = 0;
      cap_by_reset = 0;
      seq_state = 0;
      closed = 0;
      log_ovf = 0;
      log_count = 0;
      log_ptr = 128;
      log_taken = 0;
      log_end = 0;
      trg_before = 0;
      trg_at = -1;
    endfunction

    static function int top_kind(logic [7:0] a);
      if (a == T_ID || a == T_STATUS || a == T_LOG_COUNT) return RK_RO;
      if (a == T_CONTROL) return RK_CONTROL;
      if (a == T_SEGMENTS) return RK_CAP;
      if (a >= 8'h40 && a < 8'h80) return RK_CAP;
      if (a >= 8'h80 && a[2:0] <= 3'd4) return RK_CAP;
      return RK_NONE;
    endfunction

    static function int slice_kind(logic [7:0] a);
      if (a == S_ID || a == S_STATUS || a == S_WPTR) return RK_RO;
      if (a == S_CONFIG || a == S_BYTE_MASK) return RK_CAP;
      if (a >= S_SELECT && a < S_SELECT + B) return RK_CAP;
      if ((a & 8'hF8) inside {S_CMP0_VALUE, S_CMP0_MASK, S_CMP0_EDGE, S_CMP1_VALUE, S_CMP1_MASK, S_CMP1_EDGE} &&
          a[2:0] < W) return RK_CAP;
      return RK_NONE;
    endfunction

    static function logic [15:0] top_store(logic [7:0] a, logic [15:0] d);
      if (a == T_SEGMENTS) return (d[2:0] == 3'd7) ? 16'd6 : {13'd0, d[2:0]};
      if (a >= 8'h80 && (a[2:0] == 3'd0 || a[2:0] == 3'd2)) return d & 16'h8FFF;
      if (a >= 8'h80 && (a[2:0] == 3'd1 || a[2:0] == 3'd3)) return d & 16'h07FF;
      return d;
    endfunction

    static function logic [15:0] slice_store(logic [7:0] a, logic [15:0] d);
      logic [2:0] s;
      if (a == S_CONFIG) begin
        s = (d[6:4] == 3'd7) ? 3'd6 : d[6:4];
        return {9'd0, s, 3'd0, d[0]};
      end
      if (a == S_BYTE_MASK) return d & FULL_MASK;
      if (a >= S_SELECT && a < S_SELECT + B) return d & 16'h001F;
      return d;
    endfunction

    function select_t slice_select(int k);
      select_t s;
      for (int b = 0; b < B; b++) s[5*b +: 5] = sreg[k][S_SELECT + b][4:0];
      return s;
    endfunction

    function sample_t cmp_vector(int k, logic [7:0] base_addr);
      sample_t v;
      for (int w = 0; w < W; w++) v[16*w +: 16] = sreg[k][base_addr + w];
      return v;
    endfunction

    // ---------------------------------------------------------------
    // Scope: crossbar samples and matches for a capture
    // ---------------------------------------------------------------
    function ela_scope make_scope(longint from, longint upto);
      ela_scope s = new;
      select_t sel [4];
      sample_t cv [4][2], cm [4][2], ce [4][2];
      quad_t   prev_q, q;
      logic [63:0] c;
      logic [7:0] m;
      if (from < 1) from = 1;
      if (upto > h.probe.size() - 1) upto = h.probe.size() - 1;
      s.base = from;
      s.last = upto;
      for (int k = 0; k < 4; k++) begin
        sel[k] = slice_select(k);
        cv[k][0] = cmp_vector(k, S_CMP0_VALUE);
        cm[k][0] = cmp_vector(k, S_CMP0_MASK);
        ce[k][0] = cmp_vector(k, S_CMP0_EDGE);
        cv[k][1] = cmp_vector(k, S_CMP1_VALUE);
        cm[k][1] = cmp_vector(k, S_CMP1_MASK);
        ce[k][1] = cmp_vector(k, S_CMP1_EDGE);
      end
      for (int k = 0; k < 4; k++) prev_q[8*B*k +: 8*B] = crossbar(h.probe_at(from - 1), k, sel[k]);
      for (longint n = from; n <= upto; n++) begin
        probe_t p = h.probe[n];
        for (int k = 0; k < 4; k++) begin
          sample_t cur = crossbar(p, k, sel[k]);
          sample_t prv = prev_q[8*B*k +: 8*B];
          q[8*B*k +: 8*B] = cur;
          c[16*k +: 16] = byte_changes(cur, prv);
          for (int j = 0; j < 2; j++)
            m[2*k+j] = (((cur ^ cv[k][j]) & cm[k][j]) == '0) && (((cur ^ prv) & ce[k][j]) == ce[k][j]);
        end
        s.xs.push_back(q);
        s.chg.push_back(c);
        s.mt.push_back(m);
        s.xi.push_back(h.xin_at(n));
        prev_q = q;
      end
      return s;
    endfunction

    // ---------------------------------------------------------------
    // Slice: change encoder, line accounting and line store
    // ---------------------------------------------------------------
    function void store_line(int k, longint x);
      line_t l = s_buf[k];
      l[7:0] = {s_hkf[k], 2'b00, s_hfirst[k]};
      mem[k][s_line[k]] = l;
      mem_ok[k][s_line[k]] = (x < s_unsure_from);
    endfunction

    function int next_line(int k);
      int nl = s_line[k] + 1;
      return (nl == s_first[k] + s_size[k]) ? s_first[k] : nl;
    endfunction

    function void advance_line(int k);
      int nl = next_line(k);
      if (nl == s_first[k]) s_wrapped[k] = 1;
      s_line[k] = nl;
      s_off[k] = 1;
      s_buf[k] = '0;
      s_hfirst[k] = '0;
      s_hkf[k] = 0;
    endfunction

    // line of the next free byte
    function int free_line(int k);
      return (s_off[k] == 32) ? next_line(k) : s_line[k];
    endfunction

    // Returns 1 when the record takes the stream into a line whose number is a
    // multiple of 4, a record that ends on byte 31 of the line before included.
    function bit put_record(int k, logic [159:0] rec, int len, bit take_kf, longint x);
      int from;
      if (s_off[k] == 32) advance_line(k);
      from = s_line[k];
      if (s_hfirst[k] == 0) s_hfirst[k] = 5'(s_off[k]);
      if (take_kf || s_firstrec[k]) s_hkf[k] = 1;
      s_firstrec[k] = 0;
      for (int i = 0; i < len; i++) begin
        if (s_off[k] == 32) advance_line(k);
        s_buf[k][8*s_off[k] +: 8] = rec[8*i +: 8];
        s_off[k]++;
        s_wptr[k] = s_line[k];
        if (s_off[k] == 32) store_line(k, x);
      end
      return free_line(k) != from && free_line(k) % 4 == 0;
    endfunction

    function void open_segment(int k, int s, longint x);
      s_seg[k] = s % (1 << c_segs[k]);
      s_size[k] = 512 >> c_segs[k];
      s_first[k] = s_seg[k] * s_size[k];
      s_line[k] = s_first[k];
      s_off[k] = 1;
      s_buf[k] = '0;
      s_hfirst[k] = '0;
      s_hkf[k] = 0;
      s_kfdue[k] = 1;
      s_wrapped[k] = 0;
      s_wptr[k] = s_first[k];
      s_last[k] = x - 1;
      s_firstrec[k] = 1;
      s_segstart[k] = x;
      s_any[k] = 0;
    endfunction

    function void slice_step(int k, longint x, bit run, bit trig, bit nxt);
      bit closing, emitted, full, key, key_next;
      bmask_t chg, m;
      sample_t cur;
      logic [159:0] rec;
      int len;
      longint d;
      if (!s_cap[k]) begin
        if (run && x == fit_e) begin
          s_cap[k] = 1;
          open_segment(k, 0, x);
        end else begin
          s_wring[k][x & 7] = s_wptr[k];
          s_rring[k][x & 7] = s_wrapped[k];
          return;
        end
      end else if (s_newseg[k]) begin
        s_newseg[k] = 0;
        open_segment(k, s_seg[k] + 1, x);
      end
      closing = nxt || !run;
      emitted = 0;
      key_next = 0;

      // A keyframe due from an earlier sample, or from this sample's marker,
      // is taken by this sample's data record.
      key = s_kfdue[k];

      // trigger marker
      if (trig) begin
        d = x - s_last[k];
        rec = '0;
        rec[31:16] = 16'(d);
        if (put_record(k, rec, 4, 0, x)) key = 1;
        s_last[k] = x;
        emitted = 1;
      end

      // data record
      if (c_bmask[k] != '0) begin
        chg = sc.changes(k, x) & c_bmask[k];
        full = (x == s_segstart[k]) || closing || !c_compress[k] || key;
        if (full || chg != '0) begin
          m = full ? c_bmask[k] : chg;
          cur = sc.sample(k, x);
          d = x - s_last[k];
          rec = '0;
          rec[15:0] = m;
          rec[31:16] = 16'(d);
          len = 4;
          for (int b = 0; b < B; b++)
            if (m[b]) begin
              rec[8*len +: 8] = cur[8*b +: 8];
              len++;
            end
          key_next = put_record(k, rec, len, key, x);
          key = 0;
          s_last[k] = x;
          emitted = 1;
        end
      end

      // idle record
      if (!emitted && x - s_last[k] == 65534) begin
        rec = '0;
        rec[31:16] = 16'hFFFF;
        key_next = put_record(k, rec, 4, 0, x);
        s_last[k] = x;
      end
      s_kfdue[k] = key || key_next;

      // close: pad the open line with end of data and write it
      if (closing) begin
        if (s_off[k] < 32) store_line(k, x);
        if (run && nxt) s_newseg[k] = 1;
        else s_cap[k] = 0;
      end
      s_wring[k][x & 7] = s_wptr[k];
      s_rring[k][x & 7] = s_wrapped[k];
    endfunction

    // ---------------------------------------------------------------
    // Trigger log
    // ---------------------------------------------------------------
    function logic [47:0] info_word(logic [1:0] kind, logic [3:0] st, bit after_now, longint n);
      logic [47:0] w = '0;
      w[47:46] = kind;
      w[45:42] = st;
      for (int k = 0; k < 4; k++) begin
        w[38+k] = after_now ? s_wrapped[k] : s_rring[k][n & 7];
        w[9*k +: 9] = 9'(after_now ? s_wptr[k] : s_wring[k][n & 7]);
      end
      return w;
    endfunction

    function logic [47:0] stamp(longint n);
      return 48'(n - tsbase);
    endfunction

    function void log_write(entry_t en, bit general);
      if (general) begin
        en.index = 8'(log_ptr);
        log_ptr++;
        log_count++;
      end
      log_ts[en.index] = en.ts;
      log_info[en.index] = en.info;
      log_ok[en.index] = en.sure;
    endfunction

    // One write per cycle, segment entries first. A new entry is dropped when
    // four wait after this cycle's write, or when 128 have been taken.
    function void log_cycle(entry_t news[$], longint x);
      if (segq.size() != 0) log_write(segq.pop_front(), 0);
      else if (genq.size() != 0) log_write(genq.pop_front(), 1);
      foreach (news[i]) begin
        if (genq.size() >= 4 || log_taken >= 128) log_ovf = 1;
        else begin
          genq.push_back(news[i]);
          log_taken++;
        end
      end
      if (segq.size() != 0 || genq.size() != 0) log_end = x;
    endfunction

    // ---------------------------------------------------------------
    // Capture: sequencer, segment controller and the four slices
    // ---------------------------------------------------------------
    function bit slot_true(logic [15:0] cond, logic [10:0] in);
      logic [10:0] sel = cond[10:0];
      if (!cond[15]) return 0;
      if (cond[11]) return ((sel & ~in) == '0);
      return ((sel & in) != '0);
    endfunction

    function void capture();
      bit run_q, r_run, r_trig, r_next;
      logic [1:0] r_xout;
      bit do_trig, do_close, do_log, do_missed, was_post, full, ended;
      longint n, trig_n, x;
      logic [3:0] st_before;
      logic [15:0] cond, act;
      logic [10:0] in;
      int slot, q;
      bit trg_seen;
      entry_t en, news[$];

      for (int k = 0; k < 4; k++) begin
        c_compress[k] = sreg[k][S_CONFIG][0];
        c_bmask[k] = sreg[k][S_BYTE_MASK];
        c_segs[k] = int'(sreg[k][S_CONFIG][6:4]);
        s_cap[k] = 0;
        s_newseg[k] = 0;
        s_seg[k] = sl_seg[k];
        s_wptr[k] = sl_wptr[k];
        s_wrapped[k] = 0;
        for (int i = 0; i < 8; i++) begin
          s_wring[k][i] = sl_wptr[k];
          s_rring[k][i] = 0;
        end
      end
      c_state = 0;
      c_cnt = 0;
      c_seg = 0;
      c_post = 0;
      c_close_at = 0;
      c_missed = '0;
      c_nseg = 1 << int'(treg[T_SEGMENTS][2:0]);
      closed = 0;
      log_ptr = 128;
      log_count = 0;
      log_taken = 0;
      log_end = 0;
      log_ovf = 0;
      segq.delete();
      genq.delete();
      trg_before = trig_level(fit_e - 1);
      trg_at = -1;
      trg_seen = 0;
      cap_valid = 1;
      cap_e = fit_e;
      cap_by_reset = 0;
      cap_error = 0;
      cap_msg = "";
      s_unsure_from = (fit_reset >= 0) ? fit_reset - RESET_MARGIN : 64'h7FFF_FFFF_FFFF_FFFF;
      run_q = 0;

      ended = 0;
      for (x = fit_e; ; x++) begin
        if (fit_reset >= 0 && x >= fit_reset) begin
          if (!ended) begin
            cap_by_reset = 1;
            cap_end = x;
          end
          break;
        end
        if (x > sc.last) begin
          cap_error = 1;
          cap_msg = $sformatf("capture started at edge %0d has not ended by edge %0d", fit_e, sc.last);
          if (!ended) cap_end = x;
          break;
        end
        r_run = run_q;
        r_trig = 0;
        r_next = 0;
        r_xout = 0;
        do_trig = 0;
        do_close = 0;
        do_log = 0;
        do_missed = 0;
        st_before = c_state;
        trig_n = 0;
        n = x - 4;
        if (x == fit_e) r_run = 1;

        // The sequencer evaluates the captured samples from the first up to the
        // one before the closing sample. The last three come after cap_run has
        // fallen, when trigger and stop no longer act.
        if (n >= fit_e && (run_q || (ended && n < cap_end))) begin
          full = run_q;
          in = {c_cnt == 0, sc.xtrig(n + 3), sc.match_bits(n)};
          q = int'(c_state);
          slot = -1;
          if (slot_true(treg[8'h80 + 8*q], in)) slot = 0;
          else if (slot_true(treg[8'h82 + 8*q], in)) slot = 1;
          act = (slot >= 0) ? treg[8'h81 + 8*q + 2*slot] : 16'h0;
          was_post = c_post;
          if (act[5] && full) begin
            if (!c_post) begin
              r_trig = 1;
              c_post = 1;
              c_close_at = x + longint'(treg[8'h40 + c_seg]) + 1;
              do_trig = 1;
              trig_n = n;

              // A reset that takes edge x+1 keeps triggered from loading.
              if (!trg_seen && (fit_reset < 0 || x + 1 < fit_reset)) begin
                trg_seen = 1;
                trg_at = x + 1;
              end
            end else if (!c_missed[c_seg]) begin
              c_missed[c_seg] = 1;
              do_missed = 1;
            end
          end
          if (full && was_post && x == c_close_at) begin
            r_next = 1;
            do_close = 1;
          end
          if (act[6] && full) begin
            r_run = 0;
            do_close = 1;
          end
          if (act[7]) do_log = 1;
          r_xout = act[9:8];
          if (act[10]) c_cnt = treg[8'h84 + 8*q];
          else if (c_cnt != 0) c_cnt--;
          if (act[4]) c_state = act[3:0];
          if (r_next && c_seg == c_nseg - 1) r_run = 0;
        end
        if (fit_stop >= 0 && x == fit_stop && run_q && r_run) begin
          r_run = 0;
          do_close = 1;
        end
        if (r_xout != 0) xout_exp[x] = r_xout;

        for (int k = 0; k < 4; k++) slice_step(k, x, r_run, r_trig, r_next);

        // entries of this cycle
        news.delete();
        if (do_trig) begin
          en.index = 8'(2*c_seg);
          en.ts = stamp(trig_n);
          en.info = info_word(LOG_TRIGGER, st_before, 1, x);
          en.sure = (x < s_unsure_from) && (trig_n >= fit_e);
          segq.push_back(en);
        end
        if (do_close) begin
          en.index = 8'(2*c_seg + 1);
          en.ts = stamp(x);
          en.info = info_word(LOG_CLOSE, st_before, 1, x);
          en.info[36] = c_post;
          en.sure = (x < s_unsure_from);
          segq.push_back(en);
          closed++;
          if (r_run && r_next) begin
            c_seg++;
            c_post = 0;
          end
        end
        if (do_missed) begin
          en.index = 0;
          en.ts = stamp(n);
          en.info = info_word(LOG_MISSED, st_before, 0, n);
          en.sure = (x < s_unsure_from) && (n >= fit_e);
          news.push_back(en);
        end
        if (do_log) begin
          en.index = 0;
          en.ts = stamp(n);
          en.info = info_word(LOG_ACTION, st_before, 0, n);
          en.sure = (x < s_unsure_from) && (n >= fit_e);
          news.push_back(en);
        end
        log_cycle(news, x);
        run_q = r_run;
        if (!r_run && !ended) begin
          ended = 1;
          cap_end = x;
        end
        if (ended && x >= cap_end + 3) break;
      end
      end_capture(x);
    endfunction

    // The end of a capture is taken in a function of its own. Verilator 5.046 carries the
    // constants assigned to members before the capture loop past the loop, because the method
    // calls in its body hide the assignments, and read c_state, closed and cap_by_reset as 0 here.
    function void end_capture(longint x);
      entry_t news[$];

      // drain the log queue, or lose it to the reset
      if (cap_by_reset) begin
        foreach (segq[i]) log_ok[segq[i].index] = 0;
        for (int i = 0; i < genq.size() && log_ptr + i < 256; i++) log_ok[log_ptr + i] = 0;
        segq.delete();
        genq.delete();
      end else begin
        while (segq.size() != 0 || genq.size() != 0) log_cycle(news, ++x);
      end

      seq_state = c_state;
      for (int k = 0; k < 4; k++) begin
        sl_seg[k] = s_seg[k];
        sl_wptr[k] = s_wptr[k];
      end
    endfunction

    // ---------------------------------------------------------------
    // Capture reset
    // ---------------------------------------------------------------
    function void capture_reset(longint base);
      reset_capture_domain();
      tsbase = base;
    endfunction

    // ---------------------------------------------------------------
    // Window classification against the capture of this scope
    // 1: the whole window lies inside, 0: wholly outside, 2: either
    // ---------------------------------------------------------------
    function int win_run(longint a, longint b);
      if (!cap_valid) return 0;
      if (a > cap_e + 1 && b < cap_end - 1) return 1;
      if (b < cap_e || a > cap_end + 2) return 0;
      return 2;
    endfunction

    function int win_busy(longint a, longint b);
      if (!cap_valid) return 0;
      if (cap_by_reset && a > cap_end) return 0;
      if (a > cap_e + 1 && b < cap_end) return 1;
      if (b < cap_e || a > cap_end + IDLE_LATENCY) return 0;
      return 2;
    endfunction

    // Readout also waits for the log queue. An entry that waits in the model's
    // cycle x waits in the design at least until then, so a request answered
    // by then was decided while it waited.
    function int win_read(longint a, longint b);
      int bz = win_busy(a, b);
      if (!cap_valid || cap_by_reset) return bz;
      if (a > cap_e + 1 && b <= log_end) return 1;
      if (bz == 0 && a <= log_end + IDLE_LATENCY) return 2;
      return bz;
    endfunction

    // ---------------------------------------------------------------
    // Register reads: value and the bits that can be judged
    // ---------------------------------------------------------------
    // STATUS.triggered as a read carried out in cycle c sees it
    function bit trig_level(longint c);
      if (!cap_valid) return 0;
      if (c < cap_e) return trg_before;
      return trg_at >= 0 && c >= trg_at;
    endfunction

    // The level falls at the start edge and rises at trg_at, so three cycles tell whether it
    // holds from a to b.
    function bit trig_steady(longint a, longint b);
      longint c = (cap_valid && cap_e > a && cap_e < b) ? cap_e : a;
      return trig_level(a) == trig_level(b) && trig_level(c) == trig_level(a);
    endfunction

    function void top_read(logic [7:0] a, longint wa, longint wb, output logic [15:0] v, output logic [15:0] m);
      int r = win_run(wa, wb);
      int bz = win_busy(wa, wb);
      m = 16'hFFFF;
      case (a)
        T_ID:        v = 16'hE100 | 16'(B);
        T_CONTROL:   v = 16'h0000;
        T_STATUS: begin
          v = {8'(closed), 1'b0, log_ovf, seq_state, 1'b1, 1'b0};
          if (r == 1) v[0] = 1;
          if (r == 2) m[0] = 0;
          if (bz == 1) v[1] = 0;
          if (bz != 0) begin
            m[1] = (bz == 1);
            m[15:2] = '0;
          end
          v[7] = trig_level(wa);
          m[7] = trig_steady(wa, wb);
        end
        T_LOG_COUNT: begin
          v = 16'(log_count);
          if (bz != 0) m = '0;
        end
        default:     v = treg[a];
      endcase
    endfunction

    function void slice_read(int k, logic [7:0] a, longint wa, longint wb, output logic [15:0] v, output logic [15:0] m);
      int r = win_busy(wa, wb);
      m = 16'hFFFF;
      case (a)
        S_ID:     v = 16'h5C00 | 16'(B);
        S_STATUS: begin
          v = {8'd0, 6'(sl_seg[k]), 1'b1, 1'b0};
          if (r == 1) v[1:0] = 2'b01;
          if (r != 0) m[7:2] = '0;
          if (r == 2) m[1:0] = '0;
        end
        S_WPTR: begin
          v = 16'(sl_wptr[k]);
          if (r != 0) m = '0;
        end
        default:  v = sreg[k][a];
      endcase
    endfunction

    // ---------------------------------------------------------------
    // Response check
    // ---------------------------------------------------------------
    function void miss(ela_txn t, string what);
      mismatches++;
      if (report && printed < 25) begin
        printed++;
        $display("MISMATCH %s txn %0d cmd %08h accepted at edge %0d: %s", tag, t.id, t.cmd, t.t_accept, what);
      end
    endfunction

    // Compare the words received with one expected response. With cut set a
    // capture reset fell inside the response, so once a data word reads zero
    // where real data was expected, the rest of the data must be zero and the
    // trailer must carry ABORTED.
    function int compare(ela_txn t, logic [63:0] ew[$], logic [63:0] em[$], bit cut, bit quiet);
      int bad = 0;
      int zero_from = -1;
      int nd = ew.size();
      bit trailer = t.has_trailer();
      int last_data = trailer ? nd - 2 : nd - 1;
      if (t.dbg_cut) begin
        for (int i = 0; i < t.words.size() && i < nd; i++)
          if (((t.words[i] ^ ew[i]) & em[i]) != '0) begin
            bad++;
            if (!quiet) miss(t, $sformatf("word %0d is %016h, expected %016h (mask %016h)", i, t.words[i], ew[i], em[i]));
          end
        if (t.words.size() > nd) begin
          bad++;
          if (!quiet) miss(t, "more words than the response holds");
        end
        return bad;
      end
      if (t.words.size() != nd) begin
        if (!quiet) miss(t, $sformatf("%0d words received, %0d expected", t.words.size(), nd));
        return 1 + (nd > t.words.size() ? nd - t.words.size() : t.words.size() - nd);
      end
      for (int i = 0; i < nd; i++) begin
        logic [63:0] e = ew[i];
        logic [63:0] mk = em[i];
        if (cut && i > 0 && i <= last_data && zero_from < 0 && ((t.words[i] ^ e) & mk) != '0 && t.words[i] == '0)
          zero_from = i;
        if (zero_from >= 0 && i <= last_data) begin
          e = '0;
          mk = ALL_ONES;
        end
        if (trailer && i == nd - 1 && cut && (zero_from >= 0 || t.words[i][59:56] == ST_ABORTED))
          e[59:56] = ST_ABORTED;
        if (((t.words[i] ^ e) & mk) != '0) begin
          bad++;
          if (!quiet) miss(t, $sformatf("word %0d of %0d is %016h, expected %016h (mask %016h)", i, nd, t.words[i], e, mk));
        end
      end
      return bad;
    endfunction

    // Expected response for a given status
    function void build(ela_txn t, logic [3:0] st, output logic [63:0] ew[$], output logic [63:0] em[$],
                        input longint wa, input longint wb);
      logic [3:0] op = t.op();
      logic [3:0] tg = t.tgt();
      logic [7:0] a = t.cmd[23:16];
      logic [15:0] v, m;
      int first, cnt;
      ew.delete();
      em.delete();
      case (op)
        OP_READ: begin
          v = 0;
          m = 16'hFFFF;
          if (st == ST_OK) begin
            if (tg == 0) top_read(a, wa, wb, v, m);
            else slice_read(int'(tg) - 1, a, wa, wb, v, m);
          end
          ew.push_back(header_word(op, st, tg, 0, {8'd0, a}, v));
          em.push_back({48'hFFFF_FFFF_FFFF, m});
        end
        OP_WRITE: begin
          ew.push_back(header_word(op, st, tg, 0, {8'd0, a}, t.cmd[15:0]));
          em.push_back(ALL_ONES);
        end
        OP_TRACE: begin
          first = int'(t.cmd[23:15]);
          cnt = int'(t.cmd[8:0]) + 1;
          ew.push_back(header_word(op, st, tg, st == ST_OK ? 4*cnt : 0, 16'(first), 16'h0));
          em.push_back(ALL_ONES);
          if (st == ST_OK)
            for (int i = 0; i < cnt; i++) begin
              int l = (first + i) % 512;
              int k = int'(tg) - 1;
              for (int j = 0; j < 4; j++) begin
                ew.push_back(mem[k][l][64*j +: 64]);
                em.push_back(mem_ok[k][l] ? ALL_ONES : 64'd0);
              end
            end
          ew.push_back({op, st, 56'd0});
          em.push_back(ALL_ONES);
        end
        OP_LOG: begin
          first = int'(t.cmd[23:16]);
          cnt = int'(t.cmd[7:0]) + 1;
          ew.push_back(header_word(op, st, 4'd0, st == ST_OK ? 2*cnt : 0, 16'(first), 16'h0));
          em.push_back(ALL_ONES);
          if (st == ST_OK)
            for (int i = 0; i < cnt; i++) begin
              int e = (first + i) % 256;
              ew.push_back({16'd0, log_ts[e]});
              em.push_back(log_ok[e] ? ALL_ONES : 64'd0);
              ew.push_back({16'd0, log_info[e]});
              em.push_back(log_ok[e] ? ALL_ONES : 64'd0);
            end
          ew.push_back({op, st, 56'd0});
          em.push_back(ALL_ONES);
        end
        // no target, address or data in a BAD_OPCODE header
        default: begin
          ew.push_back(header_word(op, st, 4'd0, 0, 16'd0, 16'd0));
          em.push_back(ALL_ONES);
        end
      endcase
    endfunction

    // Statuses that the model allows for a command, the first one preferred
    function void allowed(ela_txn t, longint wa, longint wb, output logic [3:0] st[$]);
      logic [3:0] op = t.op();
      logic [3:0] tg = t.tgt();
      logic [7:0] a = t.cmd[23:16];
      int kind, bz;
      st.delete();
      case (op)
        OP_READ: begin
          if (tg > 4) st.push_back(ST_BAD_TARGET);
          else if (tg == 0) st.push_back(top_kind(a) == RK_NONE ? ST_BAD_ADDRESS : ST_OK);
          else st.push_back(slice_kind(a) == RK_NONE ? ST_BAD_ADDRESS : ST_OK);
        end
        OP_WRITE: begin
          if (tg > 4) st.push_back(ST_BAD_TARGET);
          else begin
            kind = (tg == 0) ? top_kind(a) : slice_kind(a);
            bz = (tg == 0) ? win_run(wa, wb) : win_busy(wa, wb);
            if (kind == RK_NONE || kind == RK_RO) st.push_back(ST_BAD_ADDRESS);
            else if (kind == RK_CONTROL) begin
              // stop first, then a start only from idle
              bz = win_busy(wa, wb);
              if (!t.cmd[0] || bz == 0) st.push_back(ST_OK);
              else if (bz == 1) st.push_back(ST_BUSY);
              else begin
                st.push_back(ST_OK);
                st.push_back(ST_BUSY);
              end
            end else if (bz == 1) st.push_back(ST_BUSY);
            else if (bz == 0) st.push_back(ST_OK);
            else begin
              st.push_back(ST_OK);
              st.push_back(ST_BUSY);
            end
          end
        end
        OP_TRACE, OP_LOG: begin
          if (op == OP_TRACE && (tg == 0 || tg > 4)) st.push_back(ST_BAD_TARGET);
          else begin
            bz = win_read(wa, wb);
            if (bz == 1) st.push_back(ST_NOT_IDLE);
            else if (bz == 0) st.push_back(ST_OK);
            else begin
              st.push_back(ST_OK);
              st.push_back(ST_NOT_IDLE);
            end
          end
        end
        default: st.push_back(ST_BAD_OPCODE);
      endcase
    endfunction

    // Execute one command against the model and judge its response
    function int exec(ela_txn t, bit quiet);
      logic [3:0] st[$];
      logic [3:0] got, use_st;
      logic [63:0] ew[$], em[$];
      longint wa = t.t_accept;
      longint wb = (t.t_hdr > 0) ? t.t_hdr : t.t_end;
      int bad;
      bit found;
      logic [7:0] a = t.cmd[23:16];
      logic [3:0] tg = t.tgt();

      allowed(t, wa, wb, st);
      got = (t.words.size() > 0) ? t.words[0][59:56] : 4'hF;
      use_st = st[0];
      found = 0;
      foreach (st[i]) if (st[i] == got) begin
        use_st = got;
        found = 1;
      end
      if (t.cap_cut && got == ST_ABORTED) begin
        use_st = ST_ABORTED;
        found = 1;
      end
      if (!found && t.words.size() > 0 && !(t.dbg_cut && t.words.size() == 0)) begin
        if (!quiet) miss(t, $sformatf("status %0d, expected %0d", got, st[0]));
      end
      build(t, use_st, ew, em, wa, wb);
      bad = compare(t, ew, em, t.cap_cut, quiet);
      if (!found && t.words.size() > 0) bad++;

      // effects of an accepted write
      if (t.op() == OP_WRITE && use_st == ST_OK && !t.dbg_cut) begin
        if (tg == 0) begin
          if (a == T_CONTROL) begin
            if (t.cmd[0] && t.id == start_id) begin
              capture();
              if (cap_error) begin
                bad += 1000;
                if (!quiet) miss(t, cap_msg);
              end
            end
          end else if (top_kind(a) == RK_CAP) treg[a] = top_store(a, t.cmd[15:0]);
        end else if (tg <= 4 && slice_kind(a) == RK_CAP) sreg[int'(tg) - 1][a] = slice_store(a, t.cmd[15:0]);
      end
      return bad;
    endfunction
  endclass

  // ===============================================================
  // Replay of the recorded traffic with the fit of crossing times
  // ===============================================================
  class ela_checker;
    ela_history h;
    ela_model   m;
    ela_event   events[$];
    int         next_ev;
    longint     xout_from;
    int         failures;
    int         captures;
    int         last_latency;

    // A long capture costs a model run per candidate, so its fit stops at the first match
    static function bit cm_long(ela_scope sc, longint e_lo);
      return sc.last - e_lo > 4000;
    endfunction

    function new(ela_history hist);
      h = hist;
      m = new(hist);
      last_latency = 5;
      next_ev = 0;
      xout_from = 1;
      failures = 0;
      captures = 0;
    endfunction

    function void add_txn(ela_txn t);
      ela_event ev = new;
      ev.kind = EV_TXN;
      ev.txn = t;
      events.push_back(ev);
    endfunction

    function void add_reset(longint at_edge, longint base);
      ela_event ev = new;
      ev.kind = EV_CAPRST;
      ev.at_edge = at_edge;
      ev.tsbase = base;
      events.push_back(ev);
    endfunction

    // A start opens a new capture only when the design took it
    static function bit is_start(ela_event ev);
      return ev.kind == EV_TXN && ev.txn.op() == OP_WRITE && ev.txn.tgt() == 0 &&
             ev.txn.cmd[23:16] == T_CONTROL && ev.txn.cmd[0] && !ev.txn.cap_cut && !ev.txn.dbg_cut &&
             ev.txn.words.size() > 0 && ev.txn.words[0][59:56] == ST_OK;
    endfunction

    static function bit is_stop(ela_event ev);
      return ev.kind == EV_TXN && ev.txn.op() == OP_WRITE && ev.txn.tgt() == 0 &&
             ev.txn.cmd[23:16] == T_CONTROL && ev.txn.cmd[1];
    endfunction

    // Replay events i..j-1 on model c, return the mismatch count
    function int replay(ela_model c, int i, int j, bit quiet);
      int bad = 0;
      for (int k = i; k < j; k++) begin
        ela_event ev = events[k];
        if (ev.kind == EV_CAPRST) c.capture_reset(ev.tsbase);
        else bad += c.exec(ev.txn, quiet);
      end
      return bad;
    endfunction

    function int xout_check(ela_model c, longint from, longint upto, bit quiet);
      int bad = 0;
      for (longint x = from; x <= upto && x < h.xout.size(); x++) begin
        logic [1:0] e = c.xout_exp.exists(x) ? c.xout_exp[x] : 2'b00;
        if (h.xout[x] !== e) begin
          bad++;
          if (!quiet && c.printed < 25) begin
            c.printed++;
            $display("MISMATCH %s xtrig_out at at_edge %0d is %b, expected %b", c.tag, x, h.xout[x], e);
          end
        end
      end
      return bad;
    endfunction

    // Judge every event recorded so far. Returns the mismatch count.
    function int verify(longint now, string tag);
      int i = next_ev;
      int total = 0;
      m.tag = tag;
      m.report = 1;
      m.printed = 0;
      m.mismatches = 0;
      while (i < events.size() && !is_start(events[i])) i++;
      total += replay(m, next_ev, i, 0);
      total += xout_check(m, xout_from, (i < events.size()) ? events[i].txn.t_accept - 1 : now, 0);
      while (i < events.size()) begin
        int j = i + 1;
        int best = -1;
        int ties = 0;
        int tried = 0;
        longint best_e = 0, best_s = -1;
        longint e_lo, e_hi, s_lo, s_hi, r_edge, upto;
        ela_scope sc;
        ela_txn st = events[i].txn;
        while (j < events.size() && !is_start(events[j])) j++;
        upto = (j < events.size()) ? events[j].txn.t_accept : now;
        // replay up to the start itself, then fit the crossing times
        e_lo = st.t_accept;
        e_hi = (st.t_hdr > 0) ? st.t_hdr + 1 : st.t_accept + 64;
        s_lo = -1;
        s_hi = -1;
        r_edge = -1;
        for (int k = i + 1; k < j; k++) begin
          if (events[k].kind == EV_CAPRST && r_edge < 0) r_edge = events[k].at_edge;
          if (events[k].kind == EV_TXN && is_stop(events[k]) && s_lo < 0 && r_edge < 0) begin
            s_lo = events[k].txn.t_accept + 1;
            s_hi = (events[k].txn.t_hdr > 0) ? events[k].txn.t_hdr : events[k].txn.t_end;
          end
        end
        sc = m.make_scope(e_lo - 8, upto);
        // Candidates start at the latency seen last and spread outward. For a
        // short capture two more are tried, to report whether the fit is unique.
        for (int c = 0; c <= 2 * (e_hi - e_lo) + 2; c++) begin
          longint e = e_lo + last_latency + ((c % 2) ? (c + 1) / 2 : -(c / 2));
          if (e < e_lo || e > e_hi) continue;
          for (longint s = s_lo; s <= s_hi; s++) begin
            ela_model cm = m.clone();
            int score;
            cm.sc = sc;
            cm.fit_e = e;
            cm.fit_stop = s;
            cm.fit_reset = r_edge;
            cm.start_id = st.id;
            cm.report = 0;
            cm.xout_exp.delete();
            score = replay(cm, i, j, 1) + xout_check(cm, st.t_accept, upto, 1);
            tried++;
            if (score == 0) ties++;
            if (best < 0 || score < best) begin
              best = score;
              best_e = e;
              best_s = s;
            end
            // a stop after the capture ended changes nothing
            if (s >= 0 && cm.cap_valid && cm.cap_end < s) break;
            if (s < 0) break;
          end
          if (best == 0 && (tried >= 3 || cm_long(sc, e_lo))) break;
        end
        if (best == 0) last_latency = int'(best_e - e_lo);
        m.sc = sc;
        m.fit_e = best_e;
        m.fit_stop = best_s;
        m.fit_reset = r_edge;
        m.start_id = st.id;
        m.xout_exp.delete();
        total += replay(m, i, j, 0);
        total += xout_check(m, st.t_accept, upto, 0);
        captures++;
        if (m.cap_valid && m.cap_e == best_e)
          $display("INFO %s capture %0d: start edge %0d (window %0d..%0d, %0d fitting), last sample %0d%s",
                   tag, captures, best_e, e_lo, e_hi, ties, m.cap_end, m.cap_by_reset ? " (capture reset)" : "");
        i = j;
      end
      next_ev = events.size();
      xout_from = now + 1;
      failures += total;
      return total;
    endfunction
  endclass

  // ===============================================================
  // Decoder: read-back lines of one segment to the sample stream
  // ===============================================================
  typedef struct packed {
    logic [1:0]  kind;
    longint      t;
    bmask_t      mask;
    sample_t     data;
  } drec_t;

  localparam logic [1:0] DR_DATA = 2'd0, DR_MARKER = 2'd1, DR_IDLE = 2'd2;

  class ela_decoder;
    drec_t  recs[$];
    string  err;
    bit     ok;
    longint t_last;
    int     end_line;
    int     end_byte;

    // Walks the retained lines of a segment from the oldest record start to the
    // end of data in the close line. Times are relative to the first record.
    function void run(line_t lines[int], int first, int size, int close, bit wrapped);
      logic [7:0] bytes[$];
      int line_at[$];
      int start_idx[$];
      int n, l0, pos, total;
      longint t;
      bit started;
      recs.delete();
      ok = 1;
      err = "";
      t_last = 0;
      end_line = -1;
      end_byte = 0;
      n = wrapped ? size : close - first + 1;
      l0 = wrapped ? first + ((close - first + 1) % size) : first;
      for (int i = 0; i < n; i++) begin
        int l = first + ((l0 - first + i) % size);
        if (!lines.exists(l)) begin
          ok = 0;
          err = $sformatf("line %0d was not read back", l);
          return;
        end
        start_idx.push_back(bytes.size());
        for (int j = 1; j < 32; j++) begin
          bytes.push_back(lines[l][8*j +: 8]);
          line_at.push_back(l);
        end
      end
      total = bytes.size();
      pos = -1;
      if (!wrapped) pos = 0;
      else
        for (int i = 0; i < n && pos < 0; i++) begin
          int l = first + ((l0 - first + i) % size);
          int hf = int'(lines[l][4:0]);
          if (hf != 0) pos = start_idx[i] + hf - 1;
        end
      if (pos < 0) begin
        ok = 0;
        err = "no record starts in the retained lines";
        return;
      end
      t = 0;
      started = 0;
      while (pos + 4 <= total) begin
        bmask_t mk = {bytes[pos+1], bytes[pos]};
        logic [15:0] dl = {bytes[pos+3], bytes[pos+2]};
        drec_t r;
        int nb;
        if (mk == 0 && dl == 0) break;
        if ((mk & ~FULL_MASK) != 0) begin
          ok = 0;
          err = $sformatf("record at line %0d has mask %04h beyond the sample", line_at[pos], mk);
          return;
        end
        nb = popcount16(mk);
        if (pos + 4 + nb > total) begin
          ok = 0;
          err = $sformatf("record at line %0d runs past the close line", line_at[pos]);
          return;
        end
        if (started) t += (mk == 0 && dl == 16'hFFFF) ? 65534 : longint'(dl);
        started = 1;
        r.kind = (mk != 0) ? DR_DATA : (dl == 16'hFFFF) ? DR_IDLE : DR_MARKER;
        r.t = t;
        r.mask = mk;
        r.data = '0;
        nb = 0;
        for (int b = 0; b < B; b++)
          if (mk[b]) begin
            r.data[8*b +: 8] = bytes[pos + 4 + nb];
            nb++;
          end
        recs.push_back(r);
        pos += 4 + nb;
      end
      for (int i = pos; i < total; i++)
        if (bytes[i] != 0) begin
          ok = 0;
          err = $sformatf("non-zero byte after the end of data in line %0d", line_at[i]);
          return;
        end
      if (recs.size() == 0) begin
        ok = 0;
        err = "no record decoded";
        return;
      end
      t_last = t;

      // line and byte that follow the last record
      end_line = line_at[pos - 1];
      end_byte = (pos - 1) % 31 + 2;
    endfunction
  endclass

  // ===============================================================
  // Recovery: decoded records against the probes that were driven
  // ===============================================================
  class ela_recovery;
    longint first_known;
    longint close_abs;
    longint window;
    longint recovered;
    longint wrong;
    longint markers[$];
    string  first_error;

    function void run(ela_decoder d, ela_history h, int k, select_t sel, bmask_t bmask, longint t_close_abs);
      sample_t val = '0;
      bmask_t known = '0;
      first_known = -1;
      close_abs = t_close_abs;
      window = 0;
      recovered = 0;
      wrong = 0;
      first_error = "";
      markers.delete();
      for (int i = 0; i < d.recs.size(); i++) begin
        drec_t r = d.recs[i];
        longint ta = t_close_abs - (d.t_last - r.t);
        longint tn = t_close_abs + 1;
        if (r.kind == DR_MARKER) markers.push_back(ta);
        if (r.kind != DR_DATA) continue;
        for (int j = i + 1; j < d.recs.size(); j++)
          if (d.recs[j].kind == DR_DATA) begin
            tn = t_close_abs - (d.t_last - d.recs[j].t);
            break;
          end
        for (int b = 0; b < B; b++)
          if (r.mask[b]) val[8*b +: 8] = r.data[8*b +: 8];
        known |= r.mask;
        if (known != bmask) continue;
        if (first_known < 0) first_known = ta;
        for (longint x = ta; x < tn && x <= t_close_abs; x++) begin
          sample_t truth = crossbar(h.probe_at(x), k, sel);
          bit same = 1;
          for (int b = 0; b < B; b++)
            if (bmask[b] && truth[8*b +: 8] != val[8*b +: 8]) same = 0;
          if (same) recovered++;
          else begin
            wrong++;
            if (first_error == "") first_error = $sformatf("sample %0d decodes to %h, probes gave %h", x, val, truth);
          end
        end
      end
      if (first_known >= 0) window = t_close_abs - first_known + 1;
    endfunction
  endclass

endpackage
