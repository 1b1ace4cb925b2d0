// ---------------------------------------------------------------
// ela_link_reset.sv  Link reset of one domain's FIFO ends
// ---------------------------------------------------------------
module ela_link_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic other_link_rst_n,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic link_rst_n,
  output logic flush
);

  logic released;
  logic other_link_released;

  // Both resets are sampled as data, so that the link is asserted and released only at an edge
  // of this clock. The logic that feeds the FIFO then never changes between two edges.
  ela_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n & other_rst_n),
    .q     (released)
  );

  // Pointer clear
  // A side clears its FIFO pointers while the other side's link is seen held too. The first clear
  // comes while the other side's synchronizers are in reset, and later ones find them clear.
  ela_sync #(.RESET_VALUE(1'b0)) u_other_link (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_link_rst_n),
    .q     (other_link_released)
  );

  assign flush = ~released & ~other_link_released;

  // Scan takes the link reset from both pins
  assign link_rst_n = test_mode ? pin_rst_n : released;

endmodule
