// ---------------------------------------------------------------
// ela_async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ---------------------------------------------------------------
module ela_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     scan_en,

  // Write side
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_open,
  input  logic                     write_flush,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic [$clog2(DEPTH):0]   write_free,

  // Read side
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_open,
  input  logic                     read_flush,
  input  logic                     read_pop,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [AW:0] binary_to_gray(input logic [AW:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------

  logic [AW:0]      write_gray;
  logic [AW:0]      write_bin;
  logic [AW:0]      write_bin_next;
  logic [AW:0]      read_gray_sync;
  logic [AW:0]      read_bin_sync;
  logic [AW:0]      used;
  logic             push;
  logic             write_step;
  logic [WIDTH-1:0] storage [DEPTH];

  assign write_bin      = gray_to_binary(write_gray);
  assign read_bin_sync  = gray_to_binary(read_gray_sync);
  assign used           = write_bin - read_bin_sync;
  assign write_free     = (AW + 1)'(DEPTH) - used;
  assign write_ready    = write_rst_n & (used != (AW + 1)'(DEPTH));
  assign push           = write_valid & write_ready;
  assign write_bin_next = write_bin + 1'b1;

  // Write pointer
  // The pointer has no reset, so that a reset of this side alone never moves the value that the
  // read side samples. It steps only while this side's own reset is released, and that reset
  // reaches it within a cycle, before any word that the reset has spoilt can be pushed. It is
  // cleared only while both links are held.
  assign write_step = push & write_open;

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_gray <= '0;
    end else if (write_step) begin
      write_gray <= binary_to_gray(write_bin_next);
    end
  end

  // Storage, one clock gate per entry
  // The enables decode registers of this clock alone, so they settle between edges.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ela_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (push && (write_bin[AW-1:0] == AW'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[e] = entry;
  end

  // ---------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------

  logic [AW:0] read_gray;
  logic [AW:0] read_bin;
  logic [AW:0] read_bin_next;
  logic [AW:0] write_gray_sync;
  logic        read_step;

  assign read_bin      = gray_to_binary(read_gray);
  assign read_bin_next = read_bin + 1'b1;
  assign read_valid    = read_rst_n & (read_gray != write_gray_sync);
  assign read_step     = read_pop & read_valid & read_open;

  // Storage words are read straight across the crossing: a word is written at the edge that
  // steps its pointer, and not again until the read side has passed it.
  assign read_data = storage[read_bin[AW-1:0]];

  // Read pointer, without a reset for the same reason as the write pointer
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_gray <= '0;
    end else if (read_step) begin
      read_gray <= binary_to_gray(read_bin_next);
    end
  end

  // ---------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------

  for (genvar i = 0; i <= AW; i++) begin : g_sync
    ela_sync u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );

    ela_sync u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

endmodule
