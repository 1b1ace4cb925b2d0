// ---------------------------------------------------------------
// ela_slice_line_store.sv  Line SRAMs, line writes and readout
// ---------------------------------------------------------------
module ela_slice_line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Line writes
  input  logic         line_write,
  input  logic [8:0]   line_number,
  input  logic [255:0] line_data,

  // Readout
  input  logic         read_request,
  input  logic [8:0]   read_line,
  output logic         read_valid,
  output logic [63:0]  read_data
);

  // ---------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------

  // Bit k of the sequence reads SRAM k, and bit k+2 takes its word two cycles later.
  logic [5:0]       sequence_bits;
  logic [8:0]       read_address;
  logic [3:0]       enable;
  logic [8:0]       address;
  logic [3:0][63:0] word;
  logic [63:0]      beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_bits <= '0;
    end else begin
      sequence_bits <= {sequence_bits[4:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address <= read_line;
    end
  end

  // Writes and reads never meet, since reads come only while the slice is idle.
  assign enable  = {4{line_write}} | sequence_bits[3:0];
  assign address = line_write ? line_number : read_address;

  // ---------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------

  ela_sram_512x64 u_mem0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (enable[0]),
    .write    (line_write),
    .addr     (address),
    .wdata    (line_data[63:0]),
    .read_due (sequence_bits[1]),
    .rdata    (word[0])
  );

  ela_sram_512x64 u_mem1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (enable[1]),
    .write    (line_write),
    .addr     (address),
    .wdata    (line_data[127:64]),
    .read_due (sequence_bits[2]),
    .rdata    (word[1])
  );

  ela_sram_512x64 u_mem2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (enable[2]),
    .write    (line_write),
    .addr     (address),
    .wdata    (line_data[191:128]),
    .read_due (sequence_bits[3]),
    .rdata    (word[2])
  );

  ela_sram_512x64 u_mem3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (enable[3]),
    .write    (line_write),
    .addr     (address),
    .wdata    (line_data[255:192]),
    .read_due (sequence_bits[4]),
    .rdata    (word[3])
  );

  // ---------------------------------------------------------------
  // Read beats, at the slice pins
  // ---------------------------------------------------------------

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < 4; k++) begin
      beat_data = beat_data | (word[k] & {64{sequence_bits[k + 2]}});
    end
  end

  // The beat register loads the beats and the zero after the last one, and holds that zero
  // between reads. Its gate also opens in reset, so that a reset before the first edge clears it.
  logic beat_clk;

  ela_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   ((|sequence_bits[5:2]) | read_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |sequence_bits[5:2];
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= beat_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    assert (!(line_write && (|sequence_bits[3:0])));
  end

endmodule
