module bad_width (
  input  logic       clk,
  input  logic [7:0] d,
  output logic [7:0] q
);

  bad_width_stage #(.WIDTH(4)) u_stage (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

endmodule

module bad_width_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
