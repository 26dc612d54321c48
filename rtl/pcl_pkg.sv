// STEWARTIA-PCL shared definitions

package pcl_pkg;

  // header and key
  localparam int HDR_BYTES = 40;
  localparam int HDR_WIDTH = 320;
  localparam int KEY_BYTES = 13;
  localparam int KEY_WIDTH = 104;
  localparam int PT_WIDTH = 264;
  localparam int ENGINE_COUNT = 4;

  // header types
  localparam logic [1:0] TYPE_LOOKUP = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_READ = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // key fields
  localparam int KEY_SRC_ADDR_MSB = 103;
  localparam int KEY_DST_ADDR_MSB = 71;
  localparam int KEY_SRC_PORT_MSB = 39;
  localparam int KEY_DST_PORT_MSB = 23;
  localparam int KEY_PROTO_MSB = 7;

  // configuration address
  localparam logic [3:0] TARGET_TOP = 4'd4;
  localparam logic [3:0] UNIT_RULE = 4'd4;
  localparam logic [3:0] UNIT_RANGE = 4'd5;
  localparam logic [3:0] UNIT_CONTROL = 4'd6;
  localparam logic [3:0] UNIT_BYTE_SELECT = 4'd0;
  localparam logic [3:0] UNIT_COUNTER = 4'd1;
  localparam logic [3:0] UNIT_STATUS = 4'd2;

  // ring message
  localparam int RING_WIDTH = 80;
  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] hop;
    logic [2:0] unit;
    logic [8:0] index;
    logic [63:0] data;
  } ring_msg_t;

  // trie node word
  localparam int NODE_BASE_LSB = 20;
  localparam int NODE_BITMAP_LSB = 28;
  localparam int NODE_MARK_BIT = 44;
  localparam int NODE_POINTER_LSB = 45;

  // rule word
  localparam int RULE_VALID_BIT = 0;
  localparam int RULE_PROTO_LSB = 1;
  localparam int RULE_PROTO_ANY_BIT = 9;
  localparam int RULE_SRC_ID_LSB = 10;
  localparam int RULE_SRC_ANY_BIT = 16;
  localparam int RULE_DST_ID_LSB = 17;
  localparam int RULE_DST_ANY_BIT = 23;
  localparam int RULE_ACTION_LSB = 24;
  localparam int RULE_COUNTER_LSB = 40;

  // engine slot context
  typedef struct packed {
    logic busy;
    logic bubble;
    logic mine;
    logic [1:0] opcode;
    logic [2:0] unit;
    logic [8:0] index;
    logic alive;
    logic found;
    logic [7:0] pointer;
  } context_t;

  // engine units on the ring
  localparam logic [2:0] RING_UNIT_RULE = 3'd4;
  localparam logic [2:0] RING_UNIT_RANGE = 3'd5;
  localparam logic [2:0] RING_UNIT_CONTROL = 3'd6;

  // engine control register
  localparam int CONTROL_ENABLE_BIT = 16;

  // range comparator register
  localparam int RANGE_HIGH_LSB = 16;
  localparam int RANGE_SELECT_BIT = 32;
  localparam int RANGE_MAX_COUNT = 64;

  // fixed header-to-result latency in cycles
  localparam int LATENCY = 49;

endpackage
