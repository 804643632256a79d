module npd_sorter
  import npd_pkg::MAX_DEPTH, npd_pkg::CODE_WIDTH, npd_pkg::ROW_WIDTH;
#(
  parameter int HIST_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  in_valid,
  input  logic [ROW_WIDTH-1:0]  in_row,
  input  logic [3:0]            in_rank,
  output logic                  out_valid,
  output logic [CODE_WIDTH-1:0] out_floor
);

  localparam int INPUTS = MAX_DEPTH;
  localparam int STAGES = 5;
  localparam int LAYERS = 2 * STAGES;
  localparam int SLOTS = INPUTS / 2;
  localparam logic [3:0] LAST_RANK = 4'(HIST_DEPTH - 1);

  typedef logic [INPUTS-1:0][CODE_WIDTH-1:0] row_t;

  // Green's 16-input network by layer, with '{0, 0} for an empty slot
  localparam int NETWORK [LAYERS][SLOTS][2] = '{
    '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{8, 9}, '{10, 11}, '{12, 13}, '{14, 15}},
    '{'{0, 2}, '{1, 3}, '{4, 6}, '{5, 7}, '{8, 10}, '{9, 11}, '{12, 14}, '{13, 15}},
    '{'{0, 4}, '{1, 5}, '{2, 6}, '{3, 7}, '{8, 12}, '{9, 13}, '{10, 14}, '{11, 15}},
    '{'{0, 8}, '{1, 9}, '{2, 10}, '{3, 11}, '{4, 12}, '{5, 13}, '{6, 14}, '{7, 15}},
    '{'{1, 2}, '{3, 12}, '{4, 8}, '{5, 10}, '{6, 9}, '{7, 11}, '{13, 14}, '{0, 0}},
    '{'{1, 4}, '{2, 8}, '{5, 6}, '{7, 13}, '{9, 10}, '{11, 14}, '{0, 0}, '{0, 0}},
    '{'{2, 4}, '{3, 8}, '{7, 12}, '{11, 13}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}},
    '{'{3, 5}, '{6, 8}, '{7, 9}, '{10, 12}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}},
    '{'{3, 4}, '{5, 6}, '{7, 8}, '{9, 10}, '{11, 12}, '{0, 0}, '{0, 0}, '{0, 0}},
    '{'{6, 7}, '{8, 9}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}}
  };

  function automatic row_t exchange_layer(input row_t row, input logic [3:0] layer);
    row_t result;
    int low;
    int high;
    result = row;
    for (int slot = 0; slot < SLOTS; slot++) begin
      low = NETWORK[layer][slot][0];
      high = NETWORK[layer][slot][1];
      if (low != high && row[low] > row[high]) begin
        result[low] = row[high];
        result[high] = row[low];
      end
    end
    return result;
  endfunction

  // Codes at or above HIST_DEPTH carry the padding. A compare-exchange with a
  // padded code always moves the padding to its high output, so those places
  // are known for every layer and hold constants instead of registers.
  function automatic logic [INPUTS-1:0] padding_after(input int layers);
    logic [INPUTS-1:0] padding;
    int low;
    int high;
    for (int k = 0; k < INPUTS; k++) begin
      padding[k] = (k >= HIST_DEPTH);
    end
    for (int layer = 0; layer < layers; layer++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        low = NETWORK[layer][slot][0];
        high = NETWORK[layer][slot][1];
        if (low != high && (padding[low] || padding[high])) begin
          padding[low] = padding[low] && padding[high];
          padding[high] = 1'b1;
        end
      end
    end
    return padding;
  endfunction

  // pad unused inputs so they sort last
  row_t padded_row;
  logic [3:0] clamped_rank;

  always_comb begin
    for (int k = 0; k < INPUTS; k++) begin
      if (k < HIST_DEPTH) begin
        padded_row[k] = in_row[CODE_WIDTH*k +: CODE_WIDTH];
      end else begin
        padded_row[k] = '1;
      end
    end
  end

  if (HIST_DEPTH < INPUTS) begin : g_clamp
    assign clamped_rank = (in_rank > LAST_RANK) ? LAST_RANK : in_rank;
  end else begin : g_full
    assign clamped_rank = in_rank;
  end

  // valid pipeline, last entry is the output register
  logic [STAGES:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
    end
  end

  // network stages, two layers each
  row_t stage_row [STAGES];
  logic [3:0] stage_rank [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam logic [INPUTS-1:0] PADDING = padding_after(2 * s + 2);

    logic stage_clk;
    logic enable;
    row_t source_row;
    logic [3:0] source_rank;
    logic [3:0] rank_q;

    // padded codes of next_row have no register
    /* verilator lint_off UNUSEDSIGNAL */
    row_t next_row;
    /* verilator lint_on UNUSEDSIGNAL */

    if (s == 0) begin : g_first
      assign enable = in_valid;
      assign source_row = padded_row;
      assign source_rank = clamped_rank;
    end else begin : g_next
      assign enable = stage_valid[s-1];
      assign source_row = stage_row[s-1];
      assign source_rank = stage_rank[s-1];
    end

    npd_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    assign next_row = exchange_layer(exchange_layer(source_row, 4'(2 * s)), 4'(2 * s + 1));

    for (genvar k = 0; k < INPUTS; k++) begin : g_code
      if (PADDING[k]) begin : g_padding
        assign stage_row[s][k] = '1;
      end else begin : g_register
        logic [CODE_WIDTH-1:0] code_q;
        always_ff @(posedge stage_clk) begin
          code_q <= next_row[k];
        end
        assign stage_row[s][k] = code_q;
      end
    end

    always_ff @(posedge stage_clk) begin
      rank_q <= source_rank;
    end

    assign stage_rank[s] = rank_q;
  end

  // rank select
  logic output_clk;

  npd_clock_gate u_gate_out (
    .clk     (clk),
    .en      (stage_valid[STAGES-1]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_floor <= stage_row[STAGES-1][stage_rank[STAGES-1]];
  end

  assign out_valid = stage_valid[STAGES];

endmodule
