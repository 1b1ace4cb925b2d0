// ---------------------------------------------------------------
// ela_sequencer.sv  Sixteen-state trigger sequencer
// ---------------------------------------------------------------
module ela_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_data,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,

  // Evaluation
  input  logic        running,
  input  logic        start,
  input  logic [7:0]  match,
  input  logic [1:0]  xtrig,
  output logic        act_trigger,
  output logic        act_stop,
  output logic        act_log,
  output logic [3:0]  state,
  output logic [1:0]  xtrig_out
);

  // ---------------------------------------------------------------
  // Programs
  // ---------------------------------------------------------------

  // Only the named bits are kept: condition 15, 11, 10:0 and action 10:0.
  logic [12:0] slot0_cond [16];
  logic [10:0] slot0_action [16];
  logic [12:0] slot1_cond [16];
  logic [10:0] slot1_action [16];
  logic [15:0] count_load [16];

  for (genvar q = 0; q < 16; q++) begin : g_state
    logic [4:0]  write_field;
    logic [4:0]  field_clk;
    logic [12:0] cond0_q;
    logic [10:0] action0_q;
    logic [12:0] cond1_q;
    logic [10:0] action1_q;
    logic [15:0] load_q;

    for (genvar f = 0; f < 5; f++) begin : g_field
      assign write_field[f] = config_write && (config_address == {1'b1, 4'(q), 3'(f)});

      ela_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_field[f]),
        .scan_en   (scan_en),
        .gated_clk (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        cond0_q <= '0;
      end else begin
        cond0_q <= {config_data[15], config_data[11:0]};
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        action0_q <= '0;
      end else begin
        action0_q <= config_data[10:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        cond1_q <= '0;
      end else begin
        cond1_q <= {config_data[15], config_data[11:0]};
      end
    end

    always_ff @(posedge field_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        action1_q <= '0;
      end else begin
        action1_q <= config_data[10:0];
      end
    end

    always_ff @(posedge field_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        load_q <= '0;
      end else begin
        load_q <= config_data;
      end
    end

    assign slot0_cond[q]   = cond0_q;
    assign slot0_action[q] = action0_q;
    assign slot1_cond[q]   = cond1_q;
    assign slot1_action[q] = action1_q;
    assign count_load[q]   = load_q;
  end

  // Register read
  logic [3:0] read_state;

  assign read_state = read_address[6:3];

  always_comb begin
    case (read_address[2:0])
      3'd0:    read_data = {slot0_cond[read_state][12], 3'd0, slot0_cond[read_state][11:0]};
      3'd1:    read_data = {5'd0, slot0_action[read_state]};
      3'd2:    read_data = {slot1_cond[read_state][12], 3'd0, slot1_cond[read_state][11:0]};
      3'd3:    read_data = {5'd0, slot1_action[read_state]};
      3'd4:    read_data = count_load[read_state];
      default: read_data = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------
  // Evaluation
  // ---------------------------------------------------------------

  logic [15:0] counter;
  logic [2:0]  run_delay;
  logic        evaluate;
  logic [10:0] inputs;
  logic [12:0] cond0;
  logic [12:0] cond1;
  logic        true0;
  logic        true1;
  logic [10:0] action;
  logic        acts;

  assign inputs = {counter == 16'd0, xtrig, match};
  assign cond0  = slot0_cond[state];
  assign cond1  = slot1_cond[state];

  // A slot is true when enabled and any (or all) of its selected inputs are 1.
  assign true0 = cond0[12] && (cond0[11] ? ((inputs & cond0[10:0]) == cond0[10:0]) : |(inputs & cond0[10:0]));
  assign true1 = cond1[12] && (cond1[11] ? ((inputs & cond1[10:0]) == cond1[10:0]) : |(inputs & cond1[10:0]));

  // Captured samples only
  // The matches in this cycle belong to the sample of three edges ago, so evaluation follows
  // the run flag three cycles late: from the capture's first sample up to the one before its
  // closing sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[1:0], running};
    end
  end

  assign evaluate = run_delay[2];

  // Slot 0 has priority
  assign acts   = evaluate && (true0 || true1);
  assign action = true0 ? slot0_action[state] : slot1_action[state];

  assign act_trigger = acts && action[5];
  assign act_stop    = acts && action[6];
  assign act_log     = acts && action[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= '0;
      counter   <= '0;
      xtrig_out <= '0;
    end else if (start) begin
      state     <= '0;
      counter   <= '0;
      xtrig_out <= '0;
    end else begin
      xtrig_out <= acts ? action[9:8] : 2'd0;
      if (acts && action[4]) begin
        state <= action[3:0];
      end
      if (acts && action[10]) begin
        counter <= count_load[state];
      end else if (evaluate && counter != 16'd0) begin
        counter <= counter - 16'd1;
      end
    end
  end

endmodule
