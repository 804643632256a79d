module fakeram7_256x256 (
  output logic [255:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] mem [256];

  // A write replaces the word, where the kit's own model ORs it into the old
  // one. An unknown write enable or address with ce_in high spoils every word.
  always_ff @(posedge clk) begin
    if (ce_in && ($isunknown(we_in) || $isunknown(addr_in))) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // read data, unknown after a cycle without a read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
