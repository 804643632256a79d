module tb_npd_norm_acc;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FLOOR_DELAY = 8;
  localparam int DONE_DELAY = 11;
  localparam int CARRIERS = 8;
  localparam int PERIODS = 40;

  bit clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // stage S inputs
  logic            beat_valid = 1'b0;
  logic [2:0]      beat_carrier = '0;
  logic [1:0]      beat_antenna = '0;
  logic [4:0]      beat_pair = '0;
  logic            beat_first_group = 1'b0;
  logic            beat_half = 1'b0;
  logic            beat_period_end = 1'b0;
  logic [1:0]      lane_in_band = '0;
  logic [1:0][5:0] lane_preamble = '0;
  logic [1:0][7:0] lane_code = '0;
  logic [7:0]      ev_order = '0;
  logic            ev_order_break = 1'b0;
  logic [7:0]      ev_flag = '0;
  logic [7:0]      ev_disable = '0;
  logic [7:0]      ev_config = '0;
  logic            ev_status_clear = 1'b0;
  logic [7:0]      beat_floor [2];

  // floors from a model of the history and sorter latency
  logic [1:0]      floor_valid;
  logic [1:0][7:0] floor_code;
  logic [1:0]      floor_valid_pipe [FLOOR_DELAY];
  logic [15:0]     floor_pipe [FLOOR_DELAY];

  always @(posedge clk) begin
    floor_valid_pipe[0] <= {2{beat_valid & ~rst}};
    floor_pipe[0] <= {beat_floor[1], beat_floor[0]};
    for (int i = 1; i < FLOOR_DELAY; i++) begin
      floor_valid_pipe[i] <= floor_valid_pipe[i-1];
      floor_pipe[i] <= floor_pipe[i-1];
    end
  end

  assign floor_valid = floor_valid_pipe[FLOOR_DELAY-1];
  assign floor_code = floor_pipe[FLOOR_DELAY-1];

  // readout port
  logic        rd_req = 1'b0;
  logic        rd_half = 1'b0;
  logic        rd_parity = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic        rd_grant;
  logic [31:0] rd_data;

  logic       period_done;
  logic [2:0] period_done_carrier;
  logic       period_done_half;
  logic [7:0] done_order;
  logic       done_order_break;
  logic [7:0] done_flag;
  logic [7:0] done_disable;
  logic [7:0] done_config;
  logic       done_status_clear;

  npd_norm_acc dut (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (1'b0),
    .beat_valid          (beat_valid),
    .beat_carrier        (beat_carrier),
    .beat_antenna        (beat_antenna),
    .beat_pair           (beat_pair),
    .beat_first_group    (beat_first_group),
    .beat_half           (beat_half),
    .beat_period_end     (beat_period_end),
    .lane_in_band        (lane_in_band),
    .lane_preamble       (lane_preamble),
    .lane_code           (lane_code),
    .ev_order            (ev_order),
    .ev_order_break      (ev_order_break),
    .ev_flag             (ev_flag),
    .ev_disable          (ev_disable),
    .ev_config           (ev_config),
    .ev_status_clear     (ev_status_clear),
    .floor_valid         (floor_valid),
    .floor_code          (floor_code),
    .rd_req              (rd_req),
    .rd_half             (rd_half),
    .rd_parity           (rd_parity),
    .rd_addr             (rd_addr),
    .rd_grant            (rd_grant),
    .rd_data             (rd_data),
    .period_done         (period_done),
    .period_done_carrier (period_done_carrier),
    .period_done_half    (period_done_half),
    .done_order          (done_order),
    .done_order_break    (done_order_break),
    .done_flag           (done_flag),
    .done_disable        (done_disable),
    .done_config         (done_config),
    .done_status_clear   (done_status_clear)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // reference ratio from the 2^(d/8) table
  localparam int TABLE [8] = '{256, 279, 304, 332, 362, 395, 431, 470};

  function automatic int ratio_of(input int code, input int floor_value);
    int d;
    d = code - floor_value;
    if (d < 0)
      d = 0;
    if (d >= 64)
      return 65535;
    return TABLE[d % 8] << (d / 8);
  endfunction

  // reference sums by carrier, half and preamble, and whether each is known
  longint reference [CARRIERS][2][48];
  bit     known [CARRIERS][2][48];

  // expected outputs, indexed by the cycle in which they are due
  logic [33:0] expect_events [int];
  logic [4:0]  expect_done [int];
  int          checked_events = 0;
  int          checked_done = 0;

  always @(posedge clk) begin
    logic [33:0] seen_events;
    logic [33:0] want_events;
    logic [4:0]  seen_done;
    logic [4:0]  want_done;
    if (!rst) begin
      seen_events = {done_order, done_order_break, done_flag, done_disable, done_config, done_status_clear};
      want_events = expect_events.exists(cycle) ? expect_events[cycle] : '0;
      if (seen_events !== want_events) begin
        errors++;
        $display("ERROR cycle %0d events %h, expected %h", cycle, seen_events, want_events);
      end else if (want_events != '0) begin
        checked_events++;
      end
      seen_done = period_done ? {1'b1, period_done_carrier, period_done_half} : '0;
      want_done = expect_done.exists(cycle) ? expect_done[cycle] : '0;
      if (seen_done !== want_done) begin
        errors++;
        $display("ERROR cycle %0d period_done %b, expected %b", cycle, seen_done, want_done);
      end else if (want_done != '0) begin
        checked_done++;
      end
    end
  end

  // readout of finished halves, one request a cycle while granted
  typedef struct {
    int carrier;
    int half;
    longint sums [48];
    bit known [48];
  } readout_t;

  readout_t readouts [$];
  bit       readout_busy = 1'b0;
  int       reads_checked = 0;
  int       grants = 0;
  int       denials = 0;

  always @(posedge clk) begin
    if (period_done & !rst) begin
      readout_t item;
      item.carrier = int'(period_done_carrier);
      item.half = int'(period_done_half);
      for (int p = 0; p < 48; p++) begin
        item.sums[p] = reference[period_done_carrier][period_done_half][p];
        item.known[p] = known[period_done_carrier][period_done_half][p];
      end
      readouts.push_back(item);
    end
  end

  initial begin
    readout_t item;
    int p;
    forever begin
      @(negedge clk);
      if (readouts.size() == 0)
        continue;
      item = readouts[0];
      readout_busy = 1'b1;
      p = 0;
      while (p < 48) begin
        rd_req = item.known[p];
        rd_half = 1'(item.half);
        rd_parity = 1'(p % 2);
        rd_addr = {3'(item.carrier), 5'(p / 2)};
        if (!item.known[p]) begin
          p++;
          continue;
        end
        @(posedge clk);
        if (rd_grant) begin
          grants++;
          @(negedge clk);
          rd_req = 1'b0;
          @(posedge clk);
          if (rd_data !== 32'(item.sums[p])) begin
            errors++;
            $display("ERROR carrier %0d half %0d preamble %0d sum %0d, expected %0d", item.carrier,
                     item.half, p, rd_data, item.sums[p]);
          end
          reads_checked++;
          p++;
        end else begin
          denials++;
        end
        @(negedge clk);
      end
      rd_req = 1'b0;
      void'(readouts.pop_front());
      readout_busy = readouts.size() != 0;
    end
  end

  // beat driver
  int event_rate = 3;

  task automatic idle_cycle;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_period_end = 1'b0;
    random_events(1'b0);
  endtask

  task automatic random_events(input bit with_beat);
    logic [33:0] events;
    events = '0;
    if ($urandom_range(99) < event_rate) begin
      events = 34'({$urandom, $urandom});
      if (with_beat)
        events[16:0] = '0;
    end
    {ev_order, ev_order_break, ev_flag, ev_disable, ev_config, ev_status_clear} = events;
    if (events != '0)
      expect_events[cycle + DONE_DELAY] = events;
  endtask

  // a block of one carrier: antennas 0 to 3, pairs 0 to 23
  task automatic drive_block(input int carrier, input int half, input int count, input bit first,
                             input bit last, input int rotation, input int idle_percent,
                             input int directed);
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int pair = 0; pair < 24; pair++) begin
        while ($urandom_range(99) < idle_percent)
          idle_cycle();
        @(negedge clk);
        beat_valid = 1'b1;
        beat_carrier = 3'(carrier);
        beat_antenna = 2'(antenna);
        beat_pair = 5'(pair);
        beat_first_group = first;
        beat_half = 1'(half);
        beat_period_end = last & (antenna == 3) & (pair == 23);
        random_events(1'b1);
        for (int l = 0; l < 2; l++) begin
          int k;
          int preamble;
          int code;
          int floor_value;
          int d;
          k = 2 * pair + l;
          preamble = 12 * (k / 12) + ((k % 12) + rotation) % 12;
          floor_value = $urandom_range(255);
          if (directed >= 0) begin
            // boundary values of d at antenna 0, d of zero or below elsewhere
            d = (antenna == 0) ? directed_d(preamble) : -$urandom_range(3);
          end else begin
            d = directed_d($urandom_range(47)) + $urandom_range(2) - 1;
          end
          code = floor_value + d;
          if (code < 0)
            code = 0;
          if (code > 255)
            code = 255;
          lane_in_band[l] = k < count;
          lane_preamble[l] = 6'(preamble);
          lane_code[l] = 8'(code);
          beat_floor[l] = 8'(floor_value);
          if (k < count) begin
            if (first & (antenna == 0))
              reference[carrier][half][preamble] = 0;
            reference[carrier][half][preamble] += longint'(ratio_of(code, floor_value));
            known[carrier][half][preamble] = first | known[carrier][half][preamble];
          end
        end
        if (beat_period_end)
          expect_done[cycle + DONE_DELAY] = {1'b1, 3'(carrier), 1'(half)};
      end
    end
  endtask

  // d values around the table's edges
  function automatic int directed_d(input int index);
    int values [24] = '{-200, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 55, 56, 57, 62, 63, 64, 65, 100, 255};
    return values[index % 24];
  endfunction

  // periods of several carriers, blocks interleaved
  int groups_left [CARRIERS];
  int group_index [CARRIERS];
  int half_of [CARRIERS];
  int count_of [CARRIERS];
  int rotation_of [CARRIERS];

  function automatic bit readout_pending(input int carrier, input int half);
    foreach (readouts[i]) begin
      if (readouts[i].carrier == carrier && readouts[i].half == half)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    int carrier;
    int periods_done;
    int idle_percent;

    foreach (known[c, h, p])
      known[c][h][p] = 1'b0;
    beat_floor[0] = '0;
    beat_floor[1] = '0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // self-check of the reference against the table's typed-in values
    if (ratio_of(10, 10) != 256 || ratio_of(17, 10) != 470 || ratio_of(18, 10) != 512 ||
        ratio_of(73, 10) != 60160 || ratio_of(74, 10) != 65535 || ratio_of(0, 255) != 256 ||
        ratio_of(255, 0) != 65535 || ratio_of(54, 10) != 362 * 32) begin
      errors++;
      $display("ERROR reference ratio table");
    end

    // boundary values: one-group periods with d set at antenna 0
    for (int pass = 0; pass < 4; pass++) begin
      drive_block(pass, pass % 2, 48, 1'b1, 1'b1, pass * 5, 0, pass);
      repeat (DONE_DELAY + 100) idle_cycle();
    end

    // random periods at full rate and with gaps
    for (int c = 0; c < CARRIERS; c++) begin
      groups_left[c] = 0;
      half_of[c] = c % 2;
    end
    periods_done = 0;
    while (periods_done < PERIODS) begin
      carrier = $urandom_range(CARRIERS - 1);
      if (groups_left[carrier] == 0) begin
        half_of[carrier] = 1 - half_of[carrier];
        groups_left[carrier] = $urandom_range(4, 2);
        group_index[carrier] = 0;
        count_of[carrier] = 12 * $urandom_range(4, 1);
        while (readout_pending(carrier, half_of[carrier]))
          idle_cycle();
      end
      rotation_of[carrier] = $urandom_range(11);
      idle_percent = (periods_done % 3 == 0) ? 0 : 20;
      drive_block(carrier, half_of[carrier], count_of[carrier], group_index[carrier] == 0,
                  groups_left[carrier] == 1, rotation_of[carrier], idle_percent, -1);
      group_index[carrier]++;
      groups_left[carrier]--;
      if (groups_left[carrier] == 0)
        periods_done++;
    end
    repeat (DONE_DELAY + 2) idle_cycle();
    while (readout_busy || readouts.size() != 0)
      idle_cycle();
    repeat (10) idle_cycle();

    $display("reads checked %0d (grants %0d, denied %0d), period ends %0d, event cycles %0d",
             reads_checked, grants, denials, checked_done, checked_events);
    if (reads_checked < 1000 || checked_done < PERIODS || denials == 0)
      errors++;
    if (errors == 0)
      $display("PASS norm_acc");
    else
      $display("FAIL norm_acc, %0d errors", errors);
    $finish;
  end

endmodule
