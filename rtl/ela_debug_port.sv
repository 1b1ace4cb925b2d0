// ---------------------------------------------------------------
// ela_debug_port.sv  Debug stream port and clock crossing
// ---------------------------------------------------------------
module ela_debug_port (
  input  logic        scan_en,

  // Debug domain
  input  logic        dbg_clk,
  input  logic        dbg_rst_n,
  input  logic        dbg_edge_rst_n,
  input  logic        dbg_link_rst_n,
  input  logic        dbg_flush,
  input  logic        capture_reset,
  input  logic        dbg_in_valid,
  output logic        dbg_in_ready,
  input  logic [31:0] dbg_in_data,
  output logic        dbg_out_valid,
  input  logic        dbg_out_ready,
  output logic [63:0] dbg_out_data,

  // Capture domain
  input  logic        clk,
  input  logic        capture_rst_n,
  input  logic        link_rst_n,
  input  logic        flush,
  output logic        command_valid,
  output logic [31:0] command_data,
  input  logic        command_pop,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  output logic        response_ready,
  output logic [3:0]  response_free
);

  logic        inbound_ready;
  logic        inbound_push;
  logic [31:0] inbound_data;
  logic [2:0]  inbound_free;
  logic        outbound_valid;
  logic [63:0] outbound_data;
  logic        outbound_pop;
  logic        start;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic [15:0] data;
  logic        trailer;
  logic        done;

  // Commands
  ela_packet_decoder u_decoder (
    .clk           (dbg_clk),
    .rst_n         (dbg_edge_rst_n),
    .port_open     (dbg_rst_n),
    .capture_reset (capture_reset),
    .in_valid      (dbg_in_valid),
    .in_ready      (dbg_in_ready),
    .in_data       (dbg_in_data),
    .fifo_ready    (inbound_ready),
    .fifo_push     (inbound_push),
    .fifo_data     (inbound_data),
    .start         (start),
    .opcode        (opcode),
    .target        (target),
    .address       (address),
    .data          (data),
    .trailer       (trailer),
    .done          (done)
  );

  ela_async_fifo #(.WIDTH(32), .DEPTH(4)) u_inbound (
    .scan_en     (scan_en),
    .write_clk   (dbg_clk),
    .write_rst_n (dbg_link_rst_n),
    .write_open  (dbg_rst_n),
    .write_flush (dbg_flush),
    .write_valid (inbound_push),
    .write_data  (inbound_data),
    .write_ready (inbound_ready),
    .write_free  (inbound_free),
    .read_clk    (clk),
    .read_rst_n  (link_rst_n),
    .read_open   (capture_rst_n),
    .read_flush  (flush),
    .read_pop    (command_pop),
    .read_valid  (command_valid),
    .read_data   (command_data)
  );

  // Responses
  ela_async_fifo #(.WIDTH(64), .DEPTH(8)) u_outbound (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_rst_n (link_rst_n),
    .write_open  (capture_rst_n),
    .write_flush (flush),
    .write_valid (response_valid),
    .write_data  (response_data),
    .write_ready (response_ready),
    .write_free  (response_free),
    .read_clk    (dbg_clk),
    .read_rst_n  (dbg_link_rst_n),
    .read_open   (dbg_rst_n),
    .read_flush  (dbg_flush),
    .read_pop    (outbound_pop),
    .read_valid  (outbound_valid),
    .read_data   (outbound_data)
  );

  ela_response_formatter u_formatter (
    .clk           (dbg_clk),
    .rst_n         (dbg_rst_n),
    .capture_reset (capture_reset),
    .start         (start),
    .opcode        (opcode),
    .target        (target),
    .address       (address),
    .data          (data),
    .trailer       (trailer),
    .done          (done),
    .fifo_valid    (outbound_valid),
    .fifo_data     (outbound_data),
    .fifo_pop      (outbound_pop),
    .out_valid     (dbg_out_valid),
    .out_ready     (dbg_out_ready),
    .out_data      (dbg_out_data)
  );

endmodule
