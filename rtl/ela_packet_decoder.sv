// ---------------------------------------------------------------
// ela_packet_decoder.sv  Debug command acceptance and framing
// ---------------------------------------------------------------
module ela_packet_decoder
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        capture_reset,

  // Host command stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // Inbound FIFO
  input  logic        fifo_ready,
  output logic        fifo_push,
  output logic [31:0] fifo_data,

  // Framing of the command in flight
  output logic        start,
  output logic [3:0]  opcode,
  output logic [3:0]  target,
  output logic [15:0] address,
  output logic [15:0] data,
  output logic        trailer,
  input  logic        done
);

  logic       pending;
  logic       ready;
  logic       accept;
  logic [3:0] command_opcode;

  // Acceptance
  // The FIFO's entry is written on registers of this clock alone. The debug reset closes the
  // port at once, and the FIFO's pointer steps only while that reset is released.
  assign ready          = ~pending & ~capture_reset & fifo_ready;
  assign in_ready       = ready & port_open;
  assign accept         = in_valid & in_ready;
  assign fifo_push      = in_valid & ready;
  assign fifo_data      = in_data;
  assign command_opcode = in_data[31:28];

  // One command in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      start   <= 1'b0;
    end else begin
      start <= accept;
      if (accept) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
    end
  end

  // Fields echoed in a header that the formatter has to make up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode  <= '0;
      target  <= '0;
      address <= '0;
      data    <= '0;
      trailer <= 1'b0;
    end else if (accept) begin
      opcode  <= command_opcode;
      target  <= '0;
      address <= '0;
      data    <= '0;
      trailer <= 1'b0;
      case (command_opcode)
        OP_WRITE: begin
          target  <= in_data[27:24];
          address <= {8'd0, in_data[23:16]};
          data    <= in_data[15:0];
        end
        OP_READ: begin
          target  <= in_data[27:24];
          address <= {8'd0, in_data[23:16]};
        end
        OP_TRACE: begin
          target  <= in_data[27:24];
          address <= {7'd0, in_data[23:15]};
          trailer <= 1'b1;
        end
        OP_LOG: begin
          address <= {8'd0, in_data[23:16]};
          trailer <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
