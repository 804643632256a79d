module fifo_reset_check #(
  parameter SCAN_MODE = 0
) (
  input clk_core,
  input clk_noc,
  input rst_core_n,
  input rst_noc_n,
  input wr_valid,
  input [63:0] wr_data,
  input rpt_ready
);

  wire rst_core, rst_noc, rst_noc_core, rst_core_noc;
  npd_reset_sync u_rst_core (.clk(clk_core), .rst_n_in(rst_core_n), .scan_mode(SCAN_MODE[0]), .rst(rst_core));
  npd_reset_sync u_rst_noc (.clk(clk_noc), .rst_n_in(rst_noc_n), .scan_mode(SCAN_MODE[0]), .rst(rst_noc));
  npd_reset_sync u_rst_noc_core (.clk(clk_core), .rst_n_in(rst_noc_n), .scan_mode(SCAN_MODE[0]), .rst(rst_noc_core));
  npd_reset_sync u_rst_core_noc (.clk(clk_noc), .rst_n_in(rst_core_n), .scan_mode(SCAN_MODE[0]), .rst(rst_core_noc));

  wire wr_rst = rst_core | rst_noc_core;
  wire full, valid, pop, rpt_valid;
  wire [63:0] data, rpt_data;
  wire [4:0] rd_gray;

  npd_report_fifo u_fifo (
    .wr_clk(clk_core), .wr_rst(wr_rst), .test_en(1'b0), .wr_valid(wr_valid), .wr_data(wr_data),
    .wr_full(full), .rd_clk(clk_noc), .rd_rst(rst_noc | rst_core_noc), .rd_valid(valid),
    .rd_data(data), .rd_pop(pop), .rd_gray_probe(rd_gray)
  );
  npd_report_port u_port (
    .clk(clk_noc), .rst(rst_noc), .fifo_valid(valid), .fifo_data(data), .fifo_pop(pop),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data)
  );

  // rising edges of each clock while a reset pin is low, saturating at 31
  reg core_last = 1'b0, noc_last = 1'b0, core_pin_last = 1'b0, noc_pin_last = 1'b0;
  reg [4:0] core_pin_core = 0, core_pin_noc = 0, noc_pin_core = 0, noc_pin_noc = 0;
  wire core_rise = clk_core & ~core_last;
  wire noc_rise = clk_noc & ~noc_last;

  always @($global_clock) begin
    core_last <= clk_core;
    noc_last <= clk_noc;
    core_pin_last <= rst_core_n;
    noc_pin_last <= rst_noc_n;
    core_pin_core <= rst_core_n ? 5'd0 : core_pin_core + (core_rise && core_pin_core != 5'd31);
    core_pin_noc <= rst_core_n ? 5'd0 : core_pin_noc + (noc_rise && core_pin_noc != 5'd31);
    noc_pin_core <= rst_noc_n ? 5'd0 : noc_pin_core + (core_rise && noc_pin_core != 5'd31);
    noc_pin_noc <= rst_noc_n ? 5'd0 : noc_pin_noc + (noc_rise && noc_pin_noc != 5'd31);
  end

  // In test mode both domains leave reset on the pin's edge, so the clocks' ratio matters: at
  // most two clk_core edges between clk_noc edges, and one clk_noc edge between clk_core edges.
  reg [1:0] core_since_noc = 0, noc_since_core = 0;
  always @($global_clock) begin
    core_since_noc <= noc_rise ? 2'd0 : core_since_noc + (core_rise && core_since_noc != 2'd3);
    noc_since_core <= core_rise ? 2'd0 : noc_since_core + (noc_rise && noc_since_core != 2'd3);
  end
  always @* if (SCAN_MODE) assume (core_since_noc <= 2 && noc_since_core <= 1);

  // the specification's resets: both pins low at the start, and each held low for 18 clk_core
  // and 12 clk_noc cycles
  always @* begin
    if (rst_core_n && !core_pin_last) assume (core_pin_core >= 18 && core_pin_noc >= 12);
    if (rst_noc_n && !noc_pin_last) assume (noc_pin_core >= 18 && noc_pin_noc >= 12);
  end

  // The mutant's first stage takes rd_gray at a clk_core edge in reset, where the design's takes
  // zero, and its second stage passes that on only if the next edge is out of reset. The two
  // are the same if rd_gray is zero at every edge in reset that the next edge leaves.
  reg taken = 1'b0;
  always @(posedge clk_core) taken <= wr_rst && rd_gray != 5'd0;
  always @* assert (!(taken && !wr_rst));

  // a clk_core reset that starts with the read pointer away from zero and ends, for the cover run
  reg seen = 1'b0;
  always @(posedge clk_core) if (wr_rst && rd_gray != 5'd0) seen <= 1'b1;
  always @* cover (seen && !wr_rst && rpt_valid);

endmodule
