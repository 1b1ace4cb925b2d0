// ---------------------------------------------------------------
// ela_slice_packer.sv  Barrel packer and line assembly
// ---------------------------------------------------------------
module ela_slice_packer #(
  parameter  int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES,
  localparam int STRING_BYTES = SAMPLE_BYTES + 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Byte string of the sample
  input  logic                      in_any,
  input  logic [8*STRING_BYTES-1:0] in_string,
  input  logic [4:0]                in_start,
  input  logic                      in_write,
  input  logic                      in_flush,
  input  logic [8:0]                in_number,
  input  logic [7:0]                in_header,

  // Line to the line store
  output logic                      line_write,
  output logic [8:0]                line_number,
  output logic [255:0]              line_data,
  output logic                      busy
);

  localparam int PAYLOAD      = 31;
  localparam int FINE_BYTES   = STRING_BYTES + 3;
  localparam int WINDOW_BYTES = STRING_BYTES + PAYLOAD - 1;
  localparam int SPILL_BYTES  = WINDOW_BYTES - PAYLOAD;

  // ---------------------------------------------------------------
  // Stage 7: shift by the offset's low two bits
  // ---------------------------------------------------------------

  logic [8*FINE_BYTES-1:0] fine_next;
  logic [8*FINE_BYTES-1:0] fine;
  logic                    any7;
  logic                    write7;
  logic                    flush7;
  logic [2:0]              coarse7;
  logic [8:0]              number7;
  logic [7:0]              header7;

  assign fine_next = {24'h0, in_string} << (8 * in_start[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any7   <= 1'b0;
      write7 <= 1'b0;
      flush7 <= 1'b0;
    end else begin
      any7   <= in_any;
      write7 <= in_write;
      flush7 <= in_flush;
    end
  end

  // The input string is zero between records, so the shifted string loads each record and the
  // zero after it and otherwise holds that zero. The gate also opens in reset.
  logic fine_clk;

  ela_clock_gate u_fine_gate (
    .clk       (clk),
    .enable    (in_any | any7 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fine_clk)
  );

  always_ff @(posedge fine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine <= '0;
    end else begin
      fine <= fine_next;
    end
  end

  logic stage7_clk;

  ela_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (in_any | in_write),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    coarse7 <= in_start[4:2];
    number7 <= in_number;
    header7 <= in_header;
  end

  // ---------------------------------------------------------------
  // Stage 8: shift by whole words, merge into the line
  // ---------------------------------------------------------------

  logic [8*WINDOW_BYTES-1:0] window;
  logic [8*PAYLOAD-1:0]      low;
  logic [8*SPILL_BYTES-1:0]  spill;
  logic [8*PAYLOAD-1:0]      base;
  logic [8*PAYLOAD-1:0]      merged;
  logic [8*PAYLOAD-1:0]      line_bytes;
  logic [8*PAYLOAD-1:0]      accumulated;

  assign window = {{(8*(WINDOW_BYTES-FINE_BYTES)){1'b0}}, fine} << (32 * coarse7);
  assign low    = window[8*PAYLOAD-1:0];
  assign spill  = window[8*WINDOW_BYTES-1:8*PAYLOAD];

  // A flush writes the closed segment's last line and starts the next segment's first line
  // from nothing.
  assign base       = flush7 ? '0 : accumulated;
  assign merged     = base | low;
  assign line_bytes = flush7 ? accumulated : merged;

  // The gate opens during reset too, so that a simulation starting in reset clears the line.
  logic accumulate_clk;

  ela_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (any7 | write7 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= '0;
    end else if (write7 && !flush7) begin
      accumulated <= {{(8*(PAYLOAD-SPILL_BYTES)){1'b0}}, spill};
    end else begin
      accumulated <= merged;
    end
  end

  // Line register, presented to the line store
  logic line_clk;

  ela_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (write7),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write <= 1'b0;
    end else begin
      line_write <= write7;
    end
  end

  always_ff @(posedge line_clk) begin
    line_number <= number7;
    line_data   <= {line_bytes, header7};
  end

  assign busy = write7 | line_write;

endmodule
