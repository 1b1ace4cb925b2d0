// ---------------------------------------------------------------
// ela_readout.sv  Line and log readout into the response FIFO
// ---------------------------------------------------------------
module ela_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // Transfer from the command unit
  input  logic        start,
  input  logic        log_mode,
  input  logic [1:0]  slice,
  input  logic [8:0]  first,
  input  logic [8:0]  count,
  output logic        done,

  // Outbound FIFO
  input  logic [3:0]  fifo_free,
  output logic        push,
  output logic [63:0] push_data,

  // Slices
  output logic [3:0]  rd_req,
  output logic [8:0]  rd_line,
  input  logic [3:0]  rd_valid,
  input  logic [63:0] rd_data [4],

  // Trigger log
  output logic        log_read,
  output logic [7:0]  log_address,
  input  logic        log_valid,
  input  logic [47:0] log_time,
  input  logic [47:0] log_info
);

  // ---------------------------------------------------------------
  // Slice beats
  // ---------------------------------------------------------------

  logic        line_busy;
  logic [1:0]  line_slice;
  logic [1:0]  beat;
  logic [3:0]  beat_valid;
  logic [63:0] beat_data [4];
  logic        beat_clk;
  logic        beat_seen;
  logic        issue_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= rd_valid;
    end
  end

  ela_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (line_busy),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rd_data;
  end

  // Line in flight
  // Tracked on the capture reset alone, so that a debug reset in mid-line still lets the
  // slice finish its four beats before the next request.
  assign beat_seen = line_busy && beat_valid[line_slice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy  <= 1'b0;
      line_slice <= '0;
      beat       <= '0;
    end else if (issue_line) begin
      line_busy  <= 1'b1;
      line_slice <= slice;
      beat       <= '0;
    end else if (beat_seen) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        line_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Transfer engine
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    TRACE,
    LOG,
    LOG_INFO
  } state_t;

  state_t      state;
  logic [9:0]  left;
  logic [8:0]  position;
  logic        entry_busy;
  logic        line_owned;
  logic [47:0] held_info;
  logic        issue_entry;

  assign issue_line  = (state == TRACE) && (left != 10'd0) && !line_busy && (fifo_free >= 4'd4);
  assign issue_entry = (state == LOG) && (left != 10'd0) && !entry_busy && (fifo_free >= 4'd2);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state      <= IDLE;
      left       <= '0;
      position   <= '0;
      entry_busy <= 1'b0;
      line_owned <= 1'b0;
      done       <= 1'b0;
      log_read   <= 1'b0;
    end else begin
      done     <= 1'b0;
      log_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            left     <= {1'b0, count} + 10'd1;
            position <= first;
            state    <= log_mode ? LOG : TRACE;
          end
        end

        TRACE: begin
          if (beat_seen && beat == 2'd3) begin
            line_owned <= 1'b0;
          end
          if (issue_line) begin
            line_owned    <= 1'b1;
            position      <= position + 9'd1;
            left          <= left - 10'd1;
          end else if (left == 10'd0 && !line_busy) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        LOG: begin
          if (issue_entry) begin
            log_read   <= 1'b1;
            entry_busy <= 1'b1;
            position   <= {1'b0, position[7:0] + 8'd1};
            left       <= left - 10'd1;
          end else if (log_valid && entry_busy) begin
            state <= LOG_INFO;
          end else if (left == 10'd0 && !entry_busy) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        LOG_INFO: begin
          entry_busy <= 1'b0;
          state      <= LOG;
        end
      endcase
    end
  end

  // Line requests
  // Kept on the capture reset with line_busy: a debug reset between the request and the
  // slice's sampling edge would otherwise cut the pulse and leave line_busy waiting for beats
  // that never come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req  <= '0;
      rd_line <= '0;
    end else begin
      rd_req <= '0;
      if (issue_line) begin
        rd_req[slice] <= 1'b1;
        rd_line       <= position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOG && issue_entry) begin
      log_address <= position[7:0];
    end
    if (log_valid) begin
      held_info <= log_info;
    end
  end

  // Words to the FIFO
  always_comb begin
    push      = 1'b0;
    push_data = beat_data[line_slice];
    if (state == TRACE) begin
      push = beat_seen && line_owned;
    end else if (state == LOG && log_valid && entry_busy) begin
      push      = 1'b1;
      push_data = {16'd0, log_time};
    end else if (state == LOG_INFO) begin
      push      = 1'b1;
      push_data = {16'd0, held_info};
    end
  end

endmodule
