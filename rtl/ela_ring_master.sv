// ---------------------------------------------------------------
// ela_ring_master.sv  Configuration ring packet master
// ---------------------------------------------------------------
module ela_ring_master
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Requests
  input  logic        request,
  input  logic        write,
  input  logic [1:0]  hops,
  input  logic [7:0]  address,
  input  logic [15:0] data,
  output logic        ready,
  output logic        answer,
  output logic [1:0]  answer_status,
  output logic [15:0] answer_data,

  // Ring
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEND_DATA,
    WAIT_HEAD,
    WAIT_DATA
  } state_t;

  state_t      state;
  logic [15:0] held_data;
  logic        in_valid;
  logic [15:0] in_data;

  assign ready = (state == IDLE);

  // Ring input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // One packet at a time
  // The packet is sent and its answer taken whatever happens on the debug side, so a debug reset
  // only makes the command unit ignore the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      held_data      <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      answer         <= 1'b0;
      answer_status  <= '0;
      answer_data    <= '0;
    end else begin
      answer         <= 1'b0;
      ring_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {write ? RING_WRITE : RING_READ, hops, 4'd0, address};
            held_data      <= data;
            state          <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          ring_out_valid <= 1'b1;
          ring_out_data  <= held_data;
          state          <= WAIT_HEAD;
        end

        WAIT_HEAD: begin
          if (in_valid) begin
            answer_status <= in_data[11:10];
            state         <= WAIT_DATA;
          end
        end

        WAIT_DATA: begin
          if (in_valid) begin
            answer      <= 1'b1;
            answer_data <= in_data;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
