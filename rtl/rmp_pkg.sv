package rmp_pkg;

  // address fields
  localparam int LINE_W = 46;
  localparam int TAG_W = 30;
  localparam int SET_W = 8;
  localparam int INDEX_W = 6;
  localparam int BANK_W = 2;
  localparam int TXN_W = 16;
  localparam int ENTRY_W = 6;
  localparam int NUM_BANKS = 4;
  localparam int NUM_WAYS = 4;
  localparam int NUM_SETS = 256;
  localparam int BITMAP_W = 64;

  // line[45:0] layout
  localparam int INDEX_LSB = 0;
  localparam int BANK_LSB = 6;
  localparam int SET_LSB = 8;
  localparam int TAG_LSB = 16;

  // channel widths
  localparam int REQ_W = 72;
  localparam int RSP_W = 16;
  localparam int NTC_W = 48;
  localparam int SNP_W = 16;
  localparam int ERD_W = 64;
  localparam int ERC_W = 16;

  // request opcodes
  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_CFG_WRITE = 4'h4;
  localparam logic [3:0] OP_CFG_READ = 4'h5;

  // notice kinds
  localparam logic [1:0] NTC_FILL = 2'b01;
  localparam logic [1:0] NTC_EVICT = 2'b10;

  // snoop outcome operations
  localparam logic [1:0] SNP_MERGE = 2'b01;
  localparam logic [1:0] SNP_CANCEL = 2'b10;

  // lookup response reasons
  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_BUSY = 2'd1;
  localparam logic [1:0] REASON_FULL = 2'd2;
  localparam logic [1:0] REASON_DISABLED = 2'd3;

  // configuration registers
  localparam int CFG_DATA_W = 15;
  localparam logic [7:0] CFG_CTRL = 8'h00;
  localparam logic [7:0] CFG_STATUS = 8'h01;
  localparam logic [7:0] CFG_LOOKUPS = 8'h02;
  localparam logic [7:0] CFG_EARLY_READS = 8'h03;
  localparam logic [7:0] CFG_CANCELS = 8'h04;
  localparam logic [7:0] CFG_ID = 8'h0f;
  localparam logic [14:0] BLOCK_ID = 15'h5250;

  // tag word layout, per way
  localparam int WAY_W = 32;
  localparam int WAY_VALID = 31;
  localparam int WAY_NRF = 30;

  // pending-update buffer and credits
  localparam int PUB_ENTRIES = 16;
  localparam int CREDITS = 16;

  // mbist
  localparam int NUM_MACROS = 22;
  localparam int MACROS_PER_BANK = 5;
  localparam int FAIL_PAYLOAD = 20;
  localparam int FAIL_BACKLOG = 21;
  localparam int BIST_ADDR_W = 8;
  localparam int BIST_BG_W = 3;

  // tap
  localparam int IR_W = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1525_0001;

endpackage
