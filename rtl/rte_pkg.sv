package rte_pkg;

  // sizing
  localparam int ACQ_SLOTS = 2;
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int QUADS = 4;
  localparam int QUAD_CHAINS = 8;
  localparam int TOP_CHAINS = 17;
  localparam int SCAN_CHAINS = TOP_CHAINS + QUADS * QUAD_CHAINS;

  // lane word
  localparam int LANE_W = 27;
  localparam int RANGE_W = 13;
  localparam int PIXEL_W = 11;
  localparam int LOCAL_PIXEL_W = 9;
  localparam int BANK_ADDR_W = 8;
  localparam int SF_W = 16;

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_HIT_SHOT_END = 2'd1;
  localparam logic [1:0] KIND_SHOT_END = 2'd2;
  localparam logic [1:0] KIND_SF_END = 2'd3;

  localparam int LANE_RANGE_LSB = 0;
  localparam int LANE_PIXEL_LSB = 13;
  localparam int LANE_KIND_LSB = 24;
  localparam int LANE_PARITY_BIT = 26;

  // lane FIFO entry: lane word and the flag of a dropped word ahead of it
  localparam int LANE_FIFO_W = LANE_W + 1;
  localparam int LANE_FIFO_DEPTH = 32;
  localparam int LANE_USED_W = $clog2(LANE_FIFO_DEPTH) + 1;

  // bank bus word
  localparam int BANK_WORD_W = 23;
  localparam int BANK_RANGE_LSB = 0;
  localparam int BANK_ADDR_LSB = 13;
  localparam int BANK_PARITY_BIT = 21;
  localparam int BANK_MARKER_BIT = 22;
  localparam int BANK_CREDITS = 8;
  localparam int COUNT_W = 4;

  // track word: one 28-bit half per parity, then the two miss counts
  localparam int TRACK_W = 64;
  localparam int HALF_W = 28;
  localparam int GATE_W = 13;
  localparam int MISS_W = 4;
  localparam int MISS_LSB = 56;

  // counter word: five saturating 6-bit counts
  localparam int COUNTER_W = 32;
  localparam int CNT_W = 6;
  localparam int CNT_EARLY0_LSB = 0;
  localparam int CNT_LATE0_LSB = 6;
  localparam int CNT_EARLY1_LSB = 12;
  localparam int CNT_LATE1_LSB = 18;
  localparam int CNT_BG_LSB = 24;

  // acquisition histograms
  localparam int HIST_BINS = 64;
  localparam int HIST_W = 8;
  localparam int HIST_SHIFT = 7;

  // result, end-of-pass and trailer words
  localparam int RESULT_W = 64;
  localparam logic [1:0] TYPE_RESULT = 2'b00;
  localparam logic [1:0] TYPE_TRAILER = 2'b10;
  localparam logic [1:0] TYPE_END_OF_PASS = 2'b11;
  localparam int RES_SF_LSB = 59;
  localparam int RES_PIXEL_LSB = 48;
  localparam int RES_VALID1_BIT = 47;
  localparam int RES_GATE1_LSB = 34;
  localparam int RES_VALID0_BIT = 33;
  localparam int RES_GATE0_LSB = 20;
  localparam int RES_AMP1_LSB = 13;
  localparam int RES_AMP0_LSB = 6;
  localparam int RES_BG_LSB = 0;
  localparam int AMP_W = 7;
  localparam int TRL_SF_LSB = 46;
  localparam int TRL_SHOTS_LSB = 30;
  localparam int TRL_MISMATCH_BIT = 29;
  localparam int TRL_LANE_ERR_LSB = 21;
  localparam int TRL_LANE_DROP_LSB = 13;
  localparam int TRL_QUAD_LOST_LSB = 9;
  localparam int TRL_CFG_GEN_LSB = 7;
  localparam int RES_CREDITS = 4;

  // configuration set
  localparam int CFG_W = 39;
  localparam int CFG_GATE_WIDTH_LSB = 0;
  localparam int CFG_BG_SCALE_LSB = 8;
  localparam int CFG_GAIN_LSB = 16;
  localparam int CFG_TRACK_MIN_LSB = 20;
  localparam int CFG_MISS_LIMIT_LSB = 27;
  localparam int CFG_ACQ_THRESH_LSB = 31;

  localparam logic [7:0] RESET_GATE_WIDTH = 8'd16;
  localparam logic [7:0] RESET_BG_SCALE = 8'd64;
  localparam logic [3:0] RESET_GAIN = 4'd4;
  localparam logic [6:0] RESET_TRACK_MIN = 7'd4;
  localparam logic [3:0] RESET_MISS_LIMIT = 4'd3;
  localparam logic [7:0] RESET_ACQ_THRESH = 8'd8;
  localparam logic [CFG_W-1:0] RESET_CFG = {RESET_ACQ_THRESH, RESET_MISS_LIMIT, RESET_TRACK_MIN, RESET_GAIN, RESET_BG_SCALE, RESET_GATE_WIDTH};

  // register map (byte offsets)
  localparam int AXI_ADDR_W = 8;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_GATE_WIDTH = 8'h10;
  localparam logic [7:0] REG_BG_SCALE = 8'h14;
  localparam logic [7:0] REG_GAIN = 8'h18;
  localparam logic [7:0] REG_TRACK_MIN = 8'h1C;
  localparam logic [7:0] REG_MISS_LIMIT = 8'h20;
  localparam logic [7:0] REG_ACQ_THRESH = 8'h24;
  localparam logic [7:0] REG_LANE_ERRORS = 8'h40;
  localparam logic [7:0] REG_LANE_DROPS = 8'h44;
  localparam logic [31:0] ID_VALUE = 32'h4D52_5445;

  // quadrant stop
  localparam int STOP_DRAIN_CYCLES = 3;

  // filter arithmetic
  localparam int BG_SHIFT = 6;
  localparam int GAIN_SHIFT = 2;
  localparam int PEAK_SEPARATION = 2;
  localparam int PASS_STARVE_CYCLES = 8;

endpackage
