module tb_npd_sorter;

  parameter int HIST_DEPTH = 16;

  localparam int LATENCY = 6;
  localparam int RANDOM_ROWS = 20000;

  typedef logic [15:0][7:0] row_t;

  logic         clk;
  logic         rst;
  logic         in_valid;
  logic [127:0] in_row;
  logic [3:0]   in_rank;
  logic         out_valid;
  logic [7:0]   out_floor;

  npd_sorter #(
    .HIST_DEPTH (HIST_DEPTH)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_row    (in_row),
    .in_rank   (in_rank),
    .out_valid (out_valid),
    .out_floor (out_floor)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference sort of the used codes, padded as the network pads them
  function automatic row_t sorted(input logic [127:0] row);
    row_t result;
    logic [7:0] held;
    for (int k = 0; k < 16; k++) begin
      result[k] = (k < HIST_DEPTH) ? row[8*k +: 8] : 8'hff;
    end
    for (int i = 1; i < 16; i++) begin
      for (int j = i; j > 0 && result[j-1] > result[j]; j--) begin
        held = result[j];
        result[j] = result[j-1];
        result[j-1] = held;
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] floor_of(input row_t order, input logic [3:0] rank);
    int index;
    index = (int'(rank) < HIST_DEPTH) ? int'(rank) : HIST_DEPTH - 1;
    return order[index];
  endfunction

  // expected results, entry k was presented k + 1 edges ago
  logic       expect_valid [LATENCY];
  row_t       expect_order [LATENCY];
  logic [7:0] expect_floor [LATENCY];

  int errors = 0;
  int outputs = 0;
  int network_checks = 0;
  int inputs = 0;
  logic started = 1'b0;
  logic checking;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    // outputs are known from the first edge in reset on
    checking = started;
    started = started || rst;

    // network output, one cycle before the rank select
    if (checking && dut.stage_valid[4] !== expect_valid[LATENCY-2]) begin
      fail("network valid");
    end else if (checking && expect_valid[LATENCY-2]) begin
      network_checks++;
      if (dut.stage_row[4] !== expect_order[LATENCY-2]) begin
        fail($sformatf("network order %h, expected %h", dut.stage_row[4], expect_order[LATENCY-2]));
      end
    end

    // port output
    if (checking && out_valid !== expect_valid[LATENCY-1]) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid[LATENCY-1]));
    end else if (checking && out_valid) begin
      outputs++;
      if (out_floor !== expect_floor[LATENCY-1]) begin
        fail($sformatf("out_floor %h, expected %h", out_floor, expect_floor[LATENCY-1]));
      end
    end

    for (int k = LATENCY - 1; k > 0; k--) begin
      expect_valid[k] = expect_valid[k-1];
      expect_order[k] = expect_order[k-1];
      expect_floor[k] = expect_floor[k-1];
    end
    expect_valid[0] = in_valid && !rst;
    expect_order[0] = sorted(in_row);
    expect_floor[0] = floor_of(expect_order[0], in_rank);
    if (rst) begin
      for (int k = 1; k < LATENCY; k++) begin
        if (expect_valid[k]) begin
          inputs--;
        end
        expect_valid[k] = 1'b0;
      end
    end
    if (expect_valid[0]) begin
      inputs++;
    end
  end

  task automatic present(input logic valid, input logic [127:0] row, input logic [3:0] rank);
    @(negedge clk);
    in_valid = valid;
    in_row = row;
    in_rank = rank;
  endtask

  function automatic logic [127:0] random_row(input int spread);
    logic [127:0] row;
    for (int k = 0; k < 16; k++) begin
      row[8*k +: 8] = 8'($urandom_range(spread));
    end
    return row;
  endfunction

  logic [127:0] zero_one_row;

  initial begin
    for (int k = 0; k < LATENCY; k++) begin
      expect_valid[k] = 1'b0;
    end
    rst = 1'b1;
    in_valid = 1'b0;
    in_row = '0;
    in_rank = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every zero-one input at full rate
    for (int pattern = 0; pattern < 65536; pattern++) begin
      for (int k = 0; k < 16; k++) begin
        zero_one_row[8*k +: 8] = {7'd0, pattern[k]};
      end
      present(1'b1, zero_one_row, 4'(pattern));
    end

    // random codes, ties and idle cycles
    for (int n = 0; n < RANDOM_ROWS; n++) begin
      if ($urandom_range(3) == 0) begin
        present(1'b0, random_row(255), 4'($urandom));
      end
      if ($urandom_range(1) == 0) begin
        present(1'b1, random_row(255), 4'($urandom));
      end else begin
        present(1'b1, random_row(7), 4'($urandom));
      end
      if (n == RANDOM_ROWS / 2) begin
        rst = 1'b1;
        present(1'b1, random_row(255), 4'($urandom));
        present(1'b1, random_row(255), 4'($urandom));
        rst = 1'b0;
      end
    end

    present(1'b0, '0, '0);
    repeat (LATENCY + 2) @(negedge clk);

    if (outputs != inputs) begin
      fail($sformatf("%0d outputs for %0d inputs", outputs, inputs));
    end
    if (network_checks < outputs || network_checks < 65536) begin
      fail($sformatf("%0d network checks for %0d outputs", network_checks, outputs));
    end
    $display("HIST_DEPTH %0d: %0d rows in, %0d floors checked, %0d network orders checked",
             HIST_DEPTH, inputs, outputs, network_checks);
    if (errors == 0) begin
      $display("PASS tb_npd_sorter");
    end else begin
      $display("FAIL tb_npd_sorter: %0d errors", errors);
    end
    $finish;
  end

endmodule
