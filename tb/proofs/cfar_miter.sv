module cfar_miter
  import npd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          period_done,
  input  logic [2:0]                    period_done_carrier,
  input  logic                          period_done_half,
  input  logic [CARRIERS-1:0]           ev_order,
  input  logic                          ev_order_break,
  input  logic [CARRIERS-1:0]           ev_flag,
  input  logic [CARRIERS-1:0]           ev_disable,
  input  logic [CARRIERS-1:0]           ev_config,
  input  logic                          ev_status_clear,
  input  logic [CARRIERS-1:0]           disable_early,
  input  logic [CARRIERS*TONES-1:0]     cfg_mask,
  input  logic [CARRIERS*SUM_WIDTH-1:0] cfg_thresh,
  input  logic [CARRIERS*2-1:0]         cfg_count,
  input  logic                          rd_grant,
  input  logic [SUM_WIDTH-1:0]          rd_data,
  input  logic                          wr_full
);

  logic                    rd_req [2];
  logic                    rd_half [2];
  logic                    rd_parity [2];
  logic [7:0]              rd_addr [2];
  logic                    wr_valid [2];
  logic [REPORT_WIDTH-1:0] wr_data [2];

  gold u_gold (
    .clk, .rst, .test_en(1'b0), .period_done, .period_done_carrier, .period_done_half, .ev_order,
    .ev_order_break, .ev_flag, .ev_disable, .ev_config, .ev_status_clear, .disable_early,
    .cfg_mask, .cfg_thresh, .cfg_count, .rd_req(rd_req[0]), .rd_half(rd_half[0]),
    .rd_parity(rd_parity[0]), .rd_addr(rd_addr[0]), .rd_grant, .rd_data, .wr_full,
    .wr_valid(wr_valid[0]), .wr_data(wr_data[0])
  );

  mutant u_mutant (
    .clk, .rst, .test_en(1'b0), .period_done, .period_done_carrier, .period_done_half, .ev_order,
    .ev_order_break, .ev_flag, .ev_disable, .ev_config, .ev_status_clear, .disable_early,
    .cfg_mask, .cfg_thresh, .cfg_count, .rd_req(rd_req[1]), .rd_half(rd_half[1]),
    .rd_parity(rd_parity[1]), .rd_addr(rd_addr[1]), .rd_grant, .rd_data, .wr_full,
    .wr_valid(wr_valid[1]), .wr_data(wr_data[1])
  );

  // the report FIFO takes wr_data only with wr_valid
  always_comb begin
    assert (rd_req[0] == rd_req[1]);
    assert (rd_half[0] == rd_half[1]);
    assert (rd_parity[0] == rd_parity[1]);
    assert (rd_addr[0] == rd_addr[1]);
    assert (wr_valid[0] == wr_valid[1]);
    assert (!wr_valid[0] || wr_data[0] == wr_data[1]);
  end

endmodule
