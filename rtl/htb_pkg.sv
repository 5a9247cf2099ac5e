package htb_pkg;

  // sizing
  localparam int REORDER_ENTRIES = 64;
  localparam int NUM_PORTS = 8;
  localparam int NUM_ENGINES = 4;
  localparam int NUM_CLASSES = 128;
  localparam int ADMIT_ENTRIES = 64;
  localparam int CALENDAR_SLOTS = 64;
  localparam int ORDER_FIFO_DEPTH = 256;
  localparam int RSP_BUFFER_ENTRIES = 6;
  localparam int REQ_CREDITS = 16;
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_PORTS = NUM_PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // widths
  localparam int DESC_W = 128;
  localparam int SLOT_W = 7;
  localparam int ENG_W = DESC_W + SLOT_W;
  localparam int STRAY_W = $clog2(NUM_ENGINES + 1);
  localparam int CLASS_W = 7;
  localparam int BYTES_W = 12;
  localparam int RATE_W = 12;
  localparam int BURST_W = 16;
  localparam int TOKEN_W = 20;
  localparam int TIME_W = 16;
  localparam int AGE_W = 2;
  localparam int WORD_W = 64;
  localparam int DATA_W = 56;
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

  // descriptor fields
  localparam int DESC_CLASS_LSB = 0;
  localparam int DESC_BYTES_LSB = 8;

  // host response status
  localparam logic [1:0] RSP_RESULT = 2'b00;
  localparam logic [1:0] RSP_DROP_CLASS = 2'b01;
  localparam logic [1:0] RSP_DROP_AGGREGATE = 2'b10;

  // configuration word: {peak rate, peak burst, committed rate, committed burst}
  localparam int CFG_CBS_LSB = 0;
  localparam int CFG_CIR_LSB = 16;
  localparam int CFG_PBS_LSB = 28;
  localparam int CFG_PIR_LSB = 44;

  // state word: {update time, peak tokens, committed tokens}
  localparam int ST_TC_LSB = 0;
  localparam int ST_TP_LSB = 20;
  localparam int ST_TIME_LSB = 40;

  // counter word: {dropped bytes, green bytes}
  localparam int CNT_GREEN_LSB = 0;
  localparam int CNT_DROP_LSB = 32;

  // partition register offsets (bytes)
  localparam logic [11:0] REG_CLASS_BASE = 12'h000;
  localparam logic [11:0] REG_STATE_BASE = 12'h400;
  localparam logic [11:0] REG_COUNT_BASE = 12'h800;
  localparam logic [11:0] REG_AGG_CFG = 12'hC00;
  localparam logic [11:0] REG_PORT_STATUS = 12'hC04;
  localparam logic [11:0] REG_ECC_SINGLE = 12'hC08;
  localparam logic [11:0] REG_ECC_DOUBLE = 12'hC0C;
  localparam logic [11:0] REG_SLOT_ERRORS = 12'hC10;
  localparam logic [11:0] REG_RAW_CLASS = 12'hC14;
  localparam logic [11:0] REG_RAW_CONFIG_LO = 12'hC18;
  localparam logic [11:0] REG_RAW_CONFIG_HI = 12'hC1C;

  // full refill within half a wrap of the time counter
  localparam int RATE_BURST_SHIFT = 11;

  // policer slot operations
  localparam int OP_W = 4;
  localparam logic [OP_W-1:0] OP_NONE = 4'd0;
  localparam logic [OP_W-1:0] OP_POLICE = 4'd1;
  localparam logic [OP_W-1:0] OP_READ_C = 4'd2;
  localparam logic [OP_W-1:0] OP_WRITE_C = 4'd3;
  localparam logic [OP_W-1:0] OP_READ_P = 4'd4;
  localparam logic [OP_W-1:0] OP_WRITE_P = 4'd5;
  localparam logic [OP_W-1:0] OP_READ_STATE_LO = 4'd6;
  localparam logic [OP_W-1:0] OP_READ_STATE_HI = 4'd7;
  localparam logic [OP_W-1:0] OP_READ_GREEN = 4'd8;
  localparam logic [OP_W-1:0] OP_READ_DROP = 4'd9;

  // policer arithmetic
  localparam int PAIR_W = RATE_W + BURST_W;
  localparam int TOKEN_SHIFT = 4;
  localparam int BUCKET_W = TOKEN_W + 2;
  localparam int REFILL_W = 30;
  localparam int SYNDROME_W = 6;
  localparam int BYPASS_DEPTH = 5;
  localparam logic [AGE_W-1:0] AGE_FULL = 2'd2;

endpackage
