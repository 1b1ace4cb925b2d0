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
  output logic [4:0]                rec_offset,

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
  logic [4:0]            head_offset;
  logic                  head_key;
  logic                  key_due;
  logic                  first;
  logic                  empty;
  logic [15:0]           elapsed;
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

  logic                  marker;
  logic                  marker_wraps;
  logic                  next_is_key;
  logic                  key_now;
  logic                  full;
  logic                  data;
  logic                  idle;
  logic                  any_record;
  logic [COUNT_BITS-1:0] record_count;
  logic [4:0]            length;

  assign marker       = take & cap_trig;
  assign marker_wraps = marker & (offset[4:2] == 3'b111);
  assign next_is_key  = line[1:0] == 2'b11;

  // A marker that runs into a keyframe line makes the data record behind it the keyframe.
  assign key_now      = key_due | (marker_wraps & next_is_key);
  assign full         = first | close | ~compress | key_now;
  assign data         = take & (|byte_mask) & (full | (|changed));
  assign idle         = take & ~marker & ~data & (elapsed == IDLE_AFTER);
  assign any_record   = marker | data | idle;
  assign record_count = full ? mask_count : change_count;

  always_comb begin
    length = '0;
    if (marker) begin
      length = length + 5'd4;
    end
    if (data) begin
      length = length + 5'd4 + 5'(record_count);
    end
    if (idle) begin
      length = length + 5'd4;
    end
  end

  // ---------------------------------------------------------------
  // Line accounting
  // ---------------------------------------------------------------

  logic [5:0] offset_end;
  logic       advance;
  logic       spill;
  logic [4:0] offset_next;
  logic [8:0] line_inc;
  logic [8:0] line_next;
  logic [8:0] seg_next_line;
  logic [5:0] seg_next;

  assign offset_end    = {1'b0, offset} + {1'b0, length};
  assign advance       = offset_end[5];
  assign spill         = advance & (offset_end[4:0] != 5'd0);
  assign offset_next   = advance ? offset_end[4:0] + 5'd1 : offset_end[4:0];
  assign line_inc      = (line & ~low_lines) | ((line + 9'd1) & low_lines);
  assign line_next     = advance ? line_inc : line;
  assign seg_next_line = (line | low_lines) + 9'd1;
  assign seg_next      = (seg_now + 6'd1) & seg_last;

  // ---------------------------------------------------------------
  // Line headers and keyframes
  // ---------------------------------------------------------------

  logic       key_take;
  logic [4:0] head_offset_now;
  logic       head_key_now;
  logic [4:0] head_offset_spill;
  logic       head_key_spill;
  logic [4:0] head_offset_next;
  logic       head_key_next;
  logic       key_due_next;

  assign key_take          = data & key_now;
  assign head_offset_now   = (head_offset != 5'd0) ? head_offset : (any_record ? offset : 5'd0);
  assign head_key_now      = head_key | (empty & any_record) | (key_take & ~marker_wraps);

  // Data record behind a marker that filled the line: it starts at byte offset - 27 of the next one.
  assign head_offset_spill = (marker_wraps & data) ? {3'b000, offset[1:0]} + 5'd1 : 5'd0;
  assign head_key_spill    = key_take & marker_wraps;
  assign head_offset_next  = advance ? head_offset_spill : head_offset_now;
  assign head_key_next     = advance ? head_key_spill : head_key_now;
  assign key_due_next      = (key_now & ~data) | (advance & ~marker_wraps & next_is_key);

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
      head_offset <= '0;
      head_key    <= 1'b0;
      key_due     <= 1'b0;
      first       <= 1'b1;
      empty       <= 1'b1;
      elapsed     <= 16'd1;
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
          head_offset <= '0;
          head_key    <= 1'b0;
          key_due     <= 1'b0;
          first       <= 1'b1;
          empty       <= 1'b1;
          elapsed     <= 16'd1;
          pend_valid  <= flush_due;
          pend_line   <= line_next;
          pend_header <= {head_key_next, 2'b00, head_offset_next};
        end else begin
          active      <= 1'b1;
          seg         <= seg_now;
          line        <= line_next;
          offset      <= offset_next;
          head_offset <= head_offset_next;
          head_key    <= head_key_next;
          key_due     <= key_due_next;
          first       <= 1'b0;
          empty       <= empty_next;
          elapsed     <= elapsed_next;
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
    rec_offset  <= offset;
    line_number <= pend_valid ? pend_line : line;
    line_header <= pend_valid ? pend_header : {head_key_now, 2'b00, head_offset_now};
  end

  // Checks
  always_ff @(posedge clk) begin
    assert (!(advance && pend_valid));
    assert (length <= 5'(8 + SAMPLE_BYTES));
  end

  assign capturing = active;
  assign segment   = seg;
  assign busy      = active | start | pend_valid | line_write;

endmodule
