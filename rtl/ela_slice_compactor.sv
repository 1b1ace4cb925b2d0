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
  input  logic [4:0]                rec_start,
  input  logic                      line_write,
  input  logic                      line_flush,
  input  logic [8:0]                line_number,
  input  logic [7:0]                line_header,

  // Byte string of the sample
  output logic                      out_any,
  output logic [8*STRING_BYTES-1:0] out_string,
  output logic [4:0]                out_start,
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
  // Stage 4: selected bytes and their counts of skipped bytes
  // ---------------------------------------------------------------

  // The skipped bytes below a byte are counted inside its group of four here, and the groups
  // below are added in stage 5, which keeps each stage to one short add.
  localparam int GROUPS = B / 4;

  logic [B-1:0]              valid4_next;
  logic [B-1:0][1:0]         in_group4_next;
  logic [8*B-1:0]            data4_next;
  logic [GROUPS-1:0][2:0]    group_skipped4_next;
  logic [B-1:0]              valid4;
  logic [B-1:0][1:0]         in_group4;
  logic [8*B-1:0]            data4;
  logic [GROUPS-1:0][2:0]    group_skipped4;
  logic                      marker4;
  logic                      body4;
  logic [B-1:0]              mask4;
  logic [15:0]               delta4;
  logic [4:0]                start4;
  logic                      write4;
  logic                      flush4;
  logic [8:0]                number4;
  logic [7:0]                header4;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_skipped4_next[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_skipped4_next[g] = group_skipped4_next[g] + {2'b00, ~rec_mask[4 * g + i]};
      end
    end
    for (int b = 0; b < B; b++) begin
      in_group4_next[b] = '0;
      for (int i = 4 * (b / 4); i < b; i++) begin
        in_group4_next[b] = in_group4_next[b] + {1'b0, ~rec_mask[i]};
      end
      valid4_next[b]       = rec_mask[b];
      data4_next[8*b +: 8] = rec_mask[b] ? rec_bytes[8*b +: 8] : 8'd0;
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
    valid4         <= valid4_next;
    in_group4      <= in_group4_next;
    data4          <= data4_next;
    group_skipped4 <= group_skipped4_next;
    mask4          <= rec_mask;
    delta4         <= rec_delta;
    start4         <= rec_start;
    number4        <= line_number;
    header4        <= line_header;
  end

  // ---------------------------------------------------------------
  // Stage 5: whole shift, moves by 1 and 2
  // ---------------------------------------------------------------

  logic [GROUPS-1:0][SHIFT_BITS-1:0]  groups_below;
  logic [B-1:0][$bits(element_t)-1:0] elements4;
  logic [B-1:0][$bits(element_t)-1:0] moved5;
  logic [B-1:0]                       valid5;
  logic [B-1:0][SHIFT_BITS-3:0]       shift_high5;
  logic [8*B-1:0]                     data5;
  logic                               marker5;
  logic                               body5;
  logic [B-1:0]                       mask5;
  logic [15:0]                        delta5;
  logic [4:0]                         start5;
  logic                               write5;
  logic                               flush5;
  logic [8:0]                         number5;
  logic [7:0]                         header5;

  always_comb begin
    element_t element;
    for (int g = 0; g < GROUPS; g++) begin
      groups_below[g] = '0;
      for (int h = 0; h < g; h++) begin
        groups_below[g] = groups_below[g] + SHIFT_BITS'(group_skipped4[h]);
      end
    end
    for (int b = 0; b < B; b++) begin
      element.valid = valid4[b];
      element.shift = valid4[b] ? groups_below[b / 4] + SHIFT_BITS'(in_group4[b]) : '0;
      element.data  = data4[8*b +: 8];
      elements4[b]  = element;
    end
    moved5 = compact_level(elements4, 0);
    moved5 = compact_level(moved5, 1);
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
    for (int b = 0; b < B; b++) begin
      valid5[b]       <= moved5[b][$bits(element_t)-1];
      shift_high5[b]  <= moved5[b][SHIFT_BITS+7:10];
      data5[8*b +: 8] <= moved5[b][7:0];
    end
    mask5   <= mask4;
    delta5  <= delta4;
    start5  <= start4;
    number5 <= number4;
    header5 <= header4;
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
    element_t element;
    for (int b = 0; b < B; b++) begin
      element.valid = valid5[b];
      element.shift = {shift_high5[b], 2'b00};
      element.data  = data5[8*b +: 8];
      elements6[b]  = element;
    end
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
      out_any   <= 1'b0;
      out_write <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_any   <= marker5 | body5;
      out_write <= write5;
      out_flush <= flush5;
    end
  end

  // The string loads each record and the zero after it, and holds that zero between records,
  // so it keeps the value that it would load. The gate also opens in reset.
  logic string_clk;

  ela_clock_gate u_string_gate (
    .clk       (clk),
    .enable    (marker5 | body5 | out_any | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (string_clk)
  );

  always_ff @(posedge string_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_string <= '0;
    end else begin
      out_string <= string_next;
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
    out_start  <= start5;
    out_number <= number5;
    out_header <= header5;
  end

  assign busy = write4 | write5 | out_write;

endmodule
