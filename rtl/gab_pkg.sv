package gab_pkg;

  // network flit head (sideband), most significant field first
  localparam int NODE_W = 12;
  localparam int OPCODE_W = 4;
  localparam int TAG_W = 8;
  localparam int EPOCH_W = 3;
  localparam int HEAD_W = 2 * NODE_W + OPCODE_W + TAG_W + 2 + EPOCH_W;
  localparam int FLIT_W = 256;

  typedef struct packed {
    logic [NODE_W-1:0] dest;
    logic [NODE_W-1:0] src;
    logic [OPCODE_W-1:0] opcode;
    logic [TAG_W-1:0] tag;
    logic first;
    logic last;
    logic [EPOCH_W-1:0] epoch;
  } head_t;

  // requests
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_STORE = 4'h2;
  localparam logic [3:0] OP_STORE64 = 4'h3;
  localparam logic [3:0] OP_FETCH_ADD = 4'h4;
  localparam logic [3:0] OP_SWAP = 4'h5;
  localparam logic [3:0] OP_COMPARE_SWAP = 4'h6;

  // responses
  localparam logic [3:0] OP_READ_DATA = 4'h8;
  localparam logic [3:0] OP_READ_ERROR = 4'h9;
  localparam logic [3:0] OP_STORE_ACK = 4'hA;
  localparam logic [3:0] OP_STORE_ERROR = 4'hB;
  localparam logic [3:0] OP_ATOMIC_DATA = 4'hC;
  localparam logic [3:0] OP_ATOMIC_ERROR = 4'hD;

  // CPU port
  localparam int CPU_ID_W = 8;
  localparam int CPU_ADDR_W = 40;
  localparam int CPU_DATA_W = 128;

  // local-memory port
  localparam int MEM_ID_W = 6;
  localparam int MEM_ADDR_W = 48;
  localparam int MEM_DATA_W = 256;

  // segment table entry
  localparam int SEGMENT_W = 128;

  typedef struct packed {
    logic [31:0] reserved;
    logic [31:0] limit;
    logic [MEM_ADDR_W-1:0] base;
    logic [NODE_W-1:0] dest;
    logic reserved_3;
    logic write_allowed;
    logic read_allowed;
    logic valid;
  } segment_t;

  // outstanding-read table entry (64-bit SRAM word)
  typedef struct packed {
    logic [37:0] reserved;
    logic error;
    logic [5:0] offset;
    logic [2:0] size;
    logic [7:0] len;
    logic [CPU_ID_W-1:0] id;
  } ort_entry_t;

  // store entries and receive buffers
  localparam int STORE_ENTRIES = 64;
  localparam int STORE_ENTRY_W = 6;
  localparam int CHANNEL_CREDITS = 8;
  localparam int CREDIT_DELAY = 16;

  // register ring packet
  localparam int RING_W = 48;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_DATA = 2'd2;
  localparam logic [1:0] RING_WRITE_ACK = 2'd3;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_NODE = 10'h001;
  localparam logic [9:0] REG_TIMEOUT = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_SEGMENT_DATA0 = 10'h004;
  localparam logic [9:0] REG_SEGMENT_INDEX = 10'h008;
  localparam logic [31:0] ID_VALUE = 32'h6761_6201;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  // transfers from the ring domain to the core domain
  localparam int TRANSFER_W = 2 + 8 + SEGMENT_W;
  localparam logic [1:0] TRANSFER_CONFIG = 2'd1;
  localparam logic [1:0] TRANSFER_SEGMENT = 2'd2;

endpackage
