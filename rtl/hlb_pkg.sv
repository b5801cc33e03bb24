// ============================================================================
// hlb_pkg.sv : sizes and operation codes of the HLB
// ============================================================================

package hlb_pkg;

  // Sizes
  localparam int SLOTS        = 256;
  localparam int BANKS        = 8;
  localparam int PORTS        = 8;
  localparam int THREADS      = 8;
  localparam int BUCKETS      = 1024;
  localparam int TICKET_BITS  = 8;
  localparam int CHUNK_BITS   = 128;
  localparam int BEAT_BITS    = 256;
  localparam int COUNTER_ROWS = 128;

  // Waiter entries, one per port and thread
  localparam int WAITERS      = 64;

  // Core port operations
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_WRITE  = 3'd1;
  localparam logic [2:0] OP_FETCH  = 3'd2;
  localparam logic [2:0] OP_LOCK   = 3'd3;
  localparam logic [2:0] OP_UNLOCK = 3'd4;
  localparam logic [2:0] OP_DONE   = 3'd5;

endpackage
