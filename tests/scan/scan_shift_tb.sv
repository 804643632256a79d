module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real NOC_OFFSET_NS = 3.0;

  bit clk_core = 1'b0;
  bit clk_noc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_noc_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire rpt_valid;
  wire [63:0] rpt_data;

  garret_npd dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .tone_valid(1'b0),
    .tone_data (80'd0),
    .clk_noc   (clk_noc),
    .rst_noc_n (rst_noc_n),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b0),
    .rpt_data  (rpt_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clocks
  initial forever begin
    #(PERIOD_NS / 2) clk_core = 1'b1;
    #(PERIOD_NS / 2) clk_core = 1'b0;
  end

  initial begin
    #NOC_OFFSET_NS;
    forever begin
      #(PERIOD_NS / 2) clk_noc = 1'b1;
      #(PERIOD_NS / 2) clk_noc = 1'b0;
    end
  end

  // Every macro clock pin must rise exactly once in each shift cycle of its
  // clock. A rise to unknown is no edge.
  wire [MACRO_COUNT-1:0] macro_clock = `MACRO_CLOCK_PINS(dut);
  int macro_edges [MACRO_COUNT];
  int macro_shifts [MACRO_COUNT];
  int macro_missed [MACRO_COUNT];
  int macro_doubled [MACRO_COUNT];
  int macro_first_miss [MACRO_COUNT];

  for (genvar macro = 0; macro < MACRO_COUNT; macro++) begin : g_macro_edges
    always @(posedge macro_clock[macro]) if (macro_clock[macro] === 1'b1) macro_edges[macro]++;
  end

  task automatic count_macro_edges(int clock, int shifts, ref int previous [MACRO_COUNT]);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      automatic int count = macro_edges[macro] - previous[macro];
      if (MACRO_CLOCK[macro] != clock) continue;
      previous[macro] = macro_edges[macro];
      if (shifts == 0) continue;
      if (count == 1) begin
        macro_shifts[macro]++;
        continue;
      end
      if (count == 0) macro_missed[macro]++;
      else macro_doubled[macro]++;
      if (macro_first_miss[macro] < 0) macro_first_miss[macro] = shifts;
    end
  endtask

  // one pseudo-random pattern per chain, so that swapped chains show
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state = 32'h1f2e_3d4c ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int position = 0; position < PATTERN_LENGTH; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[0];
      end
    end
  endfunction

  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int complements [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  // After n rising edges a chain of length L shows the bit driven before edge
  // n - L + 1, and its unknown start state while n < L.
  task automatic observe(int chain, int shifts);
    logic value = scan_out[chain];
    int position = shifts - CHAIN_LENGTH[chain];
    bit expected;
    if ($isunknown(value)) begin
      if (position >= 0 && position < PATTERN_LENGTH) begin
        mismatches[chain]++;
        if (first_mismatch[chain] < 0) first_mismatch[chain] = shifts;
      end
      return;
    end
    if (first_known[chain] < 0) first_known[chain] = shifts;
    if (position < 0 || position >= PATTERN_LENGTH) return;
    expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
    checked[chain]++;
    if (value !== expected) begin
      mismatches[chain]++;
      complements[chain]++;
      if (first_mismatch[chain] < 0) first_mismatch[chain] = shifts;
    end
  endtask

  task automatic shift_domain(int clock);
    int longest = 0;
    int previous [MACRO_COUNT];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    for (int shifts = 0; shifts < longest + PATTERN_LENGTH; shifts++) begin
      if (shifts > 0) begin
        case (CHAIN_CLOCK_NAMES[clock])
          "clk_core": @(negedge clk_core);
          "clk_noc": @(negedge clk_noc);
          default: begin
            $display("BENCH FAIL: no clock %s in the testbench", CHAIN_CLOCK_NAMES[clock]);
            $fatal(1, "testbench failed");
          end
        endcase
      end
      count_macro_edges(clock, shifts, previous);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_CLOCK[chain] != clock) continue;
        observe(chain, shifts);
        scan_in[chain] = shifts < PATTERN_LENGTH ? pattern[chain][shifts] : 1'b0;
      end
    end
  endtask

  initial begin
    automatic bit failed = 0;
    automatic int total = 0;
    automatic int total_edges = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) macro_first_miss[macro] = -1;
    if (CHAIN_COUNT != $bits(scan_out)) begin
      $display("BENCH FAIL: %0d chains traced for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
      $fatal(1, "testbench failed");
    end

    make_patterns();
    for (int clock = 0; clock < $size(CHAIN_CLOCK_NAMES); clock++) begin
      automatic int domain = clock;
      fork
        shift_domain(domain);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic string verdict = "pass";
      total += checked[chain];
      if (checked[chain] != PATTERN_LENGTH || mismatches[chain] != 0) verdict = "FAIL";
      if (first_known[chain] != CHAIN_LENGTH[chain]) verdict = "FAIL";
      $display("chain %2d %s length %3d %s, %3d bits checked, %3d wrong, first known after %0d shifts: %s",
               chain, CHAIN_CLOCK_NAMES[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverts" : "keeps", checked[chain], mismatches[chain],
               first_known[chain], verdict);
      if (verdict == "pass") continue;
      failed = 1;
      if (first_known[chain] < 0) begin
        $display("BENCH FAIL: chain %0d never delivered a known bit", chain);
      end else if (first_known[chain] != CHAIN_LENGTH[chain]) begin
        $display("BENCH FAIL: chain %0d delivered its first known bit after %0d shifts, expected %0d",
                 chain, first_known[chain], CHAIN_LENGTH[chain]);
      end
      if (complements[chain] == checked[chain] && checked[chain] > 0) begin
        $display("BENCH FAIL: chain %0d returns the complement of its pattern", chain);
      end else if (mismatches[chain] != 0) begin
        $display("BENCH FAIL: chain %0d has %0d wrong or unknown bits, the first after %0d shifts",
                 chain, mismatches[chain], first_mismatch[chain]);
      end
    end

    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      automatic int cycles = macro_shifts[macro] + macro_missed[macro] + macro_doubled[macro];
      automatic string verdict = cycles > 0 && macro_shifts[macro] == cycles ? "pass" : "FAIL";
      total_edges += macro_shifts[macro];
      $display("macro %s %s one clock edge in %0d of %0d shift cycles: %s", MACRO_NAMES[macro],
               CHAIN_CLOCK_NAMES[MACRO_CLOCK[macro]], macro_shifts[macro], cycles, verdict);
      if (verdict == "pass") continue;
      failed = 1;
      $display("BENCH FAIL: macro %s clock missed %0d and doubled %0d of %0d shift cycles, the first at shift %0d",
               MACRO_NAMES[macro], macro_missed[macro], macro_doubled[macro], cycles, macro_first_miss[macro]);
    end

    $display("FIGURE chains %0d", CHAIN_COUNT);
    $display("FIGURE bits_checked %0d", total);
    $display("FIGURE macros %0d", MACRO_COUNT);
    $display("FIGURE macro_shift_edges %0d", total_edges);
    $display("FIGURE sim_time_ns %0.0f", $realtime);
    if (failed) $fatal(1, "testbench failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
