// ---------------------------------------------------------------
// ela_top.sv  ELA top level with four capture slices
// ---------------------------------------------------------------
module ela_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] probe_n0,
  input  logic [31:0] probe_n1,
  input  logic [31:0] probe_n2,
  input  logic [31:0] probe_n3,
  input  logic [31:0] probe_n4,
  input  logic [31:0] probe_n5,
  input  logic [31:0] probe_n6,
  input  logic [31:0] probe_n7,
  input  logic [31:0] probe_n8,
  input  logic [31:0] probe_n9,
  input  logic [31:0] probe_n10,
  input  logic [31:0] probe_n11,
  input  logic [31:0] probe_n12,
  input  logic [31:0] probe_n13,
  input  logic [31:0] probe_n14,
  input  logic [31:0] probe_n15,
  input  logic [31:0] probe_e0,
  input  logic [31:0] probe_e1,
  input  logic [31:0] probe_e2,
  input  logic [31:0] probe_e3,
  input  logic [31:0] probe_e4,
  input  logic [31:0] probe_e5,
  input  logic [31:0] probe_e6,
  input  logic [31:0] probe_e7,
  input  logic [31:0] probe_e8,
  input  logic [31:0] probe_e9,
  input  logic [31:0] probe_e10,
  input  logic [31:0] probe_e11,
  input  logic [31:0] probe_e12,
  input  logic [31:0] probe_e13,
  input  logic [31:0] probe_e14,
  input  logic [31:0] probe_e15,
  input  logic [1:0]  xtrig_in,
  output logic [1:0]  xtrig_out,
  input  logic        dbg_clk,
  input  logic        dbg_rst_n,
  input  logic        dbg_in_valid,
  output logic        dbg_in_ready,
  input  logic [31:0] dbg_in_data,
  output logic        dbg_out_valid,
  input  logic        dbg_out_ready,
  output logic [63:0] dbg_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic capture_rst_n;
  logic debug_rst_n;
  logic capture_edge_released;
  logic debug_edge_released;
  logic capture_edge_rst_n;
  logic debug_edge_rst_n;
  logic either_rst_n;
  logic link_rst_n;
  logic dbg_link_rst_n;
  logic flush;
  logic dbg_flush;
  logic capture_reset;

  ela_reset_sync u_reset_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (capture_rst_n)
  );

  ela_reset_sync u_reset_debug (
    .clk        (dbg_clk),
    .rst_n      (dbg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (debug_rst_n)
  );

  // Each domain's reset at an edge of its clock
  // For the logic that pushes into a FIFO: the readout's line tracking and the trigger log's read
  // flag in the capture domain, the command decoder in the debug domain. Cleared this way, it
  // never changes between two edges, and the FIFO's pointer, which the asynchronous reset stops
  // at once, never shows a word that it wrote while the reset was spreading.
  ela_sync #(.RESET_VALUE(1'b0)) u_capture_edge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (capture_rst_n),
    .q     (capture_edge_released)
  );

  ela_sync #(.RESET_VALUE(1'b0)) u_debug_edge (
    .clk   (dbg_clk),
    .rst_n (1'b1),
    .d     (debug_rst_n),
    .q     (debug_edge_released)
  );

  assign capture_edge_rst_n = test_mode ? rst_n : capture_edge_released;
  assign debug_edge_rst_n   = test_mode ? dbg_rst_n : debug_edge_released;

  // Link reset, one per domain
  // Each domain's FIFO ends and packet engines take both resets at an edge of their own clock,
  // two edges after either is asserted. The FIFO pointers are cleared while both links are
  // held. In scan both pins drive the links.
  assign either_rst_n = rst_n & dbg_rst_n;

  ela_link_reset u_reset_link (
    .clk              (clk),
    .rst_n            (capture_rst_n),
    .other_rst_n      (debug_rst_n),
    .other_link_rst_n (dbg_link_rst_n),
    .pin_rst_n        (either_rst_n),
    .test_mode        (test_mode),
    .link_rst_n       (link_rst_n),
    .flush            (flush)
  );

  ela_link_reset u_reset_dbg_link (
    .clk              (dbg_clk),
    .rst_n            (debug_rst_n),
    .other_rst_n      (capture_rst_n),
    .other_link_rst_n (link_rst_n),
    .pin_rst_n        (either_rst_n),
    .test_mode        (test_mode),
    .link_rst_n       (dbg_link_rst_n),
    .flush            (dbg_flush)
  );

  assign capture_reset = ~dbg_link_rst_n;

  // ---------------------------------------------------------------
  // Probe mapping
  // ---------------------------------------------------------------

  logic [31:0] probe [32];

  assign probe[0]  = probe_n0;
  assign probe[1]  = probe_n1;
  assign probe[2]  = probe_n2;
  assign probe[3]  = probe_n3;
  assign probe[4]  = probe_n4;
  assign probe[5]  = probe_n5;
  assign probe[6]  = probe_n6;
  assign probe[7]  = probe_n7;
  assign probe[8]  = probe_n8;
  assign probe[9]  = probe_n9;
  assign probe[10] = probe_n10;
  assign probe[11] = probe_n11;
  assign probe[12] = probe_n12;
  assign probe[13] = probe_n13;
  assign probe[14] = probe_n14;
  assign probe[15] = probe_n15;
  assign probe[16] = probe_e0;
  assign probe[17] = probe_e1;
  assign probe[18] = probe_e2;
  assign probe[19] = probe_e3;
  assign probe[20] = probe_e4;
  assign probe[21] = probe_e5;
  assign probe[22] = probe_e6;
  assign probe[23] = probe_e7;
  assign probe[24] = probe_e8;
  assign probe[25] = probe_e9;
  assign probe[26] = probe_e10;
  assign probe[27] = probe_e11;
  assign probe[28] = probe_e12;
  assign probe[29] = probe_e13;
  assign probe[30] = probe_e14;
  assign probe[31] = probe_e15;

  // ---------------------------------------------------------------
  // Slices and configuration ring
  // ---------------------------------------------------------------

  logic        cap_run;
  logic        cap_trig;
  logic        cap_next;
  logic        ring_valid [5];
  logic [15:0] ring_data [5];
  logic [1:0]  slice_match [4];
  logic [8:0]  slice_wptr [4];
  logic        slice_idle [4];
  logic        slice_rd_req [4];
  logic [8:0]  rd_line;
  logic        slice_rd_valid [4];
  logic [63:0] slice_rd_data [4];

  ela_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .probe0         (probe[0]),
    .probe1         (probe[1]),
    .probe2         (probe[2]),
    .probe3         (probe[3]),
    .probe4         (probe[4]),
    .probe5         (probe[5]),
    .probe6         (probe[6]),
    .probe7         (probe[7]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .cap_run        (cap_run),
    .cap_trig       (cap_trig),
    .cap_next       (cap_next),
    .match          (slice_match[0]),
    .wptr           (slice_wptr[0]),
    .cap_idle       (slice_idle[0]),
    .rd_req         (slice_rd_req[0]),
    .rd_line        (rd_line),
    .rd_valid       (slice_rd_valid[0]),
    .rd_data        (slice_rd_data[0])
  );

  ela_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .probe0         (probe[8]),
    .probe1         (probe[9]),
    .probe2         (probe[10]),
    .probe3         (probe[11]),
    .probe4         (probe[12]),
    .probe5         (probe[13]),
    .probe6         (probe[14]),
    .probe7         (probe[15]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .cap_run        (cap_run),
    .cap_trig       (cap_trig),
    .cap_next       (cap_next),
    .match          (slice_match[1]),
    .wptr           (slice_wptr[1]),
    .cap_idle       (slice_idle[1]),
    .rd_req         (slice_rd_req[1]),
    .rd_line        (rd_line),
    .rd_valid       (slice_rd_valid[1]),
    .rd_data        (slice_rd_data[1])
  );

  ela_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .probe0         (probe[16]),
    .probe1         (probe[17]),
    .probe2         (probe[18]),
    .probe3         (probe[19]),
    .probe4         (probe[20]),
    .probe5         (probe[21]),
    .probe6         (probe[22]),
    .probe7         (probe[23]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .cap_run        (cap_run),
    .cap_trig       (cap_trig),
    .cap_next       (cap_next),
    .match          (slice_match[2]),
    .wptr           (slice_wptr[2]),
    .cap_idle       (slice_idle[2]),
    .rd_req         (slice_rd_req[2]),
    .rd_line        (rd_line),
    .rd_valid       (slice_rd_valid[2]),
    .rd_data        (slice_rd_data[2])
  );

  ela_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .probe0         (probe[24]),
    .probe1         (probe[25]),
    .probe2         (probe[26]),
    .probe3         (probe[27]),
    .probe4         (probe[28]),
    .probe5         (probe[29]),
    .probe6         (probe[30]),
    .probe7         (probe[31]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .cap_run        (cap_run),
    .cap_trig       (cap_trig),
    .cap_next       (cap_next),
    .match          (slice_match[3]),
    .wptr           (slice_wptr[3]),
    .cap_idle       (slice_idle[3]),
    .rd_req         (slice_rd_req[3]),
    .rd_line        (rd_line),
    .rd_valid       (slice_rd_valid[3]),
    .rd_data        (slice_rd_data[3])
  );

  // Scan chains of the top are stitched in by the flow.
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------
  // Debug port
  // ---------------------------------------------------------------

  logic        command_valid;
  logic [31:0] command_data;
  logic        command_pop;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_ready;
  logic [3:0]  response_free;

  ela_debug_port u_debug_port (
    .scan_en            (scan_en),
    .dbg_clk            (dbg_clk),
    .dbg_rst_n          (debug_rst_n),
    .dbg_edge_rst_n     (debug_edge_rst_n),
    .dbg_link_rst_n     (dbg_link_rst_n),
    .dbg_flush          (dbg_flush),
    .capture_reset      (capture_reset),
    .dbg_in_valid       (dbg_in_valid),
    .dbg_in_ready       (dbg_in_ready),
    .dbg_in_data        (dbg_in_data),
    .dbg_out_valid      (dbg_out_valid),
    .dbg_out_ready      (dbg_out_ready),
    .dbg_out_data       (dbg_out_data),
    .clk                (clk),
    .capture_rst_n      (capture_rst_n),
    .link_rst_n         (link_rst_n),
    .flush              (flush),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .command_pop        (command_pop),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_ready     (response_ready),
    .response_free      (response_free)
  );

  // ---------------------------------------------------------------
  // Slice and cross-trigger input registers
  // ---------------------------------------------------------------

  logic [7:0] match;
  logic [1:0] xtrig;

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      match <= '0;
      xtrig <= '0;
    end else begin
      match <= {slice_match[3], slice_match[2], slice_match[1], slice_match[0]};
      xtrig <= xtrig_in;
    end
  end

  // ---------------------------------------------------------------
  // Command execution
  // ---------------------------------------------------------------

  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_data;
  logic        reg_ack;
  logic [3:0]  reg_status;
  logic [15:0] reg_rdata;
  logic        ring_request;
  logic        ring_write;
  logic [1:0]  ring_hops;
  logic [7:0]  ring_address;
  logic [15:0] ring_wdata;
  logic        ring_ready;
  logic        ring_answer;
  logic [1:0]  ring_status;
  logic [15:0] ring_rdata;
  logic        readout_allowed;
  logic        readout_start;
  logic        readout_log;
  logic [1:0]  readout_slice;
  logic [8:0]  readout_first;
  logic [8:0]  readout_count;
  logic        readout_push;
  logic [63:0] readout_data;
  logic        readout_done;

  ela_command_unit u_command (
    .clk             (clk),
    .rst_n           (link_rst_n),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .command_pop     (command_pop),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_ready  (response_ready),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_data        (reg_data),
    .reg_ack         (reg_ack),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_hops       (ring_hops),
    .ring_address    (ring_address),
    .ring_data       (ring_wdata),
    .ring_ready      (ring_ready),
    .ring_answer     (ring_answer),
    .ring_status     (ring_status),
    .ring_rdata      (ring_rdata),
    .readout_allowed (readout_allowed),
    .readout_start   (readout_start),
    .readout_log     (readout_log),
    .readout_slice   (readout_slice),
    .readout_first   (readout_first),
    .readout_count   (readout_count),
    .readout_push    (readout_push),
    .readout_data    (readout_data),
    .readout_done    (readout_done)
  );

  ela_ring_master u_ring_master (
    .clk            (clk),
    .rst_n          (capture_rst_n),
    .request        (ring_request),
    .write          (ring_write),
    .hops           (ring_hops),
    .address        (ring_address),
    .data           (ring_wdata),
    .ready          (ring_ready),
    .answer         (ring_answer),
    .answer_status  (ring_status),
    .answer_data    (ring_rdata),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4])
  );

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  logic        running;
  logic        all_idle;
  logic        log_busy;
  logic [3:0]  sequencer_state;
  logic        log_overflow;
  logic [7:0]  closed_count;
  logic [8:0]  log_count;
  logic        config_write;
  logic [7:0]  config_address;
  logic [15:0] config_data;
  logic [15:0] post_count_rdata;
  logic [15:0] sequencer_rdata;
  logic [2:0]  segments;
  logic        start;
  logic        stop;

  ela_top_regs u_regs (
    .clk              (clk),
    .rst_n            (capture_rst_n),
    .scan_en          (scan_en),
    .request          (reg_request),
    .write            (reg_write),
    .address          (reg_address),
    .data             (reg_data),
    .ack              (reg_ack),
    .status           (reg_status),
    .rdata            (reg_rdata),
    .running          (running),
    .trigger          (cap_trig),
    .all_idle         (all_idle),
    .log_busy         (log_busy),
    .sequencer_state  (sequencer_state),
    .log_overflow     (log_overflow),
    .closed_count     (closed_count),
    .log_count        (log_count),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .post_count_rdata (post_count_rdata),
    .sequencer_rdata  (sequencer_rdata),
    .segments         (segments),
    .start            (start),
    .stop             (stop)
  );

  // ---------------------------------------------------------------
  // Trigger loop
  // ---------------------------------------------------------------

  logic       act_trigger;
  logic       act_stop;
  logic       act_log;
  logic       event_trigger;
  logic       event_close;
  logic       event_open;
  logic       event_missed;
  logic       event_triggered;
  logic [5:0] event_segment;

  assign running = cap_run;

  ela_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (capture_rst_n),
    .scan_en        (scan_en),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .read_address   (reg_address[6:0]),
    .read_data      (sequencer_rdata),
    .running        (running),
    .start          (start),
    .match          (match),
    .xtrig          (xtrig),
    .act_trigger    (act_trigger),
    .act_stop       (act_stop),
    .act_log        (act_log),
    .state          (sequencer_state),
    .xtrig_out      (xtrig_out)
  );

  ela_segment_ctrl u_segment_ctrl (
    .clk            (clk),
    .rst_n          (capture_rst_n),
    .scan_en        (scan_en),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .read_index     (reg_address[5:0]),
    .read_data      (post_count_rdata),
    .segments       (segments),
    .start          (start),
    .stop           (stop),
    .act_trigger    (act_trigger),
    .act_stop       (act_stop),
    .cap_run        (cap_run),
    .cap_trig       (cap_trig),
    .cap_next       (cap_next),
    .slice_idle     ({slice_idle[3], slice_idle[2], slice_idle[1], slice_idle[0]}),
    .all_idle       (all_idle),
    .closed_count   (closed_count),
    .event_trigger  (event_trigger),
    .event_close    (event_close),
    .event_open     (event_open),
    .event_missed    (event_missed),
    .event_triggered (event_triggered),
    .event_segment   (event_segment)
  );

  // ---------------------------------------------------------------
  // Timestamp and trigger log
  // ---------------------------------------------------------------

  logic [47:0] timestamp;
  logic        log_read;
  logic [7:0]  log_address;
  logic        log_valid;
  logic [47:0] log_time;
  logic [47:0] log_info;

  ela_timestamp u_timestamp (
    .clk   (clk),
    .rst_n (capture_rst_n),
    .count (timestamp)
  );

  ela_trigger_log u_trigger_log (
    .clk           (clk),
    .rst_n         (capture_rst_n),
    .read_rst_n    (capture_edge_rst_n),
    .scan_en       (scan_en),
    .segments      (segments),
    .timestamp     (timestamp),
    .slice_wptr    (slice_wptr),
    .start         (start),
    .event_trigger (event_trigger),
    .event_close   (event_close),
    .event_open    (event_open),
    .event_missed  (event_missed),
    .event_log     (act_log),
    .event_triggered (event_triggered),
    .event_state   (sequencer_state),
    .event_segment (event_segment),
    .busy          (log_busy),
    .overflow      (log_overflow),
    .entry_count   (log_count),
    .read_request  (log_read),
    .read_address  (log_address),
    .read_valid    (log_valid),
    .read_time     (log_time),
    .read_info     (log_info)
  );

  // ---------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------

  assign readout_allowed = !running && all_idle && !log_busy;

  ela_readout u_readout (
    .clk         (clk),
    .rst_n       (capture_edge_rst_n),
    .link_rst_n  (link_rst_n),
    .scan_en     (scan_en),
    .start       (readout_start),
    .log_mode    (readout_log),
    .slice       (readout_slice),
    .first       (readout_first),
    .count       (readout_count),
    .done        (readout_done),
    .fifo_free   (response_free),
    .push        (readout_push),
    .push_data   (readout_data),
    .rd_req      ({slice_rd_req[3], slice_rd_req[2], slice_rd_req[1], slice_rd_req[0]}),
    .rd_line     (rd_line),
    .rd_valid    ({slice_rd_valid[3], slice_rd_valid[2], slice_rd_valid[1], slice_rd_valid[0]}),
    .rd_data     (slice_rd_data),
    .log_read    (log_read),
    .log_address (log_address),
    .log_valid   (log_valid),
    .log_time    (log_time),
    .log_info    (log_info)
  );

endmodule
