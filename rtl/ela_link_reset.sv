// ---------------------------------------------------------------
// ela_link_reset.sv  Link reset of one domain's FIFO ends
// ---------------------------------------------------------------
module ela_link_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic other_reset,
  output logic link_rst_n
);

  logic other_released;

  // The other domain's reset is sampled as data, so that it reaches the link only at an edge of
  // this clock. Logic of this domain that the link does not reset then sees a whole cycle before
  // and after the link clears. This domain's own reset clears the link at once.
  ela_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_rst_n),
    .q     (other_released)
  );

  assign other_reset = ~other_released;

  // Scan takes the link reset from both pins
  assign link_rst_n = test_mode ? pin_rst_n : other_released;

endmodule
