module npd_cfar
  import npd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  input  logic                          period_done,
  input  logic [2:0]                    period_done_carrier,
  input  logic                          period_done_half,
  input  logic [CARRIERS-1:0]           ev_order,
  input  logic                          ev_order_break,
  input  logic [CARRIERS-1:0]           ev_flag,
  input  logic [CARRIERS-1:0]           ev_disable,
  input  logic [CARRIERS-1:0]           ev_config,
  input  logic                          ev_status_clear,
  input  logic [CARRIERS-1:0]           disable_early,

  input  logic [CARRIERS*TONES-1:0]     cfg_mask,
  input  logic [CARRIERS*SUM_WIDTH-1:0] cfg_thresh,
  input  logic [CARRIERS*2-1:0]         cfg_count,

  output logic                          rd_req,
  output logic                          rd_half,
  output logic                          rd_parity,
  output logic [7:0]                    rd_addr,
  input  logic                          rd_grant,
  input  logic [SUM_WIDTH-1:0]          rd_data,

  input  logic                          wr_full,
  output logic                          wr_valid,
  output logic [REPORT_WIDTH-1:0]       wr_data
);

  // carrier table
  logic [CARRIERS-1:0][TONES-1:0]     mask;
  logic [CARRIERS-1:0][SUM_WIDTH-1:0] thresh;
  logic [CARRIERS-1:0][1:0]           count;

  assign mask = cfg_mask;
  assign thresh = cfg_thresh;
  assign count = cfg_count;

  localparam int HOLD_SLOTS = 3;

  // state
  logic [CARRIERS-1:0]              frozen;
  logic [CARRIERS-1:0]              queue_pending;
  logic [CARRIERS-1:0]              queue_half;
  logic                             run_active;
  logic [2:0]                       run_carrier;
  logic                             run_half;
  logic [TONES-1:0]                 run_remaining;
  logic                             run_remaining_any;
  logic [SUM_WIDTH-1:0]             run_thresh;
  logic                             req_valid;
  logic [5:0]                       req_preamble;
  logic                             fetch_valid;
  logic [5:0]                       fetch_preamble;
  logic [HOLD_SLOTS-1:0]            hold_valid;
  logic [HOLD_SLOTS-1:0][5:0]       hold_preamble;
  logic [HOLD_SLOTS-1:0][SUM_WIDTH-1:0] hold_sum;
  logic [CARRIERS-1:0][CAUSES-1:0]  cause;
  logic [CAUSES-1:0]                sticky;

  // status report selection
  logic [CARRIERS-1:0] cause_any;
  logic                status_any;
  logic [2:0]          status_carrier;
  logic [CAUSES-1:0]   status_cause;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_cause_any
    assign cause_any[c] = |cause[c];
  end

  assign status_any = |cause_any;

  always_comb begin
    status_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (cause_any[c])
        status_carrier = 3'(c);
    end
  end

  assign status_cause = cause[status_carrier];

  // head of the read pipeline
  logic head_hit;
  logic detect_ready;
  logic status_write;
  logic detect_write;
  logic head_retire;

  assign head_hit = hold_sum[0] >= run_thresh;
  assign detect_ready = hold_valid[0] & head_hit & ~frozen[run_carrier];
  assign status_write = status_any & ~wr_full;
  assign detect_write = detect_ready & ~status_any & ~wr_full;
  assign head_retire = hold_valid[0] & (~head_hit | detect_write);

  // report writer, status first
  assign wr_valid = status_write | detect_write;
  assign wr_data = status_any
                 ? {KIND_STATUS, status_carrier, status_cause, sticky | status_cause, 49'd0}
                 : {KIND_DETECT, run_carrier, hold_preamble[0], 21'd0, hold_sum[0]};

  // end of a readout and drops
  logic                run_finishing;
  logic [CARRIERS-1:0] done_select;
  logic [CARRIERS-1:0] run_select;
  logic                done_running;
  logic [CARRIERS-1:0] drop_event;
  logic                stop_run;

  assign run_finishing = run_active & ~run_remaining_any & ~req_valid & ~fetch_valid & (hold_valid == '0);
  assign done_select = period_done ? CARRIERS'(1) << period_done_carrier : '0;
  assign run_select = (run_active & ~run_finishing) ? CARRIERS'(1) << run_carrier : '0;
  assign done_running = |(done_select & run_select);
  assign drop_event = done_select & (queue_pending | run_select);
  assign stop_run = done_running | (run_active & ev_disable[run_carrier]);

  // start of the next readout, lowest carrier first
  logic [CARRIERS-1:0] start_candidates;
  logic                start;
  logic [2:0]          start_carrier;
  logic [TONES-1:0]    start_band;

  assign start_candidates = queue_pending & ~frozen & ~ev_disable & ~done_select;
  assign start = ~run_active & (start_candidates != '0);

  always_comb begin
    start_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (start_candidates[c])
        start_carrier = 3'(c);
    end
  end

  always_comb begin
    case (count[start_carrier])
      2'd0: start_band = 48'h0000_0000_0fff;
      2'd1: start_band = 48'h0000_00ff_ffff;
      2'd2: start_band = 48'h000f_ffff_ffff;
      default: start_band = 48'hffff_ffff_ffff;
    endcase
  end

  // next preamble to read
  logic [TONES-1:0] remaining_below;
  logic [TONES-1:0] remaining_lowest;
  logic [5:0]       next_preamble;

  assign remaining_below[0] = 1'b0;

  for (genvar p = 1; p < TONES; p++) begin : g_below
    assign remaining_below[p] = |run_remaining[p-1:0];
  end

  assign remaining_lowest = run_remaining & ~remaining_below;

  always_comb begin
    next_preamble = '0;
    for (int p = 0; p < TONES; p++)
      next_preamble = next_preamble | (remaining_lowest[p] ? 6'(p) : 6'd0);
  end

  // requests, words in flight and held words never exceed the hold slots, so
  // a word always has a slot when it arrives; the count leaves out this
  // cycle's retire to keep the compare off the request path
  logic       fetch_next;
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  logic       load_room;
  logic       load;

  assign fetch_next = rd_grant & ~stop_run;
  assign hold_count = 2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(hold_valid[2]);
  assign hold_count_next = hold_count + 2'(fetch_valid) - 2'(head_retire);
  assign load_room = (3'(hold_count) + 3'(fetch_valid) + 3'(fetch_next)) <= 3'(HOLD_SLOTS - 1);
  assign load = run_active & ~stop_run & run_remaining_any & (~req_valid | rd_grant) & load_room
              & ~frozen[run_carrier];

  // preambles left to read
  logic [TONES-1:0] remaining_next;

  always_comb begin
    if (start)
      remaining_next = mask[start_carrier] & start_band;
    else if (load)
      remaining_next = run_remaining & ~remaining_lowest;
    else
      remaining_next = run_remaining;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= '0;
      queue_pending <= '0;
      run_active <= 1'b0;
      req_valid <= 1'b0;
      fetch_valid <= 1'b0;
      hold_valid <= '0;
    end else begin
      frozen <= (frozen & ~ev_disable) | disable_early;
      queue_pending <= (queue_pending & ~(start ? CARRIERS'(1) << start_carrier : '0) & ~ev_disable) | done_select;

      if (start)
        run_active <= 1'b1;
      else if (stop_run | run_finishing)
        run_active <= 1'b0;

      req_valid <= ~stop_run & (load | (req_valid & ~rd_grant));
      fetch_valid <= fetch_next;

      if (stop_run)
        hold_valid <= '0;
      else
        hold_valid <= {hold_count_next == 2'd3, hold_count_next >= 2'd2, hold_count_next != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (done_select[c])
        queue_half[c] <= period_done_half;
    end

    if (start) begin
      run_carrier <= start_carrier;
      run_half <= queue_half[start_carrier];
    end

    run_remaining <= remaining_next;
    run_remaining_any <= remaining_next != '0;

    if (load)
      req_preamble <= next_preamble;

    fetch_preamble <= req_preamble;
  end

  // threshold of the running readout
  logic thresh_clock;

  npd_clock_gate u_gate_thresh (
    .clk     (clk),
    .en      (start),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (thresh_clock)
  );

  always_ff @(posedge thresh_clock) begin
    run_thresh <= thresh[start_carrier];
  end

  // hold slots, loaded in the cycle after a grant even while the writer waits
  logic [1:0] push_slot;

  assign push_slot = hold_count - 2'(head_retire);

  for (genvar i = 0; i < HOLD_SLOTS; i++) begin : g_slot
    logic slot_push;
    logic slot_shift;
    logic slot_clock;

    assign slot_push = fetch_valid & (push_slot == 2'(i));

    if (i < HOLD_SLOTS - 1) begin : g_shift
      assign slot_shift = head_retire & hold_valid[i+1];
    end else begin : g_last
      assign slot_shift = 1'b0;
    end

    npd_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_push | slot_shift),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (slot_clock)
    );

    if (i < HOLD_SLOTS - 1) begin : g_shift_data
      always_ff @(posedge slot_clock) begin
        if (slot_push) begin
          hold_preamble[i] <= fetch_preamble;
          hold_sum[i] <= rd_data;
        end else begin
          hold_preamble[i] <= hold_preamble[i+1];
          hold_sum[i] <= hold_sum[i+1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge slot_clock) begin
        hold_preamble[i] <= fetch_preamble;
        hold_sum[i] <= rd_data;
      end
    end
  end

  // read request
  assign rd_req = req_valid;
  assign rd_half = run_half;
  assign rd_parity = req_preamble[0];
  assign rd_addr = {run_carrier, req_preamble[5:1]};

  // status causes and sticky bits
  logic [CARRIERS-1:0][CAUSES-1:0] new_cause;
  logic [CAUSES-1:0]               new_sticky;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_new_cause
    assign new_cause[c][CAUSE_ORDER] = ev_order[c];
    assign new_cause[c][CAUSE_FLAG] = ev_flag[c];
    assign new_cause[c][CAUSE_DROP] = drop_event[c];
    assign new_cause[c][CAUSE_DISABLE] = ev_disable[c];
    assign new_cause[c][CAUSE_CONFIG] = ev_config[c];
  end

  assign new_sticky[CAUSE_ORDER] = ev_order_break | (ev_order != '0);
  assign new_sticky[CAUSE_FLAG] = ev_flag != '0;
  assign new_sticky[CAUSE_DROP] = drop_event != '0;
  assign new_sticky[CAUSE_DISABLE] = ev_disable != '0;
  assign new_sticky[CAUSE_CONFIG] = ev_config != '0;

  // an event that arrives with its carrier's report stays pending, because
  // the report carries only the causes registered before it
  always_ff @(posedge clk) begin
    if (rst) begin
      cause <= '0;
      sticky <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (status_write & (status_carrier == 3'(c)))
          cause[c] <= new_cause[c];
        else
          cause[c] <= cause[c] | new_cause[c];
      end
      sticky <= (ev_status_clear ? '0 : sticky) | new_sticky;
    end
  end

endmodule
