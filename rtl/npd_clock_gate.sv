module npd_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // open while in reset so that synchronous resets behind the gate take effect
  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
