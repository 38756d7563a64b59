package rdc_pkg;

  // address fields
  localparam int ADDR_W = 40;
  localparam int LINE_W = 35;
  localparam int TAG_W = 25;
  localparam int SET_W = 8;
  localparam int BANK_W = 2;
  localparam int BANKS = 4;
  localparam int WAYS = 8;
  localparam int SETS = 256;

  // records and entries
  localparam int REC_W = 13;
  localparam int ENTRY_W = TAG_W + REC_W;
  localparam int CHECK_W = 7;
  localparam int CODE_W = ENTRY_W + CHECK_W;
  localparam int PLRU_W = 7;
  localparam int ROW_W = 384;
  localparam int SRAM_W = 128;

  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_SHARED = 2'b01;
  localparam logic [1:0] STATE_OWNED = 2'b10;

  // request and response
  localparam int TXN_W = 18;
  localparam int REQ_W = 72;
  localparam int RSP_W = 48;
  localparam int STATUS_W = 3;

  localparam logic OP_LOOKUP = 1'b0;
  localparam logic OP_UPDATE = 1'b1;

  localparam logic [1:0] SRC_CACHE = 2'd0;
  localparam logic [1:0] SRC_VICTIM = 2'd1;
  localparam logic [1:0] SRC_WRITEBACK = 2'd2;
  localparam logic [1:0] SRC_MEMORY = 2'd3;

  // memory channel
  localparam int MC_CMD_W = 64;
  localparam int MC_RSP_W = 32;
  localparam int MC_CREDITS = 16;
  localparam int ENTRY_IDX_W = 6;
  localparam logic CMD_READ = 1'b0;
  localparam logic CMD_WRITE = 1'b1;

  // queues and credits
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int BANK_RSP_CREDITS = 4;
  localparam int TRK_FIFO_DEPTH = 4;
  localparam int VICTIM_DEPTH = 4;
  localparam int WB_DEPTH = 32;
  localparam int CPL_CREDITS = 6;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TRACKER_SCAN_CHAINS = 13;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_REF_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TRACKER_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_REF_SCAN_CHAINS;

  // register port
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 32;

  // sensor
  localparam int TEMP_W = 12;
  localparam int DROOP_W = 8;
  localparam int SENS_CFG_W = 4;

  // bank datapath
  localparam int WAY_W = 3;
  localparam int HAMMING_W = CHECK_W - 1;
  localparam int INJECT_BIT_W = 6;


  // tracker depth, the default of rdc_tracker's TRACKER_DEPTH
  localparam int TRACKER_ENTRIES = 56;

endpackage
