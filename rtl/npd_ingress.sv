module npd_ingress
  import npd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  input  logic                       tone_valid,
  input  logic [79:0]                tone_data,

  output logic                       decode_valid,
  output logic [2:0]                 decode_carrier,
  output logic [1:0]                 decode_antenna,
  output logic [4:0]                 decode_pair,
  output logic                       decode_flag,
  output logic [3:0]                 decode_rank,
  output logic                       order_break,
  output logic [CARRIERS-1:0]        order_carriers,
  output logic [CARRIERS-1:0]        disable_carriers,
  output logic [CARRIERS-1:0]        config_carriers,
  output logic                       status_clear,
  output logic                       bank_clash,

  output logic [CARRIERS*9-1:0]      cfg_cell,
  output logic [CARRIERS*7-1:0]      cfg_nrep,
  output logic [CARRIERS*5-1:0]      cfg_offset,
  output logic [CARRIERS*2-1:0]      cfg_count,
  output logic [CARRIERS*TONES-1:0]  cfg_mask,
  output logic [CARRIERS*32-1:0]     cfg_thresh,

  output logic [1:0][CODE_WIDTH-1:0] lane_code,

  output logic                       seed_valid,
  output logic [7:0]                 seed_row,
  output logic [CODE_WIDTH-1:0]      seed_code,
  output logic [BANKS-1:0]           seed_need_l0,
  output logic [BANKS-1:0]           seed_need_l1,
  input  logic [BANKS-1:0]           seed_wrote_l0,
  input  logic [BANKS-1:0]           seed_wrote_l1
);

  // kogge-stone adder for the energy sum
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 31; k >= span; k--) begin
        generate_bits[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k-span]);
        propagate_bits[k] = propagate_bits[k] & propagate_bits[k-span];
      end
    end
    return a ^ b ^ {generate_bits[30:0], 1'b0};
  endfunction

  // input register
  logic        tone_valid_q;
  logic [79:0] tone_data_q;

  always_ff @(posedge clk) begin
    tone_valid_q <= tone_valid;
    tone_data_q <= tone_data;
  end

  // tag fields
  logic [15:0] tag;
  logic        beat_present;
  logic        tone_beat;
  logic        config_beat;
  logic [2:0]  carrier;
  logic [1:0]  antenna;
  logic [4:0]  pair;
  logic [2:0]  register_carrier;
  logic [3:0]  register_index;
  logic [47:0] register_data;

  assign tag = tone_data_q[79:64];
  assign beat_present = tone_valid_q & ~rst;
  assign tone_beat = beat_present & ~tag[TAG_KIND];
  assign config_beat = beat_present & tag[TAG_KIND];
  assign carrier = tag[14:12];
  assign antenna = tag[11:10];
  assign pair = tag[4:0];
  assign register_carrier = tag[6:4];
  assign register_index = tag[3:0];
  assign register_data = tone_data_q[47:0];

  // carrier states
  logic [CARRIERS-1:0] carrier_enabled;
  logic [CARRIERS-1:0] carrier_ready;
  logic [CARRIERS-1:0] carrier_select;
  logic [CARRIERS-1:0] beat_select;

  assign carrier_select = CARRIERS'(1) << register_carrier;
  assign beat_select = CARRIERS'(1) << carrier;

  // register writes
  logic                carrier_write;
  logic                block_write;
  logic                table_index;
  logic [CARRIERS-1:0] enable_set;
  logic [CARRIERS-1:0] enable_clear;
  logic [CARRIERS-1:0] table_open;
  logic [CARRIERS-1:0] table_refused;
  logic                rank_write;
  logic                clear_write;

  assign carrier_write = config_beat & ~tag[TAG_BLOCK];
  assign block_write = config_beat & tag[TAG_BLOCK];
  assign table_index = (register_index >= REG_CELL) & (register_index <= REG_SEED);
  assign enable_set = (carrier_write & (register_index == REG_CTRL) & register_data[0]) ? carrier_select : '0;
  assign enable_clear = (carrier_write & (register_index == REG_CTRL) & ~register_data[0]) ? carrier_select : '0;
  assign table_open = (carrier_write & table_index) ? carrier_select & ~carrier_enabled : '0;
  assign table_refused = (carrier_write & table_index) ? carrier_select & carrier_enabled : '0;
  assign rank_write = block_write & (register_index == REG_RANK);
  assign clear_write = block_write & (register_index == REG_STATUS_CLEAR);

  // carrier table
  logic [CARRIERS-1:0][8:0]       table_cell;
  logic [CARRIERS-1:0][6:0]       table_nrep;
  logic [CARRIERS-1:0][4:0]       table_offset;
  logic [CARRIERS-1:0][1:0]       table_count;
  logic [CARRIERS-1:0][TONES-1:0] table_mask;
  logic [CARRIERS-1:0][31:0]      table_thresh;
  logic [CARRIERS-1:0][7:0]       table_seed;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_table
    logic clock_cell;
    logic clock_nrep;
    logic clock_range;
    logic clock_mask;
    logic clock_thresh;
    logic clock_seed;
    logic [8:0]       identity;
    logic [6:0]       nrep;
    logic [4:0]       offset;
    logic [1:0]       count;
    logic [TONES-1:0] mask;
    logic [31:0]      thresh;
    logic [7:0]       seed;

    npd_clock_gate u_gate_cell (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_CELL)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_cell)
    );

    npd_clock_gate u_gate_nrep (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_NREP)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_nrep)
    );

    npd_clock_gate u_gate_range (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_RANGE)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_range)
    );

    npd_clock_gate u_gate_mask (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_MASK)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_mask)
    );

    npd_clock_gate u_gate_thresh (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_THRESH)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_thresh)
    );

    npd_clock_gate u_gate_seed (
      .clk     (clk),
      .en      (table_open[c] & (register_index == REG_SEED)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (clock_seed)
    );

    always_ff @(posedge clock_cell) begin
      if (rst)
        identity <= '0;
      else
        identity <= register_data[8:0];
    end

    always_ff @(posedge clock_nrep) begin
      if (rst)
        nrep <= '0;
      else
        nrep <= register_data[6:0];
    end

    always_ff @(posedge clock_range) begin
      if (rst) begin
        offset <= '0;
        count <= '0;
      end else begin
        offset <= register_data[5:1];
        count <= register_data[9:8];
      end
    end

    always_ff @(posedge clock_mask) begin
      if (rst)
        mask <= '0;
      else
        mask <= register_data[TONES-1:0];
    end

    always_ff @(posedge clock_thresh) begin
      if (rst)
        thresh <= '0;
      else
        thresh <= register_data[31:0];
    end

    always_ff @(posedge clock_seed) begin
      if (rst)
        seed <= '0;
      else
        seed <= register_data[7:0];
    end

    assign table_cell[c] = identity;
    assign table_nrep[c] = nrep;
    assign table_offset[c] = offset;
    assign table_count[c] = count;
    assign table_mask[c] = mask;
    assign table_thresh[c] = thresh;
    assign table_seed[c] = seed;
  end

  assign cfg_cell = table_cell;
  assign cfg_nrep = table_nrep;
  assign cfg_offset = table_offset;
  assign cfg_count = table_count;
  assign cfg_mask = table_mask;
  assign cfg_thresh = table_thresh;

  // rank register
  logic       clock_rank;
  logic [3:0] rank;

  npd_clock_gate u_gate_rank (
    .clk     (clk),
    .en      (rank_write),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clock_rank)
  );

  always_ff @(posedge clock_rank) begin
    if (rst)
      rank <= RANK_RESET;
    else
      rank <= register_data[3:0];
  end

  // order tracker
  logic                block_open;
  logic [2:0]          block_carrier;
  logic [1:0]          next_antenna;
  logic [4:0]          next_pair;
  logic                ordered;
  logic                block_last;
  logic [CARRIERS-1:0] open_select;

  assign ordered = (antenna == next_antenna) & (pair == next_pair) & (~block_open | (carrier == block_carrier));
  assign block_last = (antenna == 2'd3) & (pair == 5'(PAIRS - 1));
  assign open_select = block_open ? CARRIERS'(1) << block_carrier : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      next_antenna <= '0;
      next_pair <= '0;
    end else if (tone_beat) begin
      if (ordered & ~block_last) begin
        block_open <= 1'b1;
        next_antenna <= (pair == 5'(PAIRS - 1)) ? antenna + 2'd1 : antenna;
        next_pair <= (pair == 5'(PAIRS - 1)) ? '0 : pair + 5'd1;
      end else begin
        block_open <= 1'b0;
        next_antenna <= '0;
        next_pair <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tone_beat)
      block_carrier <= carrier;
  end

  // seed engine
  logic                seed_busy;
  logic [2:0]          seed_carrier;
  logic [1:0]          seed_antenna;
  logic [2:0]          seed_quad;
  logic [BANKS-1:0]    need_l0;
  logic [BANKS-1:0]    need_l1;
  logic [BANKS-1:0]    left_l0;
  logic [BANKS-1:0]    left_l1;
  logic                row_done;
  logic                carrier_done;
  logic                seed_stop;
  logic [CARRIERS-1:0] waiting;
  logic [2:0]          first_waiting;
  logic [CARRIERS-1:0] seed_finish;

  assign waiting = carrier_enabled & ~carrier_ready;
  assign left_l0 = need_l0 & ~seed_wrote_l0;
  assign left_l1 = need_l1 & ~seed_wrote_l1;
  assign row_done = (left_l0 == '0) & (left_l1 == '0);
  assign carrier_done = row_done & (seed_antenna == 2'd3) & (seed_quad == 3'(PAIRS / BANKS - 1));
  assign seed_stop = enable_clear[seed_carrier] | ~carrier_enabled[seed_carrier];
  assign seed_finish = (seed_busy & carrier_done & ~seed_stop) ? CARRIERS'(1) << seed_carrier : '0;

  always_comb begin
    first_waiting = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (waiting[c])
        first_waiting = 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_busy <= 1'b0;
      need_l0 <= '0;
      need_l1 <= '0;
    end else if (~seed_busy) begin
      seed_busy <= waiting != '0;
      need_l0 <= '1;
      need_l1 <= '1;
    end else if (seed_stop | carrier_done) begin
      seed_busy <= 1'b0;
      need_l0 <= '0;
      need_l1 <= '0;
    end else if (row_done) begin
      need_l0 <= '1;
      need_l1 <= '1;
    end else begin
      need_l0 <= left_l0;
      need_l1 <= left_l1;
    end
  end

  always_ff @(posedge clk) begin
    if (~seed_busy) begin
      seed_carrier <= first_waiting;
      seed_code <= table_seed[first_waiting];
      seed_antenna <= '0;
      seed_quad <= '0;
    end else if (row_done) begin
      seed_quad <= (seed_quad == 3'(PAIRS / BANKS - 1)) ? '0 : seed_quad + 3'd1;
      seed_antenna <= (seed_quad == 3'(PAIRS / BANKS - 1)) ? seed_antenna + 2'd1 : seed_antenna;
    end
  end

  assign seed_valid = seed_busy;
  assign seed_row = {seed_carrier, seed_antenna, seed_quad};
  assign seed_need_l0 = need_l0;
  assign seed_need_l1 = need_l1;

  // carrier state update
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_enabled <= '0;
      carrier_ready <= '0;
    end else begin
      carrier_enabled <= (carrier_enabled | enable_set) & ~enable_clear;
      carrier_ready <= (carrier_ready | seed_finish) & ~enable_clear;
    end
  end

  // decoded beat to the hop unit
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      order_break <= 1'b0;
      order_carriers <= '0;
      disable_carriers <= '0;
      config_carriers <= '0;
      status_clear <= 1'b0;
    end else begin
      decode_valid <= tone_beat & ordered & carrier_ready[carrier];
      order_break <= tone_beat & ~ordered;
      order_carriers <= (tone_beat & ~ordered) ? beat_select | open_select : '0;
      disable_carriers <= enable_clear & carrier_enabled;
      config_carriers <= table_refused;
      status_clear <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    decode_carrier <= carrier;
    decode_antenna <= antenna;
    decode_pair <= pair;
    decode_flag <= tag[7];
    decode_rank <= rank;
  end

  // A corner beat right after a break reads bank 0 in the cycle in which the
  // write-back of the beat two cycles earlier is issued, so the hop unit drops
  // that write-back.
  assign bank_clash = tone_beat & (antenna == 2'd0) & (pair == 5'd0) & carrier_ready[carrier] & order_break;

  // energy pipeline enables
  logic energy_valid_1;
  logic energy_valid_2;
  logic clock_energy_1;
  logic clock_energy_2;
  logic clock_energy_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid_1 <= 1'b0;
      energy_valid_2 <= 1'b0;
    end else begin
      energy_valid_1 <= tone_beat;
      energy_valid_2 <= energy_valid_1;
    end
  end

  npd_clock_gate u_gate_energy_1 (
    .clk     (clk),
    .en      (tone_beat),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clock_energy_1)
  );

  npd_clock_gate u_gate_energy_2 (
    .clk     (clk),
    .en      (energy_valid_1),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clock_energy_2)
  );

  npd_clock_gate u_gate_energy_3 (
    .clk     (clk),
    .en      (energy_valid_2),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (clock_energy_3)
  );

  // log energy, one per lane
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic signed [7:0] i_high;
    logic signed [7:0] q_high;
    logic [7:0]        i_low;
    logic [7:0]        q_low;
    logic [14:0]       i_high_square;
    logic [14:0]       q_high_square;
    logic [15:0]       i_cross;
    logic [15:0]       q_cross;
    logic [15:0]       i_low_square;
    logic [15:0]       q_low_square;
    logic [31:0]       energy;
    logic [31:0]       energy_sum;
    logic [31:0]       above;
    logic [31:0]       lead;
    logic [4:0]        exponent;
    logic [2:0]        mantissa;
    logic [2:0]        fraction;
    logic [31:0]       term_i;
    logic [31:0]       term_q;
    logic [31:0]       cross_i;
    logic [31:0]       cross_q;
    logic [31:0]       partial_sum;
    logic [31:0]       partial_carry;
    logic [31:0]       reduced_sum;
    logic [31:0]       reduced_carry;

    assign i_high = tone_data_q[32*l+15 -: 8];
    assign i_low = tone_data_q[32*l+7 -: 8];
    assign q_high = tone_data_q[32*l+31 -: 8];
    assign q_low = tone_data_q[32*l+23 -: 8];

    // partial products
    always_ff @(posedge clock_energy_1) begin
      i_high_square <= 15'(i_high * i_high);
      q_high_square <= 15'(q_high * q_high);
      i_cross <= 16'(i_high * $signed({1'b0, i_low}));
      q_cross <= 16'(q_high * $signed({1'b0, q_low}));
      i_low_square <= i_low * i_low;
      q_low_square <= q_low * q_low;
    end

    // The high and low squares do not overlap, so each tone adds only its
    // signed cross term. Sums wrap at 2^32, which is safe because the energy
    // never exceeds 2^31.
    assign term_i = {1'b0, i_high_square, i_low_square};
    assign term_q = {1'b0, q_high_square, q_low_square};
    assign cross_i = {{7{i_cross[15]}}, i_cross, 9'd0};
    assign cross_q = {{7{q_cross[15]}}, q_cross, 9'd0};

    // carry-save reduction ahead of the prefix adder
    assign partial_sum = term_i ^ term_q ^ cross_i;
    assign partial_carry = ((term_i & term_q) | (term_i & cross_i) | (term_q & cross_i)) << 1;
    assign reduced_sum = partial_sum ^ partial_carry ^ cross_q;
    assign reduced_carry = ((partial_sum & partial_carry) | (partial_sum & cross_q) | (partial_carry & cross_q)) << 1;
    assign energy_sum = prefix_add(reduced_sum, reduced_carry);

    always_ff @(posedge clock_energy_2) begin
      energy <= energy_sum;
    end

    // leading one and the three bits below it
    assign above[31] = 1'b0;

    for (genvar k = 0; k < 31; k++) begin : g_above
      assign above[k] = |energy[31:k+1];
    end

    assign lead = energy & ~above;

    always_comb begin
      exponent = '0;
      for (int k = 0; k < 32; k++)
        exponent = exponent | (lead[k] ? 5'(k) : 5'd0);
    end

    assign mantissa[2] = |(lead[31:1] & energy[30:0]);
    assign mantissa[1] = |(lead[31:2] & energy[29:0]);
    assign mantissa[0] = |(lead[31:3] & energy[28:0]);

    always_comb begin
      case (mantissa)
        3'd0: fraction = 3'd0;
        3'd1: fraction = 3'd1;
        3'd2: fraction = 3'd3;
        3'd3: fraction = 3'd4;
        3'd4: fraction = 3'd5;
        3'd5: fraction = 3'd6;
        3'd6: fraction = 3'd6;
        default: fraction = 3'd7;
      endcase
    end

    always_ff @(posedge clock_energy_3) begin
      lane_code[l] <= {exponent, fraction};
    end
  end

endmodule
