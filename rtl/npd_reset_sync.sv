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

  // The bypass is built from kit cells so that the pin enters one AND term
  // only; a merged complex gate let it reach the logic with scan_mode at 0.
  logic rst_pin;
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  INVx1_ASAP7_75t_R u_pin_inv (
    .A(rst_n_in),
    .Y(rst_pin)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_pin),
    .B1(scan_mode_n),
    .B2(sync_stage2_reg),
    .Y(rst)
  );

endmodule
