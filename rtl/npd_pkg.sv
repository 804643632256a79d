package npd_pkg;

  // stream geometry
  localparam int CARRIERS = 8;
  localparam int ANTENNAS = 4;
  localparam int PAIRS = 24;
  localparam int TONES = 48;
  localparam int BANKS = 4;

  // history rows
  localparam int MAX_DEPTH = 16;
  localparam int CODE_WIDTH = 8;
  localparam int ROW_WIDTH = MAX_DEPTH * CODE_WIDTH;

  // accumulator and reports
  localparam int RATIO_WIDTH = 16;
  localparam int SUM_WIDTH = 32;
  localparam int REPORT_WIDTH = 64;
  localparam int FIFO_DEPTH = 16;

  // tag fields
  localparam int TAG_KIND = 15;
  localparam int TAG_BLOCK = 8;

  // carrier register indices
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_CELL = 4'd1;
  localparam logic [3:0] REG_NREP = 4'd2;
  localparam logic [3:0] REG_RANGE = 4'd3;
  localparam logic [3:0] REG_MASK = 4'd4;
  localparam logic [3:0] REG_THRESH = 4'd5;
  localparam logic [3:0] REG_SEED = 4'd6;

  // block register indices
  localparam logic [3:0] REG_RANK = 4'd0;
  localparam logic [3:0] REG_STATUS_CLEAR = 4'd1;
  localparam logic [3:0] RANK_RESET = 4'd7;

  // report kinds
  localparam logic [1:0] KIND_DETECT = 2'b01;
  localparam logic [1:0] KIND_STATUS = 2'b10;

  // status causes, one bit each
  localparam int CAUSE_ORDER = 0;
  localparam int CAUSE_FLAG = 1;
  localparam int CAUSE_DROP = 2;
  localparam int CAUSE_DISABLE = 3;
  localparam int CAUSE_CONFIG = 4;
  localparam int CAUSES = 5;

endpackage
