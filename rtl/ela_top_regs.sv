// ---------------------------------------------------------------
// ela_top_regs.sv  Top register decode, access and refusal
// ---------------------------------------------------------------
module ela_top_regs
  import ela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the command unit
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] data,
  output logic        ack,
  output logic [3:0]  status,
  output logic [15:0] rdata,

  // Capture state
  input  logic        running,
  input  logic        trigger,
  input  logic        all_idle,
  input  logic        log_busy,
  input  logic [3:0]  sequencer_state,
  input  logic        log_overflow,
  input  logic [7:0]  closed_count,
  input  logic [8:0]  log_count,

  // Configuration held in the units
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  input  logic [15:0] post_count_rdata,
  input  logic [15:0] sequencer_rdata,

  // Own settings and control
  output logic [2:0]  segments,
  output logic        start,
  output logic        stop
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_SEGMENTS  = 8'h02;
  localparam logic [7:0] ADDR_STATUS    = 8'h03;
  localparam logic [7:0] ADDR_LOG_COUNT = 8'h04;

  logic        is_post_count;
  logic        is_sequencer;
  logic        is_capture_setting;
  logic        is_known;
  logic        is_writable;
  logic        start_wanted;
  logic        start_refused;
  logic        write_accepted;
  logic [3:0]  access_status;
  logic [15:0] read_value;
  logic        segments_write;
  logic        segments_clk;
  logic        triggered;

  // Address classes
  assign is_post_count      = (address[7:6] == 2'b01);
  assign is_sequencer       = address[7] && (address[2:0] <= 3'd4);
  assign is_capture_setting = (address == ADDR_SEGMENTS) || is_post_count || is_sequencer;
  assign is_writable        = (address == ADDR_CONTROL) || is_capture_setting;
  assign is_known           = is_writable || (address == ADDR_ID) || (address == ADDR_STATUS) ||
                              (address == ADDR_LOG_COUNT);

  // Refusal
  assign start_wanted   = write && (address == ADDR_CONTROL) && data[0];
  assign start_refused  = running || !all_idle || log_busy;
  assign write_accepted = request && write && is_writable &&
                          !(is_capture_setting && running) &&
                          !(start_wanted && start_refused);

  always_comb begin
    access_status = ST_OK;
    if (write) begin
      if (!is_writable) begin
        access_status = ST_BAD_ADDRESS;
      end else if (is_capture_setting && running) begin
        access_status = ST_BUSY;
      end else if (start_wanted && start_refused) begin
        access_status = ST_BUSY;
      end
    end else if (!is_known) begin
      access_status = ST_BAD_ADDRESS;
    end
  end

  // Read data
  always_comb begin
    read_value = 16'd0;
    if (is_post_count) begin
      read_value = post_count_rdata;
    end else if (is_sequencer) begin
      read_value = sequencer_rdata;
    end else begin
      case (address)
        ADDR_ID:        read_value = {8'hE1, 8'(SAMPLE_BYTES)};
        ADDR_SEGMENTS:  read_value = {13'd0, segments};
        ADDR_STATUS:    read_value = {closed_count, triggered, log_overflow, sequencer_state, all_idle, running};
        ADDR_LOG_COUNT: read_value = {7'd0, log_count};
        default:        read_value = 16'd0;
      endcase
    end
  end

  // Answer, one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack    <= 1'b0;
      status <= ST_OK;
      rdata  <= '0;
    end else begin
      ack <= request;
      if (request) begin
        status <= access_status;
        rdata  <= write ? 16'd0 : read_value;
      end
    end
  end

  // Configuration write, broadcast to the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= write_accepted && (is_post_count || is_sequencer);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      config_address <= address;
      config_data    <= data;
    end
  end

  // Segment count
  assign segments_write = write_accepted && (address == ADDR_SEGMENTS);

  ela_clock_gate u_segments_gate (
    .clk       (clk),
    .enable    (segments_write),
    .scan_en   (scan_en),
    .gated_clk (segments_clk)
  );

  always_ff @(posedge segments_clk or negedge rst_n) begin
    if (!rst_n) begin
      segments <= 3'd0;
    end else begin
      segments <= (data[2:0] == 3'd7) ? 3'd6 : data[2:0];
    end
  end

  // Start and stop
  // The stop bit acts first and only on a running capture, so a start in the same write is
  // refused while running and carried out alone while idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= write_accepted && start_wanted;
      stop  <= request && write && (address == ADDR_CONTROL) && data[1] && running;
    end
  end

  // Trigger seen in this capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
    end else if (start) begin
      triggered <= 1'b0;
    end else if (trigger) begin
      triggered <= 1'b1;
    end
  end

endmodule
