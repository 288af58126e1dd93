// Shared encodings of the decimal floating-point unit.
package dfu_pkg;

  // OPCODES
  localparam logic [3:0] OP_ADD    = 4'd0;
  localparam logic [3:0] OP_SUB    = 4'd1;
  localparam logic [3:0] OP_MUL    = 4'd2;
  localparam logic [3:0] OP_CMP    = 4'd3;
  localparam logic [3:0] OP_LOAD   = 4'd4;
  localparam logic [3:0] OP_CONFIG = 4'd5;
  localparam logic [3:0] OP_NOP    = 4'd15;  // reserved codes, discarded and poisoned packets

  // ROUNDING MODES
  localparam logic [2:0] RM_TIES_EVEN = 3'd0;
  localparam logic [2:0] RM_TIES_AWAY = 3'd1;
  localparam logic [2:0] RM_UP        = 3'd2;
  localparam logic [2:0] RM_DOWN      = 3'd3;
  localparam logic [2:0] RM_ZERO      = 3'd4;

  // COMPLETION STATUS
  localparam logic [1:0] ST_DONE          = 2'd0;
  localparam logic [1:0] ST_TRAPPED       = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_HARD_ERROR    = 2'd3;

  // FLAG BITS
  localparam int FLAG_INEXACT   = 0;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_INVALID   = 3;

  // ISSUE PACKET FIELDS
  localparam int PKT_BITS = 112;
  localparam int PKT_OP   = 0;
  localparam int PKT_DST  = 4;
  localparam int PKT_SRCA = 8;
  localparam int PKT_SRCB = 12;
  localparam int PKT_BMEM = 16;
  localparam int PKT_ROV  = 17;
  localparam int PKT_RM   = 18;
  localparam int PKT_TAG  = 21;
  localparam int PKT_MEM  = 48;

  // COMPLETION WORD FIELDS
  localparam int CPL_BITS   = 88;
  localparam int CPL_TAG    = 64;
  localparam int CPL_CC     = 80;
  localparam int CPL_FLAGS  = 82;
  localparam int CPL_STATUS = 86;

  // CONFIGURATION WORD FIELDS
  localparam int CFG_RM       = 0;
  localparam int CFG_TRAP     = 3;
  localparam int CFG_LIMIT    = 7;
  localparam int CFG_GATE_A   = 11;
  localparam int CFG_GATE_B   = 12;
  localparam int CFG_GATE_LDB = 13;
  localparam int CFG_RESUME   = 15;
  localparam int CFG_CBIT     = 16;
  localparam int CFG_CCOUNT   = 23;
  localparam int CFG_MTARGET  = 27;
  localparam int CFG_MBIT0    = 29;
  localparam int CFG_MBIT1    = 36;
  localparam int CFG_MDOUBLE  = 43;
  localparam int CFG_BITS     = 44;

  // CHECKED WORD
  localparam int CHK_BITS = 71;

  // Side information that travels with a packet through each datapath copy
  typedef struct packed {
    logic        poison;   // double-bit error in the issue queue entry
    logic        discard;  // discarded after a trap
    logic [15:0] tag;
  } side_t;

endpackage
