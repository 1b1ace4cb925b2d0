// ---------------------------------------------------------------
// ela_response_formatter.sv  Response framing and abort completion
// ---------------------------------------------------------------
module ela_response_formatter
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_reset,

  // Framing of the command in flight
  input  logic        start,
  input  logic [3:0]  opcode,
  input  logic [3:0]  target,
  input  logic [15:0] address,
  input  logic [15:0] data,
  input  logic        trailer,
  output logic        done,

  // Outbound FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  // Host response stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_DATA,
    PHASE_TRAILER
  } phase_t;

  logic        busy;
  logic        aborted;
  phase_t      phase;
  logic [19:0] remaining;
  logic        transfer;
  logic        last_word;
  logic        slot_free;
  logic        forward;
  logic        generate_word;
  logic [63:0] made_word;

  assign transfer = out_valid & out_ready;
  assign done     = transfer & last_word;

  // Last word of the response
  always_comb begin
    case (phase)
      PHASE_HEADER: last_word = (out_data[51:32] == 20'd0) & ~trailer;
      PHASE_DATA:   last_word = (remaining == 20'd1) & ~trailer;
      default:      last_word = 1'b1;
    endcase
  end

  // Word source
  // Normal words stream from the FIFO back to back. After a capture reset the words are made up
  // here, one every other cycle, so that the phase is always current when the next one is made.
  assign slot_free     = ~out_valid | transfer;
  assign forward       = busy & ~aborted & ~capture_reset & slot_free & fifo_valid;
  assign generate_word = busy & aborted & ~capture_reset & ~out_valid;
  assign fifo_pop      = forward;

  always_comb begin
    made_word = 64'd0;
    case (phase)
      PHASE_HEADER:  made_word = {opcode, ST_ABORTED, target, 20'd0, address, data};
      PHASE_TRAILER: made_word = {opcode, ST_ABORTED, 56'd0};
      default:       made_word = 64'd0;
    endcase
  end

  // Word counts of the response in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      aborted   <= 1'b0;
      phase     <= PHASE_HEADER;
      remaining <= '0;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        aborted   <= 1'b0;
        phase     <= PHASE_HEADER;
        remaining <= '0;
      end else if (transfer) begin
        case (phase)
          PHASE_HEADER: begin
            remaining <= out_data[51:32];
            if (out_data[51:32] != 20'd0) begin
              phase <= PHASE_DATA;
            end else if (trailer) begin
              phase <= PHASE_TRAILER;
            end
          end
          PHASE_DATA: begin
            remaining <= remaining - 20'd1;
            if (remaining == 20'd1 && trailer) begin
              phase <= PHASE_TRAILER;
            end
          end
          default: begin
          end
        endcase
        if (last_word) begin
          busy  <= 1'b0;
          phase <= PHASE_HEADER;
        end
      end
      if (capture_reset && busy && !done) begin
        aborted <= 1'b1;
      end
    end
  end

  // Output register
  // A word on offer when the capture reset is seen stays on offer until taken, and counts as sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (forward || generate_word) begin
      out_valid <= 1'b1;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      out_data <= fifo_data;
    end else if (generate_word) begin
      out_data <= made_word;
    end
  end

endmodule
