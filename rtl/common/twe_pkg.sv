package twe_pkg;

  // Handle and shard sizes
  localparam int HANDLE_BITS = 13;
  localparam int SHARD_BITS = 3;
  localparam int SHARDS = 8;
  localparam int INDEX_BITS = 10;
  localparam int NODES = 1024;

  // Wheel
  localparam int TIMEOUT_BITS = 14;
  localparam int FINE_SLOTS = 256;
  localparam int COARSE_SLOTS = 64;
  localparam int PENDING_MAX = 255;

  // Bucket record: bucket index [33:16], key signature [15:0]
  localparam int RECORD_BITS = 34;

  // Command word opcodes, cmd_data[63:61]
  localparam logic [2:0] CMD_INSERT = 3'd1;
  localparam logic [2:0] CMD_REFRESH = 3'd2;
  localparam logic [2:0] CMD_DELETE = 3'd3;
  localparam logic [2:0] CMD_CONFIG = 3'd4;

  // Shard request: {op[59:58], index[57:48], timeout[47:34], record[33:0]}
  localparam int REQ_BITS = 60;
  localparam logic [1:0] REQ_INSERT = 2'd0;
  localparam logic [1:0] REQ_REFRESH = 2'd1;
  localparam logic [1:0] REQ_DELETE = 2'd2;

  // Shard expiry record: {reason[44], index[43:34], record[33:0]}
  localparam int EXP_BITS = 45;
  localparam logic REASON_TIMEOUT = 1'b0;
  localparam logic REASON_DELETE = 1'b1;

  // Delete record: {reason[47], handle[46:34], record[33:0]}
  localparam int DEL_BITS = 48;

  // Flow control between the spine and a shard
  localparam int QUEUE_DEPTH = 8;
  localparam int EXP_CREDITS = 4;

  // Scan
  localparam int SHARD_CHAINS = 4;
  localparam int TOP_CHAINS = 10;

  // Configuration registers, cmd_data[52:48] selects, cmd_data[31:0] carries the value
  localparam logic [4:0] CFG_TICK_DIVIDER = 5'd0;
  localparam logic [4:0] CFG_EXPIRY_ENABLE = 5'd1;
  localparam int DIVIDER_BITS = 24;
  localparam logic [DIVIDER_BITS-1:0] DIVIDER_RESET = 24'd156249;

  // Permuting hash of the handle: xor-shift right 7, rotate left 5, xor-shift left 4
  function automatic logic [HANDLE_BITS-1:0] twe_hash(input logic [HANDLE_BITS-1:0] handle);
    logic [HANDLE_BITS-1:0] mixed;
    logic [HANDLE_BITS-1:0] turned;
    mixed = handle ^ (handle >> 7);
    turned = {mixed[7:0], mixed[12:8]};
    return turned ^ (turned << 4);
  endfunction

  function automatic logic [HANDLE_BITS-1:0] twe_unhash(input logic [HANDLE_BITS-1:0] hashed);
    logic [HANDLE_BITS-1:0] turned;
    logic [HANDLE_BITS-1:0] mixed;
    turned = hashed ^ (hashed << 4) ^ (hashed << 8) ^ (hashed << 12);
    mixed = {turned[4:0], turned[12:5]};
    return mixed ^ (mixed >> 7);
  endfunction

endpackage
