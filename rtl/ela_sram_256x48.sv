// ---------------------------------------------------------------
// ela_sram_256x48.sv  Trigger log macro with its pin registers
// ---------------------------------------------------------------
module ela_sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic [47:0] dout;

  // Inputs launched on the falling edge: the macro's hold on
  // A_DIN and A_ADDR is then met by half a period.  The enables
  // have no reset of their own: they follow reset registers
  // upstream at the next falling edge, so a reset cannot cut a
  // write short in the macro's setup window.
  always_ff @(negedge clk) begin
    enable_q <= enable;
    write_q  <= write;
    addr_q   <= addr;
    wdata_q  <= wdata;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Read data registered at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
