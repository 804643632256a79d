module tb_npd_report_path;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHASE_CYCLES = 20000;
  localparam int CAPACITY = 17;

  bit clk_core = 1'b0;
  bit clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic test_en = 1'b0;

  // resets wired as in the top level
  logic rst_core;
  logic rst_noc;
  logic rst_noc_core;
  logic rst_core_noc;

  npd_reset_sync u_rst_core (.clk(clk_core), .rst_n_in(rst_core_n), .scan_mode(1'b0), .rst(rst_core));
  npd_reset_sync u_rst_noc (.clk(clk_noc), .rst_n_in(rst_noc_n), .scan_mode(1'b0), .rst(rst_noc));
  npd_reset_sync u_rst_noc_core (.clk(clk_core), .rst_n_in(rst_noc_n), .scan_mode(1'b0), .rst(rst_noc_core));
  npd_reset_sync u_rst_core_noc (.clk(clk_noc), .rst_n_in(rst_core_n), .scan_mode(1'b0), .rst(rst_core_noc));

  logic        wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic        wr_full;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_pop;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;

  npd_report_fifo u_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core | rst_noc_core),
    .test_en  (test_en),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (clk_noc),
    .rd_rst   (rst_noc | rst_core_noc),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  npd_report_port u_port (
    .clk        (clk_noc),
    .rst        (rst_noc),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data)
  );

  // clocks, 900 and 600 MHz with a drifting phase
  initial begin
    #0.2;
    forever begin
      #0.5555 clk_core = ~clk_core;
    end
  end

  initial begin
    #0.71;
    forever begin
      #0.833 clk_noc = ~clk_noc;
    end
  end

  int errors = 0;

  // word contents, checked at the far end
  function automatic logic [63:0] word_of(input int unsigned number);
    return {number, number * 32'h9e37_79b9 ^ 32'h5a5a_0f0f};
  endfunction

  // writer, holds its word until accepted
  int unsigned written = 0;
  int write_percent = 70;

  always @(posedge clk_core) begin
    if (wr_valid & ~wr_full)
      written <= written + 1;
  end

  always @(negedge clk_core) begin
    wr_valid <= ($urandom_range(99) < write_percent);
    wr_data <= word_of(written);
  end

  // reader
  int ready_percent = 50;

  always @(negedge clk_noc) begin
    rpt_ready <= ($urandom_range(99) < ready_percent);
  end

  // words written before the end of a reset may be lost, later ones never
  int unsigned lossable = 0;
  int unsigned received = 0;
  int unsigned next_expected = 0;
  int unsigned losses = 0;

  // state before the first reset is unknown
  bit started = 1'b0;

  always @(posedge clk_noc) begin
    if (rst_noc)
      started <= 1'b1;
  end

  always @(posedge clk_noc) begin
    if (started & rpt_valid & rpt_ready & ~rst_noc) begin
      if (rpt_data != word_of(rpt_data[63:32])) begin
        errors++;
        $display("ERROR %t corrupt word %h", $realtime, rpt_data);
      end else if (rpt_data[63:32] < next_expected) begin
        errors++;
        $display("ERROR %t word %0d repeated or out of order, expected %0d", $realtime,
                 rpt_data[63:32], next_expected);
      end else if (rpt_data[63:32] > next_expected) begin
        if (rpt_data[63:32] - 1 > lossable) begin
          errors++;
          $display("ERROR %t words %0d to %0d lost outside a reset (lossable up to %0d)", $realtime,
                   next_expected, rpt_data[63:32] - 1, lossable);
        end
        losses += rpt_data[63:32] - next_expected;
      end
      next_expected = rpt_data[63:32] + 1;
      received++;
    end
  end

  // handshake rules at the port
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;
  logic        last_rst_noc = 1'b0;

  always @(posedge clk_noc) begin
    if (started & last_valid & ~last_ready & ~last_rst_noc & ~rst_noc) begin
      if (~rpt_valid | (rpt_data != last_data)) begin
        errors++;
        $display("ERROR %t report dropped or changed before its transfer", $realtime);
      end
    end
    if (started & last_rst_noc & rpt_valid) begin
      errors++;
      $display("ERROR %t rpt_valid high while the noc logic is in reset", $realtime);
    end
    last_valid <= rpt_valid;
    last_ready <= rpt_ready;
    last_data <= rpt_data;
    last_rst_noc <= rst_noc;
  end

  // the writer sees a full path while either side is in reset
  always @(posedge clk_core) begin
    if (started & (rst_core | rst_noc_core) & ~wr_full) begin
      errors++;
      $display("ERROR %t wr_full low while a side is in reset", $realtime);
    end
  end

  // reset pulses of at least the minimum length, alone and together
  task automatic pulse_resets(input bit core, input bit noc, input real length_ns, input real skew_ns);
    fork
      if (core) begin
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
      end
      if (noc) begin
        #(skew_ns);
        rst_noc_n = 1'b0;
        #(length_ns);
        rst_noc_n = 1'b1;
      end
    join
    // words accepted up to here may be lost
    lossable = written + 2;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain;
    write_percent = 100;
    ready_percent = 100;
    wait_core(8);
    write_percent = 0;
    wait_core(200);
    if (received == 0 || next_expected != written) begin
      errors++;
      $display("ERROR %t drain left %0d written, %0d delivered next", $realtime, written, next_expected);
    end
  endtask

  // the path holds exactly its capacity with the reader stalled
  task automatic check_capacity;
    int unsigned start;
    drain;
    ready_percent = 0;
    write_percent = 100;
    start = written;
    wait_core(300);
    if (written - start != CAPACITY) begin
      errors++;
      $display("ERROR %t path took %0d words with the reader stalled, expected %0d", $realtime,
               written - start, CAPACITY);
    end
    drain;
  endtask

  // a report waiting at the port survives a core reset, the FIFO's do not
  task automatic check_port_survives;
    logic [63:0] held;
    drain;
    ready_percent = 0;
    write_percent = 100;
    wait_core(100);
    write_percent = 0;
    held = rpt_data;
    pulse_resets(1'b1, 1'b0, 20.0, 0.0);
    wait_core(40);
    @(negedge clk_noc);
    ready_percent = 100;
    @(posedge clk_noc);
    while (!(rpt_valid & rpt_ready))
      @(posedge clk_noc);
    if (rpt_data != held) begin
      errors++;
      $display("ERROR %t port report %h lost across a core reset, got %h", $realtime, held, rpt_data);
    end
    wait_core(50);
    if (next_expected != held[63:32] + 1) begin
      errors++;
      $display("ERROR %t FIFO words delivered after a core reset", $realtime);
    end
    drain;
  endtask

  initial begin
    int seed_phase;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    #25;
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    lossable = written + 2;

    // traffic with random stalls on both sides
    wait_core(PHASE_CYCLES);
    drain;
    check_capacity;
    check_port_survives;

    // resets in mid-traffic, alone, together and overlapping
    for (int pass = 0; pass < 60; pass++) begin
      write_percent = $urandom_range(100);
      ready_percent = $urandom_range(100);
      wait_core($urandom_range(400, 20));
      seed_phase = $urandom_range(3);
      pulse_resets(seed_phase != 1, seed_phase != 0, 20.0 + $urandom_range(30000) / 1000.0,
                   (seed_phase == 3) ? $urandom_range(15000) / 1000.0 : 0.0);
      wait_core($urandom_range(300, 1));
      if (pass % 10 == 9)
        drain;
    end
    drain;

    $display("written %0d, received %0d, lost in resets %0d", written, received, losses);
    if (errors == 0)
      $display("PASS report path");
    else
      $display("FAIL report path, %0d errors", errors);
    $finish;
  end

endmodule
