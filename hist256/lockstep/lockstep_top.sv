module lockstep_top;
  timeunit 1ns;
  timeprecision 1ps;

  // the bench drives the compact copy as its dut
  garret_npd_tb tb ();

  // the level's copy on the same input ports
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire [15:0] scan_out;

  garret_npd_level level (
    .clk_core   (tb.dut.clk_core),
    .rst_core_n (tb.dut.rst_core_n),
    .tone_valid (tb.dut.tone_valid),
    .tone_data  (tb.dut.tone_data),
    .clk_noc    (tb.dut.clk_noc),
    .rst_noc_n  (tb.dut.rst_noc_n),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (tb.dut.rpt_ready),
    .rpt_data   (rpt_data),
    .scan_en    (tb.dut.scan_en),
    .scan_mode  (tb.dut.scan_mode),
    .scan_in    (tb.dut.scan_in),
    .scan_out   (scan_out)
  );

  // Only the first mismatches are printed, since a broken copy can differ in
  // every cycle, but all are counted.
  localparam int PRINTED = 20;

  int core_cycle = 0;
  int noc_cycle = 0;
  int errors = 0;
  longint compared = 0;

  function automatic void compare(string clock, int cycle, string name, int width, logic [255:0] compact,
                                  logic [255:0] copy);
    compared++;
    if (compact !== copy) begin
      errors++;
      if (errors <= PRINTED)
        $error("lockstep: mismatch at %s cycle %0d: %s is %0d'h%0h in the compact copy and %0d'h%0h in the level's",
               clock, cycle, name, width, compact, width, copy);
    end
  endfunction

  `define LOCKSTEP_COMPARE(clock, cycle, name, compact_path, level_path) \
    compare(clock, cycle, name, $bits(compact_path), 256'($sampled(compact_path)), 256'($sampled(level_path)))

  // output ports in every cycle of either clock
  `define LOCKSTEP_PORTS(clock, cycle) \
    `LOCKSTEP_COMPARE(clock, cycle, "rpt_valid", tb.rpt_valid, rpt_valid); \
    `LOCKSTEP_COMPARE(clock, cycle, "rpt_data", tb.rpt_data, rpt_data); \
    `LOCKSTEP_COMPARE(clock, cycle, "scan_out", tb.scan_out, scan_out)

  // A history row is known only with row_valid, because the level's macro
  // model drives its whole word unknown after a write-back, where the compact
  // copy's other lane holds a stale word behind its closed clock gate.
  `define LOCKSTEP_SORTER(sorter) \
    `LOCKSTEP_COMPARE("clk_core", core_cycle, `"sorter.in_valid`", tb.dut.sorter.in_valid, level.sorter.in_valid); \
    if ($sampled(tb.dut.sorter.in_valid) === 1'b1) \
      `LOCKSTEP_COMPARE("clk_core", core_cycle, `"sorter.in_row`", tb.dut.sorter.in_row, level.sorter.in_row); \
    `LOCKSTEP_COMPARE("clk_core", core_cycle, `"sorter.in_rank`", tb.dut.sorter.in_rank, level.sorter.in_rank)

  `define LOCKSTEP_INGRESS(name) \
    `LOCKSTEP_COMPARE("clk_core", core_cycle, `"u_ingress.name`", tb.dut.u_ingress.name, level.u_ingress.name)

  always @(posedge tb.clk_core) begin
    core_cycle++;
    `LOCKSTEP_PORTS("clk_core", core_cycle);
    `LOCKSTEP_SORTER(u_sort_l0);
    `LOCKSTEP_SORTER(u_sort_l1);
    `LOCKSTEP_INGRESS(carrier_enabled);
    `LOCKSTEP_INGRESS(carrier_ready);
    `LOCKSTEP_INGRESS(seed_busy);
    `LOCKSTEP_INGRESS(seed_carrier);
    `LOCKSTEP_INGRESS(seed_antenna);
    `LOCKSTEP_INGRESS(seed_quad);
  end

  always @(posedge tb.clk_noc) begin
    noc_cycle++;
    `LOCKSTEP_PORTS("clk_noc", noc_cycle);
  end

  // patterns where the level departs from the compact level, counted on the
  // compact copy
  int one_lane_writeback = 0;
  int read_after_three = 0;
  int dropped_writeback = 0;
  int last_read [4] = '{default: -100};
  logic [2:0] clash_noise = '0;

  always @(posedge tb.clk_core) begin
    logic [3:0] reads;
    logic [3:0] seed_need;
    logic       seeding;
    logic       writeback_l0;
    logic       writeback_l1;
    logic [1:0] update_bank;
    logic       noise_l0;
    logic       noise_l1;

    reads = $sampled(tb.dut.u_hist_l0.bank_read);
    seeding = $sampled(tb.dut.u_ingress.seed_busy);
    seed_need = $sampled(tb.dut.u_ingress.need_l0 | tb.dut.u_ingress.need_l1);
    writeback_l0 = $sampled(tb.dut.u_hist_l0.writeback);
    writeback_l1 = $sampled(tb.dut.u_hist_l1.writeback);
    update_bank = $sampled(tb.dut.u_hist_l0.update_bank);

    // (a) exactly one lane writes back to a bank that the seed engine needs
    if (seeding === 1'b1 && (writeback_l0 ^ writeback_l1) === 1'b1 && seed_need[update_bank] === 1'b1)
      one_lane_writeback++;

    // (b) a bank read three cycles after its previous read, while it is seeded
    for (int b = 0; b < 4; b++) begin
      if (reads[b] === 1'b1) begin
        if (core_cycle - last_read[b] == 3 && seeding === 1'b1 && seed_need[b] === 1'b1)
          read_after_three++;
        last_read[b] = core_cycle;
      end
    end

    // (c) a read in the write-back cycle of its bank, whose write-back the
    // bank clash dropped three cycles earlier in the hop unit
    if (clash_noise[2] && $sampled(tb.dut.u_hist_l0.request) === 1'b1 &&
        $sampled(tb.dut.u_hist_l0.update_valid) === 1'b1 &&
        $sampled(tb.dut.u_hist_l0.req_bank) === update_bank)
      dropped_writeback++;
    noise_l0 = !$sampled(tb.dut.u_hop.segment_2[tb.dut.u_hop.g_lane[0].index]);
    noise_l1 = !$sampled(tb.dut.u_hop.segment_2[tb.dut.u_hop.g_lane[1].index]);
    clash_noise = {clash_noise[1:0], $sampled(tb.dut.u_hop.clash & tb.dut.u_hop.valid_2 & tb.dut.u_hop.band_2) === 1'b1 &&
                                     (noise_l0 | noise_l1) === 1'b1};
  end

  final begin
    $display("LOCKSTEP PATTERNS one_lane_writeback=%0d read_after_three=%0d dropped_writeback=%0d",
             one_lane_writeback, read_after_three, dropped_writeback);
    if (errors == 0 && compared > 0)
      $display("LOCKSTEP PASS: %0d comparisons in %0d clk_core and %0d clk_noc cycles", compared, core_cycle,
               noc_cycle);
    else
      $display("LOCKSTEP FAIL: %0d mismatches in %0d comparisons", errors, compared);
  end

endmodule
