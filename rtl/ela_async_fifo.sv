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
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic [$clog2(DEPTH):0]   write_free,

  // Read side
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_pop,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data
);

  localparam int AW = $clog2(DEPTH);

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------

  logic [AW:0]      write_bin;
  logic [AW:0]      write_bin_next;
  logic [AW:0]      write_gray;
  logic [AW:0]      read_gray_sync;
  logic [AW:0]      read_gray_seen;
  logic [AW:0]      read_bin_sync;
  logic [AW:0]      used;
  logic             push;
  logic [WIDTH-1:0] storage [DEPTH];

  always_comb begin
    read_bin_sync[AW] = read_gray_seen[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      read_bin_sync[i] = read_bin_sync[i+1] ^ read_gray_seen[i];
    end
  end

  assign used           = write_bin - read_bin_sync;
  assign write_free     = (AW + 1)'(DEPTH) - used;
  assign write_ready    = (used != (AW + 1)'(DEPTH));
  assign push           = write_valid & write_ready;
  assign write_bin_next = write_bin + 1'b1;

  // The Gray pointer is a plain register bus that only the read side synchronizers capture.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Storage, one clock gate per entry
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

  logic [AW:0] read_bin;
  logic [AW:0] read_bin_next;
  logic [AW:0] read_gray;
  logic [AW:0] write_gray_sync;
  logic [AW:0] write_gray_seen;

  assign read_valid    = (read_gray != write_gray_seen);
  assign read_bin_next = read_bin + 1'b1;

  // Storage words are read straight across the crossing: a word is stable from well before
  // its pointer update reaches this side.
  assign read_data = storage[read_bin[AW-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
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

  // Third pointer stage
  // A reset of the other side alone clears its pointer at a moment unrelated to this clock, so
  // the bits can arrive torn. This side's link reset follows that reset through a two-stage
  // synchronizer, and with a third stage here it clears this side before a torn pointer is used.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

endmodule
