// ---------------------------------------------------------------
// ela_slice_ring_node.sv  Ring node and slice registers
// ---------------------------------------------------------------
module ela_slice_ring_node #(
  parameter  int SAMPLE_BYTES = ela_pkg::SAMPLE_BYTES,
  localparam int WORDS        = SAMPLE_BYTES / 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Ring, at the slice pins
  input  logic                                ring_in_valid,
  input  logic [15:0]                         ring_in_data,
  output logic                                ring_out_valid,
  output logic [15:0]                         ring_out_data,

  // Slice state
  input  logic                                busy,
  input  logic                                capturing,
  input  logic                                idle,
  input  logic [5:0]                          segment,
  input  logic [8:0]                          wptr,

  // Settings
  output logic                                compress,
  output logic [2:0]                          segments,
  output logic [SAMPLE_BYTES-1:0]             byte_mask,
  output logic [5*SAMPLE_BYTES-1:0]           select,
  output logic [1:0][8*SAMPLE_BYTES-1:0]      cmp_value,
  output logic [1:0][8*SAMPLE_BYTES-1:0]      cmp_mask,
  output logic [1:0][8*SAMPLE_BYTES-1:0]      cmp_edges
);

  import ela_pkg::*;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONFIG    = 8'h01;
  localparam logic [7:0] ADDR_BYTE_MASK = 8'h02;
  localparam logic [7:0] ADDR_STATUS    = 8'h03;
  localparam logic [7:0] ADDR_WPTR      = 8'h04;
  localparam logic [7:0] ADDR_SELECT    = 8'h10;
  localparam logic [7:0] ADDR_CMP0      = 8'h40;
  localparam logic [7:0] ADDR_CMP1      = 8'h60;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  // Comparator word c, vector v (value, mask, edge), word w sits at base + 8v + w.
  function automatic logic [7:0] cmp_address(input int c, input int v, input int w);
    return (c == 0 ? ADDR_CMP0 : ADDR_CMP1) + 8'(8 * v + w);
  endfunction

  function automatic logic is_setting(input logic [7:0] address);
    logic found;
    found = (address == ADDR_CONFIG) || (address == ADDR_BYTE_MASK);
    for (int b = 0; b < SAMPLE_BYTES; b++) begin
      found = found | (address == ADDR_SELECT + 8'(b));
    end
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < 3; v++) begin
        for (int w = 0; w < WORDS; w++) begin
          found = found | (address == cmp_address(c, v, w));
        end
      end
    end
    return found;
  endfunction

  function automatic logic is_register(input logic [7:0] address);
    return is_setting(address) || (address == ADDR_ID) || (address == ADDR_STATUS) ||
           (address == ADDR_WPTR);
  endfunction

  // ---------------------------------------------------------------
  // Input register and packet framing
  // ---------------------------------------------------------------

  logic        in_valid;
  logic [15:0] in_data;
  logic        second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      second   <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
      second   <= in_valid & ~second;
    end
  end

  // ---------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------

  logic       first_word;
  logic       second_word;
  logic [1:0] operation;
  logic [1:0] hops;
  logic [7:0] address;
  logic       serve;
  logic [1:0] status;
  logic       served_read;
  logic       served_write;
  logic       served_ok;
  logic [7:0] served_address;

  assign first_word  = in_valid & ~second;
  assign second_word = in_valid & second;
  assign operation   = in_data[15:14];
  assign hops        = in_data[13:12];
  assign address     = in_data[7:0];
  assign serve       = first_word & (hops == 2'd0) &
                       ((operation == RING_WRITE) | (operation == RING_READ));

  always_comb begin
    if (operation == RING_READ) begin
      status = is_register(address) ? STATUS_OK : STATUS_BAD_ADDRESS;
    end else if (!is_setting(address)) begin
      status = STATUS_BAD_ADDRESS;
    end else if (busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  // The data word follows in the next cycle and is answered from what the first word decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_read    <= 1'b0;
      served_write   <= 1'b0;
      served_ok      <= 1'b0;
      served_address <= '0;
    end else if (first_word) begin
      served_read    <= serve & (operation == RING_READ);
      served_write   <= serve & (operation == RING_WRITE);
      served_ok      <= status == STATUS_OK;
      served_address <= address;
    end
  end

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  logic        write_strobe;
  logic [15:0] write_data;
  logic        in_reset;

  assign write_strobe = second_word & served_write & served_ok;
  assign write_data   = in_data;

  // The gates also open during reset. A simulator that starts with the reset already low sees
  // no reset edge, and the gated registers would then miss their reset values.
  assign in_reset = ~rst_n;

  // CONFIG
  logic config_clk;

  ela_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (in_reset | (write_strobe & (served_address == ADDR_CONFIG))),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      compress <= 1'b1;
      segments <= 3'd0;
    end else begin
      compress <= write_data[0];
      segments <= (write_data[6:4] == 3'd7) ? 3'd6 : write_data[6:4];
    end
  end

  // BYTE_MASK
  logic byte_mask_clk;

  ela_clock_gate u_byte_mask_gate (
    .clk       (clk),
    .enable    (in_reset | (write_strobe & (served_address == ADDR_BYTE_MASK))),
    .scan_en   (scan_en),
    .gated_clk (byte_mask_clk)
  );

  always_ff @(posedge byte_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_mask <= '1;
    end else begin
      byte_mask <= write_data[SAMPLE_BYTES-1:0];
    end
  end

  // SELECT
  for (genvar b = 0; b < SAMPLE_BYTES; b++) begin : g_select
    logic       select_clk;
    logic [4:0] probe_byte;

    ela_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_reset | (write_strobe & (served_address == ADDR_SELECT + 8'(b)))),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_byte <= 5'(b);
      end else begin
        probe_byte <= write_data[4:0];
      end
    end

    assign select[5*b +: 5] = probe_byte;
  end

  // Comparator vectors
  logic [1:0][2:0][8*SAMPLE_BYTES-1:0] cmp_vectors;

  for (genvar c = 0; c < 2; c++) begin : g_cmp
    for (genvar v = 0; v < 3; v++) begin : g_vector
      for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic        word_clk;
        logic [15:0] bits;

        ela_clock_gate u_gate (
          .clk       (clk),
          .enable    (in_reset | (write_strobe & (served_address == cmp_address(c, v, w)))),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
          if (!rst_n) begin
            bits <= '0;
          end else begin
            bits <= write_data;
          end
        end

        assign cmp_vectors[c][v][16*w +: 16] = bits;
      end
    end

    assign cmp_value[c] = cmp_vectors[c][0];
    assign cmp_mask[c]  = cmp_vectors[c][1];
    assign cmp_edges[c] = cmp_vectors[c][2];
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (served_address == ADDR_ID) begin
      read_value = {8'h5c, 8'(SAMPLE_BYTES)};
    end
    if (served_address == ADDR_CONFIG) begin
      read_value = {9'b0, segments, 3'b0, compress};
    end
    if (served_address == ADDR_BYTE_MASK) begin
      read_value = 16'(byte_mask);
    end
    if (served_address == ADDR_STATUS) begin
      read_value = {8'b0, segment, idle, capturing};
    end
    if (served_address == ADDR_WPTR) begin
      read_value = {7'b0, wptr};
    end
    for (int b = 0; b < SAMPLE_BYTES; b++) begin
      if (served_address == ADDR_SELECT + 8'(b)) begin
        read_value = {11'b0, select[5*b +: 5]};
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < 3; v++) begin
        for (int w = 0; w < WORDS; w++) begin
          if (served_address == cmp_address(c, v, w)) begin
            read_value = cmp_vectors[c][v][16*w +: 16];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      if (serve) begin
        ring_out_data <= {RING_ANSWER, hops, status, in_data[9:0]};
      end else if (first_word) begin
        ring_out_data <= {operation, hops - 2'd1, in_data[11:0]};
      end else if (second_word && served_read) begin
        ring_out_data <= served_ok ? read_value : 16'h0000;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
