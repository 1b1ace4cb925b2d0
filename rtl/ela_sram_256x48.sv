// ---------------------------------------------------------------
// ela_sram_256x48.sv  Trigger log macro with its pin registers
// ---------------------------------------------------------------
module ela_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic        read_due,
  output logic [47:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic [47:0] dout;

  // Inputs launched on the falling edge, so the macro's hold on A_DIN and A_ADDR is met by half
  // a period. The controls have no reset of their own: they follow reset registers upstream at
  // the next falling edge, so a reset cannot cut a write short in the macro's setup window.
  // The gates run on the inverted clock and sample their enables while clk is high. The
  // controls are clocked for an access and for the falling edge after it, which returns A_MEN
  // to 0, and during reset, which makes them known. Address and data are clocked for an access
  // alone, so A_ADDR and A_DIN stay still between accesses.
  logic clk_inverted;
  logic control_clk;
  logic access_clk;

  assign clk_inverted = ~clk;

  ela_clock_gate u_control_gate (
    .clk       (clk_inverted),
    .enable    (enable | enable_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  ela_clock_gate u_access_gate (
    .clk       (clk_inverted),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge control_clk) begin
    enable_q <= enable;
    write_q  <= write;
  end

  always_ff @(posedge access_clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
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

  // Read data registered at the macro pins, at the edge at which a read's data is due
  logic read_clk;

  ela_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_due),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
