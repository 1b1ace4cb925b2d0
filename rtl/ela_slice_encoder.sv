// ---------------------------------------------------------------
// ela_slice_encoder.sv  Change encoder and line accounting
// ---------------------------------------------------------------
module ela_slice_encoder #(
  parameter  int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES,
  localparam int COUNT_BITS   = $clog2(SAMPLE_BYTES + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Capture control, from the pin registers
  input  logic                      cap_run,
  input  logic                      cap_trig,
  input  logic                      cap_next,

  // Sample and its change flags
  input  logic [8*SAMPLE_BYTES-1:0] sample,
  input  logic [SAMPLE_BYTES-1:0]   changed,
  input  logic [COUNT_BITS-1:0]     change_count,

  // Settings
  input  logic                      compress,
  input  logic [2:0]                segments,
  input  logic [SAMPLE_BYTES-1:0]   byte_mask,

  // Records of the sample
  output logic                      rec_marker,
  output logic                      rec_body,
  output logic [SAMPLE_BYTES-1:0]   rec_mask,
  output logic [15:0]               rec_delta,
  output logic [8*SAMPLE_BYTES-1:0] rec_bytes,
  output logic [4:0]                rec_start,

  // Line write decided with them
  output logic                      line_write,
  output logic                      line_flush,
  output logic [8:0]                line_number,
  output logic [7:0]                line_header,

  // State
  output logic [8:0]                wptr,
  output logic                      capturing,
  output logic [5:0]                segment,
  output logic                      busy
);

  localparam logic [15:0] IDLE_AFTER = 16'd65534;

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------

  logic                  active;
  logic [5:0]            seg;
  logic [8:0]            line;
  logic [4:0]            offset;
  logic                  head_set;
  logic [4:0]            head_offset;
  logic                  head_key;
  logic                  key_due;
  logic                  first;
  logic                  empty;
  logic [15:0]           elapsed;
  logic                  elapsed_max;
  logic                  pend_valid;
  logic [8:0]            pend_line;
  logic [7:0]            pend_header;
  logic [COUNT_BITS-1:0] mask_count;

  // ---------------------------------------------------------------
  // Capture control
  // ---------------------------------------------------------------

  logic       start;
  logic       take;
  logic [5:0] seg_now;
  logic [5:0] seg_last;
  logic [8:0] low_lines;
  logic       close;
  logic       stop;

  // Segments count modulo the slice's own segment count, and only cap_run falling stops the
  // capture, so settings that differ from the top's never hang a slice.
  assign start     = cap_run & ~active;
  assign take      = active | start;
  assign seg_now   = start ? 6'd0 : seg;
  assign seg_last  = 6'h3f >> (3'd6 - segments);
  assign low_lines = 9'h1ff >> segments;
  assign close     = take & (~cap_run | cap_next);
  assign stop      = close & ~cap_run;

  // ---------------------------------------------------------------
  // Records to emit
  // ---------------------------------------------------------------

  logic mask_any;
  logic change_any;
  logic marker_wraps;
  logic next_is_key;
  logic key_now;
  logic full;
  logic data_full;
  logic data_changed;
  logic idle_full;
  logic idle_changed;
  logic marker;
  logic data;
  logic idle;
  logic any_record;

  // Record decisions leave out take, which only gates their effect: that keeps the full
  // record decision, the latest signal of the stage, to a few gates from the registers.
  assign mask_any     = |byte_mask;
  assign change_any   = |changed;
  assign marker_wraps = cap_trig & (offset[4:2] == 3'b111);
  assign next_is_key  = line[1:0] == 2'b11;

  // A marker that runs into a keyframe line makes the data record behind it the keyframe.
  assign key_now      = key_due | (marker_wraps & next_is_key);
  assign full         = first | ~cap_run | cap_next | ~compress | key_now;
  assign data_full    = mask_any;
  assign data_changed = mask_any & change_any;
  assign idle_full    = ~cap_trig & ~data_full & elapsed_max;
  assign idle_changed = ~cap_trig & ~data_changed & elapsed_max;

  assign marker       = take & cap_trig;
  assign data         = take & (full ? data_full : data_changed);
  assign idle         = take & (full ? idle_full : idle_changed);
  assign any_record   = take & (cap_trig | elapsed_max | (full ? data_full : data_changed));

  // ---------------------------------------------------------------
  // Line accounting
  // ---------------------------------------------------------------

  typedef struct packed {
    logic       advance;
    logic       spill;
    logic [4:0] offset;
  } position_t;

  // The end of the sample's bytes is worked out for each mix of records from registered
  // counts alone, and the records decided this cycle only pick one of them.
  function automatic position_t position_after(input logic [4:0] from, input logic [4:0] bytes);
    logic [5:0] sum;
    position_t  result;
    sum            = {1'b0, from} + {1'b0, bytes};
    result.advance = sum[5];
    result.spill   = sum[5] & (sum[4:0] != 5'd0);
    result.offset  = sum[5] ? sum[4:0] + 5'd1 : sum[4:0];
    return result;
  endfunction

  logic [4:0] full_bytes;
  logic [4:0] change_bytes;
  position_t  after_none;
  position_t  after_four;
  position_t  after_full;
  position_t  after_change;
  position_t  after_marker_full;
  position_t  after_marker_change;
  position_t  after_if_full;
  position_t  after_if_changed;
  position_t  after;
  logic       advance;
  logic       spill;
  logic [4:0] offset_next;
  logic [8:0] line_inc;
  logic [8:0] line_next;
  logic [8:0] seg_next_line;
  logic [5:0] seg_next;

  assign full_bytes          = 5'd4 + 5'(mask_count);
  assign change_bytes        = 5'd4 + 5'(change_count);
  assign after_none          = position_after(offset, 5'd0);
  assign after_four          = position_after(offset, 5'd4);
  assign after_full          = position_after(offset, full_bytes);
  assign after_change        = position_after(offset, change_bytes);
  assign after_marker_full   = position_after(offset, full_bytes + 5'd4);
  assign after_marker_change = position_after(offset, change_bytes + 5'd4);

  always_comb begin
    if (data_full) begin
      after_if_full = cap_trig ? after_marker_full : after_full;
    end else begin
      after_if_full = (cap_trig | idle_full) ? after_four : after_none;
    end
    if (data_changed) begin
      after_if_changed = cap_trig ? after_marker_change : after_change;
    end else begin
      after_if_changed = (cap_trig | idle_changed) ? after_four : after_none;
    end
  end

  assign after = full ? after_if_full : after_if_changed;

  assign advance       = after.advance;
  assign spill         = after.spill;
  assign offset_next   = after.offset;
  assign line_inc      = (line & ~low_lines) | ((line + 9'd1) & low_lines);
  assign line_next     = advance ? line_inc : line;
  assign seg_next_line = (line | low_lines) + 9'd1;
  assign seg_next      = (seg_now + 6'd1) & seg_last;

  // ---------------------------------------------------------------
  // Line headers and keyframes
  // ---------------------------------------------------------------

  logic       key_take;
  logic       head_set_now;
  logic [4:0] head_offset_now;
  logic       head_key_now;
  logic       head_set_next;
  logic [4:0] head_offset_next;
  logic       head_key_next;
  logic [7:0] header_now;
  logic [7:0] header_next;
  logic       key_due_next;

  // The offset register takes the sample's start until a record has started in the line, and
  // head_set says whether one has. The late record decisions then reach only the flags.
  assign key_take         = data & key_now;
  assign head_set_now     = head_set | any_record;
  assign head_offset_now  = head_set ? head_offset : offset;
  assign head_key_now     = head_key | (empty & any_record) | (key_take & ~marker_wraps);

  // Data record behind a marker that filled the line: it starts at byte offset - 27 of the next one.
  assign head_set_next    = advance ? marker_wraps & data : head_set_now;
  assign head_offset_next = advance ? {3'b000, offset[1:0]} + 5'd1 : head_offset_now;
  assign head_key_next    = advance ? key_take & marker_wraps : head_key_now;
  assign header_now       = {head_key_now, 2'b00, head_set_now ? head_offset_now : 5'd0};
  assign header_next      = {head_key_next, 2'b00, head_set_next ? head_offset_next : 5'd0};
  assign key_due_next     = (key_now & ~data) | (advance & ~marker_wraps & next_is_key);

  // ---------------------------------------------------------------
  // Pointer, delta and segment close
  // ---------------------------------------------------------------

  logic [8:0]  wptr_next;
  logic [15:0] elapsed_next;
  logic        empty_next;
  logic        flush_due;

  assign wptr_next    = (~any_record & ~first) ? wptr : (spill ? line_inc : line);
  assign elapsed_next = any_record ? 16'd1 : elapsed + 16'd1;
  assign empty_next   = empty & ~any_record;
  assign flush_due    = close & ((offset_next != 5'd1) | empty_next);

  // ---------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      seg         <= '0;
      line        <= '0;
      offset      <= 5'd1;
      head_set    <= 1'b0;
      head_offset <= '0;
      head_key    <= 1'b0;
      key_due     <= 1'b0;
      first       <= 1'b1;
      empty       <= 1'b1;
      elapsed     <= 16'd1;
      elapsed_max <= 1'b0;
      wptr        <= '0;
      pend_valid  <= 1'b0;
      pend_line   <= '0;
      pend_header <= '0;
    end else begin
      pend_valid <= 1'b0;
      if (take) begin
        wptr <= wptr_next;
        if (close) begin
          active      <= ~stop;
          seg         <= stop ? seg_now : seg_next;
          line        <= stop ? 9'd0 : seg_next_line;
          offset      <= 5'd1;
          head_set    <= 1'b0;
          head_key    <= 1'b0;
          key_due     <= 1'b0;
          first       <= 1'b1;
          empty       <= 1'b1;
          elapsed     <= 16'd1;
          elapsed_max <= 1'b0;
          pend_valid  <= flush_due;
          pend_line   <= line_next;
          pend_header <= header_next;
        end else begin
          active      <= 1'b1;
          seg         <= seg_now;
          line        <= line_next;
          offset      <= offset_next;
          head_set    <= head_set_next;
          head_offset <= head_offset_next;
          head_key    <= head_key_next;
          key_due     <= key_due_next;
          first       <= 1'b0;
          empty       <= empty_next;
          elapsed     <= elapsed_next;
          elapsed_max <= ~any_record & (elapsed == IDLE_AFTER - 16'd1);
        end
      end
    end
  end

  // Full record length, from the settings
  logic [COUNT_BITS-1:0] mask_count_next;

  always_comb begin
    mask_count_next = '0;
    for (int b = 0; b < SAMPLE_BYTES; b++) begin
      mask_count_next = mask_count_next + COUNT_BITS'(byte_mask[b]);
    end
  end

  always_ff @(posedge clk) begin
    mask_count <= mask_count_next;
  end

  // ---------------------------------------------------------------
  // Record and line write registers
  // ---------------------------------------------------------------

  logic record_clk;

  ela_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (take | pend_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_marker <= 1'b0;
      rec_body   <= 1'b0;
      line_write <= 1'b0;
      line_flush <= 1'b0;
    end else begin
      rec_marker <= marker;
      rec_body   <= data | idle;
      line_write <= advance | pend_valid;
      line_flush <= pend_valid;
    end
  end

  // A segment's last line is written in the cycle after its close, since the close may also
  // complete a line. The next segment's first sample never completes one.
  always_ff @(posedge record_clk) begin
    rec_mask    <= data ? (full ? byte_mask : changed) : '0;
    rec_delta   <= idle ? 16'hffff : elapsed;
    rec_bytes   <= sample;
    rec_start   <= offset - 5'd1;
    line_number <= pend_valid ? pend_line : line;
    line_header <= pend_valid ? pend_header : header_now;
  end

  // Checks
  always_ff @(posedge clk) begin
    assert (!(advance && pend_valid));
  end

  assign capturing = active;
  assign segment   = seg;
  assign busy      = active | start | pend_valid | line_write;

endmodule
