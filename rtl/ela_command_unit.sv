// ---------------------------------------------------------------
// ela_command_unit.sv  Command execution and response building
// ---------------------------------------------------------------
module ela_command_unit
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Inbound FIFO
  input  logic        command_valid,
  input  logic [31:0] command_data,
  output logic        command_pop,

  // Outbound FIFO
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_ready,

  // Top registers
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_data,
  input  logic        reg_ack,
  input  logic [3:0]  reg_status,
  input  logic [15:0] reg_rdata,

  // Ring master
  output logic        ring_request,
  output logic        ring_write,
  output logic [1:0]  ring_hops,
  output logic [7:0]  ring_address,
  output logic [15:0] ring_data,
  input  logic        ring_ready,
  input  logic        ring_answer,
  input  logic [1:0]  ring_status,
  input  logic [15:0] ring_rdata,

  // Readout
  input  logic        readout_allowed,
  output logic        readout_start,
  output logic        readout_log,
  output logic [1:0]  readout_slice,
  output logic [8:0]  readout_first,
  output logic [8:0]  readout_count,
  input  logic        readout_push,
  input  logic [63:0] readout_data,
  input  logic        readout_done
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REGISTER,
    RING_SEND,
    RING_WAIT,
    HEADER,
    STREAM,
    TRAILER
  } state_t;

  state_t      state;
  logic [31:0] command;
  logic [3:0]  status;
  logic [15:0] value;
  logic [19:0] length;
  logic        stream;

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] echo_address;
  logic [3:0]  echo_target;
  logic        has_trailer;
  logic [63:0] header;
  logic [63:0] trailer;
  logic [9:0]  line_count;
  logic [8:0]  entry_count;

  assign opcode      = command[31:28];
  assign target      = command[27:24];
  assign has_trailer = (opcode == OP_TRACE) || (opcode == OP_LOG);
  assign line_count  = {1'b0, command[8:0]} + 10'd1;
  assign entry_count = {1'b0, command[7:0]} + 9'd1;

  // Fields echoed in the header
  always_comb begin
    echo_address = 16'd0;
    echo_target  = 4'd0;
    case (opcode)
      OP_WRITE, OP_READ: begin
        echo_address = {8'd0, command[23:16]};
        echo_target  = target;
      end
      OP_TRACE: begin
        echo_address = {7'd0, command[23:15]};
        echo_target  = target;
      end
      OP_LOG: begin
        echo_address = {8'd0, command[23:16]};
      end
      default: begin
      end
    endcase
  end

  assign header  = {opcode, status, echo_target, length, echo_address, value};
  assign trailer = {opcode, status, 56'd0};

  // Requests to the register file, the ring and the readout
  assign reg_write     = (opcode == OP_WRITE);
  assign reg_address   = command[23:16];
  assign reg_data      = command[15:0];
  assign ring_write    = (opcode == OP_WRITE);
  assign ring_hops     = 2'(target - 4'd1);
  assign ring_address  = command[23:16];
  assign ring_data     = command[15:0];
  assign readout_log   = (opcode == OP_LOG);
  assign readout_slice = 2'(target - 4'd1);
  assign readout_first = (opcode == OP_LOG) ? {1'b0, command[23:16]} : command[23:15];
  assign readout_count = (opcode == OP_LOG) ? {1'b0, command[7:0]} : command[8:0];

  // Outbound words
  assign command_pop    = (state == IDLE) && command_valid;
  assign response_valid = ((state == HEADER || state == TRAILER) && response_ready) ||
                          ((state == STREAM) && readout_push);
  assign response_data  = (state == STREAM) ? readout_data : (state == TRAILER) ? trailer : header;

  // Command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      command       <= '0;
      status        <= ST_OK;
      value         <= '0;
      length        <= '0;
      stream        <= 1'b0;
      reg_request   <= 1'b0;
      ring_request  <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      reg_request   <= 1'b0;
      ring_request  <= 1'b0;
      readout_start <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            command <= command_data;
            state   <= DECODE;
          end
        end

        DECODE: begin
          status <= ST_OK;
          value  <= (opcode == OP_WRITE) ? command[15:0] : 16'd0;
          length <= '0;
          stream <= 1'b0;
          state  <= HEADER;
          case (opcode)
            OP_WRITE, OP_READ: begin
              if (target == 4'd0) begin
                reg_request <= 1'b1;
                state       <= REGISTER;
              end else if (target <= 4'd4) begin
                state <= RING_SEND;
              end else begin
                status <= ST_BAD_TARGET;
              end
            end
            OP_TRACE: begin
              if (target == 4'd0 || target > 4'd4) begin
                status <= ST_BAD_TARGET;
              end else if (!readout_allowed) begin
                status <= ST_NOT_IDLE;
              end else begin
                length <= {8'd0, line_count, 2'd0};
                stream <= 1'b1;
              end
            end
            OP_LOG: begin
              if (!readout_allowed) begin
                status <= ST_NOT_IDLE;
              end else begin
                length <= {10'd0, entry_count, 1'b0};
                stream <= 1'b1;
              end
            end
            default: begin
              status <= ST_BAD_OPCODE;
            end
          endcase
        end

        REGISTER: begin
          if (reg_ack) begin
            status <= reg_status;
            if (opcode == OP_READ) begin
              value <= (reg_status == ST_OK) ? reg_rdata : 16'd0;
            end
            state <= HEADER;
          end
        end

        RING_SEND: begin
          if (ring_ready) begin
            ring_request <= 1'b1;
            state        <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          if (ring_answer) begin
            status <= {2'd0, ring_status};
            if (opcode == OP_READ) begin
              value <= (ring_status == 2'd0) ? ring_rdata : 16'd0;
            end
            state <= HEADER;
          end
        end

        HEADER: begin
          if (response_ready) begin
            if (stream) begin
              readout_start <= 1'b1;
              state         <= STREAM;
            end else if (has_trailer) begin
              state <= TRAILER;
            end else begin
              state <= IDLE;
            end
          end
        end

        STREAM: begin
          if (readout_done) begin
            state <= TRAILER;
          end
        end

        TRAILER: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
