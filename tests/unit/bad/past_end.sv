module bad_past_end (
  input  logic [3:0]  index,
  input  logic [11:0] mask,
  output logic        y
);

  assign y = mask[index];

endmodule
