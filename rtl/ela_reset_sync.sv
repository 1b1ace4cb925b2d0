// ---------------------------------------------------------------
// ela_reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------
module ela_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  // Asserted at once, released after two edges
  ela_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes the reset from its pin
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
