module tb_npd_front;

  import npd_pkg::*;

  localparam int HIST_DEPTH = 16;
  localparam int RING = 16;
  localparam int SEED_LIMIT = 100;

  logic clk;
  logic rst_pin_n;
  logic rst_meta;
  logic rst;
  logic tone_valid;
  logic [79:0] tone_data;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reset synchronizer as in the top: release two edges after the pin
  always_ff @(posedge clk) begin
    rst_meta <= rst_pin_n;
    rst <= ~rst_meta;
  end

  // front end and the two histories
  logic                        decode_valid;
  logic [2:0]                  decode_carrier;
  logic [1:0]                  decode_antenna;
  logic [4:0]                  decode_pair;
  logic                        decode_flag;
  logic [3:0]                  decode_rank;
  logic                        order_break;
  logic [CARRIERS-1:0]         order_carriers;
  logic [CARRIERS-1:0]         disable_carriers;
  logic [CARRIERS-1:0]         config_carriers;
  logic                        status_clear;
  logic                        bank_clash;
  logic [CARRIERS*9-1:0]       cfg_cell;
  logic [CARRIERS*7-1:0]       cfg_nrep;
  logic [CARRIERS*5-1:0]       cfg_offset;
  logic [CARRIERS*2-1:0]       cfg_count;
  logic [CARRIERS*TONES-1:0]   cfg_mask;
  logic [CARRIERS*32-1:0]      cfg_thresh;
  logic [1:0][CODE_WIDTH-1:0]  lane_code;
  logic                        seed_valid;
  logic [7:0]                  seed_row;
  logic [CODE_WIDTH-1:0]       seed_code;
  logic [BANKS-1:0]            seed_need_l0;
  logic [BANKS-1:0]            seed_need_l1;
  logic [BANKS-1:0]            seed_wrote_l0;
  logic [BANKS-1:0]            seed_wrote_l1;
  logic                        beat_valid;
  logic [2:0]                  beat_carrier;
  logic [1:0]                  beat_antenna;
  logic [4:0]                  beat_pair;
  logic [3:0]                  beat_rank;
  logic                        beat_first_group;
  logic                        beat_half;
  logic                        beat_period_end;
  logic [1:0]                  lane_in_band;
  logic [1:0][5:0]             lane_preamble;
  logic [1:0]                  lane_noise;
  logic [CARRIERS-1:0]         ev_order;
  logic [CARRIERS-1:0]         ev_flag;
  logic [CARRIERS-1:0]         ev_disable;
  logic [CARRIERS-1:0]         ev_config;
  logic                        ev_status_clear;
  logic                        ev_order_break;
  logic                        row_valid_l0;
  logic                        row_valid_l1;
  logic [ROW_WIDTH-1:0]        row_data_l0;
  logic [ROW_WIDTH-1:0]        row_data_l1;

  npd_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .tone_valid       (tone_valid),
    .tone_data        (tone_data),
    .decode_valid     (decode_valid),
    .decode_carrier   (decode_carrier),
    .decode_antenna   (decode_antenna),
    .decode_pair      (decode_pair),
    .decode_flag      (decode_flag),
    .decode_rank      (decode_rank),
    .order_break      (order_break),
    .order_carriers   (order_carriers),
    .disable_carriers (disable_carriers),
    .config_carriers  (config_carriers),
    .status_clear     (status_clear),
    .bank_clash       (bank_clash),
    .cfg_cell         (cfg_cell),
    .cfg_nrep         (cfg_nrep),
    .cfg_offset       (cfg_offset),
    .cfg_count        (cfg_count),
    .cfg_mask         (cfg_mask),
    .cfg_thresh       (cfg_thresh),
    .lane_code        (lane_code),
    .seed_valid       (seed_valid),
    .seed_row         (seed_row),
    .seed_code        (seed_code),
    .seed_need_l0     (seed_need_l0),
    .seed_need_l1     (seed_need_l1),
    .seed_wrote_l0    (seed_wrote_l0),
    .seed_wrote_l1    (seed_wrote_l1)
  );

  npd_hop u_hop (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .decode_valid     (decode_valid),
    .decode_carrier   (decode_carrier),
    .decode_antenna   (decode_antenna),
    .decode_pair      (decode_pair),
    .decode_flag      (decode_flag),
    .decode_rank      (decode_rank),
    .order_break      (order_break),
    .order_carriers   (order_carriers),
    .disable_carriers (disable_carriers),
    .config_carriers  (config_carriers),
    .status_clear     (status_clear),
    .bank_clash       (bank_clash),
    .cfg_cell         (cfg_cell),
    .cfg_nrep         (cfg_nrep),
    .cfg_offset       (cfg_offset),
    .cfg_count        (cfg_count),
    .cfg_mask         (cfg_mask),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_antenna     (beat_antenna),
    .beat_pair        (beat_pair),
    .beat_rank        (beat_rank),
    .beat_first_group (beat_first_group),
    .beat_half        (beat_half),
    .beat_period_end  (beat_period_end),
    .lane_in_band     (lane_in_band),
    .lane_preamble    (lane_preamble),
    .lane_noise       (lane_noise),
    .ev_order         (ev_order),
    .ev_flag          (ev_flag),
    .ev_disable       (ev_disable),
    .ev_config        (ev_config),
    .ev_status_clear  (ev_status_clear),
    .ev_order_break   (ev_order_break)
  );

  npd_history #(
    .HIST_DEPTH (HIST_DEPTH)
  ) u_hist_l0 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .req_valid  (beat_valid),
    .req_row    ({beat_carrier, beat_antenna, beat_pair[4:2]}),
    .req_bank   (beat_pair[1:0]),
    .req_code   (lane_code[0]),
    .req_write  (beat_valid & lane_noise[0]),
    .row_valid  (row_valid_l0),
    .row_data   (row_data_l0),
    .seed_valid (seed_valid),
    .seed_row   (seed_row),
    .seed_code  (seed_code),
    .seed_need  (seed_need_l0),
    .seed_wrote (seed_wrote_l0)
  );

  npd_history #(
    .HIST_DEPTH (HIST_DEPTH)
  ) u_hist_l1 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .req_valid  (beat_valid),
    .req_row    ({beat_carrier, beat_antenna, beat_pair[4:2]}),
    .req_bank   (beat_pair[1:0]),
    .req_code   (lane_code[1]),
    .req_write  (beat_valid & lane_noise[1]),
    .row_valid  (row_valid_l1),
    .row_data   (row_data_l1),
    .seed_valid (seed_valid),
    .seed_row   (seed_row),
    .seed_code  (seed_code),
    .seed_need  (seed_need_l1),
    .seed_wrote (seed_wrote_l1)
  );

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // log energy reference
  localparam int FRACTION [8] = '{0, 1, 3, 4, 5, 6, 6, 7};

  function automatic logic [7:0] log_code(input logic signed [15:0] i, input logic signed [15:0] q);
    longint energy;
    int lead;
    int mantissa;
    energy = longint'(i) * longint'(i) + longint'(q) * longint'(q);
    if (energy == 0)
      return 8'd0;
    lead = 0;
    for (int k = 0; k < 32; k++) begin
      if (energy[k])
        lead = k;
    end
    if (lead >= 3)
      mantissa = int'((energy >> (lead - 3)) & 7);
    else
      mantissa = int'((energy << (3 - lead)) & 7);
    return 8'(8 * lead + FRACTION[mantissa]);
  endfunction

  // gold sequence and hopping, written bit by bit from 3GPP TS 36.211
  // sections 7.2 and 10.1.6.1
  int hop_position [CARRIERS][512][12];

  task automatic build_hopping(input int carrier, input int identity, input int repetitions);
    bit x1 [];
    bit x2 [];
    bit c [];
    int f [];
    int length;
    int sum;
    length = 10 * repetitions + 10;
    x1 = new[length + 1600 + 31];
    x2 = new[length + 1600 + 31];
    c = new[length];
    f = new[repetitions];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = 1'((identity >> n) & 1);
    end
    for (int n = 0; n < length + 1600; n++) begin
      x1[n+31] = x1[n+3] ^ x1[n];
      x2[n+31] = x2[n+3] ^ x2[n+2] ^ x2[n+1] ^ x2[n];
    end
    for (int n = 0; n < length; n++)
      c[n] = x1[n+1600] ^ x2[n+1600];
    for (int t = 0; t < repetitions; t++) begin
      sum = 0;
      for (int n = 10 * t + 1; n <= 10 * t + 9; n++)
        sum += int'(c[n]) << (n - 10 * t - 1);
      f[t] = ((t == 0 ? 0 : f[t-1]) + (sum % 11) + 1) % 12;
    end
    for (int start = 0; start < 12; start++) begin
      hop_position[carrier][0][start] = start;
      for (int i = 1; i < 4 * repetitions; i++) begin
        int previous;
        previous = hop_position[carrier][i-1][start];
        case (i % 4)
          0: hop_position[carrier][i][start] = (start + f[i/4]) % 12;
          2: hop_position[carrier][i][start] = (previous < 6) ? previous + 6 : previous - 6;
          default: hop_position[carrier][i][start] = (previous % 2 == 0) ? previous + 1 : previous - 1;
        endcase
      end
    end
  endtask

  // expected outputs, one slot per cycle
  typedef struct packed {
    logic                valid;
    logic [2:0]          carrier;
    logic [1:0]          antenna;
    logic [4:0]          pair;
    logic [3:0]          rank;
    logic                first;
    logic                half;
    logic                period_end;
    logic [1:0]          in_band;
    logic [1:0][5:0]     preamble;
    logic [1:0]          noise;
    logic [7:0]          order;
    logic [7:0]          flag;
    logic [7:0]          disable_event;
    logic [7:0]          config_event;
    logic                clear;
    logic                order_break;
    logic                tone;
    logic [1:0][7:0]     code;
  } expect_t;

  expect_t expected [RING];
  int check_from = 1 << 30;

  // reference state
  int          ref_identity [CARRIERS];
  int          ref_nrep [CARRIERS];
  int          ref_offset [CARRIERS];
  int          ref_count [CARRIERS];
  logic [47:0] ref_mask [CARRIERS];
  logic [31:0] ref_thresh [CARRIERS];
  logic [7:0]  ref_seed [CARRIERS];
  int          ref_rank;
  bit          ref_enabled [CARRIERS];
  bit          ref_active [CARRIERS];
  bit          ref_expect [CARRIERS];
  bit          ref_half [CARRIERS];
  int          ref_group [CARRIERS];
  bit          ref_open;
  int          ref_block_carrier;
  int          ref_next_antenna;
  int          ref_next_pair;
  bit          ref_previous_break;
  int          enable_cycle [CARRIERS];

  // statistics
  int beats_checked = 0;
  int preambles_checked = 0;
  int periods_done = 0;
  int order_events = 0;
  int flag_events = 0;
  int clashes = 0;
  int codes_checked = 0;
  int clear_events = 0;

  task automatic reset_reference();
    for (int c = 0; c < CARRIERS; c++) begin
      ref_identity[c] = 0;
      ref_nrep[c] = 0;
      ref_offset[c] = 0;
      ref_count[c] = 12;
      ref_mask[c] = '0;
      ref_thresh[c] = '0;
      ref_seed[c] = '0;
      ref_enabled[c] = 0;
      ref_active[c] = 0;
      ref_expect[c] = 0;
      ref_half[c] = 0;
      ref_group[c] = 0;
    end
    ref_rank = 7;
    ref_open = 0;
    ref_block_carrier = 0;
    ref_next_antenna = 0;
    ref_next_pair = 0;
    ref_previous_break = 0;
  endtask

  // The reference runs one cycle after the beat is driven, so that the
  // carrier_ready bit it reads is the one the decode stage used.
  task automatic reference(input logic valid, input logic [79:0] data);
    expect_t e;
    logic [15:0] tag;
    bit this_break;
    e = '0;
    this_break = 0;
    tag = data[79:64];

    if (rst) begin
      reset_reference();
      check_from = cycle + 4;
      for (int s = 0; s < RING; s++)
        expected[s] = '0;
      return;
    end

    if (valid && tag[15]) begin
      int carrier;
      int index;
      logic [63:0] value;
      carrier = int'(tag[6:4]);
      index = int'(tag[3:0]);
      value = data[63:0];
      if (tag[8]) begin
        if (index == 0)
          ref_rank = int'(value[3:0]);
        else if (index == 1)
          e.clear = 1;
      end else if (index == 0) begin
        if (value[0] && !ref_enabled[carrier]) begin
          ref_enabled[carrier] = 1;
          enable_cycle[carrier] = cycle;
        end else if (!value[0] && ref_enabled[carrier]) begin
          ref_enabled[carrier] = 0;
          ref_active[carrier] = 0;
          e.disable_event[carrier] = 1;
        end
      end else if (index >= 1 && index <= 6) begin
        if (ref_enabled[carrier]) begin
          e.config_event[carrier] = 1;
        end else begin
          case (index)
            1: ref_identity[carrier] = int'(value[8:0]);
            2: ref_nrep[carrier] = int'(value[6:0]);
            3: begin
              ref_offset[carrier] = 2 * int'(value[5:1]);
              ref_count[carrier] = 12 * (int'(value[9:8]) + 1);
            end
            4: ref_mask[carrier] = value[47:0];
            5: ref_thresh[carrier] = value[31:0];
            default: ref_seed[carrier] = value[7:0];
          endcase
        end
      end
    end

    if (valid && !tag[15]) begin
      int carrier;
      int antenna;
      int pair;
      bit flag;
      bit ordered;
      bit ready;
      bit corner;
      bit processed;
      carrier = int'(tag[14:12]);
      antenna = int'(tag[11:10]);
      pair = int'(tag[4:0]);
      flag = tag[7];
      e.tone = 1;
      e.code[0] = log_code(data[15:0], data[31:16]);
      e.code[1] = log_code(data[47:32], data[63:48]);

      if (ref_open)
        ordered = (pair < 24) && (carrier == ref_block_carrier) && (antenna == ref_next_antenna) && (pair == ref_next_pair);
      else
        ordered = (antenna == 0) && (pair == 0);

      if (!ordered) begin
        this_break = 1;
        e.order_break = 1;
        if (ref_active[carrier]) begin
          e.order[carrier] = 1;
          ref_active[carrier] = 0;
        end
        if (ref_open && ref_active[ref_block_carrier]) begin
          e.order[ref_block_carrier] = 1;
          ref_active[ref_block_carrier] = 0;
        end
        ref_open = 0;
      end else begin
        if (antenna == 3 && pair == 23) begin
          ref_open = 0;
        end else begin
          ref_open = 1;
          ref_block_carrier = carrier;
          ref_next_antenna = (pair == 23) ? antenna + 1 : antenna;
          ref_next_pair = (pair == 23) ? 0 : pair + 1;
        end

        ready = u_ingress.carrier_ready[carrier];
        if (ready && !ref_enabled[carrier])
          fail($sformatf("carrier %0d ready while disabled", carrier));
        corner = (antenna == 0) && (pair == 0);
        processed = 0;
        if (ready) begin
          if (corner && flag) begin
            if (ref_active[carrier] && !ref_expect[carrier])
              e.flag[carrier] = 1;
            ref_active[carrier] = 1;
            ref_expect[carrier] = 0;
            ref_group[carrier] = 0;
            build_hopping(carrier, ref_identity[carrier], ref_nrep[carrier] + 1);
            processed = 1;
          end else if (corner && ref_active[carrier]) begin
            if (ref_expect[carrier]) begin
              e.flag[carrier] = 1;
              ref_active[carrier] = 0;
            end else begin
              ref_group[carrier]++;
              processed = 1;
            end
          end else if (!corner && ref_active[carrier]) begin
            processed = 1;
          end
        end

        if (processed) begin
          e.valid = 1;
          e.carrier = 3'(carrier);
          e.antenna = 2'(antenna);
          e.pair = 5'(pair);
          e.rank = 4'(ref_rank);
          e.first = (ref_group[carrier] == 0);
          e.half = ref_half[carrier];
          e.period_end = (ref_group[carrier] == 4 * (ref_nrep[carrier] + 1) - 1) && antenna == 3 && pair == 23;
          if (e.period_end) begin
            ref_expect[carrier] = 1;
            ref_half[carrier] = !ref_half[carrier];
          end
          for (int l = 0; l < 2; l++) begin
            int tone;
            tone = 2 * pair + l;
            if (tone >= ref_offset[carrier] && tone < ref_offset[carrier] + ref_count[carrier]) begin
              int set;
              int position;
              int found;
              int hits;
              set = (tone - ref_offset[carrier]) / 12;
              position = (tone - ref_offset[carrier]) % 12;
              hits = 0;
              found = 0;
              for (int n = 0; n < 12; n++) begin
                if (hop_position[carrier][ref_group[carrier]][n] == position) begin
                  hits++;
                  found = n;
                end
              end
              if (hits != 1)
                fail("hopping table is not a permutation");
              e.in_band[l] = 1;
              e.preamble[l] = 6'(12 * set + found);
              e.noise[l] = !ref_mask[carrier][12 * set + found];
            end
          end
        end

        // the beat two ahead loses its bank 0 write-back
        if (corner && ready && ref_previous_break) begin
          int slot;
          slot = (cycle + 1) % RING;
          if (expected[slot].valid && expected[slot].pair[1:0] == 2'd0 && expected[slot].noise != 2'b00) begin
            expected[slot].noise = 2'b00;
            clashes++;
          end
        end
      end
    end

    ref_previous_break = this_break;
    expected[(cycle + 3) % RING] = e;
  endtask

  task automatic check_outputs();
    expect_t e;
    e = expected[cycle % RING];
    expected[cycle % RING] = '0;
    if (cycle < check_from)
      return;
    if (beat_valid !== e.valid)
      fail($sformatf("beat_valid %b, expected %b (carrier %0d antenna %0d pair %0d)", beat_valid, e.valid, e.carrier, e.antenna, e.pair));
    if ({ev_order, ev_flag, ev_disable, ev_config, ev_status_clear, ev_order_break}
        !== {e.order, e.flag, e.disable_event, e.config_event, e.clear, e.order_break})
      fail($sformatf("events order %b flag %b disable %b config %b clear %b break %b, expected %b %b %b %b %b %b",
                     ev_order, ev_flag, ev_disable, ev_config, ev_status_clear, ev_order_break,
                     e.order, e.flag, e.disable_event, e.config_event, e.clear, e.order_break));
    order_events += $countones(e.order);
    flag_events += $countones(e.flag);
    clear_events += int'(e.clear);
    if (e.tone) begin
      codes_checked++;
      if (lane_code !== e.code)
        fail($sformatf("lane_code %h, expected %h", lane_code, e.code));
    end
    if (e.valid) begin
      beats_checked++;
      if (e.period_end)
        periods_done++;
      if ({beat_carrier, beat_antenna, beat_pair, beat_rank, beat_first_group, beat_half, beat_period_end}
          !== {e.carrier, e.antenna, e.pair, e.rank, e.first, e.half, e.period_end})
        fail($sformatf("descriptor c%0d a%0d p%0d rank %0d first %b half %b end %b, expected c%0d a%0d p%0d rank %0d first %b half %b end %b",
                       beat_carrier, beat_antenna, beat_pair, beat_rank, beat_first_group, beat_half, beat_period_end,
                       e.carrier, e.antenna, e.pair, e.rank, e.first, e.half, e.period_end));
      if (lane_in_band !== e.in_band || lane_noise !== e.noise)
        fail($sformatf("c%0d a%0d p%0d in band %b noise %b, expected %b %b",
                       e.carrier, e.antenna, e.pair, lane_in_band, lane_noise, e.in_band, e.noise));
      for (int l = 0; l < 2; l++) begin
        if (e.in_band[l]) begin
          preambles_checked++;
          if (lane_preamble[l] !== e.preamble[l])
            fail($sformatf("c%0d group %0d pair %0d lane %0d preamble %0d, expected %0d",
                           e.carrier, ref_group[e.carrier], e.pair, l, lane_preamble[l], e.preamble[l]));
        end
      end
      if (e.in_band == 2'b11 && lane_preamble[0][0] == lane_preamble[1][0])
        fail("lanes map to preambles of equal parity");
    end
  endtask

  // stimulus, one queued item a cycle
  logic [80:0] plan [$];
  logic        driving = 0;
  logic        pending_valid = 0;
  logic [79:0] pending_data = '0;

  task automatic put(input logic valid, input logic [79:0] data);
    plan.push_back({valid, data});
  endtask

  task automatic flush();
    while (plan.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  always @(negedge clk) begin
    if (driving) begin
      logic [80:0] item;
      // pop_front of the last wide element returns zeros in Verilator 5.046
      if (plan.size() != 0) begin
        item = plan[0];
        plan.delete(0);
      end else begin
        item = {1'b0, 80'(cycle)};
      end
      check_outputs();
      reference(pending_valid, pending_data);
      tone_valid = item[80];
      tone_data = item[79:0];
      pending_valid = item[80];
      pending_data = item[79:0];
    end
  end

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      put(1'b0, {$urandom(), $urandom(), 16'(n)});
  endtask

  function automatic logic [79:0] config_beat(input bit block, input int carrier, input int index, input logic [63:0] value);
    return {1'b1, 6'($urandom()), block, 1'($urandom()), 3'(carrier), 4'(index), value};
  endfunction

  localparam logic [15:0] EDGES [24] = '{
    16'h0000, 16'h0001, 16'hffff, 16'h0002, 16'h0003, 16'h0007, 16'h0008, 16'h000f,
    16'h007f, 16'h0080, 16'hff80, 16'hff7f, 16'h00ff, 16'h0100, 16'h0101, 16'h0fff,
    16'h1000, 16'h5a82, 16'h5a83, 16'h7fff, 16'h8001, 16'h8000, 16'hb504, 16'h4000
  };

  function automatic logic [15:0] sample();
    if ($urandom_range(7) == 0)
      return EDGES[$urandom_range(23)];
    else if ($urandom_range(3) == 0)
      return 16'($signed(12'($urandom())));
    return 16'($urandom());
  endfunction

  function automatic logic [79:0] tone_beat(input int carrier, input int antenna, input int pair, input bit flag);
    return {1'b0, 3'(carrier), 2'(antenna), 2'($urandom()), flag, 2'($urandom()), 5'(pair),
            sample(), sample(), sample(), sample()};
  endfunction

  // traffic mix inside blocks
  int idle_percent = 0;
  int config_percent = 0;
  int error_percent = 0;
  int air_group [CARRIERS];

  task automatic harmless_config();
    int carrier;
    carrier = $urandom_range(7);
    case ($urandom_range(4))
      0: put(1'b1, config_beat(1, carrier, 0, 64'($urandom_range(15))));
      1: put(1'b1, config_beat(1, carrier, 1, 64'($urandom())));
      2: put(1'b1, config_beat(1, carrier, 2 + $urandom_range(13), 64'($urandom())));
      3: put(1'b1, config_beat(0, carrier, 7 + $urandom_range(8), 64'($urandom())));
      default: begin
        if (ref_enabled[carrier])
          put(1'b1, config_beat(0, carrier, 1 + $urandom_range(5), {$urandom(), $urandom()}));
        else
          put(1'b1, config_beat(1, carrier, 0, 64'($urandom_range(15))));
      end
    endcase
  endtask

  task automatic gap();
    if ($urandom_range(99) < idle_percent)
      idle(1 + $urandom_range(2));
    if ($urandom_range(99) < config_percent)
      harmless_config();
  endtask

  // one symbol group of a carrier, flagged at the start of the air period
  task automatic send_block(input int carrier);
    bit flag;
    int fault;
    int where;
    flag = (air_group[carrier] % (4 * (ref_nrep[carrier] + 1))) == 0;
    fault = -1;
    where = $urandom_range(95);
    if ($urandom_range(99) < error_percent)
      fault = $urandom_range(5);
    if (fault == 4)
      flag = !flag;
    for (int beat = 0; beat < 96; beat++) begin
      int antenna;
      int pair;
      antenna = beat / 24;
      pair = beat % 24;
      gap();
      if (beat == where && fault == 0)
        continue;
      if (beat == where && fault == 1)
        put(1'b1, tone_beat((carrier + 1 + $urandom_range(6)) % 8, $urandom_range(3), $urandom_range(23), 1'($urandom())));
      if (beat == where && fault == 2)
        put(1'b1, tone_beat(carrier, antenna, 24 + $urandom_range(7), 1'b0));
      put(1'b1, tone_beat(carrier, antenna, pair, (beat == 0) && flag));
      if (beat == where && fault == 3)
        put(1'b1, tone_beat(carrier, antenna, pair, 1'b0));
      if (beat == where && fault == 5 && pair % 4 == 0) begin
        put(1'b1, tone_beat(carrier, antenna, 31, 1'b0));
        put(1'b1, tone_beat((carrier + 1) % 8, 0, 0, 1'($urandom())));
      end
    end
    air_group[carrier]++;
  endtask

  // configuration of a disabled carrier
  task automatic configure(input int carrier, input int identity, input int nrep, input int offset, input int count_code,
                           input logic [47:0] mask, input logic [7:0] seed);
    put(1'b1, config_beat(0, carrier, 1, 64'(identity)));
    put(1'b1, config_beat(0, carrier, 2, 64'(nrep)));
    put(1'b1, config_beat(0, carrier, 3, {54'({$urandom(), $urandom()}), 2'(count_code), 2'($urandom()), 5'(offset / 2), 1'($urandom())}));
    put(1'b1, config_beat(0, carrier, 4, {16'($urandom()), mask}));
    put(1'b1, config_beat(0, carrier, 5, {$urandom(), $urandom()}));
    put(1'b1, config_beat(0, carrier, 6, {56'($urandom()), seed}));
    air_group[carrier] = 0;
  endtask

  task automatic set_enable(input int carrier, input bit enable);
    put(1'b1, config_beat(0, carrier, 0, {63'($urandom()) << 1, enable}));
  endtask

  task automatic check_table();
    for (int c = 0; c < CARRIERS; c++) begin
      if (cfg_mask[48*c +: 48] !== ref_mask[c] || cfg_thresh[32*c +: 32] !== ref_thresh[c]
          || cfg_count[2*c +: 2] !== 2'(ref_count[c] / 12 - 1))
        fail($sformatf("carrier table of carrier %0d differs", c));
    end
  endtask

  // seeding monitor: service time, and the rows the histories hold at the end
  int seed_start [CARRIERS];
  int seed_worst = 0;
  int seeds_done = 0;
  logic [CARRIERS-1:0] ready_before = '0;
  logic seed_busy_before = 0;
  logic [2:0] seed_carrier_before = '0;

  function automatic logic [127:0] bank_word(input int lane, input int bank, input int row);
    case ({lane[0], bank[1:0]})
      3'd0: return u_hist_l0.u_bank0.u_mem.mem[row];
      3'd1: return u_hist_l0.u_bank1.u_mem.mem[row];
      3'd2: return u_hist_l0.u_bank2.u_mem.mem[row];
      3'd3: return u_hist_l0.u_bank3.u_mem.mem[row];
      3'd4: return u_hist_l1.u_bank0.u_mem.mem[row];
      3'd5: return u_hist_l1.u_bank1.u_mem.mem[row];
      3'd6: return u_hist_l1.u_bank2.u_mem.mem[row];
      default: return u_hist_l1.u_bank3.u_mem.mem[row];
    endcase
  endfunction

  always @(negedge clk) begin
    if (driving && !rst) begin
      if (u_ingress.seed_busy && (!seed_busy_before || u_ingress.seed_carrier != seed_carrier_before))
        seed_start[u_ingress.seed_carrier] = cycle;
      for (int c = 0; c < CARRIERS; c++) begin
        if (u_ingress.carrier_ready[c] && !ready_before[c]) begin
          int rows_wrong;
          seeds_done++;
          if (cycle - seed_start[c] > seed_worst)
            seed_worst = cycle - seed_start[c];
          if (cycle - seed_start[c] > SEED_LIMIT)
            fail($sformatf("carrier %0d took %0d cycles to seed", c, cycle - seed_start[c]));
          rows_wrong = 0;
          for (int l = 0; l < 2; l++)
            for (int b = 0; b < 4; b++)
              for (int a = 0; a < 4; a++)
                for (int q = 0; q < 6; q++)
                  if (bank_word(l, b, 32 * c + 8 * a + q) !== {16{ref_seed[c]}})
                    rows_wrong++;
          if (rows_wrong != 0)
            fail($sformatf("carrier %0d armed with %0d history rows not seeded", c, rows_wrong));
        end
      end
    end
    ready_before = u_ingress.carrier_ready;
    seed_busy_before = u_ingress.seed_busy;
    seed_carrier_before = u_ingress.seed_carrier;
  end

  // no tone read may meet a write-back in one bank
  logic       read_d1;
  logic       read_d2;
  logic [1:0] bank_d1;
  logic [1:0] bank_d2;
  logic [1:0] write_d1;
  logic [1:0] write_d2;

  always @(posedge clk) begin
    read_d1 <= beat_valid;
    read_d2 <= read_d1;
    bank_d1 <= beat_pair[1:0];
    bank_d2 <= bank_d1;
    write_d1 <= beat_valid ? lane_noise : 2'b00;
    write_d2 <= write_d1;
  end

  always @(negedge clk) begin
    if (driving && !rst && beat_valid && read_d2 && write_d2 != 2'b00 && beat_pair[1:0] == bank_d2)
      fail("tone read meets a write-back in the same bank");
  end

  // carrier settings for the traffic phases
  localparam int IDENTITY [8] = '{0, 1, 511, 256, 170, 503, 341, 85};
  localparam int NREP [8] = '{0, 1, 3, 7, 2, 127, 4, 5};
  localparam int OFFSET [8] = '{0, 12, 36, 2, 30, 0, 14, 24};
  localparam int COUNT [8] = '{3, 2, 0, 1, 1, 3, 2, 1};

  task automatic traffic(input int blocks, input int carriers, input int heavy);
    for (int n = 0; n < blocks; n++) begin
      int carrier;
      carrier = $urandom_range(carriers - 1);
      if (heavy >= 0 && $urandom_range(1) == 0)
        carrier = heavy;
      send_block(carrier);
    end
  endtask

  int clear_seen = 0;

  initial begin
    int seeds_before;
    tone_valid = 1'b0;
    tone_data = '0;
    rst_pin_n = 1'b0;
    reset_reference();
    repeat (10) @(negedge clk);

    // the beat sampled at the first edge after release is ignored
    rst_pin_n = 1'b1;
    tone_valid = 1'b1;
    tone_data = config_beat(1, 0, 1, '0);
    @(negedge clk);
    tone_data = config_beat(1, 0, 1, '0);
    @(negedge clk);
    tone_valid = 1'b0;
    repeat (6) begin
      @(negedge clk);
      if (ev_status_clear === 1'b1)
        clear_seen++;
    end
    if (clear_seen != 1)
      fail($sformatf("%0d status clears after reset release, expected 1", clear_seen));
    check_from = cycle + 6;
    driving = 1;
    idle(4);

    // log energy at edge values, carrier 7 disabled
    for (int n = 0; n < 24 * 24; n++) begin
      logic [79:0] beat;
      beat = tone_beat(7, (n / 24) % 4, n % 24, 1'b0);
      beat[63:0] = {EDGES[n % 24], EDGES[(n / 24) % 24], EDGES[(n / 7) % 24], EDGES[(n * 5) % 24]};
      put(1'b1, beat);
    end
    idle(8);

    // six carriers configured and enabled at once
    for (int c = 0; c < 6; c++)
      configure(c, IDENTITY[c], NREP[c], OFFSET[c], COUNT[c], 48'({$urandom(), $urandom()}) & 48'h7bdf_5ef7_bbfe, 8'($urandom()));
    for (int c = 0; c < 6; c++)
      set_enable(c, 1'b1);
    idle(6 * SEED_LIMIT + 20);
    flush();
    check_table();
    for (int c = 0; c < 6; c++) begin
      if (!u_ingress.carrier_ready[c])
        fail($sformatf("carrier %0d not armed after %0d cycles", c, 6 * SEED_LIMIT));
    end

    // clean traffic, with a long carrier and back-to-back groups
    traffic(300, 5, -1);
    air_group[5] = 0;
    for (int n = 0; n < 4 * (NREP[5] + 1) + 8; n++) begin
      send_block(5);
      if (n % 8 == 0)
        send_block($urandom_range(4));
    end
    idle(10);

    // a break right after a bank 0 beat, then a corner beat
    idle_percent = 0;
    config_percent = 0;
    for (int n = 0; n < 20; n++) begin
      int carrier;
      carrier = $urandom_range(4);
      for (int beat = 0; beat < 4 * n % 24 + 1; beat++)
        put(1'b1, tone_beat(carrier, 0, beat, beat == 0));
      air_group[carrier] = 1;
      put(1'b1, tone_beat(carrier, 1, 13, 1'b0));
      put(1'b1, tone_beat((carrier + 1) % 5, 0, 0, 1'b1));
      air_group[(carrier + 1) % 5] = 0;
      for (int beat = 1; beat < 96; beat++)
        put(1'b1, tone_beat((carrier + 1) % 5, beat / 24, beat % 24, 1'b0));
      air_group[(carrier + 1) % 5]++;
    end

    // traffic with idle cycles, register writes and order or flag faults
    idle_percent = 3;
    config_percent = 3;
    error_percent = 8;
    traffic(600, 6, -1);
    error_percent = 0;

    // reconfigure two carriers while the others run at full rate
    idle_percent = 0;
    config_percent = 0;
    set_enable(1, 1'b0);
    set_enable(4, 1'b0);
    traffic(1, 1, -1);
    configure(1, 77, 5, 4, 2, 48'h0f0f_00ff_f00f, 8'h5c);
    configure(4, 400, 0, 18, 1, 48'h0000_0fff_0000, 8'h21);
    configure(6, IDENTITY[6], NREP[6], OFFSET[6], COUNT[6], 48'h1111_2222_4444, 8'h33);
    configure(7, IDENTITY[7], NREP[7], OFFSET[7], COUNT[7], 48'h8421_8421_8421, 8'h44);
    air_group[0] = 0;
    air_group[2] = 0;
    air_group[3] = 0;
    air_group[5] = 0;
    send_block(0);
    send_block(2);
    send_block(3);
    send_block(5);
    flush();
    seeds_before = seeds_done;
    set_enable(1, 1'b1);
    set_enable(4, 1'b1);
    set_enable(6, 1'b1);
    set_enable(7, 1'b1);
    for (int n = 0; n < 8; n++) begin
      send_block(0);
      send_block(2);
      send_block(3);
      send_block(5);
    end
    flush();
    if (seeds_done - seeds_before != 4)
      fail($sformatf("%0d of 4 carriers seeded under full-rate traffic", seeds_done - seeds_before));
    traffic(200, 8, -1);

    // all eight carriers seeded in one queue
    for (int c = 0; c < CARRIERS; c++)
      set_enable(c, 1'b0);
    idle(20);
    flush();
    seeds_before = seeds_done;
    for (int c = 0; c < CARRIERS; c++)
      set_enable(c, 1'b1);
    idle(8 * SEED_LIMIT);
    flush();
    if (seeds_done - seeds_before != 8)
      fail($sformatf("%0d of 8 carriers seeded within %0d cycles", seeds_done - seeds_before, 8 * SEED_LIMIT));
    traffic(100, 8, -1);
    idle(8);
    flush();

    $display("beats %0d, preambles %0d, periods %0d, codes %0d, order events %0d, flag events %0d, bank clashes %0d, seedings %0d (worst %0d cycles)",
             beats_checked, preambles_checked, periods_done, codes_checked, order_events, flag_events, clashes, seeds_done, seed_worst);
    if (beats_checked < 50000 || periods_done < 20 || order_events < 10 || flag_events < 5 || clashes < 5)
      fail("too little coverage");
    if (errors == 0)
      $display("PASS tb_npd_front");
    else
      $display("FAILED tb_npd_front with %0d errors", errors);
    $finish;
  end

endmodule
