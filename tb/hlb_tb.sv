// ============================================================================
// hlb_tb.sv : self-checking top-level testbench of the HLB
// ============================================================================

`timescale 1ns/1ps

module hlb_tb;

  import hlb_ref_model_pkg::*;

  // ==========================================================================
  // Limits of the specification
  // ==========================================================================

  localparam int  READ_LIMIT    = 6;
  localparam int  READ_RETURN   = 4;
  localparam int  GRANT_LIMIT   = 5;
  localparam int  SWEEP_MIN     = 130;
  localparam int  SWEEP_MAX     = 136;
  localparam int  RESET_SETTLE  = 3;
  localparam int  REG_ACK_LIMIT = 16;
  localparam real REG_PERIOD    = 10.0;
  localparam real RESET_NS      = 40.0;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam int     HISTORY       = 64;
  localparam int     QUIET         = 16;
  localparam int     WAITER_AGE    = 32;
  localparam int     GRANT_OVERDUE = 400;
  localparam int     FETCH_VISIBLE = 40;
  localparam int     FETCH_FOREVER = 2000;
  localparam longint WATCHDOG      = 200000;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_HEAVY    = 1;
  localparam int PROFILE_RANDOM   = 2;
  localparam int PROFILE_LOCK     = 3;
  localparam int PROFILE_LIGHT    = 4;

  localparam int BUCKETS_ANY  = 0;
  localparam int BUCKETS_FEW  = 1;
  localparam int BUCKETS_ROW  = 2;
  localparam int BUCKETS_ONE  = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  // ==========================================================================
  // Requests of the core model
  // ==========================================================================

  class core_request;
    int            port;
    int            thread;
    bit [2:0]      op;
    bit [7:0]      slot;
    bit [2:0]      chunk;
    bit [9:0]      bucket;
    bit [7:0]      ticket;
    bit [127:0]    data;
    bit            deliberate;
    int            age;
    bit            accepted;
    bit            answered;
    bit            quiet;
    bit            judged;
    longint        accept_cycle;
    longint        answer_cycle;
    bit            empty;
    bit [7:0]      answer_slot;
    bit [127:0]    answer_data;
    chunk_expect_t wanted;
    hlb_header     header;

    function new(int port, int thread, bit [2:0] op);
      this.port         = port;
      this.thread       = thread;
      this.op           = op;
      this.slot         = 0;
      this.chunk        = 0;
      this.bucket       = 0;
      this.ticket       = 0;
      this.data         = '0;
      this.deliberate   = 0;
      this.age          = 0;
      this.accepted     = 0;
      this.answered     = 0;
      this.quiet        = 0;
      this.judged       = 0;
      this.accept_cycle = 0;
      this.answer_cycle = 0;
      this.empty        = 0;
      this.answer_slot  = 0;
      this.answer_data  = '0;
      this.wanted       = '0;
      this.header       = null;
    endfunction
  endclass

  class request_fifo;
    core_request items [$];
  endclass

  class grant_watch;
    int     port;
    int     index;
    bit     unlock;
    bit     quiet;
    longint accept_cycle;
  endclass

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic           clk;
  logic           rst_n;
  logic           reg_clk;
  logic           reg_rst_n;

  logic           hdr_in_valid;
  logic           hdr_in_ready;
  logic [255:0]   hdr_in_data;
  logic           hdr_in_last;

  logic           hdr_out_valid;
  logic           hdr_out_ready;
  logic [255:0]   hdr_out_data;
  logic           hdr_out_last;

  logic [511:0]   pt_in_data;
  logic [31:0]    pt_in_side;
  logic [511:0]   pt_out_data;
  logic [31:0]    pt_out_side;

  logic           req_valid   [PORTS];
  logic           req_ready   [PORTS];
  logic [2:0]     req_op      [PORTS];
  logic [2:0]     req_thread  [PORTS];
  logic [7:0]     req_slot    [PORTS];
  logic [2:0]     req_chunk   [PORTS];
  logic [9:0]     req_bucket  [PORTS];
  logic [7:0]     req_ticket  [PORTS];
  logic [127:0]   req_data    [PORTS];
  logic           rsp_valid   [PORTS];
  logic [2:0]     rsp_thread  [PORTS];
  logic           rsp_empty   [PORTS];
  logic [7:0]     rsp_slot    [PORTS];
  logic [127:0]   rsp_data    [PORTS];
  logic           grant_valid [PORTS];
  logic [2:0]     grant_thread[PORTS];
  logic           grant_retry [PORTS];

  logic           reg_req;
  logic           reg_ack;
  logic           reg_write;
  logic [5:0]     reg_addr;
  logic [31:0]    reg_wdata;
  logic [31:0]    reg_rdata;

  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  // Outputs as driven by the block. The bench reads the copies above, which
  // hold the outputs as they stood at the last rising edge (see the core
  // clock process).
  logic           pin_hdr_in_ready;
  logic           pin_hdr_out_valid;
  logic [255:0]   pin_hdr_out_data;
  logic           pin_hdr_out_last;
  logic [511:0]   pin_pt_out_data;
  logic [31:0]    pin_pt_out_side;
  logic           pin_req_ready    [PORTS];
  logic           pin_rsp_valid    [PORTS];
  logic [2:0]     pin_rsp_thread   [PORTS];
  logic           pin_rsp_empty    [PORTS];
  logic [7:0]     pin_rsp_slot     [PORTS];
  logic [127:0]   pin_rsp_data     [PORTS];
  logic           pin_grant_valid  [PORTS];
  logic [2:0]     pin_grant_thread [PORTS];
  logic           pin_grant_retry  [PORTS];
  logic           pin_reg_ack;
  logic [31:0]    pin_reg_rdata;
  logic [15:0]    pin_scan_out;

  // ==========================================================================
  // Block under test
  // ==========================================================================

`define HLB_TB_CORE_PORT(N) \
    .core``N``_req_valid    (req_valid[N]),    \
    .core``N``_req_ready    (pin_req_ready[N]),    \
    .core``N``_req_op       (req_op[N]),       \
    .core``N``_req_thread   (req_thread[N]),   \
    .core``N``_req_slot     (req_slot[N]),     \
    .core``N``_req_chunk    (req_chunk[N]),    \
    .core``N``_req_bucket   (req_bucket[N]),   \
    .core``N``_req_ticket   (req_ticket[N]),   \
    .core``N``_req_data     (req_data[N]),     \
    .core``N``_rsp_valid    (pin_rsp_valid[N]),    \
    .core``N``_rsp_thread   (pin_rsp_thread[N]),   \
    .core``N``_rsp_empty    (pin_rsp_empty[N]),    \
    .core``N``_rsp_slot     (pin_rsp_slot[N]),     \
    .core``N``_rsp_data     (pin_rsp_data[N]),     \
    .core``N``_grant_valid  (pin_grant_valid[N]),  \
    .core``N``_grant_thread (pin_grant_thread[N]), \
    .core``N``_grant_retry  (pin_grant_retry[N]),

  hlb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_ready   (pin_hdr_in_ready),
    .hdr_in_data    (hdr_in_data),
    .hdr_in_last    (hdr_in_last),
    .hdr_out_valid  (pin_hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (pin_hdr_out_data),
    .hdr_out_last   (pin_hdr_out_last),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (pin_pt_out_data),
    .pt_out_side    (pin_pt_out_side),
    `HLB_TB_CORE_PORT(0)
    `HLB_TB_CORE_PORT(1)
    `HLB_TB_CORE_PORT(2)
    `HLB_TB_CORE_PORT(3)
    `HLB_TB_CORE_PORT(4)
    `HLB_TB_CORE_PORT(5)
    `HLB_TB_CORE_PORT(6)
    `HLB_TB_CORE_PORT(7)
    .reg_req        (reg_req),
    .reg_ack        (pin_reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (pin_reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (pin_scan_out)
  );

`undef HLB_TB_CORE_PORT

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit [255:0] random256();
    return {random128(), random128()};
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name    = "workload";
  int           seed         = 1;
  real          clk_period   = 1.176;
  hlb_ref_model model;

  // Core domain
  longint       cycle           = 0;
  int           core_generation = 0;
  bit           core_down       = 1;
  bit           core_armed      = 0;
  longint       reset_edge      = 1;
  longint       release_edge    = -100000;
  real          core_fall_time  = 0.0;
  real          core_rise_time  = -1000.0;
  real          core_edge_time  = 0.0;
  bit           ready_seen_in   = 0;
  int           open_after      = 0;
  bit           ready_seen_port [PORTS];

  // Register domain
  longint       reg_cycle       = 0;
  int           reg_generation  = 0;
  bit           reg_down        = 1;
  bit           reg_armed       = 0;
  longint       reg_reset_edge  = 0;
  int           reg_wait        = 0;
  bit           reg_prev_ack    = 0;
  int           reg_done_count  = 0;
  int           reg_length      = 0;
  int           reg_longest     = 0;
  bit [31:0]    reg_last_rdata  = '0;

  // Traffic settings
  int           profile         = PROFILE_LIGHT;
  int           bucket_mode     = BUCKETS_ANY;
  int           fixed_bucket    = 0;
  int           ready_mode      = READY_ALWAYS;
  int           ready_percent   = 100;
  int           ingress_gap     = 0;
  int           port_gap        = 0;
  int           junk_ticket     = 0;
  bit           pool_fetch      = 0;
  int           pool_generation = -1;
  bit           ingress_hold    = 0;
  int           hold_in_beat    = -1;
  int           hold_out_beat   = -1;
  bit           out_held        = 0;
  int           loops_running   = 0;
  bit           loops_stop      = 0;
  int           fetch_handed    = 0;
  int           backoff_low     = 8;
  int           backoff_high    = 24;

  // Pauses set through CONTROL, checked from the given cycle on
  bit           ingress_paused  = 0;
  bit           egress_paused   = 0;
  longint       pause_from      = 0;

  // Core ports
  request_fifo  port_fifo [PORTS];
  request_fifo  outstanding [PORTS];
  core_request  presented [PORTS];
  core_request  offered [PORTS];
  grant_watch   watches [$];
  int           fetches_open    = 0;
  int           grant_count     [PORTS][THREADS];
  int           fetch_token     [PORTS];
  bit           thread_busy     [PORTS][THREADS];
  int           eligible_age    [PORTS*THREADS];

  // Lock usage rule, per thread
  int           rule_state      [PORTS][THREADS];
  bit [7:0]     rule_slot       [PORTS][THREADS];
  bit [9:0]     rule_bucket     [PORTS][THREADS];
  bit [7:0]     rule_ticket     [PORTS][THREADS];

  // Header streams
  bit [256:0]   ingress_queue [$];
  bit           in_has_beat     = 0;
  bit [256:0]   in_beat         = '0;
  int           out_beat        = 0;
  logic [255:0] out_frame [4];
  logic         out_prev_valid  = 0;
  logic         out_prev_ready  = 0;
  logic [255:0] out_prev_data   = '0;
  logic         out_prev_last   = 0;
  longint       stored_cycles [$];
  longint       written_cycles [$];

  // Pass-through history
  logic [543:0] pt_history [3];
  int           pt_filled       = 0;

  // Activity history for the latency judgement
  bit           port_busy   [HISTORY][PORTS];
  bit           lock_busy   [HISTORY][PORTS];
  bit           unlock_busy [HISTORY][PORTS];
  int           bank_busy   [HISTORY][CHUNKS];
  bit           stream_busy [HISTORY][CHUNKS];

  // Latency samples taken without contention
  int           read_samples    [PORTS];
  int           read_worst      [PORTS];
  int           release_samples [PORTS];
  int           release_worst   [PORTS];
  int           lock_samples    [PORTS];
  int           lock_worst      [PORTS];

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Latency judgement
  // ==========================================================================

  // The limits hold without contention, which the bench recognizes from the
  // ports alone. A READ counts when its port accepted nothing in the 16
  // cycles before it and had no READ or FETCH open, no other port accepted
  // an access to its bank from 16 cycles before to 1 cycle after it, no
  // ingress beat used the bank then, and the write-back side was idle. A
  // LOCK counts under the same rule for its port when no other port accepted
  // a LOCK or UNLOCK in that window. An UNLOCK counts when no other port
  // accepted an UNLOCK then, because UNLOCK goes ahead of LOCK at the lock
  // unit, and only when the waiter's LOCK was accepted 32 or more cycles
  // earlier.

  function automatic int slot_of(longint when);
    return int'(when % HISTORY);
  endfunction

  function automatic bit history_holds(longint accepted);
    return accepted > QUIET + 1 && accepted - QUIET > cycle - HISTORY + 1;
  endfunction

  function automatic bit port_was_quiet(int port, longint accepted);
    for (longint i = accepted - QUIET; i < accepted; i++)
      if (port_busy[slot_of(i)][port])
        return 0;
    return 1;
  endfunction

  function automatic bit read_uncontended(core_request request);
    longint accepted = request.accept_cycle;
    int     uses;

    if (!request.quiet || !history_holds(accepted) || !port_was_quiet(request.port, accepted))
      return 0;
    for (longint i = accepted - QUIET; i <= accepted + 1 && i <= cycle; i++) begin
      uses = bank_busy[slot_of(i)][request.chunk];
      if (i == accepted)
        uses--;
      if (uses > 0 || stream_busy[slot_of(i)][request.chunk])
        return 0;
    end
    return 1;
  endfunction

  function automatic bit lock_uncontended(int port, longint accepted, bit quiet, bit unlock);
    if (!quiet || !history_holds(accepted) || !port_was_quiet(port, accepted))
      return 0;
    for (longint i = accepted - QUIET; i <= accepted + 1 && i <= cycle; i++)
      for (int other = 0; other < PORTS; other++)
        if (other != port && (unlock ? unlock_busy[slot_of(i)][other] : lock_busy[slot_of(i)][other]))
          return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  function automatic void flush_core_side();
    core_generation++;
    for (int p = 0; p < PORTS; p++) begin
      port_fifo[p].items.delete();
      outstanding[p].items.delete();
      presented[p] = null;
      fetch_token[p] = -1;
      for (int t = 0; t < THREADS; t++) begin
        rule_state[p][t]  = 0;
        thread_busy[p][t] = 0;
      end
    end
    for (int i = 0; i < PORTS*THREADS; i++)
      eligible_age[i] = 0;
    watches.delete();
    fetches_open   = 0;
    out_beat       = 0;
    out_prev_valid = 0;
    ingress_paused = 0;
    egress_paused  = 0;
    model.reset_core();
  endfunction

  function automatic void track_core_reset();
    if (rst_n === 1'b0) begin
      if (!core_down) begin
        core_down            = 1;
        reset_edge           = cycle;
        core_edge_time       = $realtime - clk_period / 2.0;
        flush_core_side();
      end
      if (cycle == reset_edge + RESET_SETTLE + 1 && !core_armed) begin
        core_armed = 1;
        flush_core_side();
      end
    end else if (core_down) begin
      core_down     = 0;
      release_edge  = cycle;
      ready_seen_in = 0;
      for (int p = 0; p < PORTS; p++)
        ready_seen_port[p] = 0;
    end
  endfunction

  function automatic void check_closed();
    bit closing = core_down && cycle > reset_edge + RESET_SETTLE;
    bit opening = !core_down && cycle > release_edge && cycle < release_edge + SWEEP_MIN;

    if (opening && hdr_in_ready === 1'b1)
      fail($sformatf("hdr_in_ready high %0d cycles after the core reset, before the init sweep ended",
                     cycle - release_edge));
    if (closing && hdr_in_ready !== 1'b0)
      fail("hdr_in_ready not low during the core reset");
    if (closing || opening) begin
      if (hdr_out_valid !== 1'b0)
        fail("hdr_out_valid not low during or just after the core reset");
      for (int p = 0; p < PORTS; p++) begin
        if (closing && req_ready[p] !== 1'b0)
          fail($sformatf("core%0d_req_ready not low during the core reset", p));
        if (opening && req_ready[p] === 1'b1)
          fail($sformatf("core%0d_req_ready high %0d cycles after the core reset, before the init sweep ended",
                         p, cycle - release_edge));
        if (rsp_valid[p] !== 1'b0 || grant_valid[p] !== 1'b0)
          fail($sformatf("core%0d response or grant valid during or just after the core reset", p));
      end
    end

    // Ports must open by the end of the allowed window
    if (!core_down && cycle >= release_edge + SWEEP_MIN && cycle <= release_edge + SWEEP_MAX) begin
      if (hdr_in_ready === 1'b1 && !ready_seen_in)
        open_after = int'(cycle - release_edge);
      if (hdr_in_ready === 1'b1)
        ready_seen_in = 1;
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b1)
          ready_seen_port[p] = 1;
      if (cycle == release_edge + SWEEP_MAX) begin
        if (!ready_seen_in)
          fail($sformatf("hdr_in_ready still low %0d cycles after the core reset", SWEEP_MAX));
        for (int p = 0; p < PORTS; p++)
          if (!ready_seen_port[p])
            fail($sformatf("core%0d_req_ready still low %0d cycles after the core reset", p, SWEEP_MAX));
      end
    end
  endfunction

  // ==========================================================================
  // Output checks of every cycle
  // ==========================================================================

  function automatic void check_passthrough();
    logic [543:0] now_in = {pt_in_side, pt_in_data};
    logic [543:0] now_out = {pt_out_side, pt_out_data};

    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = now_in;
    if (pt_filled < 3) begin
      pt_filled++;
      return;
    end
    if (now_out !== pt_history[2])
      fail($sformatf("pass-through differs from the input of two cycles earlier in bits %h",
                     now_out ^ pt_history[2]));
  endfunction

  function automatic void check_unknown();
    if ($isunknown(hdr_in_ready) || $isunknown(hdr_out_valid))
      fail("stream handshake output unknown");
    if (hdr_out_valid === 1'b1 && ($isunknown(hdr_out_last) || $isunknown(hdr_out_data)))
      fail("write-back beat unknown");
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]) ||
          $isunknown(grant_valid[p]) || $isunknown(grant_retry[p]))
        fail($sformatf("core%0d control output unknown", p));
      if (rsp_valid[p] === 1'b1 && ($isunknown(rsp_thread[p]) || $isunknown(rsp_empty[p]) ||
                                    $isunknown(rsp_slot[p])))
        fail($sformatf("core%0d response fields unknown", p));
      if (grant_valid[p] === 1'b1 && $isunknown(grant_thread[p]))
        fail($sformatf("core%0d_grant_thread unknown", p));
      if (grant_retry[p] === 1'b1)
        fail($sformatf("core%0d_grant_retry set, which is reserved and always 0", p));
    end
  endfunction

  // ==========================================================================
  // Lock usage rule
  // ==========================================================================

  function automatic void rule_request(core_request request);
    int p = request.port;
    int t = request.thread;

    if (request.deliberate)
      return;
    case (request.op)
      OP_FETCH:
        if (rule_state[p][t] != 0)
          fail($sformatf("rule: port %0d thread %0d sent FETCH while holding slot %0d", p, t, rule_slot[p][t]));
      OP_LOCK: begin
        if (rule_state[p][t] != 1 || request.bucket != rule_bucket[p][t] || request.ticket != rule_ticket[p][t])
          fail($sformatf("rule: port %0d thread %0d LOCK bucket %0d ticket %0d in state %0d",
                         p, t, request.bucket, request.ticket, rule_state[p][t]));
        rule_state[p][t] = 2;
      end
      OP_UNLOCK: begin
        if (rule_state[p][t] != 3 || request.bucket != rule_bucket[p][t] || request.ticket != rule_ticket[p][t])
          fail($sformatf("rule: port %0d thread %0d UNLOCK bucket %0d ticket %0d in state %0d",
                         p, t, request.bucket, request.ticket, rule_state[p][t]));
        rule_state[p][t] = 4;
      end
      OP_DONE: begin
        if (rule_state[p][t] != 4 || request.slot != rule_slot[p][t])
          fail($sformatf("rule: port %0d thread %0d DONE of slot %0d in state %0d",
                         p, t, request.slot, rule_state[p][t]));
        rule_state[p][t] = 0;
      end
      OP_READ, OP_WRITE:
        if (rule_state[p][t] == 0 || request.slot != rule_slot[p][t])
          fail($sformatf("rule: port %0d thread %0d accessed slot %0d it does not hold", p, t, request.slot));
      default:
        fail($sformatf("rule: port %0d thread %0d sent op code %0d", p, t, request.op));
    endcase
  endfunction

  // ==========================================================================
  // Responses, grants and write-back
  // ==========================================================================

  function automatic void watch_responses();
    core_request request;
    int          latency;
    logic [127:0] data;

    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] !== 1'b1)
        continue;
      if (outstanding[p].items.size() == 0) begin
        fail($sformatf("core%0d response with no READ or FETCH open", p));
        continue;
      end

      request = outstanding[p].items.pop_front();
      request.answer_cycle = cycle;
      request.empty        = rsp_empty[p];
      request.answer_slot  = rsp_slot[p];
      request.answer_data  = rsp_data[p];
      latency              = int'(cycle - request.accept_cycle);
      data                 = rsp_data[p];
      if (rsp_thread[p] !== request.thread[2:0])
        fail($sformatf("core%0d response for thread %0d, expected thread %0d (responses in request order)",
                       p, rsp_thread[p], request.thread));

      if (request.op == OP_READ) begin
        if (rsp_empty[p] !== 1'b0 || rsp_slot[p] !== request.slot)
          fail($sformatf("core%0d READ response slot %0d empty %0d, expected slot %0d",
                         p, rsp_slot[p], rsp_empty[p], request.slot));
        if (!chunk_matches(request.wanted, data)) begin
          // A WRITE of another port accepted just after the READ may reach the bank first
          if (!(request.header != null &&
                request.header.last_writer[request.chunk] != p &&
                request.header.last_write_cycle[request.chunk] - request.accept_cycle < UNORDERED_WINDOW &&
                data === request.header.chunk[request.chunk]))
            fail($sformatf("core%0d READ slot %0d chunk %0d returned %h, expected %h",
                           p, request.slot, request.chunk, data, request.wanted.value));
        end
        if (!request.judged && read_uncontended(request)) begin
          read_samples[p]++;
          if (latency > read_worst[p])
            read_worst[p] = latency;
          if (latency > READ_LIMIT)
            fail($sformatf("core%0d READ took %0d cycles without contention, limit %0d",
                           p, latency, READ_LIMIT));
        end
      end else begin
        fetches_open--;
        if (rsp_empty[p] === 1'b1) begin
          hlb_header visible = model.visible_since(request.accept_cycle, FETCH_VISIBLE);
          if (visible != null && fetches_open == 0)
            fail($sformatf("core%0d FETCH empty although slot %0d was stored %0d cycles before it",
                           p, visible.slot, request.accept_cycle - visible.stored_cycle));
        end
        request.header = model.fetch_response(p, request.thread, rsp_empty[p], rsp_slot[p], data,
                                              fetches_open);
        if (request.header != null && !request.deliberate) begin
          rule_state[p][request.thread]  = 1;
          rule_slot[p][request.thread]   = request.header.slot;
          rule_bucket[p][request.thread] = request.header.bucket;
          rule_ticket[p][request.thread] = request.header.ticket;
        end
      end
      request.judged   = 1;
      request.answered = 1;
    end
  endfunction

  function automatic void watch_grants();
    int granted = 0;
    int index;
    int latency;

    for (int p = 0; p < PORTS; p++) begin
      if (grant_valid[p] !== 1'b1)
        continue;
      granted++;
      index = p*THREADS + int'(grant_thread[p]);
      model.grant(p, int'(grant_thread[p]));
      grant_count[p][grant_thread[p]]++;
      if (rule_state[p][grant_thread[p]] == 2)
        rule_state[p][grant_thread[p]] = 3;

      foreach (watches[i])
        if (watches[i].index == index) begin
          latency = int'(cycle - watches[i].accept_cycle);
          if (lock_uncontended(watches[i].port, watches[i].accept_cycle, watches[i].quiet, watches[i].unlock)) begin
            if (watches[i].unlock) begin
              release_samples[watches[i].port]++;
              if (latency > release_worst[watches[i].port])
                release_worst[watches[i].port] = latency;
            end else begin
              lock_samples[watches[i].port]++;
              if (latency > lock_worst[watches[i].port])
                lock_worst[watches[i].port] = latency;
            end
            if (latency > GRANT_LIMIT)
              fail($sformatf("grant %0d cycles after the %s at core%0d without contention, limit %0d",
                             latency, watches[i].unlock ? "UNLOCK" : "LOCK", watches[i].port, GRANT_LIMIT));
          end
          watches.delete(i);
          break;
        end
    end
    if (granted > 1)
      fail($sformatf("%0d grants in one cycle", granted));
  endfunction

  function automatic void watch_writeback();
    bit taken = hdr_out_valid === 1'b1 && hdr_out_ready === 1'b1;

    if (out_prev_valid === 1'b1 && out_prev_ready !== 1'b1 &&
        (hdr_out_valid !== 1'b1 || hdr_out_data !== out_prev_data || hdr_out_last !== out_prev_last))
      fail("write-back beat changed or withdrawn before it was taken");
    if (egress_paused && cycle > pause_from && out_beat == 0 && hdr_out_valid === 1'b1)
      fail("write-back frame started while CONTROL bit 1 is set");

    out_prev_valid = hdr_out_valid;
    out_prev_ready = hdr_out_ready;
    out_prev_data  = hdr_out_data;
    out_prev_last  = hdr_out_last;
    if (!taken)
      return;

    for (int b = 0; b < CHUNKS; b++)
      stream_busy[slot_of(cycle)][b] = 1;
    out_frame[out_beat] = hdr_out_data;
    if (hdr_out_last !== (out_beat == 3))
      fail($sformatf("hdr_out_last is %0d on write-back beat %0d", hdr_out_last, out_beat));
    if (out_beat == hold_out_beat) begin
      ready_mode    = READY_HOLD;
      hold_out_beat = -1;
      out_held      = 1;
    end
    if (out_beat == 3 || hdr_out_last === 1'b1) begin
      model.writeback(out_frame);
      written_cycles.push_back(cycle);
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  function automatic void watch_ingress();
    hlb_header header;
    int        beat;

    if (!(hdr_in_valid === 1'b1 && hdr_in_ready === 1'b1))
      return;
    in_has_beat = 0;
    beat = model.beat;
    if (ingress_paused && cycle > pause_from && beat == 0 && !model.discarding)
      fail("ingress frame started while CONTROL bit 0 is set");
    stream_busy[slot_of(cycle)][2*beat]   = 1;
    stream_busy[slot_of(cycle)][2*beat+1] = 1;
    header = model.ingress_beat(hdr_in_data, hdr_in_last);
    if (header != null)
      stored_cycles.push_back(cycle);
    if (model.beat == hold_in_beat && !model.discarding) begin
      ingress_hold = 1;
      hold_in_beat = -1;
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void accept_request(int p, core_request request);
    grant_watch watch;
    int         index = p*THREADS + request.thread;
    bit         quiet = outstanding[p].items.size() == 0;
    bit         taken;
    int         waiter;

    request.accepted     = 1;
    request.accept_cycle = cycle;
    request.quiet        = quiet;
    port_busy[slot_of(cycle)][p] = 1;
    rule_request(request);

    case (request.op)
      OP_READ: begin
        bank_busy[slot_of(cycle)][request.chunk]++;
        request.wanted = model.read_expect(p, request.slot, request.chunk);
        request.header = model.handed_header(request.slot);
        outstanding[p].items.push_back(request);
      end
      OP_WRITE: begin
        bank_busy[slot_of(cycle)][request.chunk]++;
        model.write(p, request.slot, request.chunk, request.data);
      end
      OP_FETCH: begin
        bank_busy[slot_of(cycle)][7]++;
        fetches_open++;
        outstanding[p].items.push_back(request);
      end
      OP_LOCK: begin
        lock_busy[slot_of(cycle)][p] = 1;
        taken = model.lock(p, request.thread, request.bucket, request.ticket);
        if (taken && model.grantable(index)) begin
          watch = new();
          watch.port         = p;
          watch.index        = index;
          watch.unlock        = 0;
          watch.quiet        = quiet;
          watch.accept_cycle = cycle;
          watches.push_back(watch);
        end
      end
      OP_UNLOCK: begin
        lock_busy[slot_of(cycle)][p]   = 1;
        unlock_busy[slot_of(cycle)][p] = 1;
        if (model.unlock(p, request.thread, request.bucket, request.ticket)) begin
          waiter = model.waiter_of(request.bucket, model.now_serving[request.bucket]);
          if (waiter >= 0 && model.wait_cycle[waiter] <= cycle - WAITER_AGE) begin
            watch = new();
            watch.port         = p;
            watch.index        = waiter;
            watch.unlock        = 1;
            watch.quiet        = quiet;
            watch.accept_cycle = cycle;
            watches.push_back(watch);
          end
        end
      end
      OP_DONE:
        void'(model.done(request.slot));
      default:
        model.unused_op();
    endcase
  endfunction

  function automatic void watch_requests();
    for (int p = 0; p < PORTS; p++) begin
      if (!(req_valid[p] === 1'b1 && req_ready[p] === 1'b1))
        continue;
      if (presented[p] == null) begin
        fail($sformatf("core%0d accepted a request outside the traffic", p));
        continue;
      end
      accept_request(p, presented[p]);
      presented[p] = null;
    end
  endfunction

  // ==========================================================================
  // Deadlines and progress
  // ==========================================================================

  function automatic void check_deadlines();
    core_request request;

    // READ without response, and FETCH without any
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < outstanding[p].items.size(); i++) begin
        request = outstanding[p].items[i];
        if (cycle == request.accept_cycle + FETCH_FOREVER)
          fail($sformatf("core%0d %s of thread %0d has no response %0d cycles after acceptance",
                         p, request.op == OP_FETCH ? "FETCH" : "READ", request.thread, FETCH_FOREVER));
        if (request.op == OP_READ && !request.judged && cycle > request.accept_cycle + READ_LIMIT) begin
          request.judged = 1;
          if (read_uncontended(request))
            fail($sformatf("core%0d READ of slot %0d has no response %0d cycles after acceptance without contention",
                           p, request.slot, READ_LIMIT));
        end
      end

    // Grant without arrival
    for (int i = watches.size() - 1; i >= 0; i--)
      if (cycle > watches[i].accept_cycle + GRANT_LIMIT) begin
        if (lock_uncontended(watches[i].port, watches[i].accept_cycle, watches[i].quiet, watches[i].unlock))
          fail($sformatf("no grant %0d cycles after the %s at core%0d without contention",
                         GRANT_LIMIT, watches[i].unlock ? "UNLOCK" : "LOCK", watches[i].port));
        watches.delete(i);
      end

    // LOCK whose ticket is served but which is never granted
    for (int i = 0; i < PORTS*THREADS; i++) begin
      if (model.grantable(i))
        eligible_age[i]++;
      else
        eligible_age[i] = 0;
      if (eligible_age[i] == GRANT_OVERDUE)
        fail($sformatf("port %0d thread %0d not granted bucket %0d ticket %0d %0d cycles after it was served",
                       i / THREADS, i % THREADS, model.wait_bucket[i], model.wait_ticket[i], GRANT_OVERDUE));
    end

    // Write-back side activity for the READ judgement
    if (hdr_out_valid === 1'b1 || model.done_not_written() > 0)
      for (int b = 0; b < CHUNKS; b++)
        stream_busy[slot_of(cycle)][b] = 1;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic drive_request(int p, core_request request);
    if (request == null) begin
      req_valid[p]  <= 1'b0;
      req_op[p]     <= 3'(random32());
      req_thread[p] <= 3'(random32());
      req_slot[p]   <= 8'(random32());
      req_chunk[p]  <= 3'(random32());
      req_bucket[p] <= 10'(random32());
      req_ticket[p] <= 8'(random32());
      req_data[p]   <= random128();
      return;
    end
    req_valid[p]  <= 1'b1;
    req_op[p]     <= request.op;
    req_thread[p] <= request.thread[2:0];
    req_slot[p]   <= request.slot;
    req_chunk[p]  <= request.chunk;
    req_bucket[p] <= request.bucket;
    req_ticket[p] <= request.ticket;
    req_data[p]   <= request.data;
  endtask

  // Fields that an operation does not use carry random values
  function automatic core_request make_request(int p, int t, bit [2:0] op);
    core_request request = new(p, t, op);
    request.slot   = 8'(random32());
    request.chunk  = 3'(random32());
    request.bucket = 10'(random32());
    request.ticket = 8'(random32());
    request.data   = random128();
    return request;
  endfunction

  // A core sends the request of its oldest header first. Requests of one
  // header, and the directed ones, which share age 0, keep their order.
  function automatic core_request oldest_request(int p);
    int          pick = 0;
    core_request request;

    for (int i = 1; i < port_fifo[p].items.size(); i++)
      if (port_fifo[p].items[i].age < port_fifo[p].items[pick].age)
        pick = i;
    request = port_fifo[p].items[pick];
    port_fifo[p].items.delete(pick);
    return request;
  endfunction

  task automatic drive_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (core_down) begin
        // Requests offered during the reset must not be taken
        presented[p] = null;
        req_valid[p]  <= 1'b1;
        req_op[p]     <= 3'(random32());
        req_thread[p] <= 3'(random32());
        req_slot[p]   <= 8'(random32());
        req_data[p]   <= random128();
        continue;
      end
      if (presented[p] == null && port_fifo[p].items.size() > 0 && !chance(port_gap))
        presented[p] = oldest_request(p);
      drive_request(p, presented[p]);
    end
  endtask

  task automatic drive_ingress();
    if (!in_has_beat && ingress_queue.size() > 0) begin
      in_beat     = ingress_queue.pop_front();
      in_has_beat = 1;
    end
    // A beat may also be withdrawn before it is taken
    if (in_has_beat && !ingress_hold && !chance(ingress_gap)) begin
      hdr_in_valid <= 1'b1;
      hdr_in_data  <= in_beat[255:0];
      hdr_in_last  <= in_beat[256];
    end else begin
      hdr_in_valid <= 1'b0;
      hdr_in_data  <= random256();
      hdr_in_last  <= 1'(random32());
    end
  endtask

  task automatic drive_receiver();
    case (ready_mode)
      READY_ALWAYS: hdr_out_ready <= 1'b1;
      READY_RANDOM: hdr_out_ready <= chance(ready_percent);
      default:      hdr_out_ready <= 1'b0;
    endcase
  endtask

  task automatic drive_passthrough();
    logic [543:0] value;
    for (int i = 0; i < 17; i++)
      value[32*i +: 32] = random32();
    pt_in_data <= value[511:0];
    pt_in_side <= value[543:512];
  endtask

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  // Runs at the falling edge and handles the rising edge before it, with the
  // outputs sampled half a cycle earlier and the inputs still as driven. A
  // process woken by the rising edge itself may see the outputs before or
  // after that edge's update, and its writes may reach the same edge.
  function automatic void sample_outputs();
    hdr_in_ready  = pin_hdr_in_ready;
    hdr_out_valid = pin_hdr_out_valid;
    hdr_out_data  = pin_hdr_out_data;
    hdr_out_last  = pin_hdr_out_last;
    pt_out_data   = pin_pt_out_data;
    pt_out_side   = pin_pt_out_side;
    scan_out      = pin_scan_out;
    for (int p = 0; p < PORTS; p++) begin
      req_ready[p]    = pin_req_ready[p];
      rsp_valid[p]    = pin_rsp_valid[p];
      rsp_thread[p]   = pin_rsp_thread[p];
      rsp_empty[p]    = pin_rsp_empty[p];
      rsp_slot[p]     = pin_rsp_slot[p];
      rsp_data[p]     = pin_rsp_data[p];
      grant_valid[p]  = pin_grant_valid[p];
      grant_thread[p] = pin_grant_thread[p];
      grant_retry[p]  = pin_grant_retry[p];
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      model.cycle = cycle;
      for (int p = 0; p < PORTS; p++) begin
        port_busy[slot_of(cycle)][p]   = 0;
        lock_busy[slot_of(cycle)][p]   = 0;
        unlock_busy[slot_of(cycle)][p] = 0;
      end
      for (int b = 0; b < CHUNKS; b++) begin
        bank_busy[slot_of(cycle)][b]   = 0;
        stream_busy[slot_of(cycle)][b] = 0;
      end

      track_core_reset();
      check_passthrough();
      if (core_armed)
        check_unknown();
      check_closed();
      if (!core_down && core_armed) begin
        watch_responses();
        watch_grants();
        watch_writeback();
        watch_ingress();
        watch_requests();
        check_deadlines();
      end
      sample_outputs();

      drive_ports();
      drive_ingress();
      drive_receiver();
      drive_passthrough();

      if (cycle == WATCHDOG) begin
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, WATCHDOG));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Register clock process
  // ==========================================================================

  function automatic bit core_reset_at(real moment);
    return moment > core_fall_time && (core_rise_time < core_fall_time || moment < core_rise_time);
  endfunction

  // Same scheme as the core clock process. It also lowers reg_req in the
  // cycle after reg_ack, as the requester must.
  initial begin
    forever begin
      @(negedge reg_clk);
      reg_cycle++;

      if (reg_rst_n === 1'b0) begin
        if (!reg_down) begin
          reg_down       = 1;
          reg_reset_edge = reg_cycle;
          reg_generation++;
          model.reset_register();
        end
        if (reg_cycle == reg_reset_edge + 4)
          reg_armed = 1;
      end else begin
        reg_down = 0;
      end

      if (reg_armed) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail("reg_rdata unknown in the reg_ack cycle");
      end

      // An acknowledge may still come two reg_clk cycles into the register
      // reset and four into the core reset, for an access completed before
      if (reg_armed && reg_ack === 1'b1) begin
        if (reg_down && reg_cycle > reg_reset_edge + 2)
          fail("reg_ack during the register reset");
        if (core_reset_at($realtime - REG_PERIOD / 2.0) &&
            $realtime - REG_PERIOD / 2.0 > core_edge_time + 4.0 * REG_PERIOD)
          fail("reg_ack during the core reset");
        if (reg_req !== 1'b1)
          fail("reg_ack without reg_req");
        if (reg_prev_ack === 1'b1)
          fail("reg_ack high for more than one cycle");
      end
      reg_prev_ack = reg_ack;
      if (reg_req === 1'b1 && !reg_down)
        reg_length++;
      else
        reg_length = 0;
      if (reg_ack === 1'b1 && reg_req === 1'b1 && !reg_down) begin
        if (reg_length > reg_longest)
          reg_longest = reg_length;
        reg_done_count++;
        reg_last_rdata = reg_rdata;
        reg_req        = 1'b0;
        reg_write      = 1'(random32());
        reg_addr       = 6'(random32());
        reg_wdata      = random32();
      end

      // Acknowledge time, counted while both domains are out of reset
      if (reg_req === 1'b1 && reg_ack !== 1'b1 && !reg_down && core_armed &&
          !core_reset_at($realtime - REG_PERIOD / 2.0) &&
          $realtime - REG_PERIOD / 2.0 > core_rise_time + 5.0) begin
        reg_wait++;
        if (reg_wait == REG_ACK_LIMIT + 1)
          fail($sformatf("no reg_ack %0d reg_clk cycles after reg_req", REG_ACK_LIMIT));
      end else begin
        reg_wait = 0;
      end
      reg_ack   = pin_reg_ack;
      reg_rdata = pin_reg_rdata;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The timed sequences live in a class, so that each becomes a routine of
  // its own instead of being copied into every caller.
  class hlb_tb_runs;

    // ==========================================================================
    // Register transfers
    // ==========================================================================

    // Returns ok = 0 when a register reset abandoned the transfer. With now set
    // the request rises at once, else 1 ns after a falling edge of reg_clk.
    task reg_transfer(bit write, bit [5:0] address, bit [31:0] wdata,
                                output bit [31:0] rdata, output bit ok, input bit now = 0);
      int generation = reg_generation;
      int count      = reg_done_count;

      ok    = 0;
      rdata = '0;
      if (!now) begin
        @(negedge reg_clk);
        #(1.0);
      end
      reg_write = write;
      reg_addr  = address;
      reg_wdata = wdata;
      reg_req   = 1'b1;
      while (reg_done_count == count && generation == reg_generation) begin
        @(negedge reg_clk);
        #(1.0);
      end
      if (generation != reg_generation)
        return;
      rdata = reg_last_rdata;
      ok    = 1;
    endtask

    task reg_read_check(bit [5:0] address);
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] other;
      bit        either;
      bit        ok;

      reg_transfer(0, address, random32(), value, ok);
      if (!ok) begin
        fail($sformatf("register read of 0x%02h abandoned", address));
        return;
      end
      model.register_expect(address, expected, other, either);
      if (value !== expected && !(either && value === other))
        fail($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
      model.register_settle(address, value);
    endtask

    task reg_write_now(bit [5:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit        ok;

      reg_transfer(1, address, data, unused, ok);
      if (!ok)
        fail($sformatf("register write of 0x%02h abandoned", address));
      else
        model.register_write(address, data);
    endtask

    task check_all_registers();
      for (int a = 0; a <= REG_SCRATCH; a++)
        reg_read_check(6'(a));
    endtask

    // ==========================================================================
    // Core model
    // ==========================================================================

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Each returns ok = 0 when a core reset ended the thread's generation
    task issue(core_request request, int generation, output bit ok);
      ok = 0;
      if (generation != core_generation)
        return;
      port_fifo[request.port].items.push_back(request);
      while (!request.accepted && generation == core_generation)
        @(posedge clk);
      ok = generation == core_generation;
    endtask

    task wait_answer(core_request request, int generation, output bit ok);
      while (!request.answered && generation == core_generation)
        @(posedge clk);
      ok = generation == core_generation;
    endtask

    task wait_grant(int p, int t, int earlier, int generation, output bit ok);
      while (grant_count[p][t] == earlier && generation == core_generation)
        @(posedge clk);
      ok = generation == core_generation;
    endtask

    // Chunk and op of each access of a header
    task plan_accesses(output int chunks [$], output bit writes [$]);
      int order [7];

      chunks.delete();
      writes.delete();
      case (profile)
        PROFILE_WORKLOAD, PROFILE_HEAVY: begin
          for (int c = 0; c < 7; c++)
            order[c] = c;
          for (int c = 6; c > 0; c--) begin
            int other = random_below(c + 1);
            int keep  = order[c];
            order[c]     = order[other];
            order[other] = keep;
          end
          for (int c = 0; c < 7; c++) begin
            if (profile == PROFILE_HEAVY) begin
              chunks.push_back(order[c]);
              writes.push_back(0);
              chunks.push_back(order[c]);
              writes.push_back(1);
            end else begin
              chunks.push_back(order[c]);
              writes.push_back(chance(50));
            end
          end
          if (profile == PROFILE_HEAVY) begin
            chunks.push_back(7);
            writes.push_back(chance(50));
          end
        end
        PROFILE_RANDOM:
          repeat (random_range(0, 10)) begin
            chunks.push_back(random_below(CHUNKS));
            writes.push_back(chance(50));
          end
        PROFILE_LOCK:
          repeat (random_range(0, 2)) begin
            chunks.push_back(random_below(CHUNKS));
            writes.push_back(chance(50));
          end
        default:
          repeat (random_range(0, 3)) begin
            chunks.push_back(random_below(CHUNKS));
            writes.push_back(chance(50));
          end
      endcase
    endtask

    // The accesses of one step go to the port together, as a core issues
    // them back to back, and their READs are collected afterwards
    task issue_accesses(int p, int t, bit [7:0] slot, bit [9:0] bucket, bit [7:0] ticket,
                                  int chunks [$], bit writes [$], int first, int last, int age,
                                  int generation, output bit ok);
      core_request request;
      core_request reads [$];

      ok = 1;
      if (first > last)
        return;
      for (int i = first; i <= last; i++) begin
        request = make_request(p, t, writes[i] ? OP_WRITE : OP_READ);
        request.age   = age;
        request.slot  = slot;
        request.chunk = 3'(chunks[i]);
        if (writes[i] && chunks[i] == 7) begin
          request.data[9:0]     = bucket;
          request.data[127:120] = ticket;
        end
        if (!writes[i])
          reads.push_back(request);
        if (i < last)
          port_fifo[p].items.push_back(request);
      end
      issue(request, generation, ok);
      while (reads.size() > 0 && ok) begin
        wait_answer(reads[0], generation, ok);
        void'(reads.pop_front());
      end
    endtask

    // LOCK, accesses, UNLOCK and DONE of one header
    task process_header(int p, int t, bit [7:0] slot, bit [9:0] bucket, bit [7:0] ticket,
                                  int age, int generation, output bit ok);
      core_request request;
      int          chunks [$];
      bit          writes [$];
      int          earlier;
      int          early;

      plan_accesses(chunks, writes);
      early = profile == PROFILE_RANDOM ? random_below(chunks.size() + 1) : 0;
      issue_accesses(p, t, slot, bucket, ticket, chunks, writes, 0, early - 1, age, generation, ok);
      if (!ok)
        return;

      request = make_request(p, t, OP_LOCK);
      request.age    = age;
      request.bucket = bucket;
      request.ticket = ticket;
      earlier = grant_count[p][t];
      issue(request, generation, ok);
      if (!ok)
        return;
      wait_grant(p, t, earlier, generation, ok);
      if (!ok)
        return;

      issue_accesses(p, t, slot, bucket, ticket, chunks, writes, early, chunks.size() - 1, age, generation, ok);
      if (!ok)
        return;
      if (profile == PROFILE_RANDOM || profile == PROFILE_LOCK)
        wait_cycles(random_below(12));

      request = make_request(p, t, OP_UNLOCK);
      request.age    = age;
      request.bucket = bucket;
      request.ticket = ticket;
      if (generation == core_generation)
        port_fifo[p].items.push_back(request);
      request = make_request(p, t, OP_DONE);
      request.age  = age;
      request.slot = slot;
      issue(request, generation, ok);
    endtask

    // One thread of a core: FETCH until a header comes back, then process it.
    // One thread of each port polls at a time, so that empty FETCHes stay few.
    task core_thread(int p, int t, int generation);
      core_request request;
      bit          ok;

      while (generation == core_generation) begin
        if (!pool_fetch || (fetch_token[p] != -1 && fetch_token[p] != t)) begin
          @(posedge clk);
          continue;
        end
        fetch_token[p]    = t;
        thread_busy[p][t] = 1;
        request = make_request(p, t, OP_FETCH);
        request.age = 1 << 30;
        issue(request, generation, ok);
        if (ok)
          wait_answer(request, generation, ok);
        if (!ok)
          return;
        if (request.empty) begin
          thread_busy[p][t] = 0;
          wait_cycles(random_range(backoff_low, backoff_high));
          if (generation != core_generation)
            return;
          if (fetch_token[p] == t)
            fetch_token[p] = -1;
          continue;
        end
        if (fetch_token[p] == t)
          fetch_token[p] = -1;
        process_header(p, t, request.answer_slot, request.answer_data[9:0], request.answer_data[127:120],
                       request.header != null ? int'(request.header.serial) : 0, generation, ok);
        if (!ok)
          return;
        thread_busy[p][t] = 0;
      end
    endtask

    task start_pool();
      int generation = core_generation;

      if (pool_generation == generation)
        return;
      pool_generation = generation;
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < THREADS; t++) begin
          automatic int port   = p;
          automatic int thread = t;
          fork
            core_thread(port, thread, generation);
          join_none
        end
    endtask

    function int threads_busy();
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < THREADS; t++)
          count += thread_busy[p][t];
      return count;
    endfunction

    // ==========================================================================
    // Parser model
    // ==========================================================================

    function bit [9:0] next_bucket();
      case (bucket_mode)
        BUCKETS_FEW: return chance(70) ? 10'(random_below(16)) : 10'(random32());
        BUCKETS_ROW: return 10'(8 + random_below(8));
        BUCKETS_ONE: return 10'(fixed_bucket);
        default:     return 10'(random32());
      endcase
    endfunction

    function void send_header(bit [9:0] bucket);
      bit [255:0] beat;
      for (int b = 0; b < 4; b++) begin
        beat = random256();
        if (b == 3) begin
          beat[137:128] = bucket;
          beat[255:248] = chance(junk_ticket) ? 8'(random32()) : 8'd0;
        end
        ingress_queue.push_back({b == 3, beat});
      end
    endfunction

    function void send_headers(int count);
      repeat (count)
        send_header(next_bucket());
    endfunction

    // Malformed frame: last on the given beat, or missing on beat 3 and
    // arriving after the given number of extra beats
    function void send_malformed(int last_beat);
      for (int b = 0; b <= last_beat; b++)
        ingress_queue.push_back({b == last_beat && last_beat < 3, random256()});
      if (last_beat >= 3)
        for (int extra = 0; extra <= last_beat - 3; extra++)
          ingress_queue.push_back({extra == last_beat - 3, random256()});
    endfunction

    task wait_ingress_empty(int limit);
      int waited = 0;
      while ((ingress_queue.size() > 0 || in_has_beat) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("ingress stalled with %0d beats left", ingress_queue.size()));
    endtask

    // Waits until every stored header has been written back
    task drain(int limit);
      int waited = 0;

      wait_ingress_empty(limit);
      while (model.occupancy() > 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      pool_fetch = 0;
      while (threads_busy() > 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("drain stalled with %0d headers in the ring, %0d handed out, %0d threads busy",
                       model.occupancy(), model.occupancy() - model.not_handed_out(), threads_busy()));
        for (int p = 0; p < PORTS; p++)
          for (int t = 0; t < THREADS; t++)
            if (thread_busy[p][t])
              $display("  core%0d thread %0d busy: rule state %0d, slot %0d, %0d queued, %0d open at the port%s",
                       p, t, rule_state[p][t], rule_slot[p][t], port_fifo[p].items.size(),
                       outstanding[p].items.size(),
                       outstanding[p].items.size() == 0 ? "" :
                       $sformatf(", oldest op %0d of thread %0d accepted in cycle %0d",
                                 outstanding[p].items[0].op, outstanding[p].items[0].thread,
                                 outstanding[p].items[0].accept_cycle));
      end
      pool_fetch = 0;
      wait_cycles(64);
    endtask

    // ==========================================================================
    // Directed requests
    // ==========================================================================

    function core_request push(int p, int t, bit [2:0] op, bit [7:0] slot = 0,
                                         bit [2:0] chunk = 0, bit [9:0] bucket = 0,
                                         bit [7:0] ticket = 0, bit deliberate = 0);
      core_request request = make_request(p, t, op);
      request.slot       = slot;
      request.chunk      = chunk;
      request.bucket     = bucket;
      request.ticket     = ticket;
      request.deliberate = deliberate;
      port_fifo[p].items.push_back(request);
      return request;
    endfunction

    task wait_done(core_request request, int limit = 2000);
      int waited = 0;
      while (!(request.accepted && (request.answered || (request.op != OP_READ && request.op != OP_FETCH))) &&
             waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("core%0d thread %0d op %0d not completed", request.port, request.thread, request.op));
    endtask

    task wait_grant_of(int p, int t, int earlier, int limit = 2000);
      int waited = 0;
      while (grant_count[p][t] == earlier && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("core%0d thread %0d got no grant", p, t));
    endtask

    // FETCH until a header comes back
    task fetch_header(int p, int t, output core_request request);
      int tries = 0;
      do begin
        request = push(p, t, OP_FETCH);
        wait_done(request);
        tries++;
        if (request.empty)
          wait_cycles(4);
      end while (request.empty && tries < 200);
      if (request.empty)
        fail($sformatf("core%0d thread %0d found no header", p, t));
    endtask

    // FETCH back to back from one thread until some thread gets a header
    task fetch_loop(int p, int t);
      core_request request;

      loops_running++;
      while (!loops_stop) begin
        request = push(p, t, OP_FETCH);
        wait_done(request);
        if (request.answered && !request.empty) begin
          fetch_handed++;
          loops_stop = 1;
          finish_header(p, t, request);
        end
      end
      loops_running--;
    endtask

    task lock_header(int p, int t, core_request fetched);
      int earlier = grant_count[p][t];
      core_request request;
      request = push(p, t, OP_LOCK, 0, 0, fetched.answer_data[9:0], fetched.answer_data[127:120]);
      wait_grant_of(p, t, earlier);
    endtask

    task release_header(int p, int t, core_request fetched);
      core_request request;
      request = push(p, t, OP_UNLOCK, 0, 0, fetched.answer_data[9:0], fetched.answer_data[127:120]);
      request = push(p, t, OP_DONE, fetched.answer_slot);
      wait_done(request);
    endtask

    task finish_header(int p, int t, core_request fetched);
      lock_header(p, t, fetched);
      release_header(p, t, fetched);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // Requests offered in the first cycle after the core reset ends: stale
    // DONE, READ and WRITE of slot 0, FETCH, a stray UNLOCK and op code 6.
    // The WRITE makes chunk 3 of the next header in slot 0 undefined.
    task offer_after_core_reset();
      core_request request;
      for (int p = 0; p < PORTS; p++) begin
        case (p)
          0: request = make_request(p, 7, OP_DONE);
          1: request = make_request(p, 7, OP_READ);
          2: request = make_request(p, 7, OP_WRITE);
          3: request = make_request(p, 7, OP_FETCH);
          4: request = make_request(p, 7, OP_UNLOCK);
          5: request = make_request(p, 7, 3'd6);
          default: request = null;
        endcase
        if (request != null) begin
          request.deliberate = request.op != OP_FETCH;
          request.slot       = 0;
          request.chunk      = p == 2 ? 3 : 5;
          request.bucket     = 10'd1000;
          request.ticket     = 8'd77;
        end
        presented[p] = request;
        offered[p]   = request;
        if (request == null) begin
          req_valid[p] = 1'b0;
        end else begin
          req_valid[p]  = 1'b1;
          req_op[p]     = request.op;
          req_thread[p] = request.thread[2:0];
          req_slot[p]   = request.slot;
          req_chunk[p]  = request.chunk;
          req_bucket[p] = request.bucket;
          req_ticket[p] = request.ticket;
          req_data[p]   = request.data;
        end
      end
    endtask

    // rst_n low for the given time, a quarter period after a falling edge, so
    // that the core clock process sees it as the rising edge does. The
    // parser and the receiver go on as before in the first cycle after it.
    task core_reset(real length, bit offer = 1, bit with_register = 0);
      @(negedge clk);
      #(clk_period / 4.0);
      rst_n          = 1'b0;
      core_fall_time = $realtime;
      if (with_register)
        reg_rst_n = 1'b0;
      #(length);
      rst_n          = 1'b1;
      core_rise_time = $realtime;
      if (with_register)
        reg_rst_n = 1'b1;
      for (int p = 0; p < PORTS; p++)
        offered[p] = null;
      if (offer)
        offer_after_core_reset();
      ingress_hold = 0;
      if (out_held) begin
        ready_mode = READY_ALWAYS;
        out_held   = 0;
      end
    endtask

    // A header handed to the FETCH offered after the reset is processed before
    // the threads start again
    task after_core_reset();
      core_request fetched = offered[3];

      wait_core_open();
      if (fetched != null) begin
        wait_done(fetched);
        if (fetched.answered && !fetched.empty)
          finish_header(3, 7, fetched);
      end
      wait_cycles(40);
    endtask

    task reg_reset(real length);
      @(negedge reg_clk);
      #(REG_PERIOD / 4.0);
      reg_rst_n = 1'b0;
      #(length);
      reg_rst_n = 1'b1;
    endtask

    task wait_core_open();
      wait_cycles(SWEEP_MAX + 4);
    endtask

    // ==========================================================================
    // Latency probe
    // ==========================================================================

    // Quiet READ, LOCK and UNLOCK at every port, so that every run measures
    // both limits at every port
    task probe_latency();
      core_request first;
      core_request second;
      core_request request;
      int          q;
      int          earlier;

      for (int p = 0; p < PORTS; p++) begin
        q = (p + 3) % PORTS;
        send_header(10'(900 + p));
        send_header(10'(900 + p));
        wait_ingress_empty(200);
        wait_cycles(24);
        fetch_header(p, 1, first);
        fetch_header(q, 2, second);
        wait_cycles(24);

        lock_header(p, 1, first);
        earlier  = grant_count[q][2];
        request = push(q, 2, OP_LOCK, 0, 0, second.answer_data[9:0], second.answer_data[127:120]);
        wait_done(request);
        wait_cycles(WAITER_AGE + 4);

        request = push(p, 1, OP_READ, first.answer_slot, 3'(p));
        wait_done(request);
        wait_cycles(QUIET + 4);

        request = push(p, 1, OP_UNLOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120]);
        wait_grant_of(q, 2, earlier);
        wait_cycles(8);
        release_header(q, 2, second);
        request = push(p, 1, OP_DONE, first.answer_slot);
        wait_done(request);
        drain(2000);
      end
    endtask

    // ==========================================================================
    // Throughput figures
    // ==========================================================================

    function real cycles_per_header(longint stamps [$], int first, int count);
      if (stamps.size() <= first + count) begin
        fail($sformatf("only %0d headers for a window of %0d from %0d", stamps.size(), count, first));
        return 0.0;
      end
      return real'(stamps[first + count] - stamps[first]) / real'(count);
    endfunction

    task wait_written(int count, int limit);
      int waited = 0;
      while (written_cycles.size() < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("only %0d of %0d headers written back", written_cycles.size(), count));
    endtask

    // Keeps the parser at least this many beats ahead
    task feed(int total, int beats_ahead = 16);
      int sent = 0;
      while (sent < total) begin
        if (ingress_queue.size() < beats_ahead) begin
          send_header(next_bucket());
          sent++;
        end else begin
          @(posedge clk);
        end
      end
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    task run_stream(int run_profile, string figure_prefix, bit required);
      int  start_in;
      int  start_out;
      real in_figure;
      real out_figure;

      profile      = run_profile;
      bucket_mode  = BUCKETS_ANY;
      ready_mode   = READY_ALWAYS;
      ingress_gap  = 0;
      port_gap     = 0;
      backoff_low  = 16;
      backoff_high = 32;
      pool_fetch   = 1;
      start_pool();

      // The window opens after 2,000 headers. A header whose thread is slower
      // than the backlog of finished headers ahead of it stalls the write-back,
      // and that time is never made up. Each stall deepens the backlog, so the
      // stalls die out only after a long start.
      start_in  = stored_cycles.size();
      start_out = written_cycles.size();
      feed(2900);
      wait_written(start_out + 2880, 80000);
      in_figure  = cycles_per_header(stored_cycles,  start_in + 2000,  800);
      out_figure = cycles_per_header(written_cycles, start_out + 2000, 800);
      $display("FIGURE %sin_cycles_per_header %0.3f", figure_prefix, in_figure);
      $display("FIGURE %sout_cycles_per_header %0.3f", figure_prefix, out_figure);
      if (required && (in_figure > 4.0 || out_figure > 4.0))
        fail($sformatf("%sin/out cycles per header %0.3f / %0.3f, limit 4.0", figure_prefix, in_figure, out_figure));
      drain(20000);
    endtask

    task run_ring_full();
      int        start_in;
      int        start_out;
      int        waited = 0;
      bit [31:0] value;
      bit        ok;
      real in_figure;
      real out_figure;

      profile      = PROFILE_WORKLOAD;
      bucket_mode  = BUCKETS_ANY;
      ready_mode   = READY_HOLD;
      backoff_low  = 16;
      backoff_high = 32;
      pool_fetch   = 1;
      start_pool();

      // Fill the ring while the write-back is held off
      fork
        feed(300);
      join_none
      while ((model.occupancy() < SLOTS || model.done_not_written() < SLOTS) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (model.occupancy() < SLOTS)
        fail($sformatf("ring holds %0d headers, not full", model.occupancy()));
      wait_cycles(50);
      if (hdr_in_ready === 1'b1)
        fail("hdr_in_ready high with the ring full");
      reg_transfer(0, REG_STATUS, 0, value, ok);
      if (!ok || value[1] !== 1'b1 || value[12:4] !== 9'd256)
        fail($sformatf("STATUS %h with the ring full", value));

      // Release and measure in steady state
      start_in   = stored_cycles.size();
      start_out  = written_cycles.size();
      ready_mode = READY_ALWAYS;
      wait_cycles(10);
      feed(360);
      wait_written(start_out + 340, 20000);
      in_figure  = cycles_per_header(stored_cycles,  start_in + 32,  256);
      out_figure = cycles_per_header(written_cycles, start_out + 32, 256);
      $display("FIGURE full_in_cycles_per_header %0.3f", in_figure);
      $display("FIGURE full_out_cycles_per_header %0.3f", out_figure);
      if (in_figure > 4.0 || out_figure > 4.0)
        fail($sformatf("ring full: in/out cycles per header %0.3f / %0.3f, limit 4.0", in_figure, out_figure));
      drain(20000);
    endtask

    task run_random();
      profile       = PROFILE_RANDOM;
      bucket_mode   = BUCKETS_FEW;
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      ingress_gap   = 20;
      port_gap      = 15;
      junk_ticket   = 30;
      backoff_low   = 2;
      backoff_high  = 20;
      pool_fetch    = 1;
      start_pool();
      repeat (6) begin
        feed(80);
        ready_percent = random_range(30, 100);
        ingress_gap   = random_range(0, 40);
        wait_cycles(random_range(50, 300));
      end
      drain(20000);
    endtask

    // A READ that waits at a bank is granted before any other port is granted
    // there twice. The response follows the bank grant by a fixed READ_RETURN
    // cycles, so the grant order shows in the response order. A READ counts as
    // waiting once the one before it on its port has been granted, and only
    // if the port had already taken it then. One grant of another port may
    // fall between that grant and the arrival of the waiting READ, so three
    // are needed to break the rule.
    function void check_turns(core_request reads [$], string where);
      core_request answered [PORTS][$];
      core_request earlier;
      core_request later;
      int          passed;

      foreach (reads[i])
        if (reads[i].answered)
          answered[reads[i].port].push_back(reads[i]);
      for (int p = 0; p < PORTS; p++)
        for (int k = 1; k < answered[p].size(); k++) begin
          earlier = answered[p][k-1];
          later   = answered[p][k];
          if (later.accept_cycle >= earlier.answer_cycle - READ_RETURN)
            continue;
          for (int q = 0; q < PORTS; q++) begin
            if (q == p)
              continue;
            passed = 0;
            foreach (answered[q][i])
              if (answered[q][i].answer_cycle > earlier.answer_cycle &&
                  answered[q][i].answer_cycle < later.answer_cycle)
                passed++;
            if (passed > 2) begin
              fail($sformatf("%s: core%0d granted %0d times while a READ of core%0d waited (responses in cycles %0d and %0d)",
                             where, q, passed, p, earlier.answer_cycle, later.answer_cycle));
              return;
            end
          end
        end
    endfunction

    // R1, R12, two ports on one chunk, FETCH from every port at once
    task run_ordering();
      core_request owner;
      core_request reader;
      core_request target;
      core_request request;
      core_request first;
      core_request second;
      core_request fetches [PORTS];
      core_request saturating [$];
      longint      previous [PORTS];
      int          handed;
      bit [127:0]  value;
      core_request helper;
      core_request write;
      hlb_header   stored;
      bit [127:0]  old_chunk;
      int          earlier;

      profile     = PROFILE_LIGHT;
      bucket_mode = BUCKETS_FEW;

      // R1: WRITE then DONE while the other ports keep bank 7 busy
      for (int round = 0; round < 4; round++) begin
        send_header(10'(100 + 2*round));
        send_header(10'(101 + 2*round));
        wait_ingress_empty(200);
        fetch_header(0, 0, reader);
        fetch_header(2, 0, target);
        lock_header(2, 0, target);
        request = push(2, 0, OP_UNLOCK, 0, 0, target.answer_data[9:0], target.answer_data[127:120]);
        wait_done(request);
        for (int p = 0; p < PORTS; p++)
          if (p != 2)
            for (int t = 0; t < THREADS; t++)
              repeat (6) begin
                request = push(p, t, OP_READ, reader.answer_slot, 3'd7, 0, 0, 1);
                saturating.push_back(request);
              end
        wait_cycles(4 + round);
        request = push(2, 0, OP_WRITE, target.answer_slot, round == 3 ? 3'd3 : 3'd7);
        if (request.chunk == 7) begin
          request.data[9:0]     = target.answer_data[9:0];
          request.data[127:120] = target.answer_data[127:120];
        end
        request = push(2, 0, OP_DONE, target.answer_slot);
        wait_done(request);
        wait_cycles(80);
        finish_header(0, 0, reader);
        drain(4000);

        // Round robin at the saturated bank: no port waits behind the others
        for (int p = 0; p < PORTS; p++)
          previous[p] = 0;
        foreach (saturating[i]) begin
          automatic core_request read = saturating[i];
          if (!read.answered)
            fail($sformatf("core%0d READ of bank 7 never answered", read.port));
          else if (previous[read.port] != 0 && read.answer_cycle - previous[read.port] > 64)
            fail($sformatf("core%0d waited %0d cycles between READs of a saturated bank",
                           read.port, read.answer_cycle - previous[read.port]));
          previous[read.port] = read.answer_cycle;
        end
        check_turns(saturating, "saturated bank 7");
        saturating.delete();
      end

      // Round robin beside the ingress stream, which takes bank 7 once per
      // header: after a stream cycle the port granted last must not win again
      send_headers(100);
      wait_cycles(12);
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < THREADS; t++)
          repeat (4) begin
            request = push(p, t, OP_READ, 8'd0, 3'd7, 0, 0, 1);
            saturating.push_back(request);
          end
      foreach (saturating[i])
        wait_done(saturating[i], 4000);
      for (int p = 0; p < PORTS; p++)
        previous[p] = 0;
      foreach (saturating[i]) begin
        automatic core_request read = saturating[i];
        if (previous[read.port] != 0 && read.answer_cycle - previous[read.port] > 64)
          fail($sformatf("core%0d waited %0d cycles between READs of a bank shared with ingress",
                         read.port, read.answer_cycle - previous[read.port]));
        previous[read.port] = read.answer_cycle;
      end
      check_turns(saturating, "bank 7 shared with ingress");
      saturating.delete();
      pool_fetch = 1;
      start_pool();
      drain(6000);

      // R12: FETCH every cycle while single headers arrive on an empty ring
      junk_ticket = 100;
      for (int round = 0; round < 12; round++) begin
        loops_stop   = 0;
        fetch_handed = 0;
        for (int t = 0; t < THREADS; t++) begin
          automatic int port   = round % 2 ? 5 : 0;
          automatic int thread = t;
          fork
            fetch_loop(port, thread);
          join_none
        end
        wait_cycles(20 + round);
        send_header(next_bucket());
        while (loops_running > 0)
          @(posedge clk);
        if (fetch_handed != 1)
          fail($sformatf("R12: %0d FETCH responses carried the single header", fetch_handed));
        drain(2000);
      end
      junk_ticket = 0;

      // WRITE on core2 and DONE of its slot on core6, while the other ports
      // keep bank 3 busy so that the WRITE waits there. Rounds 0 and 1 order
      // the two by a response and by a grant that core2 gives for a later
      // request, so the write-back must carry the new chunk. Rounds 2 to 7
      // send the DONE from 0 to 5 cycles ahead of the WRITE, and the
      // write-back may carry either chunk.
      for (int round = 0; round < 8; round++) begin
        send_header(10'(120 + 2*round));
        send_header(10'(121 + 2*round));
        wait_ingress_empty(200);
        fetch_header(2, 0, target);
        fetch_header(2, 1, helper);
        lock_header(2, 0, target);
        request = push(2, 0, OP_UNLOCK, 0, 0, target.answer_data[9:0], target.answer_data[127:120]);
        wait_done(request);

        for (int p = 0; p < PORTS; p++)
          if (p != 2 && p != 6)
            for (int t = 0; t < THREADS; t++)
              repeat (6)
                request = push(p, t, OP_READ, helper.answer_slot, 3'd3, 0, 0, 1);
        wait_cycles(4 + round);
        stored    = model.handed_header(target.answer_slot);
        old_chunk = stored.chunk[3];
        if (round >= 2) begin
          request = push(6, 0, OP_DONE, target.answer_slot, 0, 0, 0, 1);
          wait_cycles(round - 2);
        end
        write = push(2, 0, OP_WRITE, target.answer_slot, 3'd3);
        case (round)
          0: begin
            request = push(2, 0, OP_READ, target.answer_slot, 3'd0);
            wait_done(request);
          end
          1: begin
            earlier = grant_count[2][1];
            request = push(2, 1, OP_LOCK, 0, 0, helper.answer_data[9:0], helper.answer_data[127:120]);
            wait_grant_of(2, 1, earlier);
          end
          default: begin
            wait_done(write);
            wait_done(request);
          end
        endcase

        // Unordered: the old and the new chunk are both allowed, whole. The
        // model takes a WRITE behind a DONE as undefined, which is right only
        // for one port.
        if (round >= 2) begin
          stored.chunk[3]   = write.data;
          stored.other[3]   = old_chunk;
          stored.either[3]  = 1;
          stored.unknown[3] = 0;
        end
        if (round < 2) begin
          request = push(6, 0, OP_DONE, target.answer_slot, 0, 0, 0, 1);
          wait_done(request);
        end

        // The DONE came from another port, so the owner is free again
        rule_state[2][0] = 0;
        if (round == 1)
          release_header(2, 1, helper);
        else
          finish_header(2, 1, helper);
        drain(4000);
      end

      // Two ports on one chunk: WRITE and WRITE, READ and WRITE, READ and READ
      send_headers(1);
      wait_ingress_empty(200);
      fetch_header(1, 0, owner);
      lock_header(1, 0, owner);
      wait_cycles(20);
      first  = push(3, 4, OP_WRITE, owner.answer_slot, 3'd4, 0, 0, 1);
      second = push(6, 4, OP_WRITE, owner.answer_slot, 3'd4, 0, 0, 1);
      wait_done(first);
      wait_done(second);
      if (first.accept_cycle != second.accept_cycle)
        fail("two-port WRITE not accepted in one cycle");
      wait_cycles(30);
      first  = push(3, 4, OP_READ, owner.answer_slot, 3'd4, 0, 0, 1);
      second = push(6, 4, OP_READ, owner.answer_slot, 3'd4, 0, 0, 1);
      wait_done(first);
      wait_done(second);
      if (first.answer_data !== second.answer_data)
        fail("two READs of one chunk in one cycle returned different data");
      wait_cycles(30);
      first  = push(3, 4, OP_READ,  owner.answer_slot, 3'd5, 0, 0, 1);
      second = push(6, 4, OP_WRITE, owner.answer_slot, 3'd5, 0, 0, 1);
      wait_done(first);
      wait_done(second);
      wait_cycles(30);
      request = push(1, 0, OP_UNLOCK, 0, 0, owner.answer_data[9:0], owner.answer_data[127:120]);
      request = push(1, 0, OP_DONE, owner.answer_slot);
      wait_done(request);
      drain(2000);

      // FETCH from every port at once with 5, 8 and 12 headers waiting
      foreach (fetches[p])
        fetches[p] = null;
      for (int round = 0; round < 3; round++) begin
        int stored = round == 0 ? 5 : round == 1 ? 8 : 12;
        send_headers(stored);
        wait_ingress_empty(400);
        wait_cycles(60);
        for (int p = 0; p < PORTS; p++)
          fetches[p] = push(p, 3, OP_FETCH);
        handed = 0;
        for (int p = 0; p < PORTS; p++) begin
          wait_done(fetches[p]);
          if (fetches[p].accept_cycle != fetches[0].accept_cycle)
            fail("FETCHes of all ports not accepted in one cycle");
          if (!fetches[p].empty)
            handed++;
        end
        if (handed != (stored < PORTS ? stored : PORTS))
          fail($sformatf("%0d FETCHes in one cycle with %0d headers waiting handed out %0d",
                         PORTS, stored, handed));
        for (int p = 0; p < PORTS; p++)
          if (!fetches[p].empty) begin
            automatic core_request fetched = fetches[p];
            fork
              finish_header(fetched.port, fetched.thread, fetched);
            join_none
          end
        wait_cycles(200);
        pool_fetch = 1;
        start_pool();
        drain(4000);
      end
    endtask

    // R8, 64 threads on one bucket, LOCK and UNLOCK meeting in flight
    task run_lock();
      core_request holder;
      core_request next;
      core_request fetched [PORTS][THREADS];
      core_request request;
      core_request last_unlock;
      int          earlier;
      int          port;
      int          thread;
      longint      granted;

      // Buckets of one counter row, back to back from every port
      profile      = PROFILE_LOCK;
      bucket_mode  = BUCKETS_ROW;
      backoff_low  = 1;
      backoff_high = 6;
      pool_fetch   = 1;
      start_pool();
      feed(400);
      drain(20000);

      // Every thread on one bucket
      bucket_mode  = BUCKETS_ONE;
      fixed_bucket = 517;
      send_headers(PORTS*THREADS);
      wait_ingress_empty(2000);
      for (int t = 0; t < THREADS; t++)
        for (int p = 0; p < PORTS; p++)
          fetched[p][t] = push(p, t, OP_FETCH);
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < THREADS; t++) begin
          wait_done(fetched[p][t]);
          if (fetched[p][t].empty)
            fail($sformatf("core%0d thread %0d found no header", p, t));
        end
      for (int p = 0; p < PORTS; p++)
        for (int t = 0; t < THREADS; t++)
          request = push(p, t, OP_LOCK, 0, 0, fetched[p][t].answer_data[9:0], fetched[p][t].answer_data[127:120]);
      wait_cycles(100);
      for (int k = 0; k < PORTS*THREADS; k++) begin
        int found = -1;
        for (int i = 0; i < PORTS*THREADS; i++)
          if (!fetched[i / THREADS][i % THREADS].empty &&
              fetched[i / THREADS][i % THREADS].answer_data[127:120] == 8'(k))
            found = i;
        if (found < 0) begin
          fail($sformatf("no thread holds ticket %0d of bucket %0d", k, fixed_bucket));
          break;
        end
        holder  = fetched[found / THREADS][found % THREADS];
        request = push(holder.port, holder.thread, OP_READ, holder.answer_slot, 3'(k));
        wait_done(request);
        for (int waited = 0; waited < 200 && rule_state[holder.port][holder.thread] != 3; waited++)
          @(posedge clk);
        request = push(holder.port, holder.thread, OP_UNLOCK, 0, 0, holder.answer_data[9:0], holder.answer_data[127:120]);
        request = push(holder.port, holder.thread, OP_DONE, holder.answer_slot);
        wait_done(request);
      end
      drain(4000);

      // LOCK accepted from 3 cycles before to 4 cycles after the UNLOCK of the holder
      bucket_mode = BUCKETS_ONE;
      for (int offset = -3; offset <= 4; offset++) begin
        fixed_bucket = 16 + offset + 3;
        send_headers(2);
        wait_ingress_empty(200);
        fetch_header(0, 5, holder);
        fetch_header(1, 5, next);
        lock_header(0, 5, holder);
        wait_cycles(20);
        earlier = grant_count[1][5];
        if (offset < 0) begin
          request = push(1, 5, OP_LOCK, 0, 0, next.answer_data[9:0], next.answer_data[127:120]);
          wait_cycles(-offset);
          request = push(0, 5, OP_UNLOCK, 0, 0, holder.answer_data[9:0], holder.answer_data[127:120]);
        end else begin
          request = push(0, 5, OP_UNLOCK, 0, 0, holder.answer_data[9:0], holder.answer_data[127:120]);
          wait_cycles(offset);
          request = push(1, 5, OP_LOCK, 0, 0, next.answer_data[9:0], next.answer_data[127:120]);
        end
        wait_grant_of(1, 5, earlier);
        wait_cycles(20);
        if (grant_count[1][5] != earlier + 1)
          fail($sformatf("LOCK at offset %0d from the UNLOCK granted %0d times", offset, grant_count[1][5] - earlier));
        request = push(0, 5, OP_DONE, holder.answer_slot);
        release_header(1, 5, next);
        drain(2000);
      end

      // Releases while every other port keeps the lock unit busy with LOCKs.
      // The LOCKs repeat ones that wait, so each is dropped.
      send_header(10'd50);
      send_header(10'd50);
      for (int p = 1; p < PORTS; p++)
        send_header(10'(60 + p));
      wait_ingress_empty(400);
      fetch_header(0, 4, holder);
      fetch_header(0, 5, next);
      for (int p = 1; p < PORTS; p++)
        fetch_header(p, 4, fetched[p][4]);
      lock_header(0, 4, holder);
      for (int p = 1; p < PORTS; p++)
        lock_header(p, 4, fetched[p][4]);
      earlier = grant_count[0][5];
      request = push(0, 5, OP_LOCK, 0, 0, next.answer_data[9:0], next.answer_data[127:120]);
      wait_cycles(WAITER_AGE + 4);
      for (int p = 1; p < PORTS; p++)
        repeat (40)
          request = push(p, 4, OP_LOCK, 0, 0, fetched[p][4].answer_data[9:0],
                         fetched[p][4].answer_data[127:120], 1);
      wait_cycles(10);
      request = push(0, 4, OP_UNLOCK, 0, 0, holder.answer_data[9:0], holder.answer_data[127:120]);
      wait_grant_of(0, 5, earlier);
      wait_cycles(60);
      request = push(0, 4, OP_DONE, holder.answer_slot);
      release_header(0, 5, next);
      for (int p = 1; p < PORTS; p++)
        release_header(p, 4, fetched[p][4]);
      drain(2000);

      // Two UNLOCKs of one row in one cycle, each releasing a waiter
      send_header(10'd40);
      send_header(10'd41);
      send_header(10'd40);
      send_header(10'd41);
      wait_ingress_empty(200);
      fetch_header(0, 6, fetched[0][6]);
      fetch_header(1, 6, fetched[1][6]);
      fetch_header(2, 6, fetched[2][6]);
      fetch_header(3, 6, fetched[3][6]);
      lock_header(0, 6, fetched[0][6]);
      lock_header(1, 6, fetched[1][6]);
      request = push(2, 6, OP_LOCK, 0, 0, fetched[2][6].answer_data[9:0], fetched[2][6].answer_data[127:120]);
      request = push(3, 6, OP_LOCK, 0, 0, fetched[3][6].answer_data[9:0], fetched[3][6].answer_data[127:120]);
      wait_cycles(40);
      earlier = grant_count[2][6] + grant_count[3][6];
      request = push(0, 6, OP_UNLOCK, 0, 0, fetched[0][6].answer_data[9:0], fetched[0][6].answer_data[127:120]);
      request = push(1, 6, OP_UNLOCK, 0, 0, fetched[1][6].answer_data[9:0], fetched[1][6].answer_data[127:120]);
      wait_cycles(40);
      if (grant_count[2][6] + grant_count[3][6] != earlier + 2)
        fail("two UNLOCKs of one counter row in one cycle did not release both waiters");
      request = push(0, 6, OP_DONE, fetched[0][6].answer_slot);
      request = push(1, 6, OP_DONE, fetched[1][6].answer_slot);
      release_header(2, 6, fetched[2][6]);
      release_header(3, 6, fetched[3][6]);
      drain(2000);

      // LOCK of ticket 0 from core3 thread 6 after now-serving has passed it.
      // Other threads then release tickets 1 to 255 in order, and the thread
      // must be granted by the release of ticket 255 and by no earlier one.
      bucket_mode  = BUCKETS_ONE;
      fixed_bucket = 700;
      send_header(10'(fixed_bucket));
      wait_ingress_empty(200);
      fetch_header(0, 0, holder);
      finish_header(0, 0, holder);
      earlier = grant_count[3][6];
      request = push(3, 6, OP_LOCK, 0, 0, 10'(fixed_bucket), 8'd0, 1);
      wait_done(request);
      for (int k = 1; k < 256; k++) begin
        if (k % 32 == 1)
          send_headers(k == 225 ? 31 : 32);
        port   = k % 7 < 3 ? k % 7 : k % 7 + 1;
        thread = (k / 7) % THREADS;
        fetch_header(port, thread, next);
        if (next.answer_data[127:120] !== 8'(k))
          fail($sformatf("header %0d of bucket %0d drew ticket %0d", k, fixed_bucket, next.answer_data[127:120]));
        lock_header(port, thread, next);
        if (grant_count[3][6] != earlier)
          fail($sformatf("LOCK of a passed ticket granted while now-serving is %0d", k));
        last_unlock = push(port, thread, OP_UNLOCK, 0, 0, next.answer_data[9:0], next.answer_data[127:120]);
        request = push(port, thread, OP_DONE, next.answer_slot);
        if (k < 255)
          wait_done(request);
      end
      granted = -1;
      for (int waited = 0; waited < 200 && granted < 0; waited++) begin
        @(posedge clk);
        if (grant_count[3][6] != earlier)
          granted = cycle;
      end
      wait_done(request);
      if (granted < 0)
        fail("LOCK of a passed ticket not granted after now-serving wrapped round to it");
      else if (granted - last_unlock.accept_cycle > GRANT_LIMIT)
        fail($sformatf("LOCK of a passed ticket granted %0d cycles after the release of ticket 255",
                       granted - last_unlock.accept_cycle));

      // The grant serves the next header of the bucket, which draws ticket 0 again
      send_header(10'(fixed_bucket));
      wait_ingress_empty(200);
      wait_cycles(FETCH_VISIBLE);
      next = push(4, 7, OP_FETCH, 0, 0, 0, 0, 1);
      wait_done(next);
      if (next.empty || next.answer_data[127:120] !== 8'd0)
        fail($sformatf("header 256 of bucket %0d: empty %0d, ticket %0d", fixed_bucket, next.empty,
                       next.answer_data[127:120]));
      request = push(3, 6, OP_UNLOCK, 0, 0, 10'(fixed_bucket), 8'd0, 1);
      request = push(3, 6, OP_DONE, next.answer_slot, 0, 0, 0, 1);
      wait_done(request);
      drain(2000);
    endtask

    // R3, R4, op codes 6 and 7, R5
    task run_errors();
      core_request fetches [PORTS];
      int          winner;
      core_request first;
      core_request second;
      core_request older;
      core_request request;
      int          earlier;
      bit [31:0]   value;
      bit          ok;

      profile     = PROFILE_LIGHT;
      bucket_mode = BUCKETS_ONE;

      // R3: DONE of a slot never stored, of one stored but not handed out,
      // of one retired, and a second DONE before retirement
      request = push(4, 0, OP_DONE, 8'd200, 0, 0, 0, 1);
      wait_done(request);
      send_header(10'd310);
      send_header(10'd311);
      send_header(10'd312);
      wait_ingress_empty(200);
      fetch_header(4, 1, older);
      fetch_header(4, 2, first);
      request = push(5, 0, OP_DONE, 8'(first.answer_slot + 1), 0, 0, 0, 1);
      wait_done(request);
      finish_header(4, 2, first);
      request = push(5, 0, OP_DONE, first.answer_slot, 0, 0, 0, 1);
      wait_done(request);
      wait_cycles(30);
      finish_header(4, 1, older);
      fetch_header(4, 3, second);
      finish_header(4, 3, second);
      drain(2000);
      request = push(6, 0, OP_DONE, second.answer_slot, 0, 0, 0, 1);
      wait_done(request);

      // FETCH from every port in one cycle for a single header: the ports
      // that lose are answered empty, and a DONE of the next slot is dropped
      send_header(10'd313);
      wait_ingress_empty(200);
      wait_cycles(10);
      for (int p = 0; p < PORTS; p++)
        fetches[p] = push(p, 7, OP_FETCH);
      for (int p = 0; p < PORTS; p++)
        wait_done(fetches[p]);
      winner = -1;
      for (int p = 0; p < PORTS; p++)
        if (!fetches[p].empty)
          winner = p;
      if (winner < 0)
        fail("no port was handed the single header");
      request = push(0, 6, OP_DONE, 8'(fetches[winner].answer_slot + 1), 0, 0, 0, 1);
      wait_done(request);
      wait_cycles(20);
      reg_read_check(REG_DONE_DROPPED);
      finish_header(winner, 7, fetches[winner]);
      drain(2000);

      // R4: UNLOCK twice, UNLOCK with a wrong ticket, LOCK twice
      fixed_bucket = 301;
      send_headers(2);
      wait_ingress_empty(200);
      fetch_header(2, 0, first);
      fetch_header(3, 0, second);
      lock_header(2, 0, first);
      earlier  = grant_count[3][0];
      request = push(3, 0, OP_LOCK, 0, 0, second.answer_data[9:0], second.answer_data[127:120]);
      wait_cycles(20);
      request = push(3, 0, OP_LOCK, 0, 0, second.answer_data[9:0], second.answer_data[127:120], 1);
      wait_cycles(20);
      request = push(6, 1, OP_UNLOCK, 0, 0, first.answer_data[9:0], 8'(first.answer_data[127:120] + 5), 1);
      wait_cycles(20);
      if (grant_count[3][0] != earlier)
        fail("R4: waiting thread granted by a repeated LOCK or a stray UNLOCK");
      request = push(2, 0, OP_UNLOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120]);
      wait_cycles(20);
      request = push(2, 0, OP_UNLOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120], 1);
      wait_cycles(40);
      if (grant_count[3][0] != earlier + 1)
        fail($sformatf("R4: waiting thread granted %0d times", grant_count[3][0] - earlier));
      request = push(2, 0, OP_DONE, first.answer_slot);
      release_header(3, 0, second);
      drain(2000);

      // R20: the copy of that UNLOCK is still dropped once now-serving has
      // wrapped round to its ticket
      profile    = PROFILE_LIGHT;
      send_headers(254);
      pool_fetch = 1;
      start_pool();
      drain(20000);
      send_headers(2);
      wait_ingress_empty(200);
      fetch_header(4, 4, older);
      fetch_header(5, 5, second);
      if (older.answer_data[127:120] !== first.answer_data[127:120])
        fail($sformatf("bucket %0d did not wrap round to ticket %0d", fixed_bucket, first.answer_data[127:120]));
      lock_header(4, 4, older);
      earlier = grant_count[5][5];
      request = push(5, 5, OP_LOCK, 0, 0, second.answer_data[9:0], second.answer_data[127:120]);
      wait_cycles(40);
      request = push(2, 0, OP_UNLOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120], 1);
      wait_cycles(40);
      if (grant_count[5][5] != earlier)
        fail("R20: the copy of an UNLOCK released the lock again after now-serving wrapped");
      release_header(4, 4, older);
      wait_grant_of(5, 5, earlier);
      release_header(5, 5, second);
      drain(2000);

      // UNLOCK with the served ticket from a thread that does not hold it
      fixed_bucket = 305;
      send_headers(2);
      wait_ingress_empty(200);
      fetch_header(2, 1, first);
      fetch_header(3, 1, second);
      lock_header(2, 1, first);
      earlier = grant_count[3][1];
      request = push(3, 1, OP_LOCK, 0, 0, second.answer_data[9:0], second.answer_data[127:120]);
      wait_cycles(40);
      request = push(5, 4, OP_UNLOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120], 1);
      wait_cycles(40);
      if (grant_count[3][1] != earlier)
        fail("UNLOCK from a thread that holds no lock released the waiter");
      release_header(2, 1, first);
      wait_cycles(20);
      if (grant_count[3][1] != earlier + 1)
        fail("UNLOCK of the holder did not release the waiter");
      release_header(3, 1, second);
      drain(2000);

      // LOCK repeated right behind one granted at once, and LOCK of a second
      // bucket from the holder
      send_header(10'd306);
      wait_ingress_empty(200);
      fetch_header(2, 2, first);
      earlier = grant_count[2][2];
      request = push(2, 2, OP_LOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120]);
      request = push(2, 2, OP_LOCK, 0, 0, first.answer_data[9:0], first.answer_data[127:120], 1);
      wait_cycles(30);
      request = push(2, 2, OP_LOCK, 0, 0, 10'd307, 8'd0, 1);
      wait_cycles(30);
      if (grant_count[2][2] != earlier + 1)
        fail($sformatf("repeated LOCK granted %0d times", grant_count[2][2] - earlier));
      release_header(2, 2, first);
      drain(2000);
      reg_read_check(REG_LOCK_DROPPED);
      reg_read_check(REG_UNLOCK_DROPPED);

      // Op codes 6 and 7, and stale DONEs, from every port in one cycle
      for (int p = 0; p < PORTS; p++)
        request = push(p, p, 3'(6 + p % 2), 8'(random32()), 0, 0, 0, 1);
      wait_done(request);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        request = push(p, p, OP_DONE, 8'(100 + p), 0, 0, 0, 1);
      wait_done(request);
      wait_cycles(40);
      reg_read_check(REG_DONE_DROPPED);
      reg_read_check(REG_OP_DROPPED);

      // R5: last on beats 0 to 2, missing on beat 3, between good headers
      fixed_bucket = 302;
      for (int last = 0; last <= 5; last++) begin
        send_headers(1);
        send_malformed(last);
      end
      send_headers(2);
      wait_ingress_empty(400);
      pool_fetch = 1;
      start_pool();
      drain(4000);

      // STATUS bit 13 during a discard
      for (int b = 0; b < 4; b++)
        ingress_queue.push_back({1'b0, random256()});
      wait_ingress_empty(200);
      wait_cycles(10);
      reg_transfer(0, REG_STATUS, 0, value, ok);
      if (!ok || value[13] !== 1'b1)
        fail($sformatf("STATUS %h during a discard, bit 13 not set", value));
      ingress_queue.push_back({1'b1, random256()});
      wait_ingress_empty(200);
      wait_cycles(10);
      reg_transfer(0, REG_STATUS, 0, value, ok);
      if (!ok || value[13] !== 1'b0)
        fail($sformatf("STATUS %h after a discard, bit 13 still set", value));
      send_headers(2);
      pool_fetch = 1;
      start_pool();
      drain(2000);
    endtask

    task run_registers();
      bit [31:0] value;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] unused;
      bit        ok;

      // Register map after reset
      for (int a = 0; a < 64; a++)
        reg_read_check(6'(a));

      // Writes to read-only and unused addresses are ignored
      for (int a = 0; a < 64; a++)
        if (a != REG_CONTROL && a != REG_SCRATCH) begin
          reg_transfer(1, 6'(a), random32(), unused, ok);
          reg_read_check(6'(a));
        end
      reg_write_now(REG_CONTROL, 32'hFFFF_FFFC);
      reg_read_check(REG_CONTROL);
      repeat (4) begin
        reg_write_now(REG_SCRATCH, random32());
        reg_read_check(REG_SCRATCH);
      end

      // Counters read while headers flow lie between the counts before and after
      profile      = PROFILE_LIGHT;
      bucket_mode  = BUCKETS_FEW;
      ready_mode   = READY_RANDOM;
      ready_percent = 80;
      pool_fetch   = 1;
      start_pool();
      fork
        feed(120);
      join_none
      repeat (20) begin
        bit [5:0] address = 6'(REG_HEADERS_IN + random_below(2));
        low = address == REG_HEADERS_IN ? model.headers_in : model.headers_out;
        reg_transfer(0, address, 0, value, ok);
        high = address == REG_HEADERS_IN ? model.headers_in : model.headers_out;
        if (!ok || value < low || value > high)
          fail($sformatf("register 0x%02h reads %0d while the count went from %0d to %0d", address, value, low, high));
      end

      // Ingress pause
      reg_write_now(REG_CONTROL, 32'h1);
      pause_from     = cycle + 8;
      ingress_paused = 1;
      send_headers(5);
      wait_cycles(300);
      ingress_paused = 0;
      reg_write_now(REG_CONTROL, 32'h0);
      wait_cycles(100);

      // Write-back pause
      reg_write_now(REG_CONTROL, 32'h2);
      pause_from    = cycle + 8;
      egress_paused = 1;
      send_headers(8);
      wait_cycles(400);
      reg_read_check(REG_CONTROL);
      egress_paused = 0;
      reg_write_now(REG_CONTROL, 32'h0);
      drain(4000);

      check_all_registers();
    endtask

    // Mid-traffic core reset with waiters, in mid-frame, after each write-back
    // beat, and in each cycle of a register transfer
    task run_core_reset();
      bit [31:0] value;
      bit        ok;
      int        waited;

      // With valid waiters
      profile      = PROFILE_LOCK;
      bucket_mode  = BUCKETS_ONE;
      fixed_bucket = 3;
      pool_fetch   = 1;
      start_pool();
      feed(60);
      waited = 0;
      while (model.waiter_of(10'd3, model.now_serving[3] + 8'd12) < 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 4000)
        fail("fewer than 12 waiters before the core reset");
      core_reset(RESET_NS);
      ingress_queue.delete();
      reg_transfer(0, REG_STATUS, 0, value, ok, 1);
      if (!ok || (cycle < release_edge + SWEEP_MIN - 4 && value[0] !== 1'b0))
        fail($sformatf("STATUS %h during the init sweep, %0d cycles after the core reset", value,
                       cycle - release_edge));
      after_core_reset();
      reg_read_check(REG_DONE_DROPPED);
      reg_read_check(REG_UNLOCK_DROPPED);
      reg_read_check(REG_OP_DROPPED);
      bucket_mode = BUCKETS_FEW;
      pool_fetch  = 1;
      start_pool();
      feed(40);
      drain(8000);

      // In mid-frame, after one, two and three beats
      for (int beats = 1; beats <= 3; beats++) begin
        hold_in_beat = beats;
        send_headers(2);
        for (waited = 0; waited < 400 && !ingress_hold; waited++)
          @(posedge clk);
        core_reset(RESET_NS, beats != 2);
        after_core_reset();
        send_headers(2);
        wait_ingress_empty(400);
        pool_fetch = 1;
        start_pool();
        drain(4000);
        reg_read_check(REG_FRAMES_DROPPED);
        reg_read_check(REG_HEADERS_IN);
      end

      // After each write-back beat
      for (int beat = 0; beat < 4; beat++) begin
        hold_out_beat = beat;
        send_headers(6);
        pool_fetch = 1;
        start_pool();
        for (waited = 0; waited < 4000 && !out_held; waited++)
          @(posedge clk);
        if (!out_held)
          fail($sformatf("no write-back beat %0d before the core reset", beat));
        core_reset(RESET_NS, beat % 2);
        ingress_queue.delete();
        after_core_reset();
        send_headers(4);
        pool_fetch = 1;
        start_pool();
        drain(4000);
      end

      // In each cycle of a register transfer
      reg_write_now(REG_SCRATCH, 32'h5A5A_0001);
      for (int step = 0; step < 24; step++) begin
        fork
          begin
            wait_cycles(step * 3);
            core_reset(RESET_NS, 0);
          end
          begin
            bit [31:0] read;
            bit        done;
            reg_transfer(0, step % 2 ? REG_SCRATCH : REG_ID, 0, read, done);
            if (!done || read !== (step % 2 ? 32'h5A5A_0001 : ID_VALUE))
              fail($sformatf("register read across a core reset at step %0d returned %h", step, read));
          end
        join
        after_core_reset();
      end

      // A long reset withholds the acknowledge until it ends
      fork
        core_reset(400.0, 0);
        begin
          wait_cycles(30);
          reg_transfer(0, REG_ID, 0, value, ok);
          if ($realtime < core_rise_time)
            fail("register transfer completed during the core reset");
          if (!ok || value !== ID_VALUE)
            fail($sformatf("ID read across a long core reset returned %h", value));
        end
      join
      after_core_reset();
      send_headers(8);
      pool_fetch = 1;
      start_pool();
      drain(4000);
    endtask

    // Register reset in each cycle of a transfer, with traffic running
    task run_reg_reset();
      bit [31:0] value;
      bit        ok;

      profile     = PROFILE_LIGHT;
      bucket_mode = BUCKETS_FEW;
      ready_mode  = READY_RANDOM;
      ready_percent = 85;
      pool_fetch  = 1;
      start_pool();
      fork
        feed(250);
      join_none

      for (int step = 0; step < 14; step++) begin
        bit [5:0]  address = step % 3 == 0 ? REG_SCRATCH : step % 3 == 1 ? REG_ID : REG_CONTROL;
        bit [31:0] data    = step % 3 == 0 ? random32() : 32'h0;
        reg_write_now(REG_SCRATCH, 32'h1234_0000 + step);
        fork
          begin
            bit [31:0] read;
            bit        done;
            reg_transfer(step % 3 != 1, address, data, read, done);
            if (done && step % 3 == 1 && read !== ID_VALUE)
              fail($sformatf("ID read before a register reset returned %h", read));
          end
          begin
            repeat (step) @(posedge reg_clk);
            reg_reset(RESET_NS);
          end
        join
        // First cycle after the reset: a new transfer
        reg_transfer(0, REG_ID, 0, value, ok, 1);
        if (!ok || value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after a register reset returned %h", value));
        reg_read_check(REG_SCRATCH);
        reg_read_check(REG_CONTROL);
        reg_write_now(REG_SCRATCH, 32'hC0DE_0000 + step);
        reg_read_check(REG_SCRATCH);
      end

      // A request held high through the reset is ignored until it ends
      fork
        begin
          bit [31:0] read;
          bit        done;
          reg_transfer(0, REG_HEADERS_IN, 0, read, done);
        end
        begin
          @(posedge reg_clk);
          reg_reset(RESET_NS * 2);
        end
      join
      reg_req = 1'b0;
      repeat (3) @(posedge reg_clk);
      reg_read_check(REG_SCRATCH);
      drain(8000);
    endtask

    // Both resets together, and each starting inside the other and outlasting it
    task run_both_reset();
      bit [31:0] value;
      bit        ok;

      profile     = PROFILE_LIGHT;
      bucket_mode = BUCKETS_FEW;
      for (int round = 0; round < 3; round++) begin
        pool_fetch = 1;
        start_pool();
        fork
          feed(40);
        join_none
        wait_cycles(150);
        reg_write_now(REG_SCRATCH, 32'hBEEF_0000 + round);

        fork
          begin
            bit [31:0] read;
            bit        done;
            reg_transfer(0, REG_HEADERS_IN, 0, read, done);
          end
          begin
            wait_cycles(round * 7);
            case (round)
              0: core_reset(RESET_NS, 1, 1);
              1: fork
                   core_reset(RESET_NS);
                   begin
                     #(20.0);
                     reg_rst_n = 1'b0;
                     #(RESET_NS);
                     reg_rst_n = 1'b1;
                   end
                 join
              default: fork
                   begin
                     reg_rst_n = 1'b0;
                     #(RESET_NS);
                     reg_rst_n = 1'b1;
                   end
                   begin
                     #(20.0);
                     core_reset(RESET_NS);
                   end
                 join
            endcase
          end
        join
        ingress_queue.delete();
        reg_transfer(0, REG_ID, 0, value, ok, 1);
        if (!ok || value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after both resets returned %h", value));
        after_core_reset();
        check_all_registers();
        send_headers(6);
        pool_fetch = 1;
        start_pool();
        drain(4000);
      end
    endtask


    // ==========================================================================
    // Power-up

    task power_up();
      rst_n         = 1'b0;
      reg_rst_n     = 1'b0;
      hdr_in_valid  = 1'b0;
      hdr_in_data   = '0;
      hdr_in_last   = 1'b0;
      hdr_out_ready = 1'b0;
      pt_in_data    = '0;
      pt_in_side    = '0;
      reg_req       = 1'b0;
      reg_write     = 1'b0;
      reg_addr      = '0;
      reg_wdata     = '0;
      scan_en       = 1'b0;
      scan_in       = '0;
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p]  = 1'b0;
        req_op[p]     = '0;
        req_thread[p] = '0;
        req_slot[p]   = '0;
        req_chunk[p]  = '0;
        req_bucket[p] = '0;
        req_ticket[p] = '0;
        req_data[p]   = '0;
      end
      #(83.0);
      reg_rst_n = 1'b1;
      #(10.0);
      rst_n = 1'b1;
      core_rise_time = $realtime;
      wait_core_open();
    endtask

  endclass

  hlb_tb_runs runs;

  // ==========================================================================
  // Run control
  // ==========================================================================


  function automatic void report_latency();
    int read_longest;
    int release_longest;
    read_longest    = 0;
    release_longest = 0;
    $display("ingress opened %0d cycles after the last core reset, longest register transfer %0d reg_clk cycles",
             open_after, reg_longest);
    for (int p = 0; p < PORTS; p++) begin
      if (read_worst[p] > read_longest)
        read_longest = read_worst[p];
      if (release_worst[p] > release_longest)
        release_longest = release_worst[p];
      $display("latency core%0d: READ %0d cycles (%0d samples), release %0d cycles (%0d), LOCK at once %0d cycles (%0d)",
               p, read_worst[p], read_samples[p], release_worst[p], release_samples[p],
               lock_worst[p], lock_samples[p]);
      if (read_samples[p] == 0 || release_samples[p] == 0)
        fail($sformatf("core%0d has no READ or release measured without contention", p));
    end
    $display("FIGURE read_latency_cycles %0d", read_longest);
    $display("FIGURE release_latency_cycles %0d", release_longest);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    note($sformatf("run %s ends", test_name));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    model = new();
    runs  = new();
    for (int p = 0; p < PORTS; p++) begin
      port_fifo[p]       = new();
      outstanding[p]     = new();
      presented[p]       = null;
      fetch_token[p]     = -1;
      ready_seen_port[p] = 0;
      read_samples[p]    = 0;
      read_worst[p]      = 0;
      release_samples[p] = 0;
      release_worst[p]   = 0;
      lock_samples[p]    = 0;
      lock_worst[p]      = 0;
      for (int t = 0; t < THREADS; t++) begin
        grant_count[p][t] = 0;
        thread_busy[p][t] = 0;
        rule_state[p][t]  = 0;
        rule_slot[p][t]   = 0;
        rule_bucket[p][t] = 0;
        rule_ticket[p][t] = 0;
      end
    end
    for (int i = 0; i < PORTS*THREADS; i++)
      eligible_age[i] = 0;
    for (int h = 0; h < HISTORY; h++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_busy[h][p]   = 0;
        lock_busy[h][p]   = 0;
        unlock_busy[h][p] = 0;
      end
      for (int b = 0; b < CHUNKS; b++) begin
        bank_busy[h][b]   = 0;
        stream_busy[h][b] = 0;
      end
    end
    for (int i = 0; i < 3; i++)
      pt_history[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);

    runs.power_up();
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    runs.probe_latency();

    case (test_name)
      "workload":   runs.run_stream(PROFILE_WORKLOAD, "", 1);
      "heavy":      runs.run_stream(PROFILE_HEAVY, "heavy_", 0);
      "ring_full":  runs.run_ring_full();
      "ordering":   runs.run_ordering();
      "lock":       runs.run_lock();
      "errors":     runs.run_errors();
      "core_reset": runs.run_core_reset();
      "reg_reset":  runs.run_reg_reset();
      "both_reset": runs.run_both_reset();
      "registers":  runs.run_registers();
      "random":     runs.run_random();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    runs.check_all_registers();
    report_latency();
    finish_run();
  end

endmodule
