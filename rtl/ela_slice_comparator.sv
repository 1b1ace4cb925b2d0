// ---------------------------------------------------------------
// ela_slice_comparator.sv  Value, mask and edge comparator
// ---------------------------------------------------------------
module ela_slice_comparator #(
  parameter int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [8*SAMPLE_BYTES-1:0] sample,
  input  logic [8*SAMPLE_BYTES-1:0] toggled,
  input  logic [8*SAMPLE_BYTES-1:0] value,
  input  logic [8*SAMPLE_BYTES-1:0] mask,
  input  logic [8*SAMPLE_BYTES-1:0] edges,
  output logic                      match
);

  logic [8*SAMPLE_BYTES-1:0] bit_ok;

  // Per-bit conditions
  assign bit_ok = (~mask | ~(sample ^ value)) & (~edges | toggled);

  // Match register, at the slice pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= &bit_ok;
    end
  end

endmodule
