// ---------------------------------------------------------------
// ela_slice_compactor.sv  Record byte compaction, stages 4 to 6
// ---------------------------------------------------------------
module ela_slice_compactor #(
  parameter  int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES,
  localparam int STRING_BYTES = SAMPLE_BYTES + 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Records of the sample
  input  logic                      rec_marker,
  input  logic                      rec_body,
  input  logic [SAMPLE_BYTES-1:0]   rec_mask,
  input  logic [15:0]               rec_delta,
  input  logic [8*SAMPLE_BYTES-1:0] rec_bytes,
  input  logic [4:0]                rec_offset,
  input  logic                      line_write,
  input  logic                      line_flush,
  input  logic [8:0]                line_number,
  input  logic [7:0]                line_header,

  // Byte string of the sample
  output logic                      out_any,
  output logic [8*STRING_BYTES-1:0] out_string,
  output logic [4:0]                out_offset,
  output logic                      out_write,
  output logic                      out_flush,
  output logic [8:0]                out_number,
  output logic [7:0]                out_header,
  output logic                      busy
);

  localparam int B          = SAMPLE_BYTES;
  localparam int SHIFT_BITS = $clog2(SAMPLE_BYTES);

  typedef struct packed {
    logic                  valid;
    logic [SHIFT_BITS-1:0] shift;
    logic [7:0]            data;
  } element_t;

  // One level of the compaction network: every byte moves down by bit LEVEL of its shift.
  // Bytes are taken in order of their shift, so two bytes never land on one place.
  function automatic logic [B-1:0][$bits(element_t)-1:0] compact_level(
    input logic [B-1:0][$bits(element_t)-1:0] in_elements,
    input int                                 level
  );
    element_t stay;
    element_t come;
    for (int i = 0; i < B; i++) begin
      stay = element_t'(in_elements[i]);
      come = (i + (1 << level) < B) ? element_t'(in_elements[i + (1 << level)]) : '0;
      if (stay.valid && !stay.shift[level]) begin
        compact_level[i] = stay;
      end else if (come.valid && come.shift[level]) begin
        compact_level[i] = come;
      end else begin
        compact_level[i] = '0;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Stage 4: shift of each selected byte
  // ---------------------------------------------------------------

  logic [B-1:0][$bits(element_t)-1:0] elements4_next;
  logic [B-1:0][$bits(element_t)-1:0] elements4;
  logic                               marker4;
  logic                               body4;
  logic [B-1:0]                       mask4;
  logic [15:0]                        delta4;
  logic [4:0]                         offset4;
  logic                               write4;
  logic                               flush4;
  logic [8:0]                         number4;
  logic [7:0]                         header4;

  always_comb begin
    element_t element;
    logic [SHIFT_BITS-1:0] skipped;
    skipped = '0;
    for (int b = 0; b < B; b++) begin
      element.valid     = rec_mask[b];
      element.shift     = rec_mask[b] ? skipped : '0;
      element.data      = rec_mask[b] ? rec_bytes[8*b +: 8] : 8'd0;
      elements4_next[b] = element;
      if (!rec_mask[b]) begin
        skipped = skipped + 1'b1;
      end
    end
  end

  logic stage4_clk;

  ela_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (rec_marker | rec_body | line_write),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker4 <= 1'b0;
      body4   <= 1'b0;
      write4  <= 1'b0;
      flush4  <= 1'b0;
    end else begin
      marker4 <= rec_marker;
      body4   <= rec_body;
      write4  <= line_write;
      flush4  <= line_flush;
    end
  end

  always_ff @(posedge stage4_clk) begin
    elements4 <= elements4_next;
    mask4     <= rec_mask;
    delta4    <= rec_delta;
    offset4   <= rec_offset;
    number4   <= line_number;
    header4   <= line_header;
  end

  // ---------------------------------------------------------------
  // Stage 5: moves by 1 and 2
  // ---------------------------------------------------------------

  logic [B-1:0][$bits(element_t)-1:0] elements5_next;
  logic [B-1:0][$bits(element_t)-1:0] elements5;
  logic                               marker5;
  logic                               body5;
  logic [B-1:0]                       mask5;
  logic [15:0]                        delta5;
  logic [4:0]                         offset5;
  logic                               write5;
  logic                               flush5;
  logic [8:0]                         number5;
  logic [7:0]                         header5;

  always_comb begin
    elements5_next = compact_level(elements4, 0);
    elements5_next = compact_level(elements5_next, 1);
  end

  logic stage5_clk;

  ela_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (marker4 | body4 | write4),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker5 <= 1'b0;
      body5   <= 1'b0;
      write5  <= 1'b0;
      flush5  <= 1'b0;
    end else begin
      marker5 <= marker4;
      body5   <= body4;
      write5  <= write4;
      flush5  <= flush4;
    end
  end

  always_ff @(posedge stage5_clk) begin
    elements5 <= elements5_next;
    mask5     <= mask4;
    delta5    <= delta4;
    offset5   <= offset4;
    number5   <= number4;
    header5   <= header4;
  end

  // ---------------------------------------------------------------
  // Stage 6: moves by 4 and 8, byte string
  // ---------------------------------------------------------------

  logic [B-1:0][$bits(element_t)-1:0] elements6;
  logic [8*B-1:0]                     packed_bytes;
  logic [15:0]                        record_mask;
  logic [31:0]                        marker_record;
  logic [31:0]                        body_head;
  logic [8*STRING_BYTES-1:0]          string_next;

  always_comb begin
    elements6 = elements5;
    for (int level = 2; level < SHIFT_BITS; level++) begin
      elements6 = compact_level(elements6, level);
    end
    for (int b = 0; b < B; b++) begin
      packed_bytes[8*b +: 8] = elements6[b][7:0];
    end
  end

  // Marker first, then the data or idle record, little-endian. Unused bytes stay zero so
  // that the packer can merge by OR.
  assign record_mask   = 16'(mask5);
  assign marker_record = {delta5, 16'h0000};
  assign body_head     = {(marker5 ? 16'h0000 : delta5), record_mask};

  always_comb begin
    string_next = '0;
    if (marker5) begin
      string_next = {packed_bytes, body_head & {32{body5}}, marker_record};
    end else if (body5) begin
      string_next = {32'h0, packed_bytes, body_head};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_any    <= 1'b0;
      out_string <= '0;
      out_write  <= 1'b0;
      out_flush  <= 1'b0;
    end else begin
      out_any    <= marker5 | body5;
      out_string <= string_next;
      out_write  <= write5;
      out_flush  <= flush5;
    end
  end

  logic stage6_clk;

  ela_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (marker5 | body5 | write5),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    out_offset <= offset5;
    out_number <= number5;
    out_header <= header5;
  end

  assign busy = write4 | write5 | out_write;

endmodule
