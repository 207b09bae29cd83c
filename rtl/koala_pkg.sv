// Koala-MIE common definitions
package koala_pkg;

  // line and counter fields
  localparam int LINE_BITS = 512;
  localparam int ADDR_BITS = 33;
  localparam int INDEX_BITS = 26;
  localparam int LEVEL_BITS = 3;
  localparam int TAG_BITS = 21;
  localparam int SET_BITS = 6;
  localparam int MINOR_SLOT_BITS = 7;
  localparam int MAJOR_BITS = 56;
  localparam int COUNTER_BITS = 64;
  localparam int ID_BITS = 8;
  localparam int JOIN_BITS = 5;
  localparam int CONTEXT_BITS = 5;

  // format tags
  localparam logic [7:0] FORMAT_UNIFORM = 8'd0;
  localparam logic [7:0] FORMAT_BASE_DELTA = 8'd1;
  localparam logic [7:0] FORMAT_ZERO_COMPRESSED = 8'd2;

  // bank operations
  localparam logic [2:0] OP_VERIFY = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_TOUCH = 3'd2;
  localparam logic [2:0] OP_INSTALL = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam logic [2:0] OP_LOOKUP = 3'd5;
  localparam logic [2:0] OP_UNLINK = 3'd6;
  localparam logic [2:0] OP_EVICT = 3'd7;

  // bank response status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_JOIN = 2'd2;
  localparam logic [1:0] STATUS_NO_WAY = 2'd3;

  // bank response events
  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_TRANSITION = 2'd1;
  localparam logic [1:0] EVENT_OVERFLOW = 2'd2;
  localparam logic [1:0] EVENT_CLEAN_VICTIM = 2'd3;

  // An install answered status 3 with event 1 names on its tag a way of the set that counts children.
  localparam logic [1:0] EVENT_PARENT_NAMED = 2'd1;

  // An evict answered status 2 with event 1 was refused only because an operation in cycles 4 to 7 hits its way.
  localparam logic [1:0] EVENT_EVICT_BUSY = 2'd1;

  // victim kinds
  localparam logic VICTIM_EVICTION = 1'b0;
  localparam logic VICTIM_OVERFLOW = 1'b1;

  // fill tags of the overflow unit, beside the pending entries 0 to 5
  localparam logic [4:0] TAG_ENGINE_FETCH = 5'b10000;
  localparam logic [4:0] TAG_ENGINE_RETURN = 5'b10001;

  // tree levels
  localparam logic [2:0] ROOT_LEVEL = 3'd4;

  // level hash for bank and set selection
  function automatic logic [7:0] level_hash(input logic [2:0] level);
    logic [10:0] product;
    product = 11'(level) * 11'h47;
    return product[7:0];
  endfunction

endpackage
