diff --git a/tb/hlb_ref_model.sv b/tb/hlb_ref_model.sv
index d3a5e68..fab1530 100644
--- a/tb/hlb_ref_model.sv
+++ b/tb/hlb_ref_model.sv
@@ -34,7 +34,7 @@ package hlb_ref_model_pkg;
   localparam bit [5:0] REG_SCRATCH        = 6'h0A;
   localparam bit [5:0] REG_WRITEBACK_HOLD = 6'h0B;
 
-  localparam bit [31:0] ID_VALUE   = 32'h484C_4202;
+  localparam bit [31:0] ID_VALUE   = 32'h484C_4203;
   localparam bit [15:0] HOLD_RESET = 16'h2028;
 
   // Writes from two ports to one chunk closer than this are taken as
@@ -46,6 +46,80 @@ package hlb_ref_model_pkg;
   // output buffer may overlap the next ones stored.
   localparam int EGRESS_OVERLAP = 4;
 
+  // ==========================================================================
+  // Expected STATUS
+  // ==========================================================================
+
+  // What STATUS may read in one cycle. A bit may allow 0, 1 or both, and the
+  // occupancy a range, where the bench knows the cycle of an event only
+  // within bounds.
+  typedef struct packed {
+    bit init_can0;
+    bit init_can1;
+    bit discard_can0;
+    bit discard_can1;
+    bit held_can0;
+    bit held_can1;
+    int occupancy_low;
+    int occupancy_high;
+  } status_expect_t;
+
+  // A condition that the bench knows to be 0 or 1, or not. An int rather
+  // than x, because the sign-off simulator has two states.
+  localparam int UNKNOWN = 2;
+
+  function automatic int both_hold(int first, int second);
+    if (first == 0 || second == 0)
+      return 0;
+    return first == 1 && second == 1 ? 1 : UNKNOWN;
+  endfunction
+
+  function automatic int negated(int condition);
+    return condition == UNKNOWN ? UNKNOWN : 1 - condition;
+  endfunction
+
+  function automatic int either_of(int first, int second);
+    return first == second ? first : UNKNOWN;
+  endfunction
+
+  // Write-back held: the next header is done, no frame is being read and the
+  // hold is closed
+  function automatic int held_rule(int next_done, int frame_read, int hold_closed);
+    return both_hold(both_hold(next_done, negated(frame_read)), hold_closed);
+  endfunction
+
+  function automatic status_expect_t status_expect_of(int init_done, int discarding, int held,
+                                                      int occupancy_low, int occupancy_high);
+    status_expect_t result;
+    result.init_can0      = init_done != 1;
+    result.init_can1      = init_done != 0;
+    result.discard_can0   = discarding != 1;
+    result.discard_can1   = discarding != 0;
+    result.held_can0      = held != 1;
+    result.held_can1      = held != 0;
+    result.occupancy_low  = occupancy_low < 0 ? 0 : occupancy_low;
+    result.occupancy_high = occupancy_high > SLOTS ? SLOTS : occupancy_high;
+    return result;
+  endfunction
+
+  // Ring full is read with the occupancy of the same cycle
+  function automatic bit status_matches(status_expect_t wanted, logic [31:0] value);
+    int occupancy;
+
+    if ($isunknown(value) || value[31:15] != '0 || value[3:2] != '0)
+      return 0;
+    occupancy = int'(value[12:4]);
+    if (occupancy < wanted.occupancy_low || occupancy > wanted.occupancy_high)
+      return 0;
+    if (value[1] != (occupancy == SLOTS))
+      return 0;
+    if (value[0] ? !wanted.init_can1 : !wanted.init_can0)
+      return 0;
+    if (value[13] ? !wanted.discard_can1 : !wanted.discard_can0)
+      return 0;
+    return value[14] ? wanted.held_can1 : wanted.held_can0;
+  endfunction
+
   // ==========================================================================
   // Expected chunk value
   // ==========================================================================
@@ -90,6 +164,15 @@ package hlb_ref_model_pkg;
     longint      stored_cycle;
     longint      done_cycle;
     longint      first_beat_cycle;
+    longint      last_beat_cycle;
+    longint      start_low;
+    int          done_settle;
+    longint      first_taken;
+    longint      sure_start;
+    longint      open_from;
+    longint      open_search;
+    longint      closed_from;
+    longint      closed_upto;
 
     function new();
       serial           = 0;
@@ -103,6 +186,15 @@ package hlb_ref_model_pkg;
       stored_cycle     = 0;
       done_cycle       = -1;
       first_beat_cycle = -1;
+      last_beat_cycle  = -1;
+      start_low        = -1;
+      done_settle      = 0;
+      first_taken      = -1;
+      sure_start       = -1;
+      open_from        = -1;
+      open_search      = -1;
+      closed_from      = -1;
+      closed_upto      = -1;
       for (int c = 0; c < CHUNKS; c++) begin
         chunk[c]            = '0;
         other[c]            = '0;
@@ -595,12 +687,15 @@ package hlb_ref_model_pkg;
     // Registers
     // ------------------------------------------------------------------------
 
+    // Value at a quiet moment. A held header needs one that is done and not
+    // yet started, which a quiet ring does not have, so bit 14 reads 0.
     function bit [31:0] status();
       bit [31:0] value = '0;
       value[0]    = 1;
       value[1]    = ring.size() == SLOTS;
       value[12:4] = ring.size();
       value[13]   = discarding;
+      value[14]   = 0;
       return value;
     endfunction
 
diff --git a/tb/hlb_tb.sv b/tb/hlb_tb.sv
index b5b881d..45d70d7 100644
--- a/tb/hlb_tb.sv
+++ b/tb/hlb_tb.sv
@@ -35,6 +35,16 @@ module hlb_tb;
   localparam int     FETCH_FOREVER = 2000;
   localparam longint WATCHDOG      = 200000;
 
+  // STATUS monitor. A read is judged STATUS_LAG cycles after its
+  // acknowledge, once the write-back beats that tell its starts are seen.
+  localparam int     STATUS_HISTORY = 4096;
+  localparam int     STATUS_LAG     = 24;
+  localparam int     STORE_SLACK    = 8;
+  localparam int     FLUX_TAIL      = 24;
+  localparam int     DONE_SETTLE    = 12;
+  localparam int     BANK_WAIT      = 40;
+  localparam int     UNIT_WAIT      = 20;
+
   localparam int PROFILE_WORKLOAD = 0;
   localparam int PROFILE_HEAVY    = 1;
   localparam int PROFILE_RANDOM   = 2;
@@ -106,6 +116,14 @@ module hlb_tb;
     core_request items [$];
   endclass
 
+  class status_read;
+    longint      first;
+    longint      last;
+    logic [31:0] value;
+    bit          judged;
+    int          held;
+  endclass
+
   class grant_watch;
     int     port;
     int     index;
@@ -361,6 +379,35 @@ module hlb_tb;
   longint       hold_settled     = 0;
   longint       watchdog_start   = 0;
 
+  // STATUS monitor: headers of the current core generation in arrival
+  // order, reads waiting for their judgement, and a record of each cycle
+  hlb_header    status_headers [$];
+  status_read   status_pending [$];
+  status_read   status_last;
+  longint       status_known_from    = 0;
+  longint       status_generation    = 0;
+  longint       status_prev_start    = -100000;
+  longint       status_prev_written  = -1;
+  int           status_compared      = 0;
+  int           status_partial       = 0;
+  int           status_left_out      = 0;
+  int           status_failed        = 0;
+  real          reg_request_time     = 0.0;
+  longint       control_flux_tail    = -1;
+  longint       hold_flux_tail       = -1;
+  longint       record_cycle     [STATUS_HISTORY];
+  bit [15:0]    record_hold      [STATUS_HISTORY];
+  bit [15:0]    record_hold_other[STATUS_HISTORY];
+  bit           record_hold_flux [STATUS_HISTORY];
+  bit           record_pause_out [STATUS_HISTORY];
+  bit           record_pause_in  [STATUS_HISTORY];
+  bit           record_in_closed [STATUS_HISTORY];
+  bit           record_discard   [STATUS_HISTORY];
+  int           record_init      [STATUS_HISTORY];
+  longint       last_answered    [PORTS];
+  longint       port_accepts     [PORTS][$];
+  bit [2:0]     port_accept_ops  [PORTS][$];
+
   // Core ports
   request_fifo  port_fifo [PORTS];
   request_fifo  outstanding [PORTS];
@@ -521,6 +568,11 @@ module hlb_tb;
     hold_before      = HOLD_RESET;
     hold_asked       = 0;
     hold_settled     = 0;
+    status_headers.delete();
+    status_known_from   = cycle + RESET_SETTLE + 3;
+    status_generation   = cycle;
+    status_prev_start   = -100000;
+    status_prev_written = cycle;
     model.reset_core();
   endfunction
 
@@ -690,6 +742,8 @@ module hlb_tb;
       request.answer_data  = rsp_data[p];
       latency              = int'(cycle - request.accept_cycle);
       data                 = rsp_data[p];
+      if (request.accept_cycle > last_answered[p])
+        last_answered[p] = request.accept_cycle;
       if (rsp_thread[p] !== request.thread[2:0])
         fail($sformatf("core%0d response for thread %0d, expected thread %0d (responses in request order)",
                        p, rsp_thread[p], request.thread));
@@ -783,6 +837,458 @@ module hlb_tb;
     return longint'($ceil((moment + clk_period / 2.0) / clk_period));
   endfunction
 
+  // ==========================================================================
+  // STATUS monitor
+  // ==========================================================================
+
+  // The bench knows each header's arrival, DONE and write-back beats, and
+  // from them bounds the cycle of each event that STATUS shows. A read is
+  // taken at one clk edge of its transfer, so it must match the expected
+  // value of some cycle of that window. Cycles whose state the bench cannot
+  // name, in and just after a core reset, leave the read out.
+
+  function automatic int slot_of_record(longint moment);
+    return int'(moment % STATUS_HISTORY);
+  endfunction
+
+  function automatic bit recorded(longint moment);
+    return moment >= 0 && moment <= cycle && record_cycle[slot_of_record(moment)] == moment;
+  endfunction
+
+  function automatic bit pause_out_within(longint from, longint upto);
+    for (longint i = from; i <= upto; i++)
+      if (!recorded(i) || record_pause_out[slot_of_record(i)])
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void record_status_cycle();
+    int  index = slot_of_record(cycle);
+    bit  control_write = reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === REG_CONTROL;
+    bit  hold_write    = reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === REG_WRITEBACK_HOLD;
+    bit  control_flux;
+
+    if (control_write)
+      control_flux_tail = cycle + FLUX_TAIL;
+    if (hold_write || (hold_asked <= cycle && cycle <= hold_settled + FLUX_TAIL))
+      hold_flux_tail = cycle + FLUX_TAIL;
+    control_flux = cycle <= control_flux_tail;
+
+    record_cycle[index]      = cycle;
+    record_hold[index]       = model.hold;
+    record_hold_other[index] = model.hold_either ? model.hold_other : model.hold;
+    record_hold_flux[index]  = cycle <= hold_flux_tail;
+    record_pause_out[index]  = control_flux || model.control[1] || (model.control_either && model.control_other[1]);
+    record_pause_in[index]   = control_flux || model.control[0] || (model.control_either && model.control_other[0]);
+    record_in_closed[index]  = hdr_in_ready === 1'b0 && model.beat == 0 && !model.discarding;
+    record_discard[index]    = model.discarding;
+    if (core_down)
+      record_init[index] = cycle > reset_edge + RESET_SETTLE ? 0 : UNKNOWN;
+    else if (cycle < release_edge + SWEEP_MIN - 4)
+      record_init[index] = 0;
+    else if (cycle > release_edge + SWEEP_MAX + 4)
+      record_init[index] = 1;
+    else
+      record_init[index] = UNKNOWN;
+
+    // Headers long written back count neither way
+    while (status_headers.size() > 0 && status_headers[0].last_beat_cycle >= 0 &&
+           status_headers[0].last_beat_cycle < cycle - 3 * STATUS_HISTORY / 4)
+      void'(status_headers.pop_front());
+  endfunction
+
+  // Lower bound of the start of a frame whose beat 0 is on hdr_out now. The
+  // backlog goes out at most one header per four cycles. After a gap on
+  // hdr_out, and without the pause, beat 0 follows the start by exactly five
+  // cycles.
+  function automatic void status_frame_seen(hlb_header header);
+    longint low = header.done_cycle >= 0 ? header.done_cycle + 1 : cycle - 5;
+
+    if (status_prev_start + 4 > low)
+      low = status_prev_start + 4;
+    if (cycle >= status_prev_written + 2 && !pause_out_within(cycle - 10, cycle) && cycle - 5 > low)
+      low = cycle - 5;
+    if (low > cycle - 5)
+      low = cycle - 5;
+    header.start_low  = low;
+    status_prev_start = low;
+  endfunction
+
+  function automatic void status_frame_written(hlb_header header);
+    header.last_beat_cycle = cycle;
+    status_prev_written    = cycle;
+  endfunction
+
+  // Lower bounds of the starts of the headers not yet on hdr_out. One that
+  // is not done has not started. While the stream is idle and not paused, a
+  // frame that had started more than five cycles ago would be on hdr_out.
+  function automatic void status_unseen_starts();
+    longint previous = status_prev_start;
+    longint low;
+    bit     idle     = status_prev_written >= 0 && status_prev_written <= cycle - 6 &&
+                       !(out_beat != 0 || first_beat_seen) &&
+                       !pause_out_within(status_prev_written - 10, cycle);
+    bit     first    = 1;
+
+    foreach (status_headers[i]) begin
+      if (status_headers[i].first_beat_cycle >= 0)
+        continue;
+      if (status_headers[i].done_cycle < 0) begin
+        low = cycle + 1;
+      end else begin
+        low = status_headers[i].done_cycle + 1;
+        if (previous + 4 > low)
+          low = previous + 4;
+        if (first && idle && cycle - 5 > low)
+          low = cycle - 5;
+      end
+      status_headers[i].start_low = low;
+      previous = low;
+      first    = 0;
+    end
+  endfunction
+
+  // A header counts from five cycles after it is taken (later if its bank
+  // writes wait), until two cycles after its slot is freed. The slot is freed
+  // after the start and no later than beat 3 on hdr_out.
+  function automatic void occupancy_bounds(longint moment, output int low, output int high);
+    bit closed = 1;
+
+    low  = 0;
+    high = 0;
+    foreach (status_headers[i]) begin
+      hlb_header header = status_headers[i];
+      bit written = header.last_beat_cycle >= 0;
+      if (header.stored_cycle > moment - 5)
+        break;
+      if (!(written && header.last_beat_cycle <= moment - 3))
+        high++;
+      if (header.stored_cycle <= moment - 5 - STORE_SLACK &&
+          !(written && header.last_beat_cycle <= moment) && header.start_low + 3 > moment)
+        low++;
+    end
+
+    // hdr_in_ready low at the start of a frame, out of reset and the sweep and
+    // without the ingress pause, means that all slots are taken
+    if (moment <= release_edge + SWEEP_MAX + 8 || moment + 16 > cycle)
+      closed = 0;
+    for (longint i = moment - 16; i <= moment + 16 && closed; i++)
+      if (!recorded(i) || !record_in_closed[slot_of_record(i)] || record_pause_in[slot_of_record(i)])
+        closed = 0;
+    if (closed)
+      low = SLOTS;
+    if (high > SLOTS)
+      high = SLOTS;
+    if (low > high)
+      low = high;
+  endfunction
+
+  function automatic int done_by(hlb_header header, longint moment);
+    if (header.done_cycle < 0 || moment < header.done_cycle + 1)
+      return 0;
+    if (moment >= header.done_cycle + header.done_settle)
+      return 1;
+    return UNKNOWN;
+  endfunction
+
+  // True when the header was not done or met a closed hold in every cycle
+  // from from to upto. The closed span found is kept with the header.
+  function automatic bit held_back_throughout(hlb_header header, longint from, longint upto);
+    longint moment;
+
+    if (upto - from > STATUS_HISTORY / 2)
+      return 0;
+    if (header.closed_from < 0 || from < header.closed_from) begin
+      header.closed_from = from;
+      header.closed_upto = from - 1;
+    end
+    for (moment = header.closed_upto + 1; moment <= upto; moment++) begin
+      if (done_by(header, moment) != 0 && hold_closed_at(moment) != 1)
+        break;
+      header.closed_upto = moment;
+    end
+    return header.closed_upto >= upto;
+  endfunction
+
+  function automatic bit may_have_started(hlb_header header, longint moment);
+    if (done_by(header, moment) == 0 || header.start_low > moment)
+      return 0;
+    return !held_back_throughout(header, header.start_low, moment);
+  endfunction
+
+  // First cycle from from to upto in which the header was done for certain
+  // and the hold open for certain, or -1. With no frame being read and no
+  // chunk waiting for hdr_out, the header has started by that cycle.
+  function automatic longint sure_start_of(hlb_header header, longint from, longint upto);
+    longint moment;
+
+    if (header.open_from != from) begin
+      header.open_from   = from;
+      header.open_search = from;
+      header.sure_start  = -1;
+    end
+    if (header.sure_start >= 0)
+      return header.sure_start <= upto ? header.sure_start : -1;
+    if (header.open_search < upto - STATUS_HISTORY / 2)
+      header.open_search = upto - STATUS_HISTORY / 2;
+    for (moment = header.open_search; moment <= upto; moment++)
+      if (done_by(header, moment) == 1 && hold_closed_at(moment) == 0) begin
+        header.sure_start = moment;
+        return moment;
+      end
+    header.open_search = moment;
+    return -1;
+  endfunction
+
+  // A frame is being read for certain in cycle t when hdr_out has taken no
+  // beat of the oldest header not written back, that header has started, and
+  // the header after it was done with the hold open four or more cycles after
+  // that start. The release unit has then read five chunks ahead and stopped
+  // part-way through the first frame, or read the first frame whole and
+  // started the second. Both readings of HLB Interface, section 3.6, are
+  // accepted, because it gives one chunk per cycle and also a whole frame in
+  // cycles s to s + 3.
+  function automatic bit frame_surely_read(longint moment);
+    int        i = 0;
+    hlb_header first;
+    hlb_header second;
+    longint    from;
+    longint    first_start;
+
+    while (i < status_headers.size() && status_headers[i].last_beat_cycle >= 0 &&
+           status_headers[i].last_beat_cycle < moment)
+      i++;
+    if (i + 1 >= status_headers.size())
+      return 0;
+    first  = status_headers[i];
+    second = status_headers[i + 1];
+    if (first.first_taken >= 0 && first.first_taken <= moment)
+      return 0;
+    if (second.stored_cycle > moment || first.done_cycle < 0 || second.done_cycle < 0)
+      return 0;
+
+    // The first header starts once nothing before it waits for hdr_out
+    from = i > 0 ? status_headers[i - 1].last_beat_cycle + 1 : cycle - STATUS_HISTORY / 2;
+    if (from < first.done_cycle + 1)
+      from = first.done_cycle + 1;
+    if (from < status_known_from + 4)
+      from = status_known_from + 4;
+    first_start = sure_start_of(first, from, moment - 1);
+    if (first.first_beat_cycle >= 0 && first.first_beat_cycle <= moment &&
+        (first_start < 0 || first.first_beat_cycle - 1 < first_start))
+      first_start = first.first_beat_cycle - 1;
+    if (first_start < 0)
+      return 0;
+
+    from = first_start + 4;
+    if (from < second.done_cycle + 1)
+      from = second.done_cycle + 1;
+    return sure_start_of(second, from, moment - 1) >= 0;
+  endfunction
+
+  // Whether the oldest header not yet started is done, and whether a frame is
+  // being read. A header whose beat 0 is on hdr_out within five cycles has
+  // started, and one that has started is read until its beat 3 at the latest.
+  function automatic void next_header_terms(longint moment, output int next_done, output int frame_read);
+    int        i = 0;
+    hlb_header header;
+    int        first_done;
+
+    if (frame_surely_read(moment)) begin
+      next_done  = UNKNOWN;
+      frame_read = 1;
+      return;
+    end
+    frame_read = 0;
+    while (i < status_headers.size() && status_headers[i].first_beat_cycle >= 0 &&
+           status_headers[i].first_beat_cycle <= moment + 5) begin
+      if (!(status_headers[i].last_beat_cycle >= 0 && status_headers[i].last_beat_cycle <= moment - 1))
+        frame_read = UNKNOWN;
+      i++;
+    end
+    if (i >= status_headers.size() || status_headers[i].stored_cycle > moment) begin
+      next_done = 0;
+      return;
+    end
+    header     = status_headers[i];
+    first_done = done_by(header, moment);
+    if (!may_have_started(header, moment)) begin
+      next_done = first_done;
+      return;
+    end
+
+    // The oldest may have started, and the next is then the one to judge
+    frame_read = UNKNOWN;
+    if (i + 1 >= status_headers.size() || status_headers[i + 1].stored_cycle > moment)
+      next_done = either_of(first_done, 0);
+    else if (may_have_started(status_headers[i + 1], moment))
+      next_done = UNKNOWN;
+    else
+      next_done = either_of(first_done, done_by(status_headers[i + 1], moment));
+  endfunction
+
+  // The hold of cycle t follows from cycle t - 1
+  function automatic int hold_closed_by(longint moment, bit [15:0] value);
+    int     depth = int'(value[7:0]);
+    int     idle  = int'(value[15:8]);
+    int     taken = 0;
+    int     low;
+    int     high;
+
+    if (depth == 0 || idle == 0)
+      return 0;
+    foreach (status_headers[i])
+      if (status_headers[i].stored_cycle >= moment - idle - 2 && status_headers[i].stored_cycle <= moment - 3)
+        taken = 1;
+    if (taken != 1 && moment - idle - 2 < status_generation + 4)
+      taken = UNKNOWN;
+    if (taken == 0)
+      return 0;
+    occupancy_bounds(moment - 1, low, high);
+    if (low > depth)
+      return 0;
+    if (high <= depth)
+      return taken;
+    return UNKNOWN;
+  endfunction
+
+  function automatic int hold_closed_at(longint moment);
+    int index = slot_of_record(moment - 1);
+    int closed;
+
+    if (!recorded(moment - 1) || record_hold_flux[index])
+      return UNKNOWN;
+    closed = hold_closed_by(moment, record_hold[index]);
+    if (record_hold_other[index] != record_hold[index])
+      closed = either_of(closed, hold_closed_by(moment, record_hold_other[index]));
+    return closed;
+  endfunction
+
+  // Expected STATUS of one cycle. known is 0 where the bench cannot name the
+  // state.
+  function automatic status_expect_t status_expect_at(longint moment, output bit known, output int held);
+    status_expect_t wanted;
+    int             next_done;
+    int             frame_read;
+    int             discarding;
+    int             low;
+    int             high;
+
+    known = moment >= status_known_from && recorded(moment - 3) && recorded(moment + 1) &&
+            cycle - moment < STATUS_HISTORY - 64;
+    held  = UNKNOWN;
+    wanted = '0;
+    if (!known)
+      return wanted;
+    next_header_terms(moment, next_done, frame_read);
+    held = held_rule(next_done, frame_read, hold_closed_at(moment));
+    occupancy_bounds(moment, low, high);
+
+    // STATUS bit 13 may trail the beat that sets or ends the discard
+    discarding = int'(record_discard[slot_of_record(moment - 3)]);
+    for (longint i = moment - 2; i <= moment + 1; i++)
+      discarding = either_of(discarding, int'(record_discard[slot_of_record(i)]));
+    return status_expect_of(record_init[slot_of_record(moment)], discarding, held, low, high);
+  endfunction
+
+  function automatic string allowed(bit can0, bit can1);
+    if (can0 && can1)
+      return "0 or 1";
+    return can1 ? "1" : "0";
+  endfunction
+
+  function automatic void judge_status(status_read read);
+    status_expect_t wanted;
+    bit             known;
+    bit             every_known = 1;
+    bit             every_held  = 1;
+    bit             matched     = 0;
+    bit             first       = 1;
+    int             held;
+    int             window_held = UNKNOWN;
+    longint         shown       = -1;
+    status_expect_t shown_wanted;
+
+    status_unseen_starts();
+    for (longint t = read.first; t <= read.last; t++) begin
+      wanted = status_expect_at(t, known, held);
+      if (!known) begin
+        every_known = 0;
+        continue;
+      end
+      if (held == UNKNOWN)
+        every_held = 0;
+      window_held = first ? held : either_of(window_held, held);
+      first       = 0;
+      if (status_matches(wanted, read.value))
+        matched = 1;
+      shown        = t;
+      shown_wanted = wanted;
+    end
+    read.judged = 1;
+    read.held   = -1;
+    if (!every_known) begin
+      status_left_out++;
+      return;
+    end
+    if (every_held) begin
+      status_compared++;
+      if (window_held != UNKNOWN)
+        read.held = window_held;
+    end else begin
+      status_partial++;
+    end
+    if (!matched) begin
+      status_failed++;
+      fail($sformatf("STATUS reads %h in a transfer over cycles %0d to %0d; in cycle %0d occupancy %0d to %0d, init done %s, discarding %s, write-back held %s",
+                     read.value, read.first, read.last, shown, shown_wanted.occupancy_low, shown_wanted.occupancy_high,
+                     allowed(shown_wanted.init_can0, shown_wanted.init_can1),
+                     allowed(shown_wanted.discard_can0, shown_wanted.discard_can1),
+                     allowed(shown_wanted.held_can0, shown_wanted.held_can1)));
+    end
+  endfunction
+
+  function automatic void judge_status_reads();
+    while (status_pending.size() > 0 && status_pending[0].last + STATUS_LAG <= cycle)
+      judge_status(status_pending.pop_front());
+  endfunction
+
+  // From the register clock process, at the acknowledge of a STATUS read.
+  // The value of cycle t is taken at the clk edge that ends cycle t + 1.
+  function automatic void status_read_done(logic [31:0] value);
+    status_read read = new();
+    read.first  = cycle_at(reg_request_time) - 3;
+    read.last   = cycle_at(reg_ack_time) + 1;
+    read.value  = value;
+    read.judged = 0;
+    read.held   = -1;
+    status_pending.push_back(read);
+    status_last = read;
+  endfunction
+
+  // A DONE is marked once every earlier request of its port has been passed
+  // on. Requests before one that the port has answered have been.
+  function automatic int done_settle_of(int p, longint accepted);
+    int settle = DONE_SETTLE;
+    foreach (port_accepts[p][i])
+      if (port_accepts[p][i] > last_answered[p] && port_accepts[p][i] < accepted)
+        case (port_accept_ops[p][i])
+          OP_READ, OP_WRITE, OP_FETCH: settle += BANK_WAIT;
+          OP_LOCK, OP_UNLOCK:          settle += UNIT_WAIT;
+          default:                     settle += DONE_SETTLE;
+        endcase
+    return settle;
+  endfunction
+
+  function automatic void note_accept(int p, bit [2:0] op);
+    port_accepts[p].push_back(cycle);
+    port_accept_ops[p].push_back(op);
+    while (port_accepts[p].size() > 0 && port_accepts[p][0] < cycle - 4096) begin
+      void'(port_accepts[p].pop_front());
+      void'(port_accept_ops[p].pop_front());
+    end
+  endfunction
+
   function automatic int stores_upto(longint moment);
     int count = stored_cycles.size() - hold_first_store;
     for (int i = stored_cycles.size() - 1; i >= hold_first_store && stored_cycles[i] > moment; i--)
@@ -853,8 +1359,10 @@ module hlb_tb;
     if (hdr_out_valid === 1'b1 && out_beat == 0 && !first_beat_seen) begin
       first_beat_cycles.push_back(cycle);
       first_beat_seen = 1;
-      if (model.ring.size() > 0)
+      if (model.ring.size() > 0) begin
         model.ring[0].first_beat_cycle = cycle;
+        status_frame_seen(model.ring[0]);
+      end
       if (hold_watch && ready_mode == READY_ALWAYS && !egress_paused)
         check_hold_start(cycle - 5);
     end
@@ -863,6 +1371,8 @@ module hlb_tb;
 
     for (int b = 0; b < CHUNKS; b++)
       stream_busy[slot_of(cycle)][b] = 1;
+    if (out_beat == 0 && model.ring.size() > 0)
+      model.ring[0].first_taken = cycle;
     out_frame[out_beat] = hdr_out_data;
     if (hdr_out_last !== (out_beat == 3))
       fail($sformatf("hdr_out_last is %0d on write-back beat %0d", hdr_out_last, out_beat));
@@ -872,8 +1382,10 @@ module hlb_tb;
       out_held      = 1;
     end
     if (out_beat == 3 || hdr_out_last === 1'b1) begin
-      if (model.ring.size() > 0)
+      if (model.ring.size() > 0) begin
         written_headers.push_back(model.ring[0]);
+        status_frame_written(model.ring[0]);
+      end
       model.writeback(out_frame);
       written_cycles.push_back(cycle);
       first_beat_seen = 0;
@@ -896,8 +1408,10 @@ module hlb_tb;
     stream_busy[slot_of(cycle)][2*beat]   = 1;
     stream_busy[slot_of(cycle)][2*beat+1] = 1;
     header = model.ingress_beat(hdr_in_data, hdr_in_last);
-    if (header != null)
+    if (header != null) begin
       stored_cycles.push_back(cycle);
+      status_headers.push_back(header);
+    end
     if (model.beat == hold_in_beat && !model.discarding) begin
       ingress_hold = 1;
       hold_in_beat = -1;
@@ -914,11 +1428,13 @@ module hlb_tb;
     bit         quiet = outstanding[p].items.size() == 0;
     bit         taken;
     int         waiter;
+    hlb_header  done_header;
 
     request.accepted     = 1;
     request.accept_cycle = cycle;
     request.quiet        = quiet;
     port_busy[slot_of(cycle)][p] = 1;
+    note_accept(p, request.op);
     rule_request(request);
 
     case (request.op)
@@ -966,8 +1482,14 @@ module hlb_tb;
           end
         end
       end
-      OP_DONE:
+      OP_DONE: begin
+        done_header = model.handed_header(request.slot);
+        if (done_header != null && done_header.done)
+          done_header = null;
         void'(model.done(request.slot));
+        if (done_header != null)
+          done_header.done_settle = done_settle_of(p, cycle);
+      end
       default:
         model.unused_op();
     endcase
@@ -1193,6 +1715,8 @@ module hlb_tb;
         watch_requests();
         check_deadlines();
       end
+      record_status_cycle();
+      judge_status_reads();
       sample_outputs();
 
       drive_ports();
@@ -1266,6 +1790,8 @@ module hlb_tb;
         reg_done_count++;
         reg_last_rdata = reg_rdata;
         reg_ack_time   = $realtime - 1.5 * REG_PERIOD;
+        if (reg_write === 1'b0 && reg_addr === REG_STATUS)
+          status_read_done(reg_rdata);
         reg_req        = 1'b0;
         reg_write      = 1'(random32());
         reg_addr       = 6'(random32());
@@ -1299,6 +1825,8 @@ module hlb_tb;
     real figure_in     = 0.0;
     real figure_out    = 0.0;
     bit  print_figures = 1;
+    bit  keep_alive    = 0;
+    int  keep_alive_count = 0;
 
     // ==========================================================================
     // Register transfers
@@ -1320,6 +1848,7 @@ module hlb_tb;
       reg_write = write;
       reg_addr  = address;
       reg_wdata = wdata;
+      reg_request_time = $realtime;
       reg_req   = 1'b1;
       while (reg_done_count == count && generation == reg_generation) begin
         @(negedge reg_clk);
@@ -3548,6 +4077,318 @@ module hlb_tb;
       reg_read_check(REG_HEADERS_OUT);
     endtask
 
+    // ==========================================================================
+    // Write-back held status
+    // ==========================================================================
+
+    // A STATUS read, returned once the monitor has judged it, with the bit 14
+    // that the bench expected over the whole transfer, or -1 where it had no
+    // single answer
+    task read_status(output bit [31:0] value, output int held, input bit now = 0);
+      status_read read;
+      bit         ok;
+
+      held = -1;
+      reg_transfer(0, REG_STATUS, 0, value, ok, now);
+      if (!ok) begin
+        fail("STATUS read abandoned");
+        return;
+      end
+      read = status_last;
+      while (!read.judged)
+        @(posedge clk);
+      held = read.held;
+    endtask
+
+    task expect_held(int wanted, string where, bit now = 0);
+      bit [31:0] value;
+      int        held;
+
+      read_status(value, held, now);
+      if (held < 0)
+        fail($sformatf("%s: STATUS %h, the bench had no single write-back held value, the case gives %0d",
+                       where, value, wanted));
+      else if (held != wanted)
+        fail($sformatf("%s: STATUS %h, the bench expected write-back held %0d, the case gives %0d",
+                       where, value, held, wanted));
+    endtask
+
+    // Until the oldest header not yet written back is done for certain
+    task wait_next_settled(string where, int limit = 4000);
+      int waited = 0;
+      while (!(model.ring.size() > 0 && model.ring[0].done_cycle >= 0 &&
+               cycle >= model.ring[0].done_cycle + model.ring[0].done_settle + 2) && waited < limit) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited >= limit)
+        fail($sformatf("%s: no done header waiting for the write-back", where));
+    endtask
+
+    // One header every spacing cycles while keep_alive is set, so that the
+    // hold stays closed on HOLD_IDLE
+    task keep_hold_closed(int spacing);
+      int own = ++keep_alive_count;
+
+      keep_alive = 1;
+      fork
+        while (keep_alive && own == keep_alive_count) begin
+          send_header(next_bucket());
+          wait_cycles(spacing);
+        end
+      join_none
+    endtask
+
+    // Backlog building and the hold opening, D = 0, H = 0, a full ring and the
+    // write-back pause
+    task run_hold_status();
+      int     first;
+      int     first_store;
+      int     reads;
+      longint taken;
+      longint acknowledged;
+      string  where;
+
+      hold_watch = 1;
+      expect_held(0, "ring empty after power-up");
+
+      // Backlog building at the reset values. The bit stays 0 while no header
+      // is done, rises with the first done header and falls when the hold
+      // opens on HOLD_IDLE.
+      reg_read_check(REG_WRITEBACK_HOLD);
+      where       = "backlog building at the reset values";
+      first_store = stored_cycles.size();
+      first       = written_headers.size();
+      pool_fetch  = 0;
+      fork
+        trickle(hold_depth() + 8, 12);
+      join_none
+      while (stored_cycles.size() - first_store < 4)
+        @(posedge clk);
+      expect_held(0, "headers stored and none done");
+      start_light();
+      wait_next_settled(where);
+      reads = 0;
+      while (stored_cycles.size() - first_store < hold_depth() - 8 && reads < 3) begin
+        expect_held(1, where);
+        reads++;
+      end
+      if (reads == 0)
+        fail($sformatf("%s: no STATUS read before the occupancy neared HOLD_DEPTH", where));
+      while (stored_cycles.size() - first_store < hold_depth() + 8)
+        @(posedge clk);
+      check_opening(first_store, first, where);
+      taken = last_taken();
+      wait_until(taken + hold_idle() + 3 + 8);
+      expect_held(0, "hold opened on HOLD_IDLE at the reset values");
+      expect_held(0, "backlog written back at the reset values");
+      drain(4000);
+      expect_held(0, "ring empty after the backlog");
+      check_end(taken, first, 1, where);
+
+      // D = 0 and H = 0 keep the hold open
+      for (int round = 0; round < 2; round++) begin
+        where = "HOLD_DEPTH 0";
+        if (round == 1)
+          where = "HOLD_IDLE 0";
+        hold_write(round == 0 ? 0 : 40, round == 0 ? 32 : 0);
+        start_light();
+        fork
+          trickle(40, 6);
+        join_none
+        wait_cycles(FLUX_TAIL + 40);
+        repeat (3)
+          expect_held(0, where);
+        wait_ingress_empty(2000);
+        drain(4000);
+      end
+
+      // Full ring with HOLD_DEPTH 255, where only the full ring opens the
+      // hold, and at the reset values
+      for (int round = 0; round < 2; round++) begin
+        int waited = 0;
+        where = "ring full with HOLD_DEPTH 255";
+        if (round == 1)
+          where = "ring full at the reset values";
+        hold_write(round == 0 ? 255 : 40, round == 0 ? 255 : 32);
+        start_light();
+        ready_mode = READY_HOLD;
+        fork
+          feed(300);
+        join_none
+        while ((model.occupancy() < SLOTS || model.done_not_written() < SLOTS) && waited < 20000) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (model.occupancy() < SLOTS)
+          fail($sformatf("%s: ring holds %0d headers", where, model.occupancy()));
+        wait_cycles(50);
+        repeat (2)
+          expect_held(0, where);
+        ready_mode = READY_ALWAYS;
+        wait_ingress_empty(20000);
+        drain(20000);
+      end
+
+      // hdr_out_ready low with frames read ahead. With the hold open the
+      // release unit reads five chunks ahead and stops inside a frame. When
+      // the hold closes with the next header done, that frame is still being
+      // read and the bit is 0. Once hdr_out moves again the frames read ahead
+      // go out, and the next header is held, so the bit is 1. The hold
+      // monitor is off here because those frames started before their gap.
+      where = "hdr_out_ready low, frames read ahead";
+      hold_watch = 0;
+      hold_write(40, 32);
+      start_light();
+      ready_mode = READY_HOLD;
+      first      = written_headers.size();
+      send_headers(3);
+      wait_ingress_empty(400);
+      taken = last_taken();
+      while (model.done_not_written() < 3 && cycle < taken + 4000)
+        @(posedge clk);
+      if (model.done_not_written() < 3)
+        fail($sformatf("%s: only %0d of 3 headers done", where, model.done_not_written()));
+      wait_until(taken + hold_idle() + 3 + 40);
+      if (hdr_out_valid !== 1'b1)
+        fail($sformatf("%s: no write-back beat offered with the hold open", where));
+      expect_held(0, "hdr_out_ready low with the hold open");
+      first_store = stored_cycles.size();
+      keep_hold_closed(20);
+      while (stored_cycles.size() == first_store)
+        @(posedge clk);
+      wait_cycles(4);
+      repeat (3)
+        expect_held(0, $sformatf("%s, hold closed, next header done", where));
+      if (written_headers.size() != first)
+        fail($sformatf("%s: %0d frames written back with hdr_out_ready low", where, written_headers.size() - first));
+      ready_mode = READY_ALWAYS;
+      wait_cycles(40);
+      expect_held(1, "hdr_out_ready high again with the hold closed");
+      keep_alive = 0;
+      wait_ingress_empty(2000);
+      drain(4000);
+      hold_watch = 1;
+
+      // Write-back paused with a held backlog. The bit stays 1 while the hold
+      // is closed, because no frame has started. Once the hold opens on
+      // HOLD_IDLE, only the pause holds the stream and the bit is 0. When the
+      // hold closes again, frames read ahead during the pause are being read
+      // and the bit stays 0.
+      where = "write-back pause";
+      hold_write(40, 32);
+      wait_cycles(FLUX_TAIL);
+      start_light();
+      keep_hold_closed(20);
+      wait_next_settled(where);
+      expect_held(1, "backlog held before the write-back pause");
+      set_control(0, 1, acknowledged);
+      wait_cycles(FLUX_TAIL);
+      repeat (2)
+        expect_held(1, "write-back pause with the hold closed");
+      keep_alive = 0;
+      wait_ingress_empty(2000);
+      taken = last_taken();
+      wait_until(taken + hold_idle() + 3 + FLUX_TAIL);
+      repeat (3)
+        expect_held(0, "hold open while the write-back pause holds the stream");
+      first_store = stored_cycles.size();
+      keep_hold_closed(20);
+      while (stored_cycles.size() == first_store)
+        @(posedge clk);
+      wait_cycles(4);
+      repeat (3)
+        expect_held(0, "write-back pause, frames read ahead, hold closed");
+      keep_alive = 0;
+      wait_ingress_empty(2000);
+      taken = last_taken();
+      wait_until(taken + hold_idle() + 3 + 8);
+      set_control(0, 0, acknowledged);
+      drain(4000);
+      expect_held(0, "ring empty after the write-back pause");
+      hold_watch = 0;
+    endtask
+
+    // A held backlog through each reset, with a read started in the reset and
+    // a read in the first cycle after it
+    task run_hold_status_resets();
+      longint taken;
+      string  kind;
+      string  where;
+
+      hold_watch = 1;
+      for (int reset = 0; reset < 3; reset++)
+        for (int round = 0; round < 2; round++) begin
+          case (reset)
+            0:       kind = "core reset";
+            1:       kind = "register reset";
+            default: kind = "both resets";
+          endcase
+          where = $sformatf("%s, read started in the reset", kind);
+          if (round == 1)
+            where = $sformatf("%s, read in the first cycle after", kind);
+
+          hold_write(40, 255);
+          build_backlog(16, taken);
+          keep_hold_closed(100);
+          wait_next_settled(where);
+          expect_held(1, $sformatf("%s: backlog held before the reset", where));
+
+          if (reset == 1) begin
+            // The core domain runs on, so the bit stays
+            if (round == 0)
+              fork
+                reg_reset(RESET_NS);
+                begin
+                  wait (reg_rst_n === 1'b0);
+                  #(16.0);
+                  expect_held(1, where);
+                end
+              join
+            else begin
+              reg_reset(RESET_NS);
+              expect_held(1, where, 1);
+            end
+            expect_held(1, $sformatf("%s: backlog still held", where));
+            keep_alive = 0;
+            start_light();
+            drain(4000);
+            expect_held(0, $sformatf("%s: ring empty", where));
+            reg_reset(RESET_NS);
+            expect_held(0, $sformatf("%s: ring empty, first cycle after a second register reset", where), 1);
+            continue;
+          end
+
+          if (round == 0)
+            fork
+              core_reset(RESET_NS, 0, reset == 2);
+              begin
+                wait (rst_n === 1'b0);
+                #(16.0);
+                expect_held(0, where);
+              end
+            join
+          else begin
+            core_reset(RESET_NS, 0, reset == 2);
+            expect_held(0, where, 1);
+          end
+          keep_alive = 0;
+          ingress_queue.delete();
+          after_core_reset();
+          expect_held(0, $sformatf("%s: after the init sweep", where));
+
+          // The bit rises again once a header is stored and done
+          start_light();
+          keep_hold_closed(20);
+          wait_next_settled(where);
+          expect_held(1, $sformatf("%s: first backlog after the reset", where));
+          keep_alive = 0;
+          wait_ingress_empty(2000);
+          drain(4000);
+        end
+      hold_watch = 0;
+    endtask
+
     // ==========================================================================
     // Hold runs
     // ==========================================================================
@@ -4142,6 +4983,10 @@ module hlb_tb;
       run_hold_resets();
       restart(seed);
       run_hold_register();
+      restart(seed);
+      run_hold_status();
+      restart(seed);
+      run_hold_status_resets();
     endtask
 
     task run_seeds();
@@ -4262,6 +5107,8 @@ module hlb_tb;
   task automatic finish_run();
     if (hold_misses > 3)
       fail($sformatf("%0d write-back starts with the hold closed in all, the first three listed", hold_misses));
+    $display("STATUS reads: %0d compared, %0d compared with bit 14 left out, %0d left out, %0d failed",
+             status_compared, status_partial, status_left_out, status_failed);
     note($sformatf("run %s ends", test_name));
     if (model.errors == 0) begin
       $display("BENCH PASS");
@@ -4280,6 +5127,7 @@ module hlb_tb;
       outstanding[p]     = new();
       presented[p]       = null;
       fetch_token[p]     = -1;
+      last_answered[p]   = -1;
       ready_seen_port[p] = 0;
       read_samples[p]    = 0;
       read_worst[p]      = 0;
@@ -4311,6 +5159,8 @@ module hlb_tb;
     end
     for (int i = 0; i < 3; i++)
       pt_history[i] = '0;
+    for (int i = 0; i < STATUS_HISTORY; i++)
+      record_cycle[i] = -1;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -4341,6 +5191,8 @@ module hlb_tb;
       "hold_full":     runs.run_hold_full();
       "hold_resets":   runs.run_hold_resets();
       "hold_register": runs.run_hold_register();
+      "hold_status":   runs.run_hold_status();
+      "hold_status_resets": runs.run_hold_status_resets();
       "hold":          runs.run_hold();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
