// ---------------------------------------------------------------
// ela_trigger_log.sv  Trigger log entries, queue and SRAMs
// ---------------------------------------------------------------
module ela_trigger_log
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  segments,
  input  logic [47:0] timestamp,

  // Slice write pointers, straight from the slice pins
  input  logic [8:0]  slice_wptr [4],

  // Events of this cycle
  input  logic        start,
  input  logic        event_trigger,
  input  logic        event_close,
  input  logic        event_open,
  input  logic        event_missed,
  input  logic        event_log,
  input  logic        event_triggered,
  input  logic [3:0]  event_state,
  input  logic [5:0]  event_segment,

  // State
  output logic        busy,
  output logic        overflow,
  output logic [8:0]  entry_count,

  // Reads
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [47:0] read_time,
  output logic [47:0] read_info
);

  // ---------------------------------------------------------------
  // Write pointers and wrap flags
  // ---------------------------------------------------------------

  // A slice shows the pointer after sample e's records in wptr_now from edge e+3, and the pair
  // (wptr_last, wrap) describes the stream up to sample e from edge e+4.
  logic [8:0] wptr_now [4];
  logic [8:0] wptr_last [4];
  logic [3:0] wrap;
  logic [3:0] wrap_step;
  logic [8:0] offset_mask;
  logic       wrap_clear;

  assign offset_mask = 9'h1FF >> segments;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr_now  <= '{default: '0};
      wptr_last <= '{default: '0};
    end else begin
      wptr_now  <= slice_wptr;
      wptr_last <= wptr_now;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_wrap
    assign wrap_step[k] = ((wptr_last[k] & offset_mask) == offset_mask) &&
                          ((wptr_now[k] & offset_mask) == 9'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap <= '0;
    end else if (wrap_clear) begin
      wrap <= '0;
    end else begin
      wrap <= wrap | wrap_step;
    end
  end

  // ---------------------------------------------------------------
  // Event pipeline
  // ---------------------------------------------------------------

  // Stage 0 is loaded at the edge of the event, together with cap_trig and cap_next. Every
  // entry is built at stage 4, once the pointers after the event's sample have arrived, so
  // that entries meet the write port in the order of their events.
  logic       stage_trigger [5];
  logic       stage_close [5];
  logic       stage_open [5];
  logic       stage_missed [5];
  logic       stage_log [5];
  logic       stage_triggered [5];
  logic [3:0] stage_state [5];
  logic [5:0] stage_segment [5];
  logic [3:0] stage_start;
  logic       pending_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_trigger <= '{default: '0};
      stage_close   <= '{default: '0};
      stage_open    <= '{default: '0};
      stage_missed  <= '{default: '0};
      stage_log     <= '{default: '0};
      stage_triggered <= '{default: '0};
      stage_state   <= '{default: '0};
      stage_segment <= '{default: '0};
      stage_start   <= '0;
    end else begin
      stage_trigger[0] <= event_trigger;
      stage_close[0]   <= event_close;
      stage_open[0]    <= event_open;
      stage_missed[0]  <= event_missed;
      stage_log[0]     <= event_log;
      stage_triggered[0] <= event_triggered;
      stage_state[0]   <= event_state;
      stage_segment[0] <= event_segment;
      for (int i = 1; i < 5; i++) begin
        stage_trigger[i] <= stage_trigger[i-1];
        stage_close[i]   <= stage_close[i-1];
        stage_open[i]    <= stage_open[i-1];
        stage_missed[i]  <= stage_missed[i-1];
        stage_log[i]     <= stage_log[i-1];
        stage_triggered[i] <= stage_triggered[i-1];
        stage_state[i]   <= stage_state[i-1];
        stage_segment[i] <= stage_segment[i-1];
      end
      stage_start <= {stage_start[2:0], start};
    end
  end

  always_comb begin
    pending_events = 1'b0;
    for (int i = 0; i < 5; i++) begin
      pending_events |= stage_trigger[i] | stage_close[i] | stage_missed[i] | stage_log[i];
    end
  end

  // The flags start over for the first sample of a capture and of each new segment.
  assign wrap_clear = (|stage_start) || stage_open[4];

  // Pointer history for LOG and MISSED, whose sample came four cycles before the build
  logic [39:0] history [4];

  always_ff @(posedge clk) begin
    history[0] <= {wrap, wptr_last[3], wptr_last[2], wptr_last[1], wptr_last[0]};
    for (int i = 1; i < 4; i++) begin
      history[i] <= history[i-1];
    end
  end

  // ---------------------------------------------------------------
  // Entry building
  // ---------------------------------------------------------------

  logic [47:0] time_trigger;
  logic [47:0] time_close;
  logic [41:0] fields_now;
  logic [41:0] fields_close;
  logic [41:0] fields_past;
  logic [95:0] trigger_entry;
  logic [95:0] close_entry;
  logic [95:0] missed_entry;
  logic [95:0] log_entry;
  logic [7:0]  trigger_address;
  logic [7:0]  close_address;

  // The trigger sample lies eight cycles before the build, the closing sample four.
  assign time_trigger = timestamp - 48'd8;
  assign time_close   = timestamp - 48'd4;

  assign fields_now   = {wrap, 2'b00, wptr_last[3], wptr_last[2], wptr_last[1], wptr_last[0]};
  assign fields_close = {wrap, 1'b0, stage_triggered[4], wptr_last[3], wptr_last[2], wptr_last[1], wptr_last[0]};
  assign fields_past = {history[3][39:36], 2'b00, history[3][35:0]};

  assign trigger_entry = {time_trigger, LOG_TRIGGER, stage_state[4], fields_now};
  assign close_entry   = {time_close,   LOG_CLOSE,   stage_state[4], fields_close};
  assign missed_entry  = {time_trigger, LOG_MISSED,  stage_state[4], fields_past};
  assign log_entry     = {time_trigger, LOG_ACTION,  stage_state[4], fields_past};

  assign trigger_address = {1'b0, stage_segment[4], 1'b0};
  assign close_address   = {1'b0, stage_segment[4], 1'b1};

  // ---------------------------------------------------------------
  // Queue of LOG and MISSED entries
  // ---------------------------------------------------------------

  logic [95:0] queue [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  queued;
  logic [7:0]  reserved;
  logic [7:0]  written;
  logic        segment_write;
  logic        pop;
  logic        accept_missed;
  logic        accept_log;
  logic [1:0]  pushes;
  logic        dropped;
  logic [3:0]  slot_write;
  logic [95:0] slot_entry [4];
  logic        deferred_valid;

  assign segment_write = deferred_valid || stage_trigger[4] || stage_close[4];
  assign pop           = !segment_write && (queued != 3'd0);

  // An entry finds the queue full when four entries wait after this cycle's write.
  always_comb begin
    accept_missed = 1'b0;
    accept_log    = 1'b0;
    dropped       = 1'b0;
    if (stage_missed[4]) begin
      if ((queued - 3'(pop)) < 3'd4 && reserved < 8'd128) begin
        accept_missed = 1'b1;
      end else begin
        dropped = 1'b1;
      end
    end
    if (stage_log[4]) begin
      if ((queued - 3'(pop) + 3'(accept_missed)) < 3'd4 && (reserved + 8'(accept_missed)) < 8'd128) begin
        accept_log = 1'b1;
      end else begin
        dropped = 1'b1;
      end
    end
  end

  assign pushes = 2'(accept_missed) + 2'(accept_log);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic        first_here;
    logic        second_here;
    logic [95:0] slot_q;

    assign first_here    = (accept_missed || accept_log) && (tail == 2'(s));
    assign second_here   = accept_missed && accept_log && (2'(tail + 2'd1) == 2'(s));
    assign slot_write[s] = first_here || second_here;
    assign slot_entry[s] = (first_here && accept_missed) ? missed_entry : log_entry;

    ela_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_entry[s];
    end

    assign queue[s] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head     <= '0;
      tail     <= '0;
      queued   <= '0;
      reserved <= '0;
      written  <= '0;
      overflow <= 1'b0;
    end else if (start) begin
      head     <= '0;
      tail     <= '0;
      queued   <= '0;
      reserved <= '0;
      written  <= '0;
      overflow <= 1'b0;
    end else begin
      tail     <= tail + pushes;
      queued   <= queued - 3'(pop) + 3'(pushes);
      reserved <= reserved + 8'(pushes);
      if (pop) begin
        head    <= head + 2'd1;
        written <= written + 8'd1;
      end
      if (dropped) begin
        overflow <= 1'b1;
      end
    end
  end

  assign entry_count = {1'b0, written};

  // ---------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------

  // A trigger and a close of one cycle come from one slot that triggers and stops, after which
  // nothing else happens, so the close waits one cycle in its own register.
  logic [95:0] deferred_entry;
  logic [7:0]  deferred_address;
  logic        deferred_clk;
  logic        defer;

  assign defer = !deferred_valid && stage_trigger[4] && stage_close[4];

  ela_clock_gate u_deferred_gate (
    .clk       (clk),
    .enable    (defer),
    .scan_en   (scan_en),
    .gated_clk (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_entry   <= close_entry;
    deferred_address <= close_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= defer;
    end
  end

  // Port register in front of the SRAM pin registers
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [95:0] port_entry;
  logic        port_clk;
  logic        port_load;
  logic [95:0] next_entry;
  logic [7:0]  next_address;
  logic        read_pending;
  logic [7:0]  read_held;
  logic        read_issue;
  logic [1:0]  read_delay;

  always_comb begin
    next_entry   = queue[head];
    next_address = {1'b1, written[6:0]};
    if (deferred_valid) begin
      next_entry   = deferred_entry;
      next_address = deferred_address;
    end else if (stage_trigger[4]) begin
      next_entry   = trigger_entry;
      next_address = trigger_address;
    end else if (stage_close[4]) begin
      next_entry   = close_entry;
      next_address = close_address;
    end
  end

  assign port_load  = segment_write || pop;
  assign read_issue = read_pending && !port_load;

  ela_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry <= next_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable  <= 1'b0;
      port_write   <= 1'b0;
      port_address <= '0;
      read_pending <= 1'b0;
      read_held    <= '0;
      read_delay   <= '0;
    end else begin
      port_enable <= port_load || read_issue;
      port_write  <= port_load;
      if (port_load) begin
        port_address <= next_address;
      end else if (read_issue) begin
        port_address <= read_held;
      end
      if (read_request) begin
        read_pending <= 1'b1;
        read_held    <= read_address;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_delay <= {read_delay[0], read_issue};
    end
  end

  // Read flag
  // Cleared by the capture reset at a clock edge, because the readout pushes a word on it in the
  // same cycle.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_delay[1];
    end
  end

  // ---------------------------------------------------------------
  // Log SRAMs
  // ---------------------------------------------------------------

  ela_sram_256x48 u_log_time (
    .clk   (clk),
    .enable(port_enable),
    .write (port_write),
    .addr  (port_address),
    .wdata (port_entry[95:48]),
    .rdata (read_time)
  );

  ela_sram_256x48 u_log_info (
    .clk   (clk),
    .enable(port_enable),
    .write (port_write),
    .addr  (port_address),
    .wdata (port_entry[47:0]),
    .rdata (read_info)
  );

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------

  assign busy = pending_events || deferred_valid || (queued != 3'd0);

endmodule
