module tb_npd_sram;

  localparam int MIXED_CYCLES = 4000;

  logic         clk;
  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;
  logic         narrow_ce;
  logic         narrow_we;
  logic [7:0]   narrow_addr;
  logic [31:0]  narrow_wdata;
  logic [31:0]  narrow_rdata;

  npd_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  npd_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  logic [127:0] wide_contents [256];
  logic [31:0]  narrow_contents [256];

  // a read returns its word after the next edge
  logic         wide_pending;
  logic [127:0] wide_expected;
  logic         narrow_pending;
  logic [31:0]  narrow_expected;

  int errors = 0;
  int wide_reads = 0;
  int narrow_reads = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (wide_pending && wide_rdata !== wide_expected) begin
      fail($sformatf("256x128 read %h, expected %h", wide_rdata, wide_expected));
    end
    if (narrow_pending && narrow_rdata !== narrow_expected) begin
      fail($sformatf("256x32 read %h, expected %h", narrow_rdata, narrow_expected));
    end
    wide_pending = wide_ce && !wide_we;
    wide_expected = wide_contents[wide_addr];
    narrow_pending = narrow_ce && !narrow_we;
    narrow_expected = narrow_contents[narrow_addr];
    if (wide_pending) begin
      wide_reads++;
    end
    if (narrow_pending) begin
      narrow_reads++;
    end
    if (wide_ce && wide_we) begin
      wide_contents[wide_addr] = wide_wdata;
    end
    if (narrow_ce && narrow_we) begin
      narrow_contents[narrow_addr] = narrow_wdata;
    end
  end

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ce, we, address and data of both macros for one cycle
  task automatic access(input logic ce, input logic we, input logic [7:0] addr,
                        input logic [127:0] wdata);
    @(negedge clk);
    wide_ce = ce;
    wide_we = we;
    wide_addr = addr;
    wide_wdata = wdata;
    narrow_ce = ce;
    narrow_we = we;
    narrow_addr = addr;
    narrow_wdata = wdata[31:0];
  endtask

  logic [127:0] first [256];
  int operation;

  initial begin
    wide_pending = 1'b0;
    narrow_pending = 1'b0;
    access(1'b0, 1'b0, '0, '0);

    // fill, overwrite every word with its complement, read back
    for (int a = 0; a < 256; a++) begin
      first[a] = random_wide();
      access(1'b1, 1'b1, 8'(a), first[a]);
    end
    for (int a = 0; a < 256; a++) begin
      access(1'b1, 1'b1, 8'(a), ~first[a]);
    end
    for (int a = 0; a < 256; a++) begin
      access(1'b1, 1'b0, 8'(a), random_wide());
    end

    // write then read of one address in the next cycle, both orders of words
    for (int a = 0; a < 256; a += 17) begin
      access(1'b1, 1'b1, 8'(a), '1);
      access(1'b1, 1'b0, 8'(a), random_wide());
      access(1'b1, 1'b1, 8'(a), '0);
      access(1'b1, 1'b0, 8'(a), random_wide());
    end

    // random mix on a few addresses
    for (int n = 0; n < MIXED_CYCLES; n++) begin
      operation = $urandom_range(3);
      access(operation != 0, operation == 1, 8'($urandom_range(7)), random_wide());
    end

    access(1'b0, 1'b0, '0, '0);
    access(1'b0, 1'b0, '0, '0);
    $display("%0d reads of each macro type checked", wide_reads);
    if (wide_reads < 1000 || narrow_reads != wide_reads) begin
      fail("too few reads checked");
    end
    if (errors == 0) begin
      $display("PASS tb_npd_sram");
    end else begin
      $display("FAIL tb_npd_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
