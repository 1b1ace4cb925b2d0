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
  logic peer_debug_rst_n;
  logic peer_capture_rst_n;
  logic link_rst_n;
  logic dbg_link_rst_n;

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

  // Each domain's view of the other domain's reset
  ela_reset_sync u_reset_debug_on_clk (
    .clk        (clk),
    .rst_n      (dbg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (peer_debug_rst_n)
  );

  ela_reset_sync u_reset_capture_on_dbg_clk (
    .clk        (dbg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (peer_capture_rst_n)
  );

  // FIFO ends and packet engines are held while either domain is in reset.
  assign link_rst_n     = capture_rst_n & peer_debug_rst_n;
  assign dbg_link_rst_n = debug_rst_n & peer_capture_rst_n;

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

  for (genvar k = 0; k < 4; k++) begin : g_slice
    ela_slice u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*k+3:4*k]),
      .scan_out       (scan_out[4*k+3:4*k]),
      .probe0         (probe[8*k]),
      .probe1         (probe[8*k+1]),
      .probe2         (probe[8*k+2]),
      .probe3         (probe[8*k+3]),
      .probe4         (probe[8*k+4]),
      .probe5         (probe[8*k+5]),
      .probe6         (probe[8*k+6]),
      .probe7         (probe[8*k+7]),
      .ring_in_valid  (ring_valid[k]),
      .ring_in_data   (ring_data[k]),
      .ring_out_valid (ring_valid[k+1]),
      .ring_out_data  (ring_data[k+1]),
      .cap_run        (cap_run),
      .cap_trig       (cap_trig),
      .cap_next       (cap_next),
      .match          (slice_match[k]),
      .wptr           (slice_wptr[k]),
      .cap_idle       (slice_idle[k]),
      .rd_req         (slice_rd_req[k]),
      .rd_line        (rd_line),
      .rd_valid       (slice_rd_valid[k]),
      .rd_data        (slice_rd_data[k])
    );
  end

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
    .dbg_link_rst_n     (dbg_link_rst_n),
    .peer_capture_rst_n (peer_capture_rst_n),
    .dbg_in_valid       (dbg_in_valid),
    .dbg_in_ready       (dbg_in_ready),
    .dbg_in_data        (dbg_in_data),
    .dbg_out_valid      (dbg_out_valid),
    .dbg_out_ready      (dbg_out_ready),
    .dbg_out_data       (dbg_out_data),
    .clk                (clk),
    .link_rst_n         (link_rst_n),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .command_pop        (command_pop),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_ready     (response_ready),
    .response_free      (response_free)
  );

  // ---------------------------------------------------------------
  // Capture-side units
  // ---------------------------------------------------------------

  // Held idle until the command unit and the capture control are in place
  assign command_pop    = 1'b0;
  assign response_valid = 1'b0;
  assign response_data  = 64'd0;
  assign cap_run        = 1'b0;
  assign cap_trig       = 1'b0;
  assign cap_next       = 1'b0;
  assign rd_line        = 9'd0;
  assign ring_valid[0]  = 1'b0;
  assign ring_data[0]   = 16'd0;
  assign xtrig_out      = 2'd0;

  for (genvar k = 0; k < 4; k++) begin : g_request
    assign slice_rd_req[k] = 1'b0;
  end

endmodule
