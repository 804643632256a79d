module macro_clock_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam real NOC_OFFSET_NS = 3.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int SHIFT_CYCLES = 400;
`ifdef MERGED_HISTORY
  localparam int MACROS = 8;
`else
  localparam int MACROS = 12;
`endif

  bit clk_core = 1'b0;
  bit clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // clock pins of the macros
`ifdef MERGED_HISTORY
  localparam string MACRO_NAMES [MACROS] = '{
    "u_hist.u_bank0", "u_hist.u_bank1", "u_hist.u_bank2", "u_hist.u_bank3",
    "u_norm.u_acc_b0_p0", "u_norm.u_acc_b0_p1", "u_norm.u_acc_b1_p0", "u_norm.u_acc_b1_p1"
  };

  wire [MACROS-1:0] macro_clock = {
    dut.u_norm.u_acc_b1_p1.u_mem.clk, dut.u_norm.u_acc_b1_p0.u_mem.clk,
    dut.u_norm.u_acc_b0_p1.u_mem.clk, dut.u_norm.u_acc_b0_p0.u_mem.clk,
    dut.u_hist.u_bank3.u_mem.clk, dut.u_hist.u_bank2.u_mem.clk,
    dut.u_hist.u_bank1.u_mem.clk, dut.u_hist.u_bank0.u_mem.clk
  };
`else
  localparam string MACRO_NAMES [MACROS] = '{
    "u_hist_l0.u_bank0", "u_hist_l0.u_bank1", "u_hist_l0.u_bank2", "u_hist_l0.u_bank3",
    "u_hist_l1.u_bank0", "u_hist_l1.u_bank1", "u_hist_l1.u_bank2", "u_hist_l1.u_bank3",
    "u_norm.u_acc_b0_p0", "u_norm.u_acc_b0_p1", "u_norm.u_acc_b1_p0", "u_norm.u_acc_b1_p1"
  };

  wire [MACROS-1:0] macro_clock = {
    dut.u_norm.u_acc_b1_p1.u_mem.clk, dut.u_norm.u_acc_b1_p0.u_mem.clk,
    dut.u_norm.u_acc_b0_p1.u_mem.clk, dut.u_norm.u_acc_b0_p0.u_mem.clk,
    dut.u_hist_l1.u_bank3.u_mem.clk, dut.u_hist_l1.u_bank2.u_mem.clk,
    dut.u_hist_l1.u_bank1.u_mem.clk, dut.u_hist_l1.u_bank0.u_mem.clk,
    dut.u_hist_l0.u_bank3.u_mem.clk, dut.u_hist_l0.u_bank2.u_mem.clk,
    dut.u_hist_l0.u_bank1.u_mem.clk, dut.u_hist_l0.u_bank0.u_mem.clk
  };
`endif

  // A rise to unknown is no edge, so that a clock that goes unknown in shift
  // counts as missing.
  int edges [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge macro_clock[macro]) if (macro_clock[macro] === 1'b1) edges[macro]++;
  end

  int shifted [MACROS];
  int missed [MACROS];
  int doubled [MACROS];
  int first_miss [MACROS];

  initial begin
    automatic bit failed = 0;
    automatic int previous [MACROS];
    automatic int total = 0;
    for (int macro = 0; macro < MACROS; macro++) first_miss[macro] = -1;

    // functional reset, then settle
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // shift with the gates open
    scan_en = 1'b1;
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      previous = edges;
      scan_in = 16'($urandom);
      @(negedge clk_core);
      for (int macro = 0; macro < MACROS; macro++) begin
        automatic int count = edges[macro] - previous[macro];
        if (count == 1) begin
          shifted[macro]++;
          continue;
        end
        if (count == 0) missed[macro]++;
        else doubled[macro]++;
        if (first_miss[macro] < 0) first_miss[macro] = cycle;
      end
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      automatic string verdict = shifted[macro] == SHIFT_CYCLES ? "pass" : "FAIL";
      total += shifted[macro];
      $display("macro %s %0d of %0d shift cycles with one clock edge: %s",
               MACRO_NAMES[macro], shifted[macro], SHIFT_CYCLES, verdict);
      if (verdict == "pass") continue;
      failed = 1;
      $display("BENCH FAIL: macro %s clock missed %0d and doubled %0d of %0d shift cycles, the first at cycle %0d",
               MACRO_NAMES[macro], missed[macro], doubled[macro], SHIFT_CYCLES, first_miss[macro]);
    end

    $display("FIGURE macros %0d", MACROS);
    $display("FIGURE macro_shift_edges %0d", total);
    $display("FIGURE sim_time_ns %0.0f", $realtime);
    if (failed) $fatal(1, "testbench failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
