// ---------------------------------------------------------------
// ela_timestamp.sv  Free-running 48-bit cycle count
// ---------------------------------------------------------------
module ela_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 48'd1;
    end
  end

endmodule
