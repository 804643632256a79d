module garret_npd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int MAX_SEGMENTS = 1024;
  localparam int MIN_RESET_LINES = 18;
  localparam int NOC_RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 500;
  localparam int SCAN_RELEASE_LINES = 4;
  localparam logic [63:0] MARKER = 64'hC000_0000_0000_0000;
  localparam logic [63:0] TERMINATOR = 64'hFFFF_FFFF_FFFF_FFFF;

  bit clk_core = 1'b0;
  bit clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic tone_valid = 1'b0;
  logic [79:0] tone_data = '0;
  logic rpt_ready = 1'b1;
  wire rpt_valid;
  wire [63:0] rpt_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  garret_npd dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .tone_valid(tone_valid),
    .tone_data (tone_data),
    .clk_noc   (clk_noc),
    .rst_noc_n (rst_noc_n),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk_core = 1'b1;
      #(high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  // odd start offset keeps the two clocks' edges drifting
  initial begin
    #0.37;
    forever begin
      clk_noc = 1'b1;
      #0.833 clk_noc = 1'b0;
      #0.833;
    end
  end

  // case data
  logic [95:0] stim [STIM_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];
  int seg_start [MAX_SEGMENTS];
  int seg_end [MAX_SEGMENTS];
  int end_line = 0;
  int segments = 1;
  string tests[$];
  string test;
  string cases;
  bit backpressure = 1'b0;
  bit scan_resets = 1'b0;
  bit figure_wanted = 1'b0;
  int accepted_beats = 0;
  int burst_cycles = 0;

  // progress
  logic [95:0] line_now = '0;
  int core_cycle = 0;
  int case_start = 0;
  bit in_run = 1'b1;
  int noc_edge = 0;
  int segment = 0;
  int next_expect [8] = '{default: 0};
  int received = 0;
  int status_received = 0;

  task automatic die();
    $fatal(1, "testbench failed");
  endtask

  // +test=NAME or +test=NAME,NAME,...: the cases are played one after the other in one run, each
  // from its own stimulus, which begins with both resets asserted, and each checked against its
  // own expected reports
  task automatic read_tests();
    string list;
    int start;

    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    if (!$value$plusargs("test=%s", list)) begin
      $display("BENCH FAIL: no +test=NAME given");
      die();
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i == start) begin
          $display("BENCH FAIL: empty case name in +test=%s", list);
          die();
        end
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic load_case(string name);
    string stim_file;
    string expect_file;
    int runs;
    int run_length;
    int markers;
    int terminator;

    test = name;
    backpressure = (test == "backpressure");
    scan_resets = (test == "scan_reset");
    figure_wanted = (test == "workload");
    stim_file = {cases, "/", test, ".stim"};
    expect_file = {cases, "/", test, ".exp"};

    // fillers that fail the format checks where a file falls short
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = '0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);

    // stimulus: end line, reserved bits, reset runs
    end_line = -1;
    for (int i = 0; i < STIM_DEPTH && end_line < 0; i++) begin
      if ((^stim[i][95:84]) === 1'bx || stim[i][95:85] != '0 ||
          (!stim[i][84] && (^stim[i]) === 1'bx)) begin
        $display("BENCH FAIL: %s line %0d is missing or malformed (%h)", stim_file, i, stim[i]);
        die();
      end
      if (stim[i][84]) end_line = i;
    end
    if (end_line < 0) begin
      $display("BENCH FAIL: %s has no end line", stim_file);
      die();
    end
    if (stim[0][83:82] !== 2'b11) begin
      $display("BENCH FAIL: %s does not start with both resets asserted", stim_file);
      die();
    end

    runs = 0;
    run_length = 0;
    for (int i = 0; i <= end_line; i++) begin
      if (i < end_line && stim[i][83:82] != 2'b00) begin
        if (run_length == 0) runs++;
        run_length++;
      end else if (run_length != 0) begin
        if (run_length < MIN_RESET_LINES) begin
          $display("BENCH FAIL: %s reset run ending at line %0d lasts %0d lines", stim_file, i - 1,
                   run_length);
          die();
        end
        run_length = 0;
      end
    end

    // bursts are runs of valid lines, and beats in reset or right after it are not accepted
    accepted_beats = 0;
    burst_cycles = 0;
    for (int i = 0; i < end_line; i++) begin
      if (stim[i][80]) begin
        burst_cycles++;
        if (!stim[i][82] && !(i > 0 && stim[i - 1][82])) accepted_beats++;
      end
    end

    // expected reports: segments between reset markers
    terminator = -1;
    markers = 0;
    seg_start[0] = 0;
    for (int i = 0; i < EXPECT_DEPTH && terminator < 0; i++) begin
      if (expect_words[i] === TERMINATOR) begin
        terminator = i;
        seg_end[markers] = i;
      end else if (expect_words[i] === MARKER) begin
        seg_end[markers] = i;
        markers++;
        if (markers >= MAX_SEGMENTS) begin
          $display("BENCH FAIL: %s has too many reset markers", expect_file);
          die();
        end
        seg_start[markers] = i + 1;
      end else if ((^expect_words[i]) === 1'bx ||
                   (expect_words[i][63:62] != 2'b01 && expect_words[i][63:62] != 2'b10)) begin
        $display("BENCH FAIL: %s entry %0d is missing or malformed (%h)", expect_file, i,
                 expect_words[i]);
        die();
      end
    end
    if (terminator < 0) begin
      $display("BENCH FAIL: %s has no terminating line", expect_file);
      die();
    end
    segments = markers + 1;

    // the reset at line 0 may or may not have a marker
    segment = 0;
    if (markers == runs) segment = 1;
    else if (markers != runs - 1) begin
      $display("BENCH FAIL: %s has %0d reset markers for %0d reset runs in %s", expect_file,
               markers, runs, stim_file);
      die();
    end
    for (int c = 0; c < 8; c++) next_expect[c] = seg_start[segment];

    $display("case %s: %0d lines, %0d reset runs, %0d expected reports", test, end_line, runs,
             terminator - markers);
  endtask

  // stimulus, one line per clk_core cycle
  task automatic apply_line(logic [95:0] line);
    line_now = line;
    tone_valid = line[80];
    tone_data = line[79:0];
    rst_core_n = !line[82];
  endtask

  // The scan_reset case applies every clk_core reset run in test mode (scan_mode high, scan_en
  // low), so that the pins reach both domains directly. scan_mode falls a few lines before the
  // run ends, while the synchronizers still hold the reset, so release stays functional. Test
  // mode holds the clock gates open, which leaves the clk_core logic undefined outside reset.
  function automatic bit test_mode_at(int index);
    return scan_resets && index + SCAN_RELEASE_LINES < end_line && stim[index][82] &&
           stim[index + SCAN_RELEASE_LINES][82];
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (end_line > 0 && core_cycle - case_start > end_line + DRAIN_CYCLES + QUIET_CYCLES + 100) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d", core_cycle);
      die();
    end
  end

  initial begin
    int drain;

    read_tests();
    foreach (tests[k]) begin
      // a later case starts after the quiet end of the one before it, with every report of
      // that case received, so no report is held at the port
      load_case(tests[k]);
      case_start = core_cycle;
      received = 0;
      status_received = 0;
      in_run = 1'b1;
      apply_line(stim[0]);
      scan_mode = test_mode_at(0);
      for (int i = 1; i < end_line; i++) begin
        @(negedge clk_core);
        apply_line(stim[i]);
        scan_mode = test_mode_at(i);
      end
      @(negedge clk_core);
      apply_line('0);
      scan_mode = 1'b0;

      drain = 0;
      while (!all_received()) begin
        @(negedge clk_core);
        drain++;
        if (drain > DRAIN_CYCLES) begin
          report_missing();
          die();
        end
      end
      repeat (QUIET_CYCLES) @(negedge clk_core);

      $display("case %s passed: %0d reports received, %0d of them status, %0d cycles", test, received,
               status_received, core_cycle - case_start);
      if (figure_wanted) begin
        if (status_received == 0 && burst_cycles > 0)
          $display("FIGURE tones_per_cycle %0.4f", 2.0 * accepted_beats / burst_cycles);
        else $display("tones_per_cycle not measured: status reports or no bursts in the case");
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // report checking
  function automatic int next_of_carrier(int carrier);
    int index = next_expect[carrier];
    while (index < seg_end[segment] && expect_words[index][61:59] != carrier[2:0]) index++;
    return index;
  endfunction

  function automatic bit all_received();
    if (segment != segments - 1) return 1'b0;
    for (int c = 0; c < 8; c++) if (next_of_carrier(c) < seg_end[segment]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_missing();
    for (int c = 0; c < 8; c++) begin
      int index = next_of_carrier(c);
      if (index < seg_end[segment]) begin
        $display("BENCH FAIL: missing report at cycle %0d, carrier %0d: expected %h (entry %0d), got nothing",
                 core_cycle, c, expect_words[index], index);
        return;
      end
    end
    $display("BENCH FAIL: reports of reset segment %0d of %0d never started", segment, segments);
  endtask

  task automatic next_segment();
    segment++;
    if (segment >= segments) begin
      $display("BENCH FAIL: more reset runs than markers at cycle %0d", core_cycle);
      die();
    end
    for (int c = 0; c < 8; c++) next_expect[c] = seg_start[segment];
  endtask

  task automatic take_report(logic [63:0] word);
    int carrier = int'(word[61:59]);
    int index = next_of_carrier(carrier);
    received++;
    if (word[63:62] == 2'b10) status_received++;
    if (index >= seg_end[segment]) begin
      $display("BENCH FAIL: unexpected report at cycle %0d, carrier %0d: expected none, got %h",
               core_cycle, carrier, word);
      die();
    end
    if (word !== expect_words[index]) begin
      $display("BENCH FAIL: report mismatch at cycle %0d, carrier %0d: expected %h (entry %0d), got %h",
               core_cycle, carrier, expect_words[index], index, word);
      die();
    end
    next_expect[carrier] = index + 1;
  endtask

  // the port is sampled and driven on the falling clk_noc edge, so every value holds across
  // the rising edge that transfers
  int fall_edge = 0;
  int rise_edge = -100;
  bit holding = 1'b0;
  logic [63:0] held_data = '0;
  logic [31:0] random_state = 32'd1;
  int duty = 100;
  int duty_left = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk_noc) begin
    logic valid;
    logic [63:0] data;
    bit window;
    bit ready;

    noc_edge++;
    valid = rpt_valid;
    data = rpt_data;

    // valid low after the third edge past the pin's fall until the third edge past its rise
    window = rst_noc_n ? noc_edge <= rise_edge + 2 : noc_edge >= fall_edge + 3;
    if (window && valid !== 1'b0) begin
      $display("BENCH FAIL: rpt_valid is %b during the clk_noc reset at cycle %0d", valid, core_cycle);
      die();
    end
    if (noc_edge >= 3 && valid !== 1'b0 && valid !== 1'b1) begin
      $display("BENCH FAIL: rpt_valid is unknown at cycle %0d", core_cycle);
      die();
    end

    // a presented report holds until taken
    if (holding && rst_noc_n && (valid !== 1'b1 || data !== held_data)) begin
      $display("BENCH FAIL: report withdrawn or changed before transfer at cycle %0d: expected %h, got valid %b data %h",
               core_cycle, held_data, valid, data);
      die();
    end

    // each reset run after the first opens the next segment of expected reports
    if (line_now[83:82] != 2'b00 && !in_run) begin
      in_run = 1'b1;
      next_segment();
    end else if (line_now[83:82] == 2'b00) begin
      in_run = 1'b0;
    end

    // rst_noc_n moves on clk_noc edges, so it is held for 12 cycles to keep the minimum width
    if (line_now[83] && rst_noc_n) begin
      rst_noc_n = 1'b0;
      fall_edge = noc_edge;
    end else if (!line_now[83] && !rst_noc_n && noc_edge - fall_edge >= NOC_RESET_CYCLES) begin
      rst_noc_n = 1'b1;
      rise_edge = noc_edge;
    end

    // ready for the coming edge
    ready = !line_now[81];
    if (backpressure) begin
      if (duty_left == 0) begin
        case (random_word() % 4)
          0: duty = 10;
          1: duty = 50;
          2: duty = 90;
          default: duty = 100;
        endcase
        duty_left = 16 + int'(random_word() % 112);
      end
      duty_left--;
      if (random_word() % 100 >= duty) ready = 1'b0;
    end
    rpt_ready = ready;

    // nothing is judged before the first reset has acted
    if (noc_edge < 3) valid = 1'b0;
    if (valid === 1'b1 && ready) take_report(data);
    holding = valid === 1'b1 && !ready;
    held_data = data;
  end

endmodule
