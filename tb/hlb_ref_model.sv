// ============================================================================
// hlb_ref_model.sv : transaction-level reference model of the HLB
// ============================================================================

package hlb_ref_model_pkg;

  // ==========================================================================
  // Sizes, operation codes and registers
  // ==========================================================================

  localparam int SLOTS   = 256;
  localparam int PORTS   = 8;
  localparam int THREADS = 8;
  localparam int BUCKETS = 1024;
  localparam int CHUNKS  = 8;

  localparam bit [2:0] OP_READ   = 3'd0;
  localparam bit [2:0] OP_WRITE  = 3'd1;
  localparam bit [2:0] OP_FETCH  = 3'd2;
  localparam bit [2:0] OP_LOCK   = 3'd3;
  localparam bit [2:0] OP_UNLOCK = 3'd4;
  localparam bit [2:0] OP_DONE   = 3'd5;

  localparam bit [5:0] REG_ID             = 6'h00;
  localparam bit [5:0] REG_STATUS         = 6'h01;
  localparam bit [5:0] REG_CONTROL        = 6'h02;
  localparam bit [5:0] REG_HEADERS_IN     = 6'h03;
  localparam bit [5:0] REG_HEADERS_OUT    = 6'h04;
  localparam bit [5:0] REG_FRAMES_DROPPED = 6'h05;
  localparam bit [5:0] REG_DONE_DROPPED   = 6'h06;
  localparam bit [5:0] REG_UNLOCK_DROPPED = 6'h07;
  localparam bit [5:0] REG_LOCK_DROPPED   = 6'h08;
  localparam bit [5:0] REG_OP_DROPPED     = 6'h09;
  localparam bit [5:0] REG_SCRATCH        = 6'h0A;

  localparam bit [31:0] ID_VALUE = 32'h484C_4201;

  // Writes from two ports to one chunk closer than this are taken as
  // unordered, because either may reach the bank first.
  localparam int UNORDERED_WINDOW = 24;

  // The model retires a header when its last write-back beat is taken, but
  // the block frees the slot at the last bank read, so a few headers in the
  // output buffer may overlap the next ones stored.
  localparam int EGRESS_OVERLAP = 4;

  // ==========================================================================
  // Expected chunk value
  // ==========================================================================

  typedef struct packed {
    bit [127:0] value;
    bit [127:0] other;
    bit         either;
    bit         unknown;
  } chunk_expect_t;

  function automatic bit chunk_matches(chunk_expect_t wanted, logic [127:0] data);
    if (wanted.unknown)
      return 1;
    if (^data === 1'bx)
      return 0;
    if (data == wanted.value)
      return 1;
    return wanted.either && data == wanted.other;
  endfunction

  // ==========================================================================
  // Stored header
  // ==========================================================================

  class hlb_header;
    int unsigned serial;
    bit [7:0]    slot;
    bit [9:0]    bucket;
    bit [7:0]    ticket;
    bit [127:0]  chunk [CHUNKS];
    bit [127:0]  other [CHUNKS];
    bit [127:0]  previous [CHUNKS];
    bit          either [CHUNKS];
    bit          unknown [CHUNKS];
    int          last_writer [CHUNKS];
    longint      last_write_cycle [CHUNKS];
    bit          handed_out;
    bit          done;
    int          port;
    int          thread;
    longint      stored_cycle;

    function new();
      serial       = 0;
      slot         = 0;
      bucket       = 0;
      ticket       = 0;
      handed_out   = 0;
      done         = 0;
      port         = -1;
      thread       = -1;
      stored_cycle = 0;
      for (int c = 0; c < CHUNKS; c++) begin
        chunk[c]            = '0;
        other[c]            = '0;
        previous[c]         = '0;
        either[c]           = 0;
        unknown[c]          = 0;
        last_writer[c]      = -1;
        last_write_cycle[c] = -1000;
      end
    endfunction

    function chunk_expect_t wanted(int c);
      chunk_expect_t result;
      result.value   = chunk[c];
      result.other   = other[c];
      result.either  = either[c];
      result.unknown = unknown[c];
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class hlb_ref_model;

    // Reporting
    longint      cycle;
    int          errors;
    int          error_limit;

    // Slot ring, oldest header first
    hlb_header   ring [$];
    bit [7:0]    write_slot;
    int unsigned serial;

    // Headers marked done and not yet written back
    int          done_marked;

    // Ingress frame
    int          beat;
    bit          discarding;
    bit [255:0]  frame [4];

    // WRITEs to slots not handed out
    bit          stray [SLOTS][CHUNKS];
    bit [127:0]  stray_data [SLOTS][CHUNKS];

    // Counters of the lock
    bit [7:0]    next_ticket [BUCKETS];
    bit [7:0]    now_serving [BUCKETS];
    bit          held [BUCKETS];
    int          holder [BUCKETS];

    // Waiter table, one entry per port and thread, free, waiting or holding
    bit          waiting [PORTS*THREADS];
    bit          holding [PORTS*THREADS];
    bit [9:0]    wait_bucket [PORTS*THREADS];
    bit [7:0]    wait_ticket [PORTS*THREADS];
    longint      wait_cycle [PORTS*THREADS];

    // Registers
    bit [31:0]   headers_in;
    bit [31:0]   headers_out;
    bit [31:0]   frames_dropped;
    bit [31:0]   done_dropped;
    bit [31:0]   unlock_dropped;
    bit [31:0]   lock_dropped;
    bit [31:0]   op_dropped;
    bit [1:0]    control;
    bit [1:0]    control_other;
    bit          control_either;
    bit [31:0]   scratch;
    bit [31:0]   scratch_other;
    bit          scratch_either;

    function new();
      cycle       = 0;
      errors      = 0;
      error_limit = 20;
      serial      = 0;
      reset_core();
      reset_register();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      ring.delete();
      done_marked    = 0;
      write_slot     = 0;
      beat           = 0;
      discarding     = 0;
      headers_in     = 0;
      headers_out    = 0;
      frames_dropped = 0;
      done_dropped   = 0;
      unlock_dropped = 0;
      lock_dropped   = 0;
      op_dropped     = 0;
      control        = 0;
      control_other  = 0;
      control_either = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        next_ticket[b] = 0;
        now_serving[b] = 0;
        held[b]        = 0;
        holder[b]      = -1;
      end
      for (int i = 0; i < PORTS*THREADS; i++) begin
        waiting[i]     = 0;
        holding[i]     = 0;
        wait_bucket[i] = 0;
        wait_ticket[i] = 0;
        wait_cycle[i]  = 0;
      end
      for (int s = 0; s < SLOTS; s++)
        for (int c = 0; c < CHUNKS; c++) begin
          stray[s][c]      = 0;
          stray_data[s][c] = '0;
        end
      for (int b = 0; b < 4; b++)
        frame[b] = '0;
    endfunction

    function void reset_register();
      scratch        = 0;
      scratch_other  = 0;
      scratch_either = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ring queries
    // ------------------------------------------------------------------------

    function int occupancy();
      return ring.size();
    endfunction

    function hlb_header handed_header(bit [7:0] slot);
      for (int i = ring.size() - 1; i >= 0; i--)
        if (ring[i].slot == slot && ring[i].handed_out)
          return ring[i];
      return null;
    endfunction

    function hlb_header waiting_header(bit [7:0] slot);
      for (int i = 0; i < ring.size(); i++)
        if (ring[i].slot == slot && !ring[i].handed_out)
          return ring[i];
      return null;
    endfunction

    function int not_handed_out();
      int count = 0;
      foreach (ring[i])
        if (!ring[i].handed_out)
          count++;
      return count;
    endfunction

    function int done_not_written();
      return done_marked;
    endfunction

    // Oldest header that FETCH must already see, stored at least margin
    // cycles before the given cycle.
    function hlb_header visible_since(longint moment, int margin);
      foreach (ring[i])
        if (!ring[i].handed_out && ring[i].stored_cycle <= moment - margin)
          return ring[i];
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function hlb_header ingress_beat(bit [255:0] data, bit last);
      hlb_header header;

      if (discarding) begin
        if (last)
          discarding = 0;
        return null;
      end

      frame[beat] = data;
      if (last && beat != 3) begin
        frames_dropped++;
        beat = 0;
        return null;
      end
      if (!last && beat == 3) begin
        frames_dropped++;
        discarding = 1;
        beat = 0;
        return null;
      end
      if (beat < 3) begin
        beat++;
        return null;
      end
      beat = 0;

      // Store and draw a ticket
      header = new();
      for (int b = 0; b < 4; b++) begin
        header.chunk[2*b]   = frame[b][127:0];
        header.chunk[2*b+1] = frame[b][255:128];
      end
      header.bucket          = header.chunk[7][9:0];
      header.ticket          = next_ticket[header.bucket];
      next_ticket[header.bucket]++;
      header.chunk[7][127:120] = header.ticket;
      header.slot            = write_slot;
      header.serial          = serial;
      header.stored_cycle    = cycle;
      write_slot++;
      serial++;
      headers_in++;

      // A WRITE to the slot before it was stored may land on either side
      for (int c = 0; c < CHUNKS; c++)
        if (stray[header.slot][c]) begin
          header.other[c]  = stray_data[header.slot][c];
          header.either[c] = 1;
          stray[header.slot][c] = 0;
        end

      if (ring.size() >= SLOTS + EGRESS_OVERLAP)
        fail($sformatf("header stored in slot %0d with %0d headers not yet written back",
                       header.slot, ring.size()));
      ring.push_back(header);
      return header;
    endfunction

    // ------------------------------------------------------------------------
    // FETCH
    // ------------------------------------------------------------------------

    // Returns the header handed out, or null. Headers may be handed to
    // FETCHes of several ports in any order, so a header may pass older
    // ones only as far as other FETCHes are still unanswered.
    function hlb_header fetch_response(int port, int thread, logic empty, logic [7:0] slot,
                                       logic [127:0] data, int other_fetches);
      hlb_header header;
      int        older;
      chunk_expect_t wanted;

      if (empty) begin
        if (slot !== 8'd0 || data !== '0)
          fail($sformatf("port %0d thread %0d: empty FETCH response with slot %0h data %0h",
                         port, thread, slot, data));
        return null;
      end

      header = waiting_header(slot);
      if (header == null) begin
        fail($sformatf("port %0d thread %0d: FETCH handed out slot %0d, which holds no header waiting for FETCH",
                       port, thread, slot));
        return null;
      end

      older = 0;
      foreach (ring[i]) begin
        if (ring[i] == header)
          break;
        if (!ring[i].handed_out)
          older++;
      end
      if (older > other_fetches)
        fail($sformatf("port %0d thread %0d: FETCH handed out slot %0d ahead of %0d older headers",
                       port, thread, slot, older));

      wanted = header.wanted(7);
      if (!chunk_matches(wanted, data))
        fail($sformatf("port %0d thread %0d: FETCH descriptor of slot %0d is %h, expected %h",
                       port, thread, slot, data, wanted.value));

      header.handed_out = 1;
      header.port       = port;
      header.thread     = thread;
      return header;
    endfunction

    // ------------------------------------------------------------------------
    // READ and WRITE
    // ------------------------------------------------------------------------

    function chunk_expect_t read_expect(int port, bit [7:0] slot, int c);
      chunk_expect_t result;
      hlb_header     header;

      header = handed_header(slot);
      if (header == null) begin
        result         = '0;
        result.unknown = 1;
        return result;
      end
      result = header.wanted(c);
      if (header.last_writer[c] != port && header.last_writer[c] >= 0 &&
          cycle - header.last_write_cycle[c] < UNORDERED_WINDOW) begin
        result.other  = header.previous[c];
        result.either = 1;
      end
      return result;
    endfunction

    function void write(int port, bit [7:0] slot, int c, bit [127:0] data);
      hlb_header header;

      header = handed_header(slot);
      if (header == null || header.done) begin
        // Performed at the bank, content undefined until the slot is next stored
        header = waiting_header(slot);
        if (header != null)
          header.unknown[c] = 1;
        header = handed_header(slot);
        if (header != null)
          header.unknown[c] = 1;
        stray[slot][c]      = 1;
        stray_data[slot][c] = data;
        return;
      end

      if (header.last_writer[c] != port && header.last_writer[c] >= 0 &&
          cycle - header.last_write_cycle[c] < UNORDERED_WINDOW) begin
        header.other[c]  = header.chunk[c];
        header.either[c] = 1;
      end else begin
        header.either[c] = 0;
      end
      header.previous[c]         = header.chunk[c];
      header.chunk[c]            = data;
      header.unknown[c]          = 0;
      header.last_writer[c]      = port;
      header.last_write_cycle[c] = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // DONE and op codes 6 and 7
    // ------------------------------------------------------------------------

    function bit done(bit [7:0] slot);
      hlb_header header;

      header = handed_header(slot);
      if (header == null) begin
        done_dropped++;
        return 0;
      end
      if (!header.done)
        done_marked++;
      header.done = 1;
      return 1;
    endfunction

    function void unused_op();
      op_dropped++;
    endfunction

    // ------------------------------------------------------------------------
    // Lock
    // ------------------------------------------------------------------------

    // Decided at acceptance. Requests of a port reach the lock unit in order,
    // and a thread sends UNLOCK only after its grant, so the entry of the
    // thread is then in the state that the lock unit sees.
    function bit lock(int port, int thread, bit [9:0] bucket, bit [7:0] ticket);
      int index = port*THREADS + thread;

      if (waiting[index] || holding[index]) begin
        lock_dropped++;
        return 0;
      end
      waiting[index]     = 1;
      wait_bucket[index] = bucket;
      wait_ticket[index] = ticket;
      wait_cycle[index]  = cycle;
      return 1;
    endfunction

    // Accepted only from the holder of the bucket with that ticket
    function bit unlock(int port, int thread, bit [9:0] bucket, bit [7:0] ticket);
      int index = port*THREADS + thread;

      if (!holding[index] || wait_bucket[index] != bucket || wait_ticket[index] != ticket) begin
        unlock_dropped++;
        return 0;
      end
      if (now_serving[bucket] != ticket)
        fail($sformatf("port %0d thread %0d holds bucket %0d ticket %0d while now-serving is %0d",
                       port, thread, bucket, ticket, now_serving[bucket]));
      now_serving[bucket] = ticket + 8'd1;
      holding[index]      = 0;
      held[bucket]        = 0;
      holder[bucket]      = -1;
      return 1;
    endfunction

    function bit grantable(int index);
      return waiting[index] && !held[wait_bucket[index]] &&
             now_serving[wait_bucket[index]] == wait_ticket[index];
    endfunction

    function int waiter_of(bit [9:0] bucket, bit [7:0] ticket);
      for (int i = 0; i < PORTS*THREADS; i++)
        if (waiting[i] && wait_bucket[i] == bucket && wait_ticket[i] == ticket)
          return i;
      return -1;
    endfunction

    function void grant(int port, int thread);
      int       index = port*THREADS + thread;
      bit [9:0] bucket;
      bit [7:0] ticket;

      if (!waiting[index]) begin
        fail($sformatf("grant to port %0d thread %0d, which has no LOCK waiting", port, thread));
        return;
      end
      bucket = wait_bucket[index];
      ticket = wait_ticket[index];
      if (now_serving[bucket] != ticket)
        fail($sformatf("port %0d thread %0d granted bucket %0d ticket %0d while now-serving is %0d",
                       port, thread, bucket, ticket, now_serving[bucket]));
      if (held[bucket])
        fail($sformatf("port %0d thread %0d granted bucket %0d, which port %0d thread %0d holds",
                       port, thread, bucket, holder[bucket] / THREADS, holder[bucket] % THREADS));
      held[bucket]   = 1;
      holder[bucket] = index;
      waiting[index] = 0;
      holding[index] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    function void writeback(logic [255:0] beats [4]);
      hlb_header     header;
      chunk_expect_t wanted;
      logic [127:0]  data;

      headers_out++;
      if (ring.size() == 0) begin
        fail("write-back frame with no header stored");
        return;
      end
      header = ring.pop_front();
      if (header.done)
        done_marked--;

      if (!header.handed_out || !header.done)
        fail($sformatf("slot %0d written back before its DONE (handed out %0d, done %0d)",
                       header.slot, header.handed_out, header.done));

      for (int c = 0; c < CHUNKS; c++) begin
        data   = c[0] ? beats[c/2][255:128] : beats[c/2][127:0];
        wanted = header.wanted(c);
        if (!chunk_matches(wanted, data))
          fail($sformatf("write-back of slot %0d chunk %0d is %h, expected %h%s",
                         header.slot, c, data, wanted.value,
                         wanted.either ? $sformatf(" or %h", wanted.other) : ""));
      end
      if (!header.unknown[7] && !header.either[7] && beats[3][255:248] !== header.ticket)
        fail($sformatf("write-back of slot %0d carries ticket %0d in byte 127, drawn %0d",
                       header.slot, beats[3][255:248], header.ticket));
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [31:0] status();
      bit [31:0] value = '0;
      value[0]    = 1;
      value[1]    = ring.size() == SLOTS;
      value[12:4] = ring.size();
      value[13]   = discarding;
      return value;
    endfunction

    // Value at a quiet moment, with a mask of the bits to compare
    function void register_expect(bit [5:0] address, output bit [31:0] value,
                                  output bit [31:0] other, output bit either);
      other  = '0;
      either = 0;
      case (address)
        REG_ID:             value = ID_VALUE;
        REG_STATUS:         value = status();
        REG_CONTROL: begin
          value  = {30'd0, control};
          other  = {30'd0, control_other};
          either = control_either;
        end
        REG_HEADERS_IN:     value = headers_in;
        REG_HEADERS_OUT:    value = headers_out;
        REG_FRAMES_DROPPED: value = frames_dropped;
        REG_DONE_DROPPED:   value = done_dropped;
        REG_UNLOCK_DROPPED: value = unlock_dropped;
        REG_LOCK_DROPPED:   value = lock_dropped;
        REG_OP_DROPPED:     value = op_dropped;
        REG_SCRATCH: begin
          value  = scratch;
          other  = scratch_other;
          either = scratch_either;
        end
        default:            value = '0;
      endcase
    endfunction

    function void register_write(bit [5:0] address, bit [31:0] data);
      case (address)
        REG_CONTROL: begin
          control        = data[1:0];
          control_either = 0;
        end
        REG_SCRATCH: begin
          scratch        = data;
          scratch_either = 0;
        end
        default: ;
      endcase
    endfunction

    // A write abandoned by a reset may or may not have taken effect
    function void register_write_maybe(bit [5:0] address, bit [31:0] data);
      case (address)
        REG_CONTROL: begin
          control_other  = data[1:0];
          control_either = 1;
        end
        REG_SCRATCH: begin
          scratch_other  = data;
          scratch_either = 1;
        end
        default: ;
      endcase
    endfunction

    // After a read, the value seen settles an open write
    function void register_settle(bit [5:0] address, bit [31:0] data);
      if (address == REG_CONTROL && control_either) begin
        control        = data[1:0];
        control_either = 0;
      end
      if (address == REG_SCRATCH && scratch_either) begin
        scratch        = data;
        scratch_either = 0;
      end
    endfunction

  endclass

endpackage
