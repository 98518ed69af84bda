// Shared sizes, field positions and opcodes of Havelock-DCS.
package dcs_pkg;

  // SIZES
  localparam int FWD_DEPTH = 8;          // forwarding window entries per bucket
  localparam int SEQ_W = 12;
  localparam int KEY_W = 11;
  localparam int TAG_W = 8;
  localparam int OPERAND_W = 32;
  localparam int OP_W = 3;
  localparam int VALUE_W = 64;
  localparam int INDEX_W = 8;            // counter index, key[10:3]
  localparam int RING_SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int QUEUE_DEPTH = 8;
  localparam int CREDITS = 8;            // per bucket, equal to QUEUE_DEPTH
  localparam int WINDOW = 128;           // legal span above the committed pointer

  // SCAN
  localparam int SPINE_SCAN_CHAINS = 6;
  localparam int PART_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = SPINE_SCAN_CHAINS + 4 * PART_SCAN_CHAINS;

  // TOP LANE FIELDS
  localparam int UPD_W = TAG_W + OPERAND_W + OP_W + KEY_W + SEQ_W;   // 66
  localparam int RDQ_W = TAG_W + KEY_W;                              // 19
  localparam int RDR_W = TAG_W + VALUE_W;                            // 72

  // PARTITION LANE FIELDS (key[1:0] and the thread tag removed by steering)
  localparam int PKEY_W = KEY_W - 2;                                 // bucket and index
  localparam int PUPD_W = OPERAND_W + OP_W + PKEY_W + SEQ_W;         // 56
  localparam int PRDQ_W = TAG_W + PKEY_W;                            // 17

  // REGISTER BUS
  localparam int REG_ADDR_W = 10;        // word address inside a partition
  localparam int DATA_W = 32;

  // OPCODES
  localparam logic [OP_W-1:0] OP_ADD = 3'd0;
  localparam logic [OP_W-1:0] OP_SATADD = 3'd1;
  localparam logic [OP_W-1:0] OP_MIN = 3'd2;
  localparam logic [OP_W-1:0] OP_MAX = 3'd3;
  localparam logic [OP_W-1:0] OP_CAS = 3'd4;
  localparam logic [OP_W-1:0] OP_LAST = OP_CAS;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h4443_5301;

  // SERIAL ARITHMETIC
  // a is below b when (b - a) mod 4096 lies in 1 to 2047
  function automatic logic seq_below(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return (diff != '0) && !diff[SEQ_W-1];
  endfunction

  function automatic logic [SEQ_W-1:0] seq_min(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    return seq_below(b, a) ? b : a;
  endfunction

  // PARTITION UPDATE FIELDS
  localparam int PUPD_SEQ_LSB = 0;
  localparam int PUPD_PKEY_LSB = PUPD_SEQ_LSB + SEQ_W;              // 12
  localparam int PUPD_OP_LSB = PUPD_PKEY_LSB + PKEY_W;              // 21
  localparam int PUPD_OPERAND_LSB = PUPD_OP_LSB + OP_W;             // 24

  // PARTITION READ FIELDS
  localparam int PRDQ_PKEY_LSB = 0;
  localparam int PRDQ_TAG_LSB = PKEY_W;                             // 9
  localparam int RDR_VALUE_LSB = 0;
  localparam int RDR_TAG_LSB = VALUE_W;                             // 64

  // RING AND STATISTICS SIZES
  localparam int RING_COUNT_W = SLOT_W + 1;                         // 0 to 128 slots full
  localparam int STAT_W = 32;

  // PARTITION REGISTER MAP (word addresses)
  localparam logic [REG_ADDR_W-1:0] REG_BUCKET_STRIDE = 10'h040;   // 0x100 bytes
  localparam logic [REG_ADDR_W-1:0] REG_COMMITS = 10'h000;
  localparam logic [REG_ADDR_W-1:0] REG_READS = 10'h001;
  localparam logic [REG_ADDR_W-1:0] REG_DROPS = 10'h002;
  localparam logic [REG_ADDR_W-1:0] REG_QUEUE_STALLS = 10'h003;
  localparam logic [REG_ADDR_W-1:0] REG_RING_HWM = 10'h004;
  localparam logic [REG_ADDR_W-1:0] REG_POINTER = 10'h005;
  localparam logic [REG_ADDR_W-1:0] REG_CNT_INDEX = 10'h200;       // byte offset 0x800
  localparam logic [REG_ADDR_W-1:0] REG_CNT_DATA_LO = 10'h201;
  localparam logic [REG_ADDR_W-1:0] REG_CNT_DATA_HI = 10'h202;
  localparam logic [REG_ADDR_W-1:0] REG_CNT_COMMAND = 10'h203;
  localparam logic [DATA_W-1:0] CNT_CMD_READ = 32'd1;
  localparam logic [DATA_W-1:0] CNT_CMD_WRITE = 32'd2;

endpackage
