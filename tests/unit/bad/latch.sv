module bad_latch (
  input  logic       load,
  input  logic [3:0] d,
  output logic [3:0] q
);

  always_comb begin
    if (load) q = d;
  end

endmodule
