// ---------------------------------------------------------------
// ela_segment_ctrl.sv  Capture run, trigger and segment control
// ---------------------------------------------------------------
module ela_segment_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_data,
  input  logic [5:0]  read_index,
  output logic [15:0] read_data,
  input  logic [2:0]  segments,

  // Requests
  input  logic        start,
  input  logic        stop,
  input  logic        act_trigger,
  input  logic        act_stop,

  // Slices
  output logic        cap_run,
  output logic        cap_trig,
  output logic        cap_next,
  input  logic [3:0]  slice_idle,

  // State
  output logic        all_idle,
  output logic [7:0]  closed_count,

  // Events of this cycle, for the trigger log
  output logic        event_trigger,
  output logic        event_close,
  output logic        event_open,
  output logic        event_missed,
  output logic        event_triggered,
  output logic [5:0]  event_segment
);

  // ---------------------------------------------------------------
  // Post-trigger counts
  // ---------------------------------------------------------------

  logic [15:0] post_count [64];

  for (genvar s = 0; s < 64; s++) begin : g_post
    logic        post_clk;
    logic [15:0] count_q;

    ela_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write && (config_address == (8'h40 + 8'(s)))),
      .scan_en   (scan_en),
      .gated_clk (post_clk)
    );

    always_ff @(posedge post_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= config_data;
      end
    end

    assign post_count[s] = count_q;
  end

  assign read_data = post_count[read_index];

  // ---------------------------------------------------------------
  // Segment sequence
  // ---------------------------------------------------------------

  logic [5:0]  segment;
  logic [5:0]  last_segment;
  logic        post;
  logic        missed;
  logic [15:0] remaining;
  logic        expire;
  logic        stop_now;

  assign last_segment = 6'((7'd1 << segments) - 7'd1);

  // Closing cycle of the segment
  assign expire   = cap_run && post && (remaining == 16'd0);
  assign stop_now = cap_run && (act_stop || stop || (expire && segment == last_segment));

  assign event_trigger = cap_run && act_trigger && !post;
  assign event_missed  = cap_run && act_trigger && post && !missed;
  assign event_open    = expire;
  assign event_close   = expire || stop_now;
  assign event_segment = segment;

  // A trigger carried out with a stop counts for the segment that the stop closes.
  assign event_triggered = post || event_trigger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_run      <= 1'b0;
      cap_trig     <= 1'b0;
      cap_next     <= 1'b0;
      segment      <= '0;
      post         <= 1'b0;
      missed       <= 1'b0;
      remaining    <= '0;
      closed_count <= '0;
    end else if (start) begin
      cap_run      <= 1'b1;
      cap_trig     <= 1'b0;
      cap_next     <= 1'b0;
      segment      <= '0;
      post         <= 1'b0;
      missed       <= 1'b0;
      remaining    <= '0;
      closed_count <= '0;
    end else begin
      cap_trig <= event_trigger;
      cap_next <= expire;
      if (stop_now) begin
        cap_run <= 1'b0;
      end

      // Trigger, post-trigger count and close
      if (event_trigger) begin
        post      <= 1'b1;
        remaining <= post_count[segment];
      end else if (expire) begin
        post    <= 1'b0;
        missed  <= 1'b0;
        segment <= (segment == last_segment) ? segment : segment + 6'd1;
      end else if (post && cap_run) begin
        remaining <= remaining - 16'd1;
      end

      if (event_missed && !expire) begin
        missed <= 1'b1;
      end

      if (event_close) begin
        closed_count <= closed_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Slice idle
  // ---------------------------------------------------------------

  // The slices' idle flags lag the run flag by a few cycles, so the top reports idle only once
  // the run flag has been low for longer than that.
  logic [3:0] idle;
  logic [2:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle   <= 4'hF;
      settle <= '0;
    end else begin
      idle <= slice_idle;
      if (cap_run) begin
        settle <= 3'd7;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  assign all_idle = (&idle) && (settle == 3'd0);

endmodule
