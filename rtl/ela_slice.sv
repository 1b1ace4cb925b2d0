// ---------------------------------------------------------------
// ela_slice.sv  Capture slice partition
// ---------------------------------------------------------------
module ela_slice #(
  parameter int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] probe0,
  input  logic [31:0] probe1,
  input  logic [31:0] probe2,
  input  logic [31:0] probe3,
  input  logic [31:0] probe4,
  input  logic [31:0] probe5,
  input  logic [31:0] probe6,
  input  logic [31:0] probe7,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        cap_run,
  input  logic        cap_trig,
  input  logic        cap_next,
  output logic [1:0]  match,
  output logic [8:0]  wptr,
  output logic        cap_idle,
  input  logic        rd_req,
  input  logic [8:0]  rd_line,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int B            = SAMPLE_BYTES;
  localparam int COUNT_BITS   = $clog2(B + 1);
  localparam int STRING_BYTES = B + 8;

  // ---------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------

  logic rst_n_sync;

  ela_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------

  logic [255:0] probes;
  logic         run_in;
  logic         trig_in;
  logic         next_in;
  logic         read_request;
  logic [8:0]   read_line;

  always_ff @(posedge clk) begin
    probes    <= {probe7, probe6, probe5, probe4, probe3, probe2, probe1, probe0};
    read_line <= rd_line;
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      run_in       <= 1'b0;
      trig_in      <= 1'b0;
      next_in      <= 1'b0;
      read_request <= 1'b0;
    end else begin
      run_in       <= cap_run;
      trig_in      <= cap_trig;
      next_in      <= cap_next;
      read_request <= rd_req;
    end
  end

  // ---------------------------------------------------------------
  // Ring node and settings
  // ---------------------------------------------------------------

  logic                           compress;
  logic [2:0]                     segments;
  logic [B-1:0]                   byte_mask;
  logic [5*B-1:0]                 select;
  logic [1:0][8*B-1:0]            cmp_value;
  logic [1:0][8*B-1:0]            cmp_mask;
  logic [1:0][8*B-1:0]            cmp_edges;
  logic                           capturing;
  logic [5:0]                     segment;
  logic                           settings_busy;

  assign settings_busy = run_in | ~cap_idle;

  ela_slice_ring_node #(.SAMPLE_BYTES(B)) u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .busy           (settings_busy),
    .capturing      (capturing),
    .idle           (cap_idle),
    .segment        (segment),
    .wptr           (wptr),
    .compress       (compress),
    .segments       (segments),
    .byte_mask      (byte_mask),
    .select         (select),
    .cmp_value      (cmp_value),
    .cmp_mask       (cmp_mask),
    .cmp_edges      (cmp_edges)
  );

  // ---------------------------------------------------------------
  // Stage 2: select crossbar
  // ---------------------------------------------------------------

  logic [8*B-1:0]        sample;
  logic [8*B-1:0]        toggled;
  logic [B-1:0]          changed;
  logic [COUNT_BITS-1:0] change_count;

  ela_slice_crossbar #(.SAMPLE_BYTES(B)) u_crossbar (
    .clk          (clk),
    .probes       (probes),
    .select       (select),
    .byte_mask    (byte_mask),
    .sample       (sample),
    .toggled      (toggled),
    .changed      (changed),
    .change_count (change_count)
  );

  // ---------------------------------------------------------------
  // Stage 3: comparators and change encoder
  // ---------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_comparator
    ela_slice_comparator #(.SAMPLE_BYTES(B)) u_comparator (
      .clk     (clk),
      .rst_n   (rst_n_sync),
      .sample  (sample),
      .toggled (toggled),
      .value   (cmp_value[c]),
      .mask    (cmp_mask[c]),
      .edges   (cmp_edges[c]),
      .match   (match[c])
    );
  end

  logic           rec_marker;
  logic           rec_body;
  logic [B-1:0]   rec_mask;
  logic [15:0]    rec_delta;
  logic [8*B-1:0] rec_bytes;
  logic [4:0]     rec_start;
  logic           rec_write;
  logic           rec_flush;
  logic [8:0]     rec_number;
  logic [7:0]     rec_header;
  logic           encoder_busy;

  ela_slice_encoder #(.SAMPLE_BYTES(B)) u_encoder (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .cap_run      (run_in),
    .cap_trig     (trig_in),
    .cap_next     (next_in),
    .sample       (sample),
    .changed      (changed),
    .change_count (change_count),
    .compress     (compress),
    .segments     (segments),
    .byte_mask    (byte_mask),
    .rec_marker   (rec_marker),
    .rec_body     (rec_body),
    .rec_mask     (rec_mask),
    .rec_delta    (rec_delta),
    .rec_bytes    (rec_bytes),
    .rec_start    (rec_start),
    .line_write   (rec_write),
    .line_flush   (rec_flush),
    .line_number  (rec_number),
    .line_header  (rec_header),
    .wptr         (wptr),
    .capturing    (capturing),
    .segment      (segment),
    .busy         (encoder_busy)
  );

  // ---------------------------------------------------------------
  // Stages 4 to 6: byte compactor
  // ---------------------------------------------------------------

  logic                      string_any;
  logic [8*STRING_BYTES-1:0] string_bytes;
  logic [4:0]                string_start;
  logic                      string_write;
  logic                      string_flush;
  logic [8:0]                string_number;
  logic [7:0]                string_header;
  logic                      compactor_busy;

  ela_slice_compactor #(.SAMPLE_BYTES(B)) u_compactor (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .rec_marker  (rec_marker),
    .rec_body    (rec_body),
    .rec_mask    (rec_mask),
    .rec_delta   (rec_delta),
    .rec_bytes   (rec_bytes),
    .rec_start   (rec_start),
    .line_write  (rec_write),
    .line_flush  (rec_flush),
    .line_number (rec_number),
    .line_header (rec_header),
    .out_any     (string_any),
    .out_string  (string_bytes),
    .out_start   (string_start),
    .out_write   (string_write),
    .out_flush   (string_flush),
    .out_number  (string_number),
    .out_header  (string_header),
    .busy        (compactor_busy)
  );

  // ---------------------------------------------------------------
  // Stages 7 and 8: barrel packer
  // ---------------------------------------------------------------

  logic         line_write;
  logic [8:0]   line_number;
  logic [255:0] line_data;
  logic         packer_busy;

  ela_slice_packer #(.SAMPLE_BYTES(B)) u_packer (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .in_any      (string_any),
    .in_string   (string_bytes),
    .in_start    (string_start),
    .in_write    (string_write),
    .in_flush    (string_flush),
    .in_number   (string_number),
    .in_header   (string_header),
    .line_write  (line_write),
    .line_number (line_number),
    .line_data   (line_data),
    .busy        (packer_busy)
  );

  // ---------------------------------------------------------------
  // Stage 9: line store and readout
  // ---------------------------------------------------------------

  ela_slice_line_store u_line_store (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .line_write   (line_write),
    .line_number  (line_number),
    .line_data    (line_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_valid   (rd_valid),
    .read_data    (rd_data)
  );

  // ---------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------

  // Idle falls with the first sample of a capture and rises in the cycle after the last line
  // reached its SRAM write.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cap_idle <= 1'b1;
    end else begin
      cap_idle <= ~(encoder_busy | compactor_busy | packer_busy);
    end
  end

endmodule
