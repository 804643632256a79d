module bad_drivers (
  input  logic a,
  input  logic b,
  output logic y
);

  wire merged;

  assign merged = a;
  assign merged = b;
  assign y = merged;

endmodule
