module npd_report_fifo
  import npd_pkg::*;
(
  input  logic                    wr_clk,
  input  logic                    wr_rst,
  input  logic                    test_en,
  input  logic                    wr_valid,
  input  logic [REPORT_WIDTH-1:0] wr_data,
  output logic                    wr_full,

  input  logic                    rd_clk,
  input  logic                    rd_rst,
  output logic                    rd_valid,
  output logic [REPORT_WIDTH-1:0] rd_data,
  input  logic                    rd_pop
);

  localparam int ADDR_BITS = 4;
  localparam int PTR_BITS = ADDR_BITS + 1;

  // write pointer
  logic                wr_enable;
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] wr_gray_synced;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic                full;

  assign wr_full = full | wr_rst;
  assign wr_enable = wr_valid & ~wr_full;
  assign wr_binary_next = wr_binary + PTR_BITS'(wr_enable);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      full <= wr_gray_next == {~rd_gray_synced[PTR_BITS-1:PTR_BITS-2], rd_gray_synced[PTR_BITS-3:0]};
    end
  end

  npd_sync #(.WIDTH(PTR_BITS)) u_sync_rd_gray (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  // the row gates stay shut in reset, because the read side can run for a few
  // cycles after the write side enters reset and must not see unread rows
  // rewritten
  logic [REPORT_WIDTH-1:0] row [FIFO_DEPTH];

  for (genvar r = 0; r < FIFO_DEPTH; r++) begin : g_row
    logic                    row_clock;
    logic [REPORT_WIDTH-1:0] word;

    npd_clock_gate u_gate (
      .clk     (wr_clk),
      .en      (wr_enable & (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(r))),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      word <= wr_data;
    end

    assign row[r] = word;
  end

  // read pointer
  logic                rd_enable;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic                empty;

  assign rd_valid = ~empty & ~rd_rst;
  assign rd_enable = rd_pop & rd_valid;
  assign rd_binary_next = rd_binary + PTR_BITS'(rd_enable);
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray <= '0;
      empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      empty <= rd_gray_next == wr_gray_synced;
    end
  end

  npd_sync #(.WIDTH(PTR_BITS)) u_sync_wr_gray (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  // a row is read only after its write pointer has passed the synchronizer,
  // so it has been stable for at least two read clock cycles
  assign rd_data = row[rd_binary[ADDR_BITS-1:0]];

endmodule
