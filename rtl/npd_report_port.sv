module npd_report_port
  import npd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    fifo_valid,
  input  logic [REPORT_WIDTH-1:0] fifo_data,
  output logic                    fifo_pop,

  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [REPORT_WIDTH-1:0] rpt_data
);

  assign fifo_pop = fifo_valid & (~rpt_valid | rpt_ready);

  always_ff @(posedge clk) begin
    if (rst)
      rpt_valid <= 1'b0;
    else
      rpt_valid <= fifo_pop | (rpt_valid & ~rpt_ready);
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      rpt_data <= fifo_data;
  end

endmodule
