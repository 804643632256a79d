// Seeding time of one carrier against any ordered tone stream. The ingress and both lanes'
// history arbitration are the RTL; the history banks are cut out, and the history requests are
// free inputs under the order rule's bank sequence, which every stream that the hop unit passes
// on keeps:
//   - requests in consecutive cycles have consecutive banks (pair + 1, and pair 23 to 0),
//   - after a cycle without a request, the next one continues or starts a block at bank 0,
//   - a write-back never meets a read of its bank (the hop unit drops it, the bank clash rule).
// Tone beats, configuration and the write flags of both lanes are free. The proof bounds the
// busy cycles of the seed engine for one carrier, from its first cycle to carrier_done.
module seed_bound_check #(
  parameter int LIMIT = 75,
  parameter bit ORDERED = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tone_valid,
  input  logic [79:0] tone_data,
  input  logic        req_valid,
  input  logic [1:0]  req_bank,
  input  logic        req_write_l0,
  input  logic        req_write_l1
);
  import npd_pkg::*;

  logic                  seed_valid;
  logic [7:0]            seed_row;
  logic [CODE_WIDTH-1:0] seed_code;
  logic [BANKS-1:0]      need_l0;
  logic [BANKS-1:0]      need_l1;
  logic [BANKS-1:0]      wrote_l0;
  logic [BANKS-1:0]      wrote_l1;

  npd_ingress u_ingress (
    .clk, .rst, .test_en(1'b0), .tone_valid, .tone_data,
    .decode_valid(), .decode_carrier(), .decode_antenna(), .decode_pair(), .decode_flag(),
    .decode_rank(), .order_break(), .order_carriers(), .disable_carriers(), .config_carriers(),
    .status_clear(), .bank_clash(), .cfg_cell(), .cfg_nrep(), .cfg_offset(), .cfg_count(),
    .cfg_mask(), .cfg_thresh(), .lane_code(),
    .seed_valid, .seed_row, .seed_code, .seed_need_l0(need_l0), .seed_need_l1(need_l1),
    .seed_wrote_l0(wrote_l0), .seed_wrote_l1(wrote_l1)
  );

  npd_history #(.HIST_DEPTH(16)) u_hist_l0 (
    .clk, .rst, .test_en(1'b0), .req_valid, .req_row(8'd0), .req_bank, .req_code('0),
    .req_write(req_valid & req_write_l0), .row_valid(), .row_data(),
    .seed_valid, .seed_row, .seed_code, .seed_need(need_l0), .seed_wrote(wrote_l0)
  );

  npd_history #(.HIST_DEPTH(16)) u_hist_l1 (
    .clk, .rst, .test_en(1'b0), .req_valid, .req_row(8'd0), .req_bank, .req_code('0),
    .req_write(req_valid & req_write_l1), .row_valid(), .row_data(),
    .seed_valid, .seed_row, .seed_code, .seed_need(need_l1), .seed_wrote(wrote_l1)
  );

  // the last request, and the requests of the two cycles before, as the history pipeline holds them
  logic       seen;
  logic [1:0] last_bank;
  logic       valid_1, valid_2;
  logic [1:0] bank_1, bank_2;
  logic       write_l0_1, write_l0_2, write_l1_1, write_l1_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      if (req_valid) begin
        seen <= 1'b1;
        last_bank <= req_bank;
      end
      valid_1 <= req_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= req_bank;
    bank_2 <= bank_1;
    write_l0_1 <= req_write_l0;
    write_l0_2 <= write_l0_1;
    write_l1_1 <= req_write_l1;
    write_l1_2 <= write_l1_1;
  end

  always_comb begin
    if (ORDERED && !rst && req_valid && seen) begin
      if (valid_1) assume (req_bank == last_bank + 2'd1);
      else assume (req_bank == last_bank + 2'd1 || req_bank == 2'd0);
    end
    if (!rst && req_valid && valid_2 && bank_2 == req_bank) begin
      assume (!write_l0_2);
      assume (!write_l1_2);
    end
  end

  // busy cycles of the seed engine so far for the carrier being seeded; the engine drops
  // seed_valid for a cycle after each carrier
  logic [6:0] busy;

  always_ff @(posedge clk) begin
    if (rst || !seed_valid) busy <= '0;
    else if (busy != 7'd127) busy <= busy + 7'd1;
  end

  always_comb begin
    if (!rst && seed_valid) assert (busy < 7'(LIMIT));
  end

endmodule
