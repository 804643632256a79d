module tb_npd_cfar;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CARRIERS = 8;
  localparam int DISABLE_DELAY = 11;
  localparam int RANDOM_CYCLES = 60000;

  bit clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // inputs
  logic         period_done = 1'b0;
  logic [2:0]   period_done_carrier = '0;
  logic         period_done_half = 1'b0;
  logic [7:0]   ev_order = '0;
  logic         ev_order_break = 1'b0;
  logic [7:0]   ev_flag = '0;
  logic [7:0]   ev_disable = '0;
  logic [7:0]   ev_config = '0;
  logic         ev_status_clear = 1'b0;
  logic [7:0]   disable_early = '0;
  logic [47:0]  mask [CARRIERS];
  logic [31:0]  thresh [CARRIERS];
  logic [1:0]   count [CARRIERS];
  logic [383:0] cfg_mask;
  logic [255:0] cfg_thresh;
  logic [15:0]  cfg_count;
  logic         rd_grant;
  logic [31:0]  rd_data;
  logic         wr_full = 1'b0;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_cfg
    assign cfg_mask[48*c +: 48] = mask[c];
    assign cfg_thresh[32*c +: 32] = thresh[c];
    assign cfg_count[2*c +: 2] = count[c];
  end

  // outputs
  logic        rd_req;
  logic        rd_half;
  logic        rd_parity;
  logic [7:0]  rd_addr;
  logic        wr_valid;
  logic [63:0] wr_data;

  npd_cfar dut (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (1'b0),
    .period_done         (period_done),
    .period_done_carrier (period_done_carrier),
    .period_done_half    (period_done_half),
    .ev_order            (ev_order),
    .ev_order_break      (ev_order_break),
    .ev_flag             (ev_flag),
    .ev_disable          (ev_disable),
    .ev_config           (ev_config),
    .ev_status_clear     (ev_status_clear),
    .disable_early       (disable_early),
    .cfg_mask            (cfg_mask),
    .cfg_thresh          (cfg_thresh),
    .cfg_count           (cfg_count),
    .rd_req              (rd_req),
    .rd_half             (rd_half),
    .rd_parity           (rd_parity),
    .rd_addr             (rd_addr),
    .rd_grant            (rd_grant),
    .rd_data             (rd_data),
    .wr_full             (wr_full),
    .wr_valid            (wr_valid),
    .wr_data             (wr_data)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // accumulator port: tones take a random share of the cycles
  logic [31:0] memory [2][256][2];
  int          busy_percent = 30;
  logic        tone_busy = 1'b0;
  logic        granted = 1'b0;
  logic [31:0] granted_word;

  always @(negedge clk)
    tone_busy <= ($urandom_range(99) < busy_percent);

  assign rd_grant = rd_req & ~tone_busy;

  always @(posedge clk) begin
    granted <= rd_grant;
    granted_word <= memory[rd_half][rd_addr][rd_parity];
  end

  // read data only in the cycle after a grant, junk otherwise
  assign rd_data = granted ? granted_word : 32'hdead_beef;

  // expected readouts, one list of hits per period end
  typedef struct {
    int  carrier;
    int  hits [$];
    int  sums [$];
    int  last_candidate;
    bit  cancelled;
  } readout_t;

  readout_t expected [CARRIERS][$];
  int       last_read_cycle [CARRIERS];
  int       current_carrier = -1;
  bit       partial [CARRIERS];
  int       detections = 0;
  int       statuses = 0;
  int       same_cycle_events = 0;

  function automatic int band_count(input logic [1:0] code);
    return 12 * (int'(code) + 1);
  endfunction

  task automatic expect_readout(input int carrier, input int half);
    readout_t item;
    item.carrier = carrier;
    item.last_candidate = -1;
    item.cancelled = 1'b0;
    for (int p = 0; p < band_count(count[carrier]); p++) begin
      if (mask[carrier][p]) begin
        item.last_candidate = p;
        if (memory[half][{3'(carrier), 5'(p / 2)}][p % 2] >= thresh[carrier]) begin
          item.hits.push_back(p);
          item.sums.push_back(int'(memory[half][{3'(carrier), 5'(p / 2)}][p % 2]));
        end
      end
    end
    expected[carrier].push_back(item);
  endtask

  // the readout of a carrier is over when its last read is back and all its hits are out
  function automatic bit readout_over(input int carrier);
    foreach (expected[carrier][i]) begin
      if (!expected[carrier][i].cancelled && expected[carrier][i].hits.size() != 0)
        return 1'b0;
    end
    if (expected[carrier].size() != 0 && !expected[carrier][$].cancelled &&
        expected[carrier][$].last_candidate >= 0 && last_read_cycle[carrier] < 0)
      return 1'b0;
    return last_read_cycle[carrier] < cycle - 8;
  endfunction

  // status model: pending causes by carrier and sticky bits
  logic [4:0] pending [CARRIERS];
  logic [4:0] sticky = '0;
  logic [7:0] expect_drop = '0;

  always @(posedge clk) begin
    int lowest;
    logic [4:0] events [CARRIERS];
    if (rst) begin
      for (int c = 0; c < CARRIERS; c++)
        pending[c] = '0;
      sticky = '0;
    end else begin
      // reads of the readout
      if (rd_req & rd_grant) begin
        int carrier;
        int preamble;
        carrier = int'(rd_addr[7:5]);
        preamble = 2 * int'(rd_addr[4:0]) + int'(rd_parity);
        if (expected[carrier].size() != 0 && expected[carrier][$].last_candidate == preamble)
          last_read_cycle[carrier] = cycle;
      end

      // status first, lowest carrier first, all its causes in one report
      lowest = -1;
      for (int c = CARRIERS - 1; c >= 0; c--) begin
        if (pending[c] != '0)
          lowest = c;
      end
      if (wr_valid & wr_full) begin
        errors++;
        $display("ERROR cycle %0d write while full", cycle);
      end
      if (lowest >= 0 && !wr_full) begin
        if (!wr_valid || wr_data != {2'b10, 3'(lowest), pending[lowest], sticky | pending[lowest], 49'd0}) begin
          errors++;
          $display("ERROR cycle %0d expected status %0d causes %b sticky %b, got valid %b %h", cycle,
                   lowest, pending[lowest], sticky | pending[lowest], wr_valid, wr_data);
        end
        statuses++;
        pending[lowest] = '0;
      end else if (wr_valid) begin
        check_detection();
      end

      // new events after the report
      for (int c = 0; c < CARRIERS; c++) begin
        events[c] = {ev_config[c], ev_disable[c], expect_drop[c], ev_flag[c], ev_order[c]};
        if (events[c] != '0 && lowest == c && !wr_full)
          same_cycle_events++;
        pending[c] = pending[c] | events[c];
      end
      if (ev_status_clear)
        sticky = '0;
      sticky[0] = sticky[0] | (ev_order != '0) | ev_order_break;
      sticky[1] = sticky[1] | (ev_flag != '0);
      sticky[2] = sticky[2] | (expect_drop != '0);
      sticky[3] = sticky[3] | (ev_disable != '0);
      sticky[4] = sticky[4] | (ev_config != '0);
    end
  end

  task automatic check_detection;
    int carrier;
    int preamble;
    carrier = int'(wr_data[61:59]);
    preamble = int'(wr_data[58:53]);
    detections++;
    if (wr_data[63:62] != 2'b01 || wr_data[52:32] != '0) begin
      errors++;
      $display("ERROR cycle %0d malformed detection %h", cycle, wr_data);
      return;
    end
    while (expected[carrier].size() != 0 &&
           (expected[carrier][0].cancelled || expected[carrier][0].hits.size() == 0))
      void'(expected[carrier].pop_front());
    if (expected[carrier].size() == 0) begin
      errors++;
      $display("ERROR cycle %0d unexpected detection %h", cycle, wr_data);
      return;
    end
    if (current_carrier >= 0 && current_carrier != carrier && partial[current_carrier]) begin
      errors++;
      $display("ERROR cycle %0d carrier %0d report inside the readout of carrier %0d", cycle, carrier,
               current_carrier);
    end
    if (expected[carrier][0].hits[0] != preamble || expected[carrier][0].sums[0] != int'(wr_data[31:0])) begin
      errors++;
      $display("ERROR cycle %0d detection %h, expected carrier %0d preamble %0d sum %0d", cycle, wr_data,
               carrier, expected[carrier][0].hits[0], expected[carrier][0].sums[0]);
    end
    void'(expected[carrier][0].hits.pop_front());
    void'(expected[carrier][0].sums.pop_front());
    partial[carrier] = expected[carrier][0].hits.size() != 0;
    current_carrier = carrier;
  endtask

  // stimulus tasks, all applied at the falling edge
  task automatic step;
    @(negedge clk);
    period_done = 1'b0;
    {ev_order, ev_order_break, ev_flag, ev_disable, ev_config, ev_status_clear} = '0;
    disable_early = '0;
    expect_drop = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (disable_due[c] == cycle) begin
        ev_disable[c] = 1'b1;
        disable_due[c] = -1;
      end
    end
  endtask

  task automatic cancel(input int carrier);
    foreach (expected[carrier][i])
      expected[carrier][i].cancelled = 1'b1;
    partial[carrier] = 1'b0;
  endtask

  task automatic finish_period(input int carrier, input int half, input bit drop);
    period_done = 1'b1;
    period_done_carrier = 3'(carrier);
    period_done_half = 1'(half);
    if (drop) begin
      expect_drop[carrier] = 1'b1;
      cancel(carrier);
    end
    last_read_cycle[carrier] = -1;
    expect_readout(carrier, half);
  endtask

  task automatic randomize_carrier(input int carrier);
    mask[carrier] = 48'({$urandom, $urandom} | {$urandom, $urandom}) | 48'h1;
    count[carrier] = 2'($urandom_range(3));
    thresh[carrier] = $urandom_range(32'h0800_0000);
  endtask

  task automatic wait_over(input int carrier);
    while (!readout_over(carrier))
      step();
  endtask

  task automatic hold_full(input int cycles);
    wr_full = 1'b1;
    repeat (cycles) step();
    wr_full = 1'b0;
  endtask

  // the disable from decode, then the same event in stream order
  int disable_due [CARRIERS];

  task automatic disable_carrier(input int carrier);
    disable_early[carrier] = 1'b1;
    disable_due[carrier] = cycle + DISABLE_DELAY;
    step();
    // a report in the cycle of the early disable may still leave
    cancel(carrier);
    randomize_carrier(carrier);
  endtask

  function automatic bit owed;
    for (int c = 0; c < CARRIERS; c++) begin
      foreach (expected[c][i]) begin
        if (!expected[c][i].cancelled && expected[c][i].hits.size() != 0)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_quiet(input string name);
    for (int i = 0; i < 5000 && owed(); i++)
      step();
    repeat (100) step();
    for (int c = 0; c < CARRIERS; c++) begin
      foreach (expected[c][i]) begin
        if (!expected[c][i].cancelled && expected[c][i].hits.size() != 0) begin
          errors++;
          $display("ERROR %s: carrier %0d still owes %0d detections", name, c, expected[c][i].hits.size());
        end
      end
      expected[c].delete();
    end
  endtask

  int half_of [CARRIERS];

  initial begin
    foreach (memory[h, a, p])
      memory[h][a][p] = $urandom_range(32'h0fff_ffff);
    for (int c = 0; c < CARRIERS; c++) begin
      randomize_carrier(c);
      pending[c] = '0;
      last_read_cycle[c] = -1;
      disable_due[c] = -1;
      half_of[c] = 0;
      partial[c] = 1'b0;
    end
    repeat (10) step();
    rst = 1'b0;
    repeat (5) step();

    // status merge: repeated causes merge, lowest carrier first
    wr_full = 1'b1;
    ev_order[3] = 1'b1;
    step();
    ev_flag[3] = 1'b1;
    ev_config[1] = 1'b1;
    step();
    ev_order[3] = 1'b1;
    ev_order_break = 1'b1;
    step();
    ev_disable[5] = 1'b1;
    step();
    repeat (5) step();
    wr_full = 1'b0;
    repeat (10) step();

    // an event with its carrier's report stays pending for the next one
    wr_full = 1'b1;
    ev_flag[2] = 1'b1;
    step();
    repeat (3) step();
    wr_full = 1'b0;
    ev_flag[2] = 1'b1;
    ev_config[2] = 1'b1;
    step();
    repeat (5) step();

    // sticky bits clear on STATUS_CLEAR
    ev_status_clear = 1'b1;
    step();
    ev_config[6] = 1'b1;
    step();
    repeat (5) step();
    if (statuses != 6) begin
      errors++;
      $display("ERROR directed status reports %0d, expected 6", statuses);
    end

    // lowest carrier first among waiting readouts, preamble order within one
    for (int c = 0; c < CARRIERS; c++) begin
      mask[c] = '1;
      count[c] = 2'd3;
      thresh[c] = 32'h0200_0000;
    end
    wr_full = 1'b1;
    finish_period(5, 0, 1'b0);
    step();
    finish_period(2, 1, 1'b0);
    step();
    finish_period(7, 0, 1'b0);
    step();
    finish_period(0, 1, 1'b0);
    step();
    repeat (20) step();
    wr_full = 1'b0;
    check_quiet("readout order");

    // drop: the next period ends while the readout waits on a full path
    wr_full = 1'b1;
    finish_period(4, 0, 1'b0);
    step();
    repeat (30) step();
    finish_period(4, 1, 1'b1);
    step();
    repeat (5) step();
    // a waiting readout is dropped as well
    finish_period(6, 0, 1'b0);
    step();
    finish_period(6, 1, 1'b1);
    step();
    repeat (5) step();
    wr_full = 1'b0;
    check_quiet("drop");

    // disable: a running readout stops at the decode of the disable and is
    // dropped without a DROP cause, also a period that ends in the meantime
    wr_full = 1'b1;
    finish_period(3, 0, 1'b0);
    step();
    repeat (10) step();
    wr_full = 1'b0;
    repeat (3) step();
    disable_carrier(3);
    finish_period(3, 1, 1'b1);
    expected[3][$].cancelled = 1'b1;
    step();
    repeat (40) step();
    check_quiet("disable");

    // random traffic: stalls, tone contention, events, disables
    for (int c = 0; c < CARRIERS; c++)
      randomize_carrier(c);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      int carrier;
      wr_full = ($urandom_range(99) < ((i / 5000) % 2 == 0 ? 30 : 70));
      busy_percent = $urandom_range(60);
      carrier = $urandom_range(CARRIERS - 1);
      if ($urandom_range(99) < 4 && readout_over(carrier) && disable_due[carrier] < 0 && !ev_disable[carrier]) begin
        half_of[carrier] = 1 - half_of[carrier];
        finish_period(carrier, half_of[carrier], 1'b0);
      end else if ($urandom_range(999) < 2 && disable_due[carrier] < 0) begin
        disable_carrier(carrier);
        continue;
      end
      if ($urandom_range(99) < 2)
        ev_order[$urandom_range(CARRIERS - 1)] = 1'b1;
      if ($urandom_range(99) < 1)
        ev_flag[$urandom_range(CARRIERS - 1)] = 1'b1;
      if ($urandom_range(99) < 1)
        ev_config[$urandom_range(CARRIERS - 1)] = 1'b1;
      if ($urandom_range(999) < 3)
        ev_order_break = 1'b1;
      if ($urandom_range(999) < 3)
        ev_status_clear = 1'b1;
      step();
    end
    wr_full = 1'b0;
    check_quiet("random");

    $display("detections %0d, status reports %0d, events beside their report %0d", detections, statuses,
             same_cycle_events);
    if (detections < 2000 || statuses < 500 || same_cycle_events < 5)
      errors++;
    if (errors == 0)
      $display("PASS cfar");
    else
      $display("FAIL cfar, %0d errors", errors);
    $finish;
  end

endmodule
