module bad_undefined (
  input  logic clk,
  input  logic d,
  output logic q
);

  npd_retimer u_retimer (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

endmodule
