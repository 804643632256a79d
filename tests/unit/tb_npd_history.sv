module tb_npd_history;

  parameter int HIST_DEPTH = 16;

  localparam int USED = 8 * HIST_DEPTH;
  localparam int KEPT = USED - 8;
  localparam int BLOCKS = 80;
  localparam int SEED_LIMIT = 400;

  logic         clk;
  logic         rst;
  logic         req_valid;
  logic [7:0]   req_row;
  logic [1:0]   req_bank;
  logic [7:0]   req_code;
  logic         req_write;
  logic         row_valid;
  logic [127:0] row_data;
  logic         seed_valid;
  logic [7:0]   seed_row;
  logic [7:0]   seed_code;
  logic [3:0]   seed_need;
  logic [3:0]   seed_wrote;

  npd_history #(
    .HIST_DEPTH (HIST_DEPTH)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .req_valid  (req_valid),
    .req_row    (req_row),
    .req_bank   (req_bank),
    .req_code   (req_code),
    .req_write  (req_write),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .seed_valid (seed_valid),
    .seed_row   (seed_row),
    .seed_code  (seed_code),
    .seed_need  (seed_need),
    .seed_wrote (seed_wrote)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  typedef struct packed {
    logic       valid;
    logic [7:0] row;
    logic [1:0] bank;
    logic [7:0] code;
    logic       write;
  } request_t;

  // reference contents of the four banks
  logic [127:0] contents [4][256];
  logic         known [4][256];

  // requests read one and two cycles ago
  request_t in_flight [2];

  // stimulus queue, one entry per cycle
  request_t plan [$];

  int errors = 0;
  int reads = 0;
  int writebacks = 0;
  int seed_writes = 0;
  int update_hits = 0;
  int last_hits = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [127:0] seed_word(input logic [7:0] code);
    return 128'({HIST_DEPTH{code}});
  endfunction

  // seeding, one row at a time over a list of carriers
  logic [7:0] seed_rows [$];
  logic       seeding;
  logic       seeder_enabled;

  task automatic queue_seeds(input int first_carrier);
    for (int carrier = first_carrier; carrier < first_carrier + 4; carrier++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int group = 0; group < 6; group++) begin
          seed_rows.push_back({3'(carrier), 2'(antenna), 3'(group)});
        end
      end
    end
  endtask

  // one carrier block: four antennas, 24 pairs each, random idle cycles
  task automatic queue_block(input int carrier);
    request_t beat;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int pair = 0; pair < 24; pair++) begin
        while ($urandom_range(3) == 0) begin
          plan.push_back('0);
        end
        beat.valid = 1'b1;
        beat.row = {3'(carrier), 2'(antenna), 3'(pair / 4)};
        beat.bank = 2'(pair % 4);
        beat.code = 8'($urandom);
        beat.write = ($urandom_range(3) != 0);
        plan.push_back(beat);
      end
    end
  endtask

  function automatic request_t beat_of(input logic [7:0] row, input logic [1:0] bank);
    request_t beat;
    beat.valid = 1'b1;
    beat.row = row;
    beat.bank = bank;
    beat.code = 8'($urandom);
    beat.write = 1'b1;
    return beat;
  endfunction

  request_t current;
  request_t oldest;
  request_t upcoming;
  logic started = 1'b0;
  logic checking;
  logic [127:0] expected;
  logic [3:0] busy;
  logic [3:0] expected_wrote;

  always @(posedge clk) begin
    current = '{valid: req_valid && !rst, row: req_row, bank: req_bank, code: req_code, write: req_write};
    oldest = in_flight[1];

    // outputs are known from the first edge in reset on
    checking = started;
    started = started || rst;

    // read data of the request two cycles back
    if (checking && row_valid !== oldest.valid) begin
      fail($sformatf("row_valid %b, expected %b", row_valid, oldest.valid));
    end else if (oldest.valid) begin
      reads++;
      expected = contents[oldest.bank][oldest.row];
      if (!known[oldest.bank][oldest.row]) begin
        fail($sformatf("read of unwritten row %h bank %0d", oldest.row, oldest.bank));
      end else if (row_data !== expected) begin
        fail($sformatf("row_data %h, expected %h (bank %0d row %h)", row_data, expected, oldest.bank, oldest.row));
      end
    end

    // seeds go to needed banks without a read or write-back
    busy = '0;
    if (current.valid) begin
      busy[current.bank] = 1'b1;
    end
    if (oldest.valid && oldest.write) begin
      busy[oldest.bank] = 1'b1;
    end
    expected_wrote = (seed_valid && !rst) ? (seed_need & ~busy) : '0;
    if (seed_wrote !== expected_wrote) begin
      fail($sformatf("seed_wrote %b, expected %b", seed_wrote, expected_wrote));
    end
    for (int b = 0; b < 4; b++) begin
      if (expected_wrote[b]) begin
        seed_writes++;
        contents[b][seed_row] = seed_word(seed_code);
        known[b][seed_row] = 1'b1;
      end
    end

    // write-back of the row just checked
    if (oldest.valid && oldest.write) begin
      writebacks++;
      contents[oldest.bank][oldest.row] = 128'({expected[KEPT-1:0], oldest.code});
    end

    in_flight[1] = in_flight[0];
    in_flight[0] = current;

    // next request
    if (plan.size() > 0) begin
      upcoming = plan.pop_front();
    end else begin
      upcoming = '0;
    end
    req_valid <= upcoming.valid;
    req_row <= upcoming.valid ? upcoming.row : 8'($urandom);
    req_bank <= upcoming.valid ? upcoming.bank : 2'($urandom);
    req_code <= upcoming.code;
    req_write <= upcoming.valid ? upcoming.write : 1'($urandom);

    // next seed
    if (seeding) begin
      seed_need <= seed_need & ~expected_wrote;
      if ((seed_need & ~expected_wrote) == '0) begin
        seeding = 1'b0;
      end
    end
    if (!seeding && seeder_enabled && seed_rows.size() > 0) begin
      seeding = 1'b1;
      seed_row <= seed_rows.pop_front();
      seed_code <= 8'($urandom);
      seed_need <= 4'hf;
    end
    seed_valid <= seeding && ($urandom_range(7) != 0);
  end

  // bypass activity inside the unit
  always @(posedge clk) begin
    if (dut.read_valid && dut.hit_update) begin
      update_hits++;
    end
    if (dut.read_valid && !dut.hit_update && dut.hit_last) begin
      last_hits++;
    end
  end

  task automatic wait_idle();
    while (plan.size() > 0 || seeding || seed_rows.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_macros();
    logic [127:0] stored;
    int compared;
    compared = 0;
    for (int row = 0; row < 256; row++) begin
      for (int b = 0; b < 4; b++) begin
        case (b)
          0: stored = dut.u_bank0.u_mem.mem[row];
          1: stored = dut.u_bank1.u_mem.mem[row];
          2: stored = dut.u_bank2.u_mem.mem[row];
          default: stored = dut.u_bank3.u_mem.mem[row];
        endcase
        if (known[b][row]) begin
          compared++;
          if (stored !== contents[b][row]) begin
            fail($sformatf("bank %0d row %h holds %h, expected %h", b, row, stored, contents[b][row]));
          end
        end
      end
    end
    $display("macro contents: %0d rows compared", compared);
  endtask

  int waited;
  logic [7:0] row;

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        known[b][r] = 1'b0;
      end
    end
    in_flight[0] = '0;
    in_flight[1] = '0;
    seeding = 1'b0;
    seeder_enabled = 1'b0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // seed carriers 0 to 3 alone
    queue_seeds(0);
    seeder_enabled = 1'b1;
    wait_idle();

    // tones on carriers 0 to 3 while 4 to 7 are seeded
    queue_seeds(4);
    waited = 0;
    for (int n = 0; n < BLOCKS; n++) begin
      queue_block($urandom_range(3));
    end
    while (seeding || seed_rows.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > SEED_LIMIT) begin
        fail("seeding alongside full-rate tones did not finish");
        break;
      end
    end
    wait_idle();

    // tones on carriers 4 to 7 while 0 to 3 are seeded again
    queue_seeds(0);
    for (int n = 0; n < BLOCKS; n++) begin
      queue_block(4 + $urandom_range(3));
    end
    wait_idle();

    // row read again one cycle later, before its write-back
    row = {3'd5, 2'd2, 3'd1};
    plan.push_back(beat_of(row, 2'd3));
    plan.push_back(beat_of(row, 2'd3));
    repeat (3) plan.push_back('0);
    // bank read again one cycle later at another row
    plan.push_back(beat_of({3'd6, 2'd0, 3'd2}, 2'd1));
    plan.push_back(beat_of({3'd6, 2'd1, 3'd2}, 2'd1));
    repeat (3) plan.push_back('0);
    wait_idle();

    // read in the cycle of a write-back to the same row, outside the order rule
    $assertoff;
    row = {3'd7, 2'd3, 3'd5};
    plan.push_back(beat_of(row, 2'd0));
    plan.push_back('0);
    plan.push_back(beat_of(row, 2'd0));
    repeat (3) plan.push_back('0);
    wait_idle();
    $asserton;

    check_macros();
    $display("HIST_DEPTH %0d: %0d reads, %0d write-backs, %0d seed writes, bypass %0d + %0d",
             HIST_DEPTH, reads, writebacks, seed_writes, update_hits, last_hits);
    if (update_hits != 1 || last_hits != 1) begin
      fail("bypass taken other than in its two directed cases");
    end
    if (errors == 0) begin
      $display("PASS tb_npd_history");
    end else begin
      $display("FAIL tb_npd_history: %0d errors", errors);
    end
    $finish;
  end

endmodule
