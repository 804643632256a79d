module tb_npd_cells;

  logic       clk;
  logic       gate_en;
  logic       gate_rst;
  logic       gate_test_en;
  logic       gclk;
  logic       sync_rst;
  logic [2:0] sync_d;
  logic [2:0] sync_q;
  logic       rst_n_in;
  logic       scan_mode;
  logic       reset;

  npd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (gate_rst),
    .test_en (gate_test_en),
    .gclk    (gclk)
  );

  npd_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  npd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst       (reset)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int pulses = 0;

  always @(posedge gclk) begin
    pulses++;
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // gated edges over four cycles with the given controls, set while clk is low
  task automatic count_pulses(input logic en, input logic rst, input logic test_en,
                              input int expected);
    @(negedge clk);
    gate_en = en;
    gate_rst = rst;
    gate_test_en = test_en;
    pulses = 0;
    repeat (4) @(negedge clk);
    if (pulses != expected) begin
      fail($sformatf("gate en %b rst %b test_en %b: %0d pulses, expected %0d",
                     en, rst, test_en, pulses, expected));
    end
  endtask

  initial begin
    gate_en = 1'b0;
    gate_rst = 1'b0;
    gate_test_en = 1'b0;
    sync_rst = 1'b1;
    sync_d = '0;
    rst_n_in = 1'b1;
    scan_mode = 1'b0;

    // clock gate
    count_pulses(1'b0, 1'b0, 1'b0, 0);
    count_pulses(1'b1, 1'b0, 1'b0, 4);
    count_pulses(1'b0, 1'b1, 1'b0, 4);
    count_pulses(1'b0, 1'b0, 1'b1, 4);
    count_pulses(1'b0, 1'b0, 1'b0, 0);

    // an enable raised while clk is high waits for the next low phase
    @(posedge clk);
    pulses = 0;
    #1;
    gate_en = 1'b1;
    #3;
    if (pulses != 0 || gclk !== 1'b0) begin
      fail("enable raised in the high phase passed a partial pulse");
    end
    @(negedge clk);
    gate_en = 1'b0;

    // two-stage synchronizer, reset to zero
    repeat (2) @(negedge clk);
    if (sync_q !== 3'b000) begin
      fail("npd_sync not cleared by reset");
    end
    sync_rst = 1'b0;
    sync_d = 3'b101;
    @(negedge clk);
    if (sync_q !== 3'b000) begin
      fail("npd_sync passed d after one edge");
    end
    @(negedge clk);
    if (sync_q !== 3'b101) begin
      fail("npd_sync did not pass d after two edges");
    end

    // reset synchronizer, asserted and released on the second edge
    repeat (3) @(negedge clk);
    if (reset !== 1'b0) begin
      fail("reset asserted with rst_n_in high");
    end
    rst_n_in = 1'b0;
    @(negedge clk);
    if (reset !== 1'b0) begin
      fail("reset asserted after one edge");
    end
    @(negedge clk);
    if (reset !== 1'b1) begin
      fail("reset not asserted after two edges");
    end
    rst_n_in = 1'b1;
    @(negedge clk);
    if (reset !== 1'b1) begin
      fail("reset released after one edge");
    end
    @(negedge clk);
    if (reset !== 1'b0) begin
      fail("reset not released after two edges");
    end

    // scan mode follows the pin without a clock
    scan_mode = 1'b1;
    @(posedge clk);
    #1;
    rst_n_in = 1'b0;
    #1;
    if (reset !== 1'b1) begin
      fail("scan_mode does not pass rst_n_in");
    end
    rst_n_in = 1'b1;
    #1;
    if (reset !== 1'b0) begin
      fail("scan_mode does not pass the release of rst_n_in");
    end

    if (errors == 0) begin
      $display("PASS tb_npd_cells");
    end else begin
      $display("FAIL tb_npd_cells: %0d errors", errors);
    end
    $finish;
  end

endmodule
