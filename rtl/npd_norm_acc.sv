module npd_norm_acc
  import npd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  input  logic                       beat_valid,
  input  logic [2:0]                 beat_carrier,
  input  logic [1:0]                 beat_antenna,
  input  logic [4:0]                 beat_pair,
  input  logic                       beat_first_group,
  input  logic                       beat_half,
  input  logic                       beat_period_end,
  input  logic [1:0]                 lane_in_band,
  input  logic [1:0][5:0]            lane_preamble,
  input  logic [1:0][CODE_WIDTH-1:0] lane_code,

  input  logic [CARRIERS-1:0]        ev_order,
  input  logic                       ev_order_break,
  input  logic [CARRIERS-1:0]        ev_flag,
  input  logic [CARRIERS-1:0]        ev_disable,
  input  logic [CARRIERS-1:0]        ev_config,
  input  logic                       ev_status_clear,

  input  logic [1:0]                 floor_valid,
  input  logic [1:0][CODE_WIDTH-1:0] floor_code,

  input  logic                       rd_req,
  input  logic                       rd_half,
  input  logic                       rd_parity,
  input  logic [7:0]                 rd_addr,
  output logic                       rd_grant,
  output logic [SUM_WIDTH-1:0]       rd_data,

  output logic                       period_done,
  output logic [2:0]                 period_done_carrier,
  output logic                       period_done_half,
  output logic [CARRIERS-1:0]        done_order,
  output logic                       done_order_break,
  output logic [CARRIERS-1:0]        done_flag,
  output logic [CARRIERS-1:0]        done_disable,
  output logic [CARRIERS-1:0]        done_config,
  output logic                       done_status_clear
);

  // the sorters return the floor eight cycles after the descriptor, and the
  // readout sees events three cycles after that, next to period_done
  localparam int FLOOR_DELAY = 8;
  localparam int EVENT_DELAY = 11;

  // sums stay below 2^27 (4 antennas x 512 groups x 65535), so the combine
  // buffer keeps 27 bits and the upper bits of every accumulator word are zero
  localparam int ACC_BITS = 27;

  typedef struct packed {
    logic [2:0]                 carrier;
    logic [1:0]                 antenna;
    logic [4:0]                 pair;
    logic                       first_group;
    logic                       half;
    logic                       period_end;
    logic [1:0]                 in_band;
    logic [1:0][5:0]            preamble;
    logic [1:0][CODE_WIDTH-1:0] code;
  } beat_t;

  typedef struct packed {
    logic [CARRIERS-1:0] order;
    logic                order_break;
    logic [CARRIERS-1:0] flag;
    logic [CARRIERS-1:0] disable_carrier;
    logic [CARRIERS-1:0] config_carrier;
    logic                status_clear;
  } events_t;

  // descriptor delay to the floor
  logic [FLOOR_DELAY-1:0] valid_pipe;
  beat_t                  beat_pipe [FLOOR_DELAY];

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[FLOOR_DELAY-2:0], beat_valid};
  end

  always_ff @(posedge clk) begin
    beat_pipe[0] <= '{
      carrier: beat_carrier,
      antenna: beat_antenna,
      pair: beat_pair,
      first_group: beat_first_group,
      half: beat_half,
      period_end: beat_period_end,
      in_band: lane_in_band,
      preamble: lane_preamble,
      code: lane_code
    };
    for (int i = 1; i < FLOOR_DELAY; i++)
      beat_pipe[i] <= beat_pipe[i-1];
  end

  // event delay to the readout
  events_t event_pipe [EVENT_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < EVENT_DELAY; i++)
        event_pipe[i] <= '0;
    end else begin
      event_pipe[0] <= '{
        order: ev_order,
        order_break: ev_order_break,
        flag: ev_flag,
        disable_carrier: ev_disable,
        config_carrier: ev_config,
        status_clear: ev_status_clear
      };
      for (int i = 1; i < EVENT_DELAY; i++)
        event_pipe[i] <= event_pipe[i-1];
    end
  end

  assign done_order = event_pipe[EVENT_DELAY-1].order;
  assign done_order_break = event_pipe[EVENT_DELAY-1].order_break;
  assign done_flag = event_pipe[EVENT_DELAY-1].flag;
  assign done_disable = event_pipe[EVENT_DELAY-1].disable_carrier;
  assign done_config = event_pipe[EVENT_DELAY-1].config_carrier;
  assign done_status_clear = event_pipe[EVENT_DELAY-1].status_clear;

  // floor subtraction and ratio (stage 8)
  beat_t                        floor_beat;
  logic                         floor_beat_valid;
  logic [1:0][RATIO_WIDTH-1:0]  ratio;

  assign floor_beat = beat_pipe[FLOOR_DELAY-1];
  assign floor_beat_valid = valid_pipe[FLOOR_DELAY-1];

  for (genvar l = 0; l < 2; l++) begin : g_ratio
    logic [CODE_WIDTH:0]   difference;
    logic [CODE_WIDTH-1:0] excess;
    logic [8:0]            mantissa;

    assign difference = {1'b0, floor_beat.code[l]} - {1'b0, floor_code[l]};
    assign excess = difference[CODE_WIDTH] ? '0 : difference[CODE_WIDTH-1:0];

    always_comb begin
      case (excess[2:0])
        3'd0: mantissa = 9'd256;
        3'd1: mantissa = 9'd279;
        3'd2: mantissa = 9'd304;
        3'd3: mantissa = 9'd332;
        3'd4: mantissa = 9'd362;
        3'd5: mantissa = 9'd395;
        3'd6: mantissa = 9'd431;
        default: mantissa = 9'd470;
      endcase
    end

    assign ratio[l] = (excess >= 8'd64) ? 16'hffff : RATIO_WIDTH'(mantissa) << excess[5:3];
  end

  // combine stage registers (stage 9)
  logic                        combine_valid;
  logic [2:0]                  combine_carrier;
  logic [1:0]                  combine_antenna;
  logic [4:0]                  combine_pair;
  logic                        combine_first_group;
  logic                        combine_half;
  logic                        combine_period_end;
  logic [1:0]                  combine_in_band;
  logic [1:0][5:0]             combine_preamble;
  logic [1:0][RATIO_WIDTH-1:0] combine_ratio;

  always_ff @(posedge clk) begin
    if (rst)
      combine_valid <= 1'b0;
    else
      combine_valid <= floor_beat_valid;
  end

  always_ff @(posedge clk) begin
    combine_carrier <= floor_beat.carrier;
    combine_antenna <= floor_beat.antenna;
    combine_pair <= floor_beat.pair;
    combine_first_group <= floor_beat.first_group;
    combine_half <= floor_beat.half;
    combine_period_end <= floor_beat.period_end;
    combine_in_band <= floor_beat.in_band & floor_valid;
    combine_preamble <= floor_beat.preamble;
    combine_ratio <= ratio;
  end

  // combine buffer, one entry per pair with both lanes
  logic [1:0][ACC_BITS-1:0] entry [PAIRS];
  logic [1:0][ACC_BITS-1:0] combine_entry;
  logic [1:0][ACC_BITS-1:0] combine_sum;
  logic                     add_write;

  // the entry is picked a stage early; no write can land on it in between,
  // because the previous access to a pair is at least 24 beats older
  always_ff @(posedge clk) begin
    combine_entry <= entry[floor_beat.pair];
  end

  for (genvar l = 0; l < 2; l++) begin : g_combine
    assign combine_sum[l] = combine_entry[l] + ACC_BITS'(combine_ratio[l]);
  end

  assign add_write = combine_valid & ((combine_antenna == 2'd1) | (combine_antenna == 2'd2));

  // accumulator requests of the beat
  logic       load_beat;
  logic       store_beat;
  logic [1:0] lane_access;
  logic [1:0] lane_parity;
  logic [1:0] parity_lane;

  assign load_beat = combine_valid & (combine_antenna == 2'd0);
  assign store_beat = combine_valid & (combine_antenna == 2'd3);

  for (genvar l = 0; l < 2; l++) begin : g_lane_access
    assign lane_access[l] = combine_in_band[l] & ((load_beat & ~combine_first_group) | store_beat);
    assign lane_parity[l] = combine_preamble[l][0];
  end

  // the two lanes of a beat always hold preambles of opposite parity, so each
  // parity macro takes at most one lane
  for (genvar p = 0; p < 2; p++) begin : g_parity_lane
    assign parity_lane[p] = ~(lane_access[0] & (lane_parity[0] == 1'(p)));
  end

  // tone access registers (stage 10)
  logic [1:0][1:0]          tone_ce;
  logic                     tone_we;
  logic [1:0][7:0]          tone_addr;
  logic [1:0][ACC_BITS-1:0] tone_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_ce <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < 2; p++) begin
          tone_ce[h][p] <= (combine_half == 1'(h))
                         & ((lane_access[0] & (lane_parity[0] == 1'(p)))
                          | (lane_access[1] & (lane_parity[1] == 1'(p))));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tone_we <= store_beat;
    for (int p = 0; p < 2; p++) begin
      tone_addr[p] <= {combine_carrier, combine_preamble[parity_lane[p]][5:1]};
      tone_wdata[p] <= combine_sum[parity_lane[p]];
    end
  end

  // antenna 0 load pipeline (stages 10 to 13)
  logic                        load_valid_10;
  logic                        load_valid_11;
  logic                        load_valid_12;
  logic [4:0]                  load_pair_10;
  logic [4:0]                  load_pair_11;
  logic [4:0]                  load_pair_12;
  logic                        load_half_10;
  logic                        load_half_11;
  logic [1:0]                  load_parity_10;
  logic [1:0]                  load_parity_11;
  logic [1:0]                  load_use_10;
  logic [1:0]                  load_use_11;
  logic [1:0]                  load_use_12;
  logic [1:0][RATIO_WIDTH-1:0] load_ratio_10;
  logic [1:0][RATIO_WIDTH-1:0] load_ratio_11;
  logic [1:0][RATIO_WIDTH-1:0] load_ratio_12;
  logic [1:0][ACC_BITS-1:0]    load_base_12;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_10 <= 1'b0;
      load_valid_11 <= 1'b0;
      load_valid_12 <= 1'b0;
    end else begin
      load_valid_10 <= load_beat;
      load_valid_11 <= load_valid_10;
      load_valid_12 <= load_valid_11;
    end
  end

  always_ff @(posedge clk) begin
    load_pair_10 <= combine_pair;
    load_pair_11 <= load_pair_10;
    load_pair_12 <= load_pair_11;
    load_half_10 <= combine_half;
    load_half_11 <= load_half_10;
    load_parity_10 <= lane_parity;
    load_parity_11 <= load_parity_10;
    load_use_10 <= combine_in_band & {2{~combine_first_group}};
    load_use_11 <= load_use_10;
    load_use_12 <= load_use_11;
    load_ratio_10 <= combine_ratio;
    load_ratio_11 <= load_ratio_10;
    load_ratio_12 <= load_ratio_11;
  end

  // accumulator macros, index [half][parity]
  logic [1:0][1:0]                macro_ce;
  logic [1:0][1:0]                macro_we;
  logic [1:0][1:0][7:0]           macro_addr;
  logic [1:0][1:0][SUM_WIDTH-1:0] macro_wdata;
  logic [1:0][1:0][SUM_WIDTH-1:0] macro_rdata;
  logic [1:0][1:0]                grant_hit;

  for (genvar h = 0; h < 2; h++) begin : g_macro_half
    for (genvar p = 0; p < 2; p++) begin : g_macro_parity
      assign grant_hit[h][p] = rd_req & (rd_half == 1'(h)) & (rd_parity == 1'(p)) & ~tone_ce[h][p];
      assign macro_ce[h][p] = tone_ce[h][p] | grant_hit[h][p];
      assign macro_we[h][p] = tone_ce[h][p] & tone_we;
      assign macro_addr[h][p] = tone_ce[h][p] ? tone_addr[p] : rd_addr;
      assign macro_wdata[h][p] = SUM_WIDTH'(tone_wdata[p]);
    end
  end

  assign rd_grant = |grant_hit;

  npd_sram_256x32 u_acc_b0_p0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (macro_wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  npd_sram_256x32 u_acc_b0_p1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (macro_wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  npd_sram_256x32 u_acc_b1_p0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (macro_wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  npd_sram_256x32 u_acc_b1_p1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (macro_wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  // readout data, the cycle after its grant
  logic read_half;
  logic read_parity;

  always_ff @(posedge clk) begin
    read_half <= rd_half;
    read_parity <= rd_parity;
  end

  assign rd_data = macro_rdata[read_half][read_parity];

  // antenna 0 base from the macros (stage 11 to 12)
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      load_base_12[l] <= macro_rdata[load_half_11][load_parity_11[l]][ACC_BITS-1:0];
  end

  // antenna 0 sum, written one stage later (stage 13)
  logic                     load_valid_13;
  logic [4:0]               load_pair_13;
  logic [1:0][ACC_BITS-1:0] load_sum;
  logic [1:0][ACC_BITS-1:0] load_sum_13;

  for (genvar l = 0; l < 2; l++) begin : g_load
    assign load_sum[l] = (load_use_12[l] ? load_base_12[l] : '0) + ACC_BITS'(load_ratio_12[l]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_valid_13 <= 1'b0;
    else
      load_valid_13 <= load_valid_12;
  end

  always_ff @(posedge clk) begin
    load_pair_13 <= load_pair_12;
    load_sum_13 <= load_sum;
  end

  // buffer entries
  for (genvar k = 0; k < PAIRS; k++) begin : g_entry
    logic                     add_hit;
    logic                     load_hit;
    logic                     entry_clock;
    logic [1:0][ACC_BITS-1:0] value;

    assign add_hit = add_write & (combine_pair == 5'(k));
    assign load_hit = load_valid_13 & (load_pair_13 == 5'(k));

    npd_clock_gate u_gate (
      .clk     (clk),
      .en      (add_hit | load_hit),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= load_hit ? load_sum_13 : combine_sum;
    end

    assign entry[k] = value;
  end

  // period end, the cycle after the last write
  logic       store_done_10;
  logic [2:0] store_carrier_10;
  logic       store_half_10;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_done_10 <= 1'b0;
      period_done <= 1'b0;
    end else begin
      store_done_10 <= store_beat & combine_period_end;
      period_done <= store_done_10;
    end
  end

  always_ff @(posedge clk) begin
    store_carrier_10 <= combine_carrier;
    store_half_10 <= combine_half;
    period_done_carrier <= store_carrier_10;
    period_done_half <= store_half_10;
  end

endmodule
