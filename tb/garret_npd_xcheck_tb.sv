module garret_npd_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int SEED_WAIT = 800;
  localparam int REPORT_WAIT = 2000;

  bit clk_core = 1'b0;
  bit clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic tone_valid = 1'b0;
  logic [79:0] tone_data = 'x;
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

  initial begin
    #0.37;
    forever begin
      clk_noc = 1'b1;
      #0.833 clk_noc = 1'b0;
      #0.833;
    end
  end

  int core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  task automatic die();
    $fatal(1, "testbench failed");
  endtask

  // tone side
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      tone_valid = 1'b0;
      tone_data = 'x;
    end
  endtask

  task automatic beat(logic [15:0] tag, logic [63:0] data);
    @(negedge clk_core);
    tone_valid = 1'b1;
    tone_data = {tag, data};
  endtask

  task automatic configure();
    beat(16'h8004, 64'hFFF);
    beat(16'h8000, 64'h1);
    idle(SEED_WAIT);
  endtask

  // one period of zero tones (every in-band sum is 4096)
  task automatic period();
    for (int group = 0; group < 4; group++)
      for (int antenna = 0; antenna < 4; antenna++)
        for (int pair = 0; pair < 24; pair++)
          beat({1'b0, 3'd0, 2'(antenna), 2'(group), 1'(group == 0 && antenna == 0 && pair == 0),
                2'b00, 5'(pair)}, 64'h0);
    idle(1);
  endtask

  // reset pins
  bit noc_reset_request = 1'b1;
  int noc_edge = 0;
  int fall_edge = 0;
  int rise_edge = -100;

  task automatic reset(bit core, bit noc);
    @(negedge clk_core);
    tone_valid = 1'b0;
    tone_data = 'x;
    if (core) rst_core_n = 1'b0;
    noc_reset_request = noc;
    idle(RESET_CYCLES);
    rst_core_n = 1'b1;
    noc_reset_request = 1'b0;
    idle(40);
  endtask

  // report side
  int reports = 0;

  always @(negedge clk_noc) begin
    bit window;
    noc_edge++;

    window = rst_noc_n ? noc_edge <= rise_edge + 2 : noc_edge >= fall_edge + 3;
    if (window && rpt_valid !== 1'b0) begin
      $display("BENCH FAIL: rpt_valid is %b during the clk_noc reset at cycle %0d", rpt_valid,
               core_cycle);
      die();
    end
    if (noc_edge >= 3 && rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
      $display("BENCH FAIL: rpt_valid is unknown at cycle %0d", core_cycle);
      die();
    end
    if (rpt_valid === 1'b1 && ^rpt_data === 1'bx) begin
      $display("BENCH FAIL: rpt_data is unknown with rpt_valid at cycle %0d: %h", core_cycle,
               rpt_data);
      die();
    end

    if (noc_reset_request && rst_noc_n) begin
      rst_noc_n = 1'b0;
      fall_edge = noc_edge;
    end else if (!noc_reset_request && !rst_noc_n && noc_edge - fall_edge >= 14) begin
      rst_noc_n = 1'b1;
      rise_edge = noc_edge;
    end

    rpt_ready = (noc_edge % 5) != 0;
    if (rpt_valid === 1'b1 && rpt_ready) begin
      if (rpt_data[63:59] !== 5'b01000 || rpt_data[58:53] >= 12 || rpt_data[52:0] !== 53'd4096) begin
        $display("BENCH FAIL: report %0d at cycle %0d: got %h", reports, core_cycle, rpt_data);
        die();
      end
      reports++;
    end
  end

  // twelve reports must follow a period
  task automatic expect_period();
    int waited;
    reports = 0;
    period();
    waited = 0;
    while (reports < 12) begin
      idle(1);
      if (++waited > REPORT_WAIT) begin
        $display("BENCH FAIL: %0d of 12 reports at cycle %0d", reports, core_cycle);
        die();
      end
    end
    idle(200);
    if (reports != 12) begin
      $display("BENCH FAIL: %0d reports instead of 12 at cycle %0d", reports, core_cycle);
      die();
    end
  endtask

  // each reset from traffic in flight: core, noc, both
  initial begin
    noc_reset_request = 1'b1;
    idle(RESET_CYCLES);
    rst_core_n = 1'b1;
    noc_reset_request = 1'b0;
    idle(40);
    configure();
    expect_period();

    period();
    idle(20);
    reset(1'b1, 1'b0);
    configure();
    expect_period();

    period();
    idle(30);
    reset(1'b0, 1'b1);
    idle(300);
    expect_period();

    period();
    idle(25);
    reset(1'b1, 1'b1);
    configure();
    expect_period();

    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL: watchdog expired");
    die();
  end

endmodule
