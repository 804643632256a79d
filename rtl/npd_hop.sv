module npd_hop
  import npd_pkg::CARRIERS, npd_pkg::TONES, npd_pkg::PAIRS;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  input  logic                       decode_valid,
  input  logic [2:0]                 decode_carrier,
  input  logic [1:0]                 decode_antenna,
  input  logic [4:0]                 decode_pair,
  input  logic                       decode_flag,
  input  logic [3:0]                 decode_rank,
  input  logic                       order_break,
  input  logic [CARRIERS-1:0]        order_carriers,
  input  logic [CARRIERS-1:0]        disable_carriers,
  input  logic [CARRIERS-1:0]        config_carriers,
  input  logic                       status_clear,
  input  logic                       bank_clash,

  input  logic [CARRIERS*9-1:0]      cfg_cell,
  input  logic [CARRIERS*7-1:0]      cfg_nrep,
  input  logic [CARRIERS*5-1:0]      cfg_offset,
  input  logic [CARRIERS*2-1:0]      cfg_count,
  input  logic [CARRIERS*TONES-1:0]  cfg_mask,

  output logic                       beat_valid,
  output logic [2:0]                 beat_carrier,
  output logic [1:0]                 beat_antenna,
  output logic [4:0]                 beat_pair,
  output logic [3:0]                 beat_rank,
  output logic                       beat_first_group,
  output logic                       beat_half,
  output logic                       beat_period_end,
  output logic [1:0]                 lane_in_band,
  output logic [1:0][5:0]            lane_preamble,
  output logic [1:0]                 lane_noise,

  output logic [CARRIERS-1:0]        ev_order,
  output logic [CARRIERS-1:0]        ev_flag,
  output logic [CARRIERS-1:0]        ev_disable,
  output logic [CARRIERS-1:0]        ev_config,
  output logic                       ev_status_clear,
  output logic                       ev_order_break
);

  // gold sequence of 3GPP TS 36.211, section 7.2; bit i of a window holds x(n + i)
  localparam int GOLD_OFFSET = 1600;
  localparam int CELL_BITS = 9;

  function automatic logic [30:0] shift_x1(input logic [30:0] window, input int steps);
    logic [30:0] result;
    result = window;
    for (int n = 0; n < steps; n++)
      result = {result[3] ^ result[0], result[30:1]};
    return result;
  endfunction

  function automatic logic [30:0] shift_x2(input logic [30:0] window, input int steps);
    logic [30:0] result;
    result = window;
    for (int n = 0; n < steps; n++)
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    return result;
  endfunction

  function automatic logic [CELL_BITS-1:0][30:0] x2_columns();
    logic [CELL_BITS-1:0][30:0] result;
    for (int b = 0; b < CELL_BITS; b++)
      result[b] = shift_x2(31'(1) << b, GOLD_OFFSET);
    return result;
  endfunction

  localparam logic [30:0] X1_START = shift_x1(31'd1, GOLD_OFFSET);
  localparam logic [CELL_BITS-1:0][30:0] X2_START = x2_columns();

  // 2^k mod 11 for the nine hopping bits
  localparam logic [8:0][3:0] HOP_WEIGHT = {4'd3, 4'd7, 4'd9, 4'd10, 4'd5, 4'd8, 4'd4, 4'd2, 4'd1};

  function automatic logic [3:0] hop_residue(input logic [8:0] bits);
    logic [5:0] folded;
    folded = '0;
    for (int i = 0; i < 9; i++)
      folded = folded + (bits[i] ? {2'd0, HOP_WEIGHT[i]} : 6'd0);
    return 4'(folded % 6'd11);
  endfunction

  function automatic logic [3:0] next_hop(input logic [3:0] previous, input logic [3:0] residue);
    logic [4:0] total;
    total = {1'b0, previous} + {1'b0, residue} + 5'd1;
    return (total >= 5'd12) ? 4'(total - 5'd12) : total[3:0];
  endfunction

  // per-carrier period state
  logic [CARRIERS-1:0]      active;
  logic [CARRIERS-1:0]      expect_new;
  logic [CARRIERS-1:0]      first_group;
  logic [CARRIERS-1:0]      last_group;
  logic [CARRIERS-1:0]      half;
  logic [CARRIERS-1:0][6:0] repetition;
  logic [CARRIERS-1:0][1:0] group;
  logic [CARRIERS-1:0][3:0] hop_shift;

  // gold engine state
  logic [CARRIERS-1:0]       gold_load;
  logic [CARRIERS-1:0][1:0]  gold_steps;
  logic [CARRIERS-1:0][30:0] gold_x1;
  logic [CARRIERS-1:0][30:0] gold_x2;
  logic [CARRIERS-1:0][3:0]  gold_hop;

  // beat classification
  logic [2:0]          carrier;
  logic [CARRIERS-1:0] beat_hit;
  logic                corner;
  logic                finish;
  logic                carrier_active;
  logic                carrier_expect;
  logic                start;
  logic                early;
  logic                missing;
  logic                advance;
  logic                processed;
  logic                period_end;
  logic                repetition_start;
  logic                last_next;

  assign carrier = decode_carrier;
  assign beat_hit = decode_valid ? CARRIERS'(1) << carrier : '0;
  assign corner = (decode_antenna == 2'd0) & (decode_pair == 5'd0);
  assign finish = (decode_antenna == 2'd3) & (decode_pair == 5'(PAIRS - 1));
  assign carrier_active = active[carrier];
  assign carrier_expect = expect_new[carrier];
  assign start = decode_valid & corner & decode_flag;
  assign early = start & carrier_active & ~carrier_expect;
  assign missing = decode_valid & corner & ~decode_flag & carrier_active & carrier_expect;
  assign advance = decode_valid & corner & ~decode_flag & carrier_active & ~carrier_expect;
  assign processed = start | advance | (decode_valid & ~corner & carrier_active);
  assign period_end = processed & finish & last_group[carrier];
  assign repetition_start = advance & (group[carrier] == 2'd3);
  assign last_next = (group[carrier] == 2'd2) & (repetition[carrier] == cfg_nrep[7*carrier +: 7]);

  // period state update
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      expect_new <= '0;
      first_group <= '0;
      last_group <= '0;
      half <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (order_carriers[c] | disable_carriers[c])
          active[c] <= 1'b0;
        else if (beat_hit[c] & start)
          active[c] <= 1'b1;
        else if (beat_hit[c] & missing)
          active[c] <= 1'b0;

        if (beat_hit[c] & start)
          expect_new[c] <= 1'b0;
        else if (beat_hit[c] & period_end)
          expect_new[c] <= 1'b1;

        if (beat_hit[c] & period_end)
          half[c] <= ~half[c];

        if (beat_hit[c] & start) begin
          first_group[c] <= 1'b1;
          last_group[c] <= 1'b0;
        end else if (beat_hit[c] & advance) begin
          first_group[c] <= 1'b0;
          last_group[c] <= last_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (beat_hit[c] & start) begin
        repetition[c] <= '0;
        group[c] <= '0;
        hop_shift[c] <= '0;
      end else if (beat_hit[c] & advance) begin
        group[c] <= group[c] + 2'd1;
        if (repetition_start) begin
          repetition[c] <= repetition[c] + 7'd1;
          hop_shift[c] <= gold_hop[c];
        end
      end
    end
  end

  // gold engine, one operation at a time: pick, window, residue, hop
  typedef enum logic [1:0] {
    GOLD_PICK,
    GOLD_WINDOW,
    GOLD_RESIDUE,
    GOLD_HOP
  } gold_phase_t;

  gold_phase_t         gold_phase;
  logic [CARRIERS-1:0] gold_work;
  logic [CARRIERS-1:0] gold_busy;
  logic [CARRIERS-1:0] gold_first;
  logic [CARRIERS-1:0] gold_pick;
  logic                gold_do_load;
  logic                gold_do_step;
  logic [8:0]          gold_bits;
  logic [3:0]          gold_residue;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      gold_busy[c] = gold_steps[c] != 2'd0;
      gold_work[c] = gold_load[c] | gold_busy[c];
    end
  end

  // the pick is one-hot, lowest carrier first
  assign gold_first = gold_work & (~gold_work + CARRIERS'(1));
  assign gold_do_load = (gold_phase == GOLD_WINDOW) & ((gold_load & gold_pick) != '0);
  assign gold_do_step = (gold_phase == GOLD_WINDOW) & ((gold_load & gold_pick) == '0) & ((gold_busy & gold_pick) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      gold_phase <= GOLD_PICK;
    end else begin
      case (gold_phase)
        GOLD_PICK: begin
          if (gold_work != '0)
            gold_phase <= GOLD_WINDOW;
        end
        GOLD_WINDOW: begin
          if (gold_do_step)
            gold_phase <= GOLD_RESIDUE;
          else
            gold_phase <= GOLD_PICK;
        end
        GOLD_RESIDUE: begin
          gold_phase <= GOLD_HOP;
        end
        default: begin
          gold_phase <= GOLD_PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gold_phase == GOLD_PICK)
      gold_pick <= gold_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gold_load <= '0;
      gold_steps <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (beat_hit[c] & start) begin
          gold_load[c] <= 1'b1;
          gold_steps[c] <= 2'd2;
        end else begin
          if (gold_do_load & gold_pick[c])
            gold_load[c] <= 1'b0;
          gold_steps[c] <= gold_steps[c]
                         + {1'b0, beat_hit[c] & repetition_start}
                         - {1'b0, gold_do_step & gold_pick[c]};
        end
      end
    end
  end

  // sequence windows
  logic [CELL_BITS-1:0] pick_cell;
  logic [30:0]          pick_x1;
  logic [30:0]          pick_x2;
  logic [30:0]          load_x2;
  logic [30:0]          next_x1;
  logic [30:0]          next_x2;

  always_comb begin
    pick_cell = '0;
    pick_x1 = '0;
    pick_x2 = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      pick_cell = pick_cell | (gold_pick[c] ? cfg_cell[CELL_BITS*c +: CELL_BITS] : '0);
      pick_x1 = pick_x1 | (gold_pick[c] ? gold_x1[c] : '0);
      pick_x2 = pick_x2 | (gold_pick[c] ? gold_x2[c] : '0);
    end
  end

  always_comb begin
    load_x2 = '0;
    for (int b = 0; b < CELL_BITS; b++) begin
      if (pick_cell[b])
        load_x2 = load_x2 ^ X2_START[b];
    end
  end

  assign next_x1 = gold_do_load ? X1_START : shift_x1(pick_x1, 10);
  assign next_x2 = gold_do_load ? load_x2 : shift_x2(pick_x2, 10);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_gold
    logic        clock_gold;
    logic [30:0] x1;
    logic [30:0] x2;

    npd_clock_gate u_gate_gold (
      .clk     (clk),
      .en      ((gold_do_load | gold_do_step) & gold_pick[c]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_gold)
    );

    always_ff @(posedge clock_gold) begin
      x1 <= next_x1;
      x2 <= next_x2;
    end

    assign gold_x1[c] = x1;
    assign gold_x2[c] = x2;
  end

  // hop value f(t)
  always_ff @(posedge clk) begin
    if (gold_phase == GOLD_WINDOW)
      gold_bits <= pick_x1[9:1] ^ pick_x2[9:1];
    if (gold_phase == GOLD_RESIDUE)
      gold_residue <= hop_residue(gold_bits);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (gold_do_load & gold_pick[c])
        gold_hop[c] <= '0;
      else if ((gold_phase == GOLD_HOP) & gold_pick[c])
        gold_hop[c] <= next_hop(gold_hop[c], gold_residue);
    end
  end

  // band position, stage 2
  logic [4:0]  band_offset;
  logic [1:0]  band_count;
  logic [5:0]  delta;
  logic [4:0]  band_limit;
  logic        band_hit;
  logic [1:0]  quotient;
  logic [2:0]  remainder;
  logic [47:0] carrier_mask;

  assign band_offset = cfg_offset[5*carrier +: 5];
  assign band_count = cfg_count[2*carrier +: 2];
  assign delta = {1'b0, decode_pair} - {1'b0, band_offset};
  assign band_limit = 5'd6 * ({3'd0, band_count} + 5'd1);
  assign band_hit = ~delta[5] & (delta[4:0] < band_limit);
  assign carrier_mask = cfg_mask[TONES*carrier +: TONES];

  always_comb begin
    if (delta[4:0] >= 5'd18)
      quotient = 2'd3;
    else if (delta[4:0] >= 5'd12)
      quotient = 2'd2;
    else if (delta[4:0] >= 5'd6)
      quotient = 2'd1;
    else
      quotient = 2'd0;
  end

  assign remainder = 3'(delta[4:0] - 5'd6 * {3'd0, quotient});

  logic                valid_2;
  logic [2:0]          carrier_2;
  logic [1:0]          antenna_2;
  logic [4:0]          pair_2;
  logic [3:0]          rank_2;
  logic                first_2;
  logic                half_2;
  logic                end_2;
  logic                band_2;
  logic [1:0]          quotient_2;
  logic [2:0]          remainder_2;
  logic [11:0]         segment_2;
  logic [CARRIERS-1:0] order_2;
  logic [CARRIERS-1:0] flag_2;
  logic [CARRIERS-1:0] disable_2;
  logic [CARRIERS-1:0] config_2;
  logic                clear_2;
  logic                break_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      order_2 <= '0;
      flag_2 <= '0;
      disable_2 <= '0;
      config_2 <= '0;
      clear_2 <= 1'b0;
      break_2 <= 1'b0;
    end else begin
      valid_2 <= processed;
      order_2 <= order_carriers & active;
      flag_2 <= (missing | early) ? CARRIERS'(1) << carrier : '0;
      disable_2 <= disable_carriers;
      config_2 <= config_carriers;
      clear_2 <= status_clear;
      break_2 <= order_break;
    end
  end

  always_ff @(posedge clk) begin
    carrier_2 <= carrier;
    antenna_2 <= decode_antenna;
    pair_2 <= decode_pair;
    rank_2 <= decode_rank;
    first_2 <= start | (first_group[carrier] & ~advance);
    half_2 <= half[carrier];
    end_2 <= period_end;
    band_2 <= band_hit;
    quotient_2 <= quotient;
    remainder_2 <= remainder;
    segment_2 <= carrier_mask[12*quotient +: 12];
  end

  // inverse hopping map of 3GPP TS 36.211, section 10.1.6.1, stage 3
  logic [1:0] group_2;
  logic [3:0] shift_2;
  logic       flip;
  logic [3:0] base;
  logic       clash;

  assign group_2 = group[carrier_2];
  assign shift_2 = hop_shift[carrier_2];
  assign flip = group_2[0] ^ group_2[1];
  assign clash = bank_clash & (pair_2[1:0] == 2'd0);

  always_comb begin
    if (group_2[1])
      base = (shift_2 <= 4'd6) ? 4'd6 - shift_2 : 4'(5'd18 - {1'b0, shift_2});
    else
      base = (shift_2 == 4'd0) ? 4'd0 : 4'd12 - shift_2;
  end

  logic [1:0][5:0] preamble;
  logic [1:0]      noise;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [3:0] position;
    logic [4:0] total;
    logic [3:0] index;

    assign position = {remainder_2, 1'(l)} ^ {3'd0, flip};
    assign total = {1'b0, position} + {1'b0, base};
    assign index = (total >= 5'd12) ? 4'(total - 5'd12) : total[3:0];
    assign preamble[l] = {quotient_2, 3'd0} + {1'b0, quotient_2, 2'd0} + {2'd0, index};
    assign noise[l] = band_2 & ~segment_2[index] & ~clash;
  end

  // beat descriptor, stage S
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      lane_in_band <= '0;
      lane_noise <= '0;
      beat_period_end <= 1'b0;
      ev_order <= '0;
      ev_flag <= '0;
      ev_disable <= '0;
      ev_config <= '0;
      ev_status_clear <= 1'b0;
      ev_order_break <= 1'b0;
    end else begin
      beat_valid <= valid_2;
      lane_in_band <= valid_2 ? {band_2, band_2} : 2'b00;
      lane_noise <= valid_2 ? noise : 2'b00;
      beat_period_end <= valid_2 & end_2;
      ev_order <= order_2;
      ev_flag <= flag_2;
      ev_disable <= disable_2;
      ev_config <= config_2;
      ev_status_clear <= clear_2;
      ev_order_break <= break_2;
    end
  end

  always_ff @(posedge clk) begin
    beat_carrier <= carrier_2;
    beat_antenna <= antenna_2;
    beat_pair <= pair_2;
    beat_rank <= rank_2;
    beat_first_group <= first_2;
    beat_half <= half_2;
    lane_preamble <= preamble;
  end

endmodule
