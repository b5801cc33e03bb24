// ============================================================================
// hlb_lock.sv : lock arbiter, now-serving pipeline and grants
// ============================================================================

module hlb_lock
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  output logic           init_done,

  // Port heads
  input  logic [7:0]     lock_valid,
  input  logic [7:0]     lock_release,
  input  logic [23:0]    lock_thread,
  input  logic [79:0]    lock_bucket,
  input  logic [63:0]    lock_ticket,
  output logic [7:0]     lock_ready,

  // Grants, to the port grant registers
  output logic [7:0]     grant_valid,
  output logic [23:0]    grant_thread,

  // Statistics
  output logic           unlock_dropped,
  output logic           lock_dropped
);

  // Lowest set bit of eight
  function automatic logic [7:0] lowest(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] & ~|(value & 8'((1 << i) - 1));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Init sweep
  // --------------------------------------------------------------------------

  logic                  sweeping;
  logic [6:0]            sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= sweep_row != 7'd127;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  assign init_done = !sweeping;

  // --------------------------------------------------------------------------
  // Cycle 1: arbiter
  // --------------------------------------------------------------------------

  // UNLOCK before LOCK, then the port after the last one taken. Each kind
  // has its own arbiter, and the kind and the end of reset and sweep are
  // applied last, which keeps the path from the port heads short.
  logic                  open;
  logic                  any_request;
  logic [7:0]            unlock_request;
  logic [7:0]            lock_request;
  logic [7:0]            unlock_upper;
  logic [7:0]            lock_upper;
  logic [7:0]            unlock_take;
  logic [7:0]            lock_take;
  logic [7:0]            take;
  logic [7:0]            upper_mask;

  assign open           = init_done & !reset;
  assign any_request    = open & |lock_valid;
  assign unlock_request = lock_valid & lock_release;
  assign lock_request   = lock_valid & ~lock_release;
  assign unlock_upper   = unlock_request & upper_mask;
  assign lock_upper     = lock_request & upper_mask;
  assign unlock_take    = |unlock_upper ? lowest(unlock_upper) : lowest(unlock_request);
  assign lock_take      = |lock_upper ? lowest(lock_upper) : lowest(lock_request);
  assign take           = {8{open}} & (|unlock_request ? unlock_take : lock_take);
  assign lock_ready     = take;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_mask <= '0;
    end else if (any_request) begin
      upper_mask <= ~(take | (take - 8'd1));
    end
  end

  // Stage 2 register, declared here for the row compare
  logic                  stage2_valid;
  logic                  stage2_release;
  logic [2:0]            stage2_port;
  logic [2:0]            stage2_thread;
  logic [9:0]            stage2_bucket;
  logic [7:0]            stage2_ticket;
  logic [7:0]            stage2_next;

  // The row compare for forwarding is made a cycle early, against the
  // operation that moves into stage 3 on the same edge.
  logic                  stage2_forward;

  // Selected head. The row compare and the increment are made for every
  // port ahead of the select, so neither lies behind the arbiter.
  logic [7:0]            port_same_row;
  logic [7:0]            port_next [PORTS];
  logic                  take_release;
  logic                  take_same_row;
  logic [2:0]            take_port;
  logic [2:0]            take_thread;
  logic [9:0]            take_bucket;
  logic [7:0]            take_ticket;
  logic [7:0]            take_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_same_row[port] = lock_bucket[port*10+3 +: 7] == stage2_bucket[9:3];
      port_next[port]     = lock_ticket[port*8 +: 8] + 8'd1;
    end
  end

  always_comb begin
    take_release  = 1'b0;
    take_same_row = 1'b0;
    take_port     = '0;
    take_thread   = '0;
    take_bucket   = '0;
    take_ticket   = '0;
    take_next     = '0;
    for (int port = 0; port < PORTS; port++) begin
      take_release  = take_release  | (lock_release[port] & take[port]);
      take_same_row = take_same_row | (port_same_row[port] & take[port]);
      take_port     = take_port     | (3'(port) & {3{take[port]}});
      take_thread   = take_thread   | (lock_thread[port*3 +: 3] & {3{take[port]}});
      take_bucket   = take_bucket   | (lock_bucket[port*10 +: 10] & {10{take[port]}});
      take_ticket   = take_ticket   | (lock_ticket[port*8 +: 8] & {8{take[port]}});
      take_next     = take_next     | (port_next[port] & {8{take[port]}});
    end
  end

  // --------------------------------------------------------------------------
  // E2: stage 2 register, macro read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid   <= 1'b0;
      stage2_forward <= 1'b0;
    end else begin
      stage2_valid   <= any_request;
      stage2_forward <= stage2_valid & take_same_row;
    end
  end

  always_ff @(posedge clk) begin
    stage2_release <= take_release;
    stage2_port    <= take_port;
    stage2_thread  <= take_thread;
    stage2_bucket  <= take_bucket;
    stage2_ticket  <= take_ticket;
    stage2_next    <= take_next;
  end

  logic [63:0]           read_data;
  logic                  write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_mask;
  logic [63:0]           write_data;

  hlb_counter_ram u_now_serving (
    .clk           (clk),
    .read_enable   (any_request),
    .read_address  (take_bucket[9:3]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Cycle 2: forward, compare, match
  // --------------------------------------------------------------------------

  logic [63:0]           stage3_counters;

  // The macro write lands on the edge that ends cycle 2, so the read of the
  // next operation on that edge is undefined. Stage 3 keeps the whole row as
  // it stands after its operation, and an equal row is taken from there.
  logic [63:0]           row_counters;
  logic [2:0]            lane;
  logic [7:0]            now_serving;
  logic [63:0]           lane_mask;
  logic [63:0]           updated_counters;

  assign row_counters = stage2_forward ? stage3_counters : read_data;
  assign lane         = stage2_bucket[2:0];
  assign now_serving  = row_counters[lane*8 +: 8];
  assign lane_mask    = 64'hFF << {lane, 3'b000};

  // Waiter entry of the port and thread
  logic [5:0]            entry_index;
  logic                  entry_valid;
  logic                  entry_held;
  logic [9:0]            entry_bucket;
  logic [7:0]            entry_ticket;

  assign entry_index = {stage2_port, stage2_thread};

  // Waiter woken by a release, picked in cycle 3
  logic                  pick_valid;
  logic [5:0]            pick_index;

  // Only the holder may release, and its ticket equals now-serving, so the
  // new value follows from the request and not from the macro.
  logic                  is_unlock;
  logic                  is_lock;
  logic                  holder;
  logic                  accept;
  logic                  insert;
  logic                  granted_now;

  assign is_unlock   = stage2_valid & stage2_release;
  assign is_lock     = stage2_valid & !stage2_release;
  assign holder      = entry_valid & entry_held & entry_bucket == stage2_bucket & entry_ticket == stage2_ticket;
  assign accept      = is_unlock & holder;
  assign insert      = is_lock & !entry_valid;
  assign granted_now = insert & now_serving == stage2_ticket;

  assign updated_counters = accept ? (row_counters & ~lane_mask) | ({8{stage2_next}} & lane_mask) : row_counters;

  hlb_waiters u_waiters (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .entry_index    (entry_index),
    .entry_valid    (entry_valid),
    .entry_held     (entry_held),
    .entry_bucket   (entry_bucket),
    .entry_ticket   (entry_ticket),
    .insert         (insert),
    .insert_held    (granted_now),
    .insert_bucket  (stage2_bucket),
    .insert_ticket  (stage2_ticket),
    .release_accept (accept),
    .release_bucket (stage2_bucket),
    .release_ticket (stage2_next),
    .pick_valid     (pick_valid),
    .pick_index     (pick_index)
  );

  // Now-serving write, the sweep's zeros first
  assign write_enable  = sweeping | accept;
  assign write_address = sweeping ? sweep_row : stage2_bucket[9:3];
  assign write_mask    = sweeping ? '1 : lane_mask;
  assign write_data    = sweeping ? '0 : {8{stage2_next}};

  // --------------------------------------------------------------------------
  // E3: stage 3 register
  // --------------------------------------------------------------------------

  logic                  stage3_grant;
  logic [2:0]            stage3_port;
  logic [2:0]            stage3_thread;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_grant   <= 1'b0;
      unlock_dropped <= 1'b0;
      lock_dropped   <= 1'b0;
    end else begin
      stage3_grant   <= granted_now;
      unlock_dropped <= is_unlock & !holder;
      lock_dropped   <= is_lock & entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_counters <= updated_counters;
    stage3_port     <= stage2_port;
    stage3_thread   <= stage2_thread;
  end

  // --------------------------------------------------------------------------
  // Cycle 3: grant
  // --------------------------------------------------------------------------

  // A LOCK granted at once and a woken waiter never meet, because stage 3
  // holds one operation.
  logic                  any_grant;
  logic [2:0]            grant_port;
  logic [2:0]            grant_to;

  assign any_grant  = stage3_grant | pick_valid;
  assign grant_port = stage3_grant ? stage3_port : pick_index[5:3];
  assign grant_to   = stage3_grant ? stage3_thread : pick_index[2:0];

  assign grant_valid  = {7'd0, any_grant} << grant_port;
  assign grant_thread = {PORTS{grant_to}};

endmodule
