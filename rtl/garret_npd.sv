module garret_npd
  import npd_pkg::*;
#(
  parameter int HIST_DEPTH = 16
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    tone_valid,
  input  logic [79:0]             tone_data,
  input  logic                    clk_noc,
  input  logic                    rst_noc_n,
  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [REPORT_WIDTH-1:0] rpt_data,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // test controls
  logic test_en;

  assign test_en = scan_en | scan_mode;

  // scan insertion rewires the chains later
  assign scan_out = '0;

  // resets, each pin synchronized in both domains
  logic rst_core;
  logic rst_noc;
  logic rst_noc_core;
  logic rst_core_noc;

  npd_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  npd_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_n_in  (rst_noc_n),
    .scan_mode (scan_mode),
    .rst       (rst_noc)
  );

  npd_reset_sync u_rst_noc_core (
    .clk       (clk_core),
    .rst_n_in  (rst_noc_n),
    .scan_mode (scan_mode),
    .rst       (rst_noc_core)
  );

  npd_reset_sync u_rst_core_noc (
    .clk       (clk_noc),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core_noc)
  );

  // ingress
  logic                        decode_valid;
  logic [2:0]                  decode_carrier;
  logic [1:0]                  decode_antenna;
  logic [4:0]                  decode_pair;
  logic                        decode_flag;
  logic [3:0]                  decode_rank;
  logic                        order_break;
  logic [CARRIERS-1:0]         order_carriers;
  logic [CARRIERS-1:0]         disable_carriers;
  logic [CARRIERS-1:0]         config_carriers;
  logic                        status_clear;
  logic                        bank_clash;
  logic [CARRIERS*9-1:0]       cfg_cell;
  logic [CARRIERS*7-1:0]       cfg_nrep;
  logic [CARRIERS*5-1:0]       cfg_offset;
  logic [CARRIERS*2-1:0]       cfg_count;
  logic [CARRIERS*TONES-1:0]   cfg_mask;
  logic [CARRIERS*32-1:0]      cfg_thresh;
  logic [1:0][CODE_WIDTH-1:0]  lane_code;
  logic                        seed_valid;
  logic [7:0]                  seed_row;
  logic [CODE_WIDTH-1:0]       seed_code;
  logic [BANKS-1:0]            seed_need_l0;
  logic [BANKS-1:0]            seed_need_l1;
  logic [BANKS-1:0]            seed_wrote_l0;
  logic [BANKS-1:0]            seed_wrote_l1;

  npd_ingress u_ingress (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_en          (test_en),
    .tone_valid       (tone_valid),
    .tone_data        (tone_data),
    .decode_valid     (decode_valid),
    .decode_carrier   (decode_carrier),
    .decode_antenna   (decode_antenna),
    .decode_pair      (decode_pair),
    .decode_flag      (decode_flag),
    .decode_rank      (decode_rank),
    .order_break      (order_break),
    .order_carriers   (order_carriers),
    .disable_carriers (disable_carriers),
    .config_carriers  (config_carriers),
    .status_clear     (status_clear),
    .bank_clash       (bank_clash),
    .cfg_cell         (cfg_cell),
    .cfg_nrep         (cfg_nrep),
    .cfg_offset       (cfg_offset),
    .cfg_count        (cfg_count),
    .cfg_mask         (cfg_mask),
    .cfg_thresh       (cfg_thresh),
    .lane_code        (lane_code),
    .seed_valid       (seed_valid),
    .seed_row         (seed_row),
    .seed_code        (seed_code),
    .seed_need_l0     (seed_need_l0),
    .seed_need_l1     (seed_need_l1),
    .seed_wrote_l0    (seed_wrote_l0),
    .seed_wrote_l1    (seed_wrote_l1)
  );

  // hopping, beat descriptor in stage S
  logic                   beat_valid;
  logic [2:0]             beat_carrier;
  logic [1:0]             beat_antenna;
  logic [4:0]             beat_pair;
  logic [3:0]             beat_rank;
  logic                   beat_first_group;
  logic                   beat_half;
  logic                   beat_period_end;
  logic [1:0]             lane_in_band;
  logic [1:0][5:0]        lane_preamble;
  logic [1:0]             lane_noise;
  logic [CARRIERS-1:0]    ev_order;
  logic [CARRIERS-1:0]    ev_flag;
  logic [CARRIERS-1:0]    ev_disable;
  logic [CARRIERS-1:0]    ev_config;
  logic                   ev_status_clear;
  logic                   ev_order_break;

  npd_hop u_hop (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_en          (test_en),
    .decode_valid     (decode_valid),
    .decode_carrier   (decode_carrier),
    .decode_antenna   (decode_antenna),
    .decode_pair      (decode_pair),
    .decode_flag      (decode_flag),
    .decode_rank      (decode_rank),
    .order_break      (order_break),
    .order_carriers   (order_carriers),
    .disable_carriers (disable_carriers),
    .config_carriers  (config_carriers),
    .status_clear     (status_clear),
    .bank_clash       (bank_clash),
    .cfg_cell         (cfg_cell),
    .cfg_nrep         (cfg_nrep),
    .cfg_offset       (cfg_offset),
    .cfg_count        (cfg_count),
    .cfg_mask         (cfg_mask),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_antenna     (beat_antenna),
    .beat_pair        (beat_pair),
    .beat_rank        (beat_rank),
    .beat_first_group (beat_first_group),
    .beat_half        (beat_half),
    .beat_period_end  (beat_period_end),
    .lane_in_band     (lane_in_band),
    .lane_preamble    (lane_preamble),
    .lane_noise       (lane_noise),
    .ev_order         (ev_order),
    .ev_flag          (ev_flag),
    .ev_disable       (ev_disable),
    .ev_config        (ev_config),
    .ev_status_clear  (ev_status_clear),
    .ev_order_break   (ev_order_break)
  );

  // rank, aligned with the history rows
  logic [3:0] rank_delay_1;
  logic [3:0] rank_delay_2;

  always_ff @(posedge clk_core) begin
    rank_delay_1 <= beat_rank;
    rank_delay_2 <= rank_delay_1;
  end

  // histories and sorters, one per lane
  logic                 row_valid_l0;
  logic                 row_valid_l1;
  logic [ROW_WIDTH-1:0] row_data_l0;
  logic [ROW_WIDTH-1:0] row_data_l1;
  logic [1:0]           floor_valid;
  logic [1:0][CODE_WIDTH-1:0] floor_code;

  npd_history #(.HIST_DEPTH(HIST_DEPTH)) u_hist_l0 (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_en    (test_en),
    .req_valid  (beat_valid),
    .req_row    ({beat_carrier, beat_antenna, beat_pair[4:2]}),
    .req_bank   (beat_pair[1:0]),
    .req_code   (lane_code[0]),
    .req_write  (beat_valid & lane_noise[0]),
    .row_valid  (row_valid_l0),
    .row_data   (row_data_l0),
    .seed_valid (seed_valid),
    .seed_row   (seed_row),
    .seed_code  (seed_code),
    .seed_need  (seed_need_l0),
    .seed_wrote (seed_wrote_l0)
  );

  npd_history #(.HIST_DEPTH(HIST_DEPTH)) u_hist_l1 (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_en    (test_en),
    .req_valid  (beat_valid),
    .req_row    ({beat_carrier, beat_antenna, beat_pair[4:2]}),
    .req_bank   (beat_pair[1:0]),
    .req_code   (lane_code[1]),
    .req_write  (beat_valid & lane_noise[1]),
    .row_valid  (row_valid_l1),
    .row_data   (row_data_l1),
    .seed_valid (seed_valid),
    .seed_row   (seed_row),
    .seed_code  (seed_code),
    .seed_need  (seed_need_l1),
    .seed_wrote (seed_wrote_l1)
  );

  npd_sorter #(.HIST_DEPTH(HIST_DEPTH)) u_sort_l0 (
    .clk       (clk_core),
    .rst       (rst_core),
    .test_en   (test_en),
    .in_valid  (row_valid_l0),
    .in_row    (row_data_l0),
    .in_rank   (rank_delay_2),
    .out_valid (floor_valid[0]),
    .out_floor (floor_code[0])
  );

  npd_sorter #(.HIST_DEPTH(HIST_DEPTH)) u_sort_l1 (
    .clk       (clk_core),
    .rst       (rst_core),
    .test_en   (test_en),
    .in_valid  (row_valid_l1),
    .in_row    (row_data_l1),
    .in_rank   (rank_delay_2),
    .out_valid (floor_valid[1]),
    .out_floor (floor_code[1])
  );

  // normalizer and accumulator
  logic                   rd_req;
  logic                   rd_half;
  logic                   rd_parity;
  logic [7:0]             rd_addr;
  logic                   rd_grant;
  logic [SUM_WIDTH-1:0]   rd_data;
  logic                   period_done;
  logic [2:0]             period_done_carrier;
  logic                   period_done_half;
  logic [CARRIERS-1:0]    done_order;
  logic                   done_order_break;
  logic [CARRIERS-1:0]    done_flag;
  logic [CARRIERS-1:0]    done_disable;
  logic [CARRIERS-1:0]    done_config;
  logic                   done_status_clear;

  npd_norm_acc u_norm (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_en             (test_en),
    .beat_valid          (beat_valid),
    .beat_carrier        (beat_carrier),
    .beat_antenna        (beat_antenna),
    .beat_pair           (beat_pair),
    .beat_first_group    (beat_first_group),
    .beat_half           (beat_half),
    .beat_period_end     (beat_period_end),
    .lane_in_band        (lane_in_band),
    .lane_preamble       (lane_preamble),
    .lane_code           (lane_code),
    .ev_order            (ev_order),
    .ev_order_break      (ev_order_break),
    .ev_flag             (ev_flag),
    .ev_disable          (ev_disable),
    .ev_config           (ev_config),
    .ev_status_clear     (ev_status_clear),
    .floor_valid         (floor_valid),
    .floor_code          (floor_code),
    .rd_req              (rd_req),
    .rd_half             (rd_half),
    .rd_parity           (rd_parity),
    .rd_addr             (rd_addr),
    .rd_grant            (rd_grant),
    .rd_data             (rd_data),
    .period_done         (period_done),
    .period_done_carrier (period_done_carrier),
    .period_done_half    (period_done_half),
    .done_order          (done_order),
    .done_order_break    (done_order_break),
    .done_flag           (done_flag),
    .done_disable        (done_disable),
    .done_config         (done_config),
    .done_status_clear   (done_status_clear)
  );

  // readout and report writer
  logic                    wr_valid;
  logic [REPORT_WIDTH-1:0] wr_data;
  logic                    wr_full;

  // the readout holds a carrier from the decode of its disable, because the
  // table may be rewritten before the disable reaches the readout in stream
  // order
  npd_cfar u_cfar (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_en             (test_en),
    .period_done         (period_done),
    .period_done_carrier (period_done_carrier),
    .period_done_half    (period_done_half),
    .ev_order            (done_order),
    .ev_order_break      (done_order_break),
    .ev_flag             (done_flag),
    .ev_disable          (done_disable),
    .ev_config           (done_config),
    .ev_status_clear     (done_status_clear),
    .disable_early       (disable_carriers),
    .cfg_mask            (cfg_mask),
    .cfg_thresh          (cfg_thresh),
    .cfg_count           (cfg_count),
    .rd_req              (rd_req),
    .rd_half             (rd_half),
    .rd_parity           (rd_parity),
    .rd_addr             (rd_addr),
    .rd_grant            (rd_grant),
    .rd_data             (rd_data),
    .wr_full             (wr_full),
    .wr_valid            (wr_valid),
    .wr_data             (wr_data)
  );

  // report path
  logic                    fifo_valid;
  logic [REPORT_WIDTH-1:0] fifo_data;
  logic                    fifo_pop;

  npd_report_fifo u_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core | rst_noc_core),
    .test_en  (test_en),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (clk_noc),
    .rd_rst   (rst_noc | rst_core_noc),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  npd_report_port u_port (
    .clk        (clk_noc),
    .rst        (rst_noc),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data)
  );

endmodule
