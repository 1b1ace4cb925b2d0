// ---------------------------------------------------------------
// ela_slice_crossbar.sv  Sample byte select and change flags
// ---------------------------------------------------------------
module ela_slice_crossbar #(
  parameter  int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES,
  localparam int COUNT_BITS   = $clog2(SAMPLE_BYTES + 1)
) (
  input  logic                                clk,
  input  logic [8*ela_pkg::PROBE_BYTES-1:0]   probes,
  input  logic [5*SAMPLE_BYTES-1:0]           select,
  input  logic [SAMPLE_BYTES-1:0]             byte_mask,
  output logic [8*SAMPLE_BYTES-1:0]           sample,
  output logic [8*SAMPLE_BYTES-1:0]           toggled,
  output logic [SAMPLE_BYTES-1:0]             changed,
  output logic [COUNT_BITS-1:0]               change_count
);

  localparam int LEAVES = 1 << $clog2(SAMPLE_BYTES);
  localparam int NODES  = 2 * LEAVES - 1;

  logic [8*SAMPLE_BYTES-1:0]        picked;
  logic [8*SAMPLE_BYTES-1:0]        difference;
  logic [SAMPLE_BYTES-1:0]          changed_next;
  logic [COUNT_BITS-1:0]            count_next;
  logic [LEAVES-1:0]                flags;
  logic [NODES-1:0][COUNT_BITS-1:0] node;

  // Byte select
  always_comb begin
    for (int b = 0; b < SAMPLE_BYTES; b++) begin
      picked[8*b +: 8] = probes[8*select[5*b +: 5] +: 8];
    end
  end

  // Change against the previous sample
  // The compare and the change count are taken here, one stage ahead of the encoder, to keep
  // the encoder's line accounting within one period.
  assign difference = picked ^ sample;

  always_comb begin
    for (int b = 0; b < SAMPLE_BYTES; b++) begin
      changed_next[b] = (|difference[8*b +: 8]) & byte_mask[b];
    end
  end

  // Change count, as a tree of pairwise sums
  // Node k sums nodes 2k+1 and 2k+2, and the flags are the leaves. A balanced tree keeps the
  // count within the period after the select decode and the compare.
  assign flags = LEAVES'(changed_next);

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      node[LEAVES-1+i] = COUNT_BITS'(flags[i]);
    end
    for (int k = LEAVES - 2; k >= 0; k--) begin
      node[k] = node[2*k+1] + node[2*k+2];
    end
    count_next = node[0];
  end

  // Sample register
  always_ff @(posedge clk) begin
    sample       <= picked;
    toggled      <= difference;
    changed      <= changed_next;
    change_count <= count_next;
  end

endmodule
