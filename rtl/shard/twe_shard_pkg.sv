// Shard-internal word formats and operation codes
package twe_shard_pkg;

  // List link: NIL is valid = 0
  typedef struct packed {
    logic       valid;
    logic [9:0] index;
  } link_t;

  localparam link_t NIL = '{valid: 1'b0, index: 10'd0};

  // Node word, bits [39:0] of the node macro word (bits [63:40] are written as zero)
  typedef struct packed {
    logic       live;
    logic [7:0] residual;
    logic [7:0] slot;
    logic       level;
    link_t      prev;
    link_t      next;
  } node_t;

  localparam int NODE_BITS = 40;
  localparam logic LEVEL_FINE = 1'b0;
  localparam logic LEVEL_COARSE = 1'b1;

  // Operations of the link pipe
  typedef enum logic [2:0] {
    OP_INSERT  = 3'd0,
    OP_REFRESH = 3'd1,
    OP_DELETE  = 3'd2,
    OP_POP     = 3'd3,
    OP_CASCADE = 3'd4,
    OP_ADVANCE = 3'd5,
    OP_PARK    = 3'd6
  } op_t;

  // Where a head word lives: the fine or coarse macro (through its write buffer), or a head register
  typedef enum logic [1:0] {
    HEAD_MACRO   = 2'd0,
    HEAD_DRAIN   = 2'd1,
    HEAD_CASCADE = 2'd2
  } head_target_t;

  // Popper requests
  typedef enum logic [1:0] {
    POPPER_NONE    = 2'd0,
    POPPER_POP     = 2'd1,
    POPPER_CASCADE = 2'd2,
    POPPER_ADVANCE = 2'd3
  } popper_kind_t;

endpackage
