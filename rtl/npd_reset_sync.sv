module npd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  // Plain flip-flops without a clear, so assertion and release are both timed
  // against clk. Scan insertion finds and skips them by these names.
  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk) begin
    sync_stage1_reg <= ~rst_n_in;
    sync_stage2_reg <= sync_stage1_reg;
  end

  assign rst = scan_mode ? ~rst_n_in : sync_stage2_reg;

endmodule
