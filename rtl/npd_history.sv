module npd_history
  import npd_pkg::BANKS, npd_pkg::CODE_WIDTH, npd_pkg::ROW_WIDTH;
#(
  parameter int HIST_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic                  req_valid,
  input  logic [7:0]            req_row,
  input  logic [1:0]            req_bank,
  input  logic [CODE_WIDTH-1:0] req_code,
  input  logic                  req_write,

  output logic                  row_valid,
  output logic [ROW_WIDTH-1:0]  row_data,

  input  logic                  seed_valid,
  input  logic [7:0]            seed_row,
  input  logic [CODE_WIDTH-1:0] seed_code,
  input  logic [BANKS-1:0]      seed_need,
  output logic [BANKS-1:0]      seed_wrote
);

  localparam int USED = CODE_WIDTH * HIST_DEPTH;
  localparam int KEPT = USED - CODE_WIDTH;

  typedef logic [USED-1:0] word_t;

  // read stage, macro output in flight
  logic                  read_valid;
  logic [7:0]            read_row;
  logic [1:0]            read_bank;
  logic [CODE_WIDTH-1:0] read_code;
  logic                  read_write;

  // update stage, read data registered
  logic                  update_valid;
  logic [7:0]            update_row;
  logic [1:0]            update_bank;
  logic [CODE_WIDTH-1:0] update_code;
  logic                  update_write;
  word_t                 update_data;

  // write-back issued in the previous cycle
  logic                  last_valid;
  logic [7:0]            last_row;
  logic [1:0]            last_bank;
  word_t                 last_data;

  // bank ports
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_writeback;
  logic [BANKS-1:0]      bank_seed;
  logic [BANKS-1:0]      bank_ce;
  logic [BANKS-1:0]      bank_we;
  logic [7:0]            bank_addr [BANKS];
  logic [ROW_WIDTH-1:0]  bank_wdata [BANKS];
  logic [ROW_WIDTH-1:0]  bank_rdata [BANKS];

  logic                  request;
  logic                  writeback;
  word_t                 writeback_data;
  word_t                 seed_data;

  // Requests and seeds are refused during reset, so unknown upstream values
  // stay off the macro controls until the upstream unit has been reset.
  assign request = req_valid & ~rst;
  assign writeback = update_valid & update_write;
  assign writeback_data = {update_data[KEPT-1:0], update_code};
  assign seed_data = {HIST_DEPTH{seed_code}};

  // bank arbitration
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = request && req_bank == 2'(b);
      bank_writeback[b] = writeback && update_bank == 2'(b);
      bank_seed[b] = seed_valid && !rst && seed_need[b] && !bank_read[b] && !bank_writeback[b];
      bank_ce[b] = bank_read[b] | bank_writeback[b] | bank_seed[b];
      bank_we[b] = bank_writeback[b] | bank_seed[b];
      if (bank_writeback[b]) begin
        bank_addr[b] = update_row;
      end else if (bank_read[b]) begin
        bank_addr[b] = req_row;
      end else begin
        bank_addr[b] = seed_row;
      end
      if (bank_writeback[b]) begin
        bank_wdata[b] = ROW_WIDTH'(writeback_data);
      end else begin
        bank_wdata[b] = ROW_WIDTH'(seed_data);
      end
    end
  end

  assign seed_wrote = bank_seed;

  npd_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  npd_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  npd_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  npd_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= req_row;
    read_bank <= req_bank;
    read_code <= req_code;
    read_write <= req_write;
  end

  // Same-row bypass. A write-back to the row being read that is issued in
  // this cycle, or was issued in the cycle of the read (which the macro then
  // served instead of the read), is newer than the macro output and replaces
  // it. The bypass sits ahead of the read-data register, so the sorter and the
  // write-back see the same row.
  logic                  hit_update;
  logic                  hit_last;
  word_t                 read_data;

  assign hit_update = writeback && update_bank == read_bank && update_row == read_row;
  assign hit_last = last_valid && last_bank == read_bank && last_row == read_row;

  always_comb begin
    if (hit_update) begin
      read_data = writeback_data;
    end else if (hit_last) begin
      read_data = last_data;
    end else begin
      read_data = bank_rdata[read_bank][USED-1:0];
    end
  end

  // update stage
  logic update_clk;

  npd_clock_gate u_gate_update (
    .clk     (clk),
    .en      (read_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    update_row <= read_row;
    update_bank <= read_bank;
    update_code <= read_code;
    update_write <= read_write;
    update_data <= read_data;
  end

  assign row_valid = update_valid;
  assign row_data = ROW_WIDTH'(update_data);

  // last write-back
  logic last_clk;

  npd_clock_gate u_gate_last (
    .clk     (clk),
    .en      (writeback),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= writeback;
    end
  end

  always_ff @(posedge last_clk) begin
    last_row <= update_row;
    last_bank <= update_bank;
    last_data <= writeback_data;
  end

  // a read never meets a write-back of its bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(request && writeback && req_bank == update_bank));
    end
  end

endmodule
