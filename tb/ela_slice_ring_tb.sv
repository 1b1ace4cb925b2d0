// ---------------------------------------------------------------
// ela_slice_ring_tb.sv  Ring node testbench of the capture slice
// ---------------------------------------------------------------
`timescale 1ns/1ps

module ela_slice_ring_tb;
  import ela_pkg::*;

  localparam int B = SAMPLE_BYTES;
  localparam int W = B / 2;

  // Slice register map
  localparam logic [7:0] A_ID        = 8'h00;
  localparam logic [7:0] A_CONFIG    = 8'h01;
  localparam logic [7:0] A_BYTE_MASK = 8'h02;
  localparam logic [7:0] A_STATUS    = 8'h03;
  localparam logic [7:0] A_WPTR      = 8'h04;
  localparam logic [7:0] A_SELECT    = 8'h10;

  // Answer status
  localparam logic [1:0] R_OK          = 2'd0;
  localparam logic [1:0] R_BUSY        = 2'd1;
  localparam logic [1:0] R_BAD_ADDRESS = 2'd2;

  // ===============================================================
  // Clock and reset
  // ===============================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  longint cyc = 0;

  initial
    forever begin
      #3.75;
      clk = 1'b1;
      cyc++;
      #3.75;
      clk = 1'b0;
    end

  // ===============================================================
  // Design under test
  // ===============================================================
  logic [31:0] probe [8];
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        cap_run = 1'b0;
  logic        cap_trig = 1'b0;
  logic        cap_next = 1'b0;
  wire  [1:0]  match;
  wire  [8:0]  wptr;
  wire         cap_idle;
  wire         rd_valid;
  wire  [63:0] rd_data;
  wire  [3:0]  scan_out;

  initial
    for (int p = 0; p < 8; p++) probe[p] = '0;

  ela_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .probe0        (probe[0]),
    .probe1        (probe[1]),
    .probe2        (probe[2]),
    .probe3        (probe[3]),
    .probe4        (probe[4]),
    .probe5        (probe[5]),
    .probe6        (probe[6]),
    .probe7        (probe[7]),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cap_run       (cap_run),
    .cap_trig      (cap_trig),
    .cap_next      (cap_next),
    .match         (match),
    .wptr          (wptr),
    .cap_idle      (cap_idle),
    .rd_req        (1'b0),
    .rd_line       (9'd0),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // ===============================================================
  // Bookkeeping
  // ===============================================================
  int seed = 1;
  int gap_min = 2;
  int fails = 0;

  task automatic fail(string what);
    fails++;
    if (fails <= 40) $display("CHECK FAILED at %0.1f ns (edge %0d): %s", $realtime, cyc, what);
  endtask

  task automatic fatal(string what);
    $display("CHECK FAILED at %0.1f ns (edge %0d): %s", $realtime, cyc, what);
    $display("BENCH FAIL %s", what);
    $finish;
  endtask

  // Coverage counts
  int n_read_ok = 0;
  int n_read_bad = 0;
  int n_write_ok = 0;
  int n_write_busy = 0;
  int n_write_bad = 0;
  int n_drain_busy = 0;
  int n_window = 0;
  int n_passed = 0;
  int n_answers = 0;
  int n_status_exact = 0;
  int n_wptr_exact = 0;

  // ===============================================================
  // Register model
  // ===============================================================
  logic [15:0] regs [256];
  int          listed_addresses [$];
  bit          captured = 0;
  int          segment_count = 1;
  int          next_count = 0;
  longint      last_next = -1000;

  function automatic bit is_listed(int a);
    foreach (listed_addresses[i]) if (listed_addresses[i] == a) return 1;
    return 0;
  endfunction

  function automatic bit is_writable(int a);
    return is_listed(a) && a != A_ID && a != A_STATUS && a != A_WPTR;
  endfunction

  function automatic logic [15:0] stored(int a, logic [15:0] v);
    logic [2:0] segments;
    if (a == A_CONFIG) begin
      segments = (v[6:4] == 3'd7) ? 3'd6 : v[6:4];
      return {9'd0, segments, 3'd0, v[0]};
    end
    if (a == A_BYTE_MASK) return v & 16'((32'd1 << B) - 1);
    if (a >= A_SELECT && a < A_SELECT + B) return v & 16'h001F;
    return v;
  endfunction

  function automatic void reset_model();
    for (int a = 0; a < 256; a++) regs[a] = '0;
    regs[A_ID]        = {8'h5C, 8'(B)};
    regs[A_CONFIG]    = 16'h0001;
    regs[A_BYTE_MASK] = 16'((32'd1 << B) - 1);
    for (int b = 0; b < B; b++) regs[A_SELECT + b] = 16'(b);
    captured = 0;
    segment_count = 1;
    next_count = 0;
    last_next = -1000;
  endfunction

  initial begin
    for (int a = 0; a <= 4; a++) listed_addresses.push_back(a);
    for (int b = 0; b < B; b++) listed_addresses.push_back('h10 + b);
    for (int w = 0; w < W; w++) begin
      listed_addresses.push_back('h40 + w);
      listed_addresses.push_back('h48 + w);
      listed_addresses.push_back('h50 + w);
      listed_addresses.push_back('h60 + w);
      listed_addresses.push_back('h68 + w);
      listed_addresses.push_back('h70 + w);
    end
  end

  // ===============================================================
  // Port history
  // ===============================================================
  // Run, idle and wptr as seen at each falling edge, kept for 64 cycles
  logic       seen_run  [64];
  logic       seen_idle [64];
  logic [8:0] seen_wptr [64];

  // Run and idle held one value over the window around a packet
  function automatic bit steady(longint from, longint upto);
    for (longint t = from; t <= upto; t++)
      if (seen_run[t % 64] !== seen_run[upto % 64] || seen_idle[t % 64] !== seen_idle[upto % 64]) return 0;
    return 1;
  endfunction

  function automatic bit busy_at(longint t);
    return seen_run[t % 64] || !seen_idle[t % 64];
  endfunction

  // Capture settings refused, or accepted, over the whole window
  function automatic bit busy_steady(longint from, longint upto);
    for (longint t = from; t <= upto; t++)
      if (busy_at(t) != busy_at(upto)) return 0;
    return 1;
  endfunction

  // ===============================================================
  // Ring monitor
  // ===============================================================
  typedef struct {
    longint      at;
    logic [15:0] head;
    logic [15:0] data;
  } packet_t;

  packet_t     pending [$];
  bit          judging = 0;
  logic [1:0]  front_status;

  function automatic string show(packet_t p);
    return $sformatf("packet %04h %04h sent at edge %0d", p.head, p.data, p.at);
  endfunction

  task automatic check_head(packet_t p);
    logic [1:0]  op = p.head[15:14];
    logic [1:0]  hops = p.head[13:12];
    logic [7:0]  address = p.head[7:0];
    logic [15:0] expect_head;
    logic [1:0]  status;
    bit          either = 0;

    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("first word missing for %s", show(p)));
      return;
    end

    // passing packets and answers
    if (op == RING_ANSWER || hops != 2'd0) begin
      expect_head = {op, hops - 2'd1, p.head[11:0]};
      if (ring_out_data !== expect_head)
        fail($sformatf("first word %04h, expected %04h, for %s", ring_out_data, expect_head, show(p)));
      if (op == RING_ANSWER) n_answers++;
      else n_passed++;
      return;
    end

    // served here
    if (op == RING_READ) status = is_listed(address) ? R_OK : R_BAD_ADDRESS;
    else if (!is_writable(address)) status = R_BAD_ADDRESS;
    else if (busy_steady(p.at - 4, cyc)) status = busy_at(cyc) ? R_BUSY : R_OK;
    else begin
      either = 1;
      status = ring_out_data[11:10];
      n_window++;
    end
    expect_head = {RING_ANSWER, 2'd0, status, 2'd0, address};
    if (either && status != R_OK && status != R_BUSY)
      fail($sformatf("first word %04h gives status %0d next to a change of cap_idle, for %s", ring_out_data, status, show(p)));
    else if (ring_out_data !== expect_head)
      fail($sformatf("answer %04h, expected %04h, for %s", ring_out_data, expect_head, show(p)));
    front_status = ring_out_data[11:10];

    if (op == RING_WRITE && is_writable(address) && ring_out_data[11:10] == R_OK) begin
      regs[address] = stored(address, p.data);
      n_write_ok++;
    end
    else if (op == RING_WRITE && ring_out_data[11:10] == R_BUSY) begin
      n_write_busy++;
      if (!either && !seen_run[cyc % 64]) n_drain_busy++;
    end
    else if (op == RING_WRITE) n_write_bad++;
    else if (status == R_OK) n_read_ok++;
    else n_read_bad++;
  endtask

  // STATUS: 0 capturing, 1 idle, 7:2 current segment
  task automatic check_status(logic [15:0] v, packet_t p);
    longint from = p.at - 3;
    bit run = seen_run[cyc % 64];
    bit idle = seen_idle[cyc % 64];
    int segment = next_count % segment_count;
    int earlier = (next_count + segment_count - 1) % segment_count;
    bit good = (v[15:8] == 8'd0);
    if (steady(from, cyc)) begin
      if (!run && idle) good &= (v[1:0] == 2'b10);
      if (run && !idle) good &= (v[1:0] == 2'b01);
      if (!run && !idle) good &= (v[1] == 1'b0);
      if (run != idle) begin
        if (cyc - last_next > 20) good &= (int'(v[7:2]) == segment);
        else good &= (int'(v[7:2]) == segment || int'(v[7:2]) == earlier);
        if (cyc - last_next > 20) n_status_exact++;
      end
    end
    if (!good)
      fail($sformatf("STATUS read %04h (run %0b idle %0b, segment %0d of %0d) for %s", v, run, idle, segment,
                     segment_count, show(p)));
  endtask

  // WPTR: exact once idle, otherwise a value seen on the wptr port around the read
  task automatic check_wptr(logic [15:0] v, packet_t p);
    longint from = p.at - 3;
    int size = 512 / segment_count;
    int segment = next_count % segment_count;
    bit good = (v[15:9] == 7'd0);
    bit found = 0;
    if (steady(from, cyc) && !seen_run[cyc % 64] && seen_idle[cyc % 64]) begin
      good &= (v[8:0] == seen_wptr[cyc % 64]);
      if (!captured) good &= (v[8:0] == 9'd0);
      else good &= (int'(v[8:0]) >= segment * size && int'(v[8:0]) < (segment + 1) * size);
      n_wptr_exact++;
    end
    else begin
      for (longint t = from - 1; t <= cyc; t++) if (seen_wptr[t % 64] == v[8:0]) found = 1;
      good &= found;
    end
    if (!good)
      fail($sformatf("WPTR read %04h (port %0d, segment %0d of %0d) for %s", v, wptr, segment, segment_count, show(p)));
  endtask

  task automatic check_data(packet_t p);
    logic [1:0]  op = p.head[15:14];
    logic [1:0]  hops = p.head[13:12];
    logic [7:0]  address = p.head[7:0];
    logic [15:0] expect_data = p.data;

    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("second word missing for %s", show(p)));
      return;
    end

    if (op == RING_READ && hops == 2'd0) begin
      if (front_status != R_OK) expect_data = 16'h0000;
      else if (address == A_STATUS) begin
        check_status(ring_out_data, p);
        return;
      end
      else if (address == A_WPTR) begin
        check_wptr(ring_out_data, p);
        return;
      end
      else expect_data = regs[address];
    end
    if (ring_out_data !== expect_data)
      fail($sformatf("second word %04h, expected %04h, for %s", ring_out_data, expect_data, show(p)));
  endtask

  always @(negedge clk) begin : monitor
    seen_run[cyc % 64]  = cap_run;
    seen_idle[cyc % 64] = cap_idle;
    seen_wptr[cyc % 64] = wptr;
    if (judging) begin
      if (pending.size() != 0 && pending[0].at + 2 == cyc) check_head(pending[0]);
      else if (pending.size() != 0 && pending[0].at + 3 == cyc) begin
        check_data(pending[0]);
        void'(pending.pop_front());
      end
      else if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid set with no packet due (data %04h)", ring_out_data));
      if (pending.size() != 0 && pending[0].at + 3 < cyc)
        fatal($sformatf("monitor out of step at %s", show(pending[0])));
    end
  end

  // ===============================================================
  // Ring driver
  // ===============================================================
  longint last_sent = -100;

  task automatic idle_cycle();
    @(negedge clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
  endtask

  task automatic send(logic [1:0] op, logic [1:0] hops, logic [1:0] status, logic [7:0] address, logic [15:0] data);
    packet_t p;
    int gap;
    while (cyc < last_sent + 1 + gap_min) idle_cycle();
    @(negedge clk);
    p.at = cyc;
    p.head = {op, hops, status, 2'd0, address};
    p.data = data;
    pending.push_back(p);
    ring_in_valid = 1'b1;
    ring_in_data = p.head;
    @(negedge clk);
    ring_in_data = p.data;
    last_sent = p.at;
    case ($urandom_range(9))
      0, 1, 2, 3, 4, 5: gap = gap_min + $urandom_range(3);
      6, 7, 8:          gap = gap_min + $urandom_range(12);
      default:          gap = gap_min + $urandom_range(40);
    endcase
    repeat (gap) idle_cycle();
  endtask

  task automatic write(logic [7:0] address, logic [15:0] data);
    send(RING_WRITE, 2'd0, R_OK, address, data);
  endtask

  task automatic read(logic [7:0] address);
    send(RING_READ, 2'd0, R_OK, address, 16'($urandom));
  endtask

  task automatic quiet();
    int limit = 0;
    while (pending.size() != 0 || cyc < last_sent + 4) begin
      idle_cycle();
      if (++limit > 200) fatal("ring never went quiet");
    end
  endtask

  function automatic logic [7:0] pick_address();
    if ($urandom_range(3) != 0) return 8'(listed_addresses[$urandom_range(listed_addresses.size() - 1)]);
    return 8'($urandom);
  endfunction

  function automatic logic [7:0] pick_setting();
    logic [7:0] a;
    do a = 8'(listed_addresses[$urandom_range(listed_addresses.size() - 1)]);
    while (!is_writable(a));
    return a;
  endfunction

  // Passing packets, answers and served accesses mixed
  task automatic random_packet(int served_percent);
    int choice = $urandom_range(99);
    if (choice < served_percent) begin
      if ($urandom_range(1) == 0) write(pick_address(), 16'($urandom));
      else read(pick_address());
    end
    else if (choice < served_percent + (100 - served_percent) / 2)
      send(2'(1 + $urandom_range(1)), 2'(1 + $urandom_range(2)), R_OK, 8'($urandom), 16'($urandom));
    else
      send(RING_ANSWER, 2'($urandom), 2'($urandom_range(2)), 8'($urandom), 16'($urandom));
  endtask

  task automatic read_listed();
    foreach (listed_addresses[i]) begin
      read(8'(listed_addresses[i]));
      if ($urandom_range(3) == 0) random_packet(0);
    end
  endtask

  // ===============================================================
  // Capture stimulus
  // ===============================================================
  bit pulses = 0;

  always @(negedge clk) begin : stimulus
    for (int p = 0; p < 8; p++)
      if ($urandom_range(3) == 0) probe[p] = $urandom;
    cap_trig = cap_run && ($urandom_range(63) == 0);
    cap_next = 1'b0;
    if (pulses && cyc - last_next > 40 && $urandom_range(79) == 0) begin
      cap_next = 1'b1;
      next_count++;
      last_next = cyc;
    end
  end

  task automatic capture(int length);
    int     limit;
    longint finish;
    quiet();
    segment_count = 1 << regs[A_CONFIG][6:4];
    next_count = 0;
    last_next = -1000;
    captured = 1;

    // start
    @(negedge clk);
    cap_run = 1'b1;
    repeat (12) idle_cycle();
    if (cap_idle !== 1'b0) fail("cap_idle still 1 twelve cycles after cap_run rose");

    // refused writes and answered reads
    pulses = 1;
    finish = cyc + length;
    while (cyc < finish) begin
      case ($urandom_range(5))
        0, 1:    write(pick_setting(), 16'($urandom));
        2:       read($urandom_range(1) ? A_STATUS : A_WPTR);
        3:       read(pick_address());
        default: random_packet(30);
      endcase
    end
    pulses = 0;
    repeat (30) random_packet(50);

    // stop, refused until idle
    cap_run = 1'b0;
    limit = 0;
    while (cap_idle !== 1'b1) begin
      send(RING_WRITE, 2'd0, R_OK, pick_setting(), 16'($urandom));
      if (++limit > 100) fatal("cap_idle never rose after cap_run fell");
    end
    repeat (4) write(pick_setting(), 16'($urandom));
    read(A_STATUS);
    read(A_WPTR);
    read_listed();
  endtask

  // ===============================================================
  // Main
  // ===============================================================
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap_min=%d", gap_min)) gap_min = 2;
    void'($urandom(seed));
    reset_model();

    fork
      begin
        #(1.0e6);
        fatal("watchdog: bench still running after 1 ms");
      end
    join_none

    // Power-up reset
    // rst_n starts high and falls before the first clock edge, so that in two-state simulation
    // the reset has an edge to act on before any register of the slice is clocked. Where the
    // synchronized reset starts low it has no edge, and the slice's registers clear only at the
    // first clock edge, so the slice's own assertions are held off until that edge has passed.
    // The ring is judged from two cycles after the fall.
    $assertoff;
    #(1.0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    $asserton;
    judging = 1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) idle_cycle();

    // reset values, every address
    for (int a = 0; a < 256; a++) begin
      read(8'(a));
      if ($urandom_range(2) == 0) random_packet(0);
    end

    // random traffic
    repeat (1500) random_packet(45);

    // every address written, then read back
    for (int a = 0; a < 256; a++) begin
      write(8'(a), 16'($urandom));
      if ($urandom_range(2) == 0) random_packet(0);
    end
    for (int a = 0; a < 256; a++) read(8'(a));

    // segment field, 7 stored as 6
    for (int k = 0; k < 8; k++) begin
      automatic logic [15:0] value = 16'($urandom);
      value[6:4] = 3'(k);
      write(A_CONFIG, value);
      read(A_CONFIG);
    end

    // captures
    for (int k = 0; k < 3; k++) begin
      write(A_CONFIG, 16'($urandom));
      capture(1500 + $urandom_range(1500));
      repeat (200) random_packet(45);
    end

    // reset again
    quiet();
    repeat (3) idle_cycle();
    #(1.3);
    rst_n = 1'b0;
    reset_model();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) idle_cycle();
    read(A_STATUS);
    read(A_WPTR);
    read_listed();
    repeat (300) random_packet(45);

    // end
    quiet();
    repeat (10) idle_cycle();
    $display("INFO seed %0d: reads %0d ok %0d bad, writes %0d ok %0d busy (%0d after cap_run fell) %0d bad", seed,
             n_read_ok, n_read_bad, n_write_ok, n_write_busy, n_drain_busy, n_write_bad);
    $display("INFO %0d passed, %0d answers, %0d writes beside a cap_idle change, exact STATUS %0d, exact WPTR %0d",
             n_passed, n_answers, n_window, n_status_exact, n_wptr_exact);
    if (n_drain_busy == 0) fail("no write met the slice between cap_run falling and cap_idle rising");
    if (n_write_busy == 0 || n_write_ok == 0 || n_write_bad == 0 || n_read_ok == 0 || n_read_bad == 0)
      fail("an answer status was never seen");
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fails);
    $finish;
  end

endmodule
