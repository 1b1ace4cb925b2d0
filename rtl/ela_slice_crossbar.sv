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

  localparam int GROUPS = (SAMPLE_BYTES + 3) / 4;

  logic [8*SAMPLE_BYTES-1:0] picked;
  logic [8*SAMPLE_BYTES-1:0] difference;
  logic [SAMPLE_BYTES-1:0]   changed_next;
  logic [COUNT_BITS-1:0]     count_next;
  logic [GROUPS-1:0][2:0]    group_count;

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

  // Change count, by groups of four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < SAMPLE_BYTES; i++) begin
        group_count[g] = group_count[g] + 3'(changed_next[i]);
      end
    end
    count_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      count_next = count_next + COUNT_BITS'(group_count[g]);
    end
  end

  // Sample register
  always_ff @(posedge clk) begin
    sample       <= picked;
    toggled      <= difference;
    changed      <= changed_next;
    change_count <= count_next;
  end

endmodule
