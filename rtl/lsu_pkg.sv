// Andijan-LSU package

package lsu_pkg;

  // Gather buffer
  parameter int GATHER_ENTRIES = 128;
  parameter int GATHER_GROUPS = GATHER_ENTRIES / 8;

  // Cache geometry
  parameter int SETS = 128;
  parameter int SET_BITS = 7;
  parameter int BANKS = 4;
  parameter int CACHE_TAG_BITS = 19;
  parameter int BANK_ADDR_BITS = 8;
  parameter int L2_ADDR_BITS = 28;

  // Operation codes
  typedef enum logic [2:0] {
    OP_LOAD          = 3'd0,
    OP_STORE         = 3'd1,
    OP_GATHER        = 3'd2,
    OP_GATHER_STRIDE = 3'd3,
    OP_GB_WRITE      = 3'd4,
    OP_GB_FILL       = 3'd5,
    OP_RESERVED_6    = 3'd6,
    OP_RESERVED_7    = 3'd7
  } lsu_op_e;

  // ID register fields
  parameter logic [15:0] ID_MAGIC = 16'h4C53;
  parameter logic [7:0] ID_VERSION = 8'h02;

endpackage
