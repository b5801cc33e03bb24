// ============================================================================
// hlb_waiters.sv : waiter table, one entry per port and thread
// ============================================================================

module hlb_waiters
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Entry of the operation in cycle 2
  input  logic [5:0]     entry_index,
  output logic           entry_valid,
  output logic           entry_held,
  output logic [9:0]     entry_bucket,
  output logic [7:0]     entry_ticket,

  // LOCK that takes its entry, waiting or held
  input  logic           insert,
  input  logic           insert_held,
  input  logic [9:0]     insert_bucket,
  input  logic [7:0]     insert_ticket,

  // UNLOCK accepted, which frees its entry and wakes the next ticket
  input  logic           release_accept,
  input  logic [9:0]     release_bucket,
  input  logic [7:0]     release_ticket,

  // Cycle 3 pick of the woken waiter
  output logic           pick_valid,
  output logic [5:0]     pick_index
);

  // Lowest set bit of eight
  function automatic logic [7:0] lowest(input logic [7:0] value);
    return value & (~value + 8'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [WAITERS-1:0]    valid;
  logic [WAITERS-1:0]    held;
  logic [9:0]            bucket [WAITERS];
  logic [7:0]            ticket [WAITERS];
  logic [WAITERS-1:0]    selected;
  logic [WAITERS-1:0]    wakes;
  logic [WAITERS-1:0]    match;
  logic [WAITERS-1:0]    picked;

  for (genvar entry = 0; entry < WAITERS; entry++) begin : g_entry

    logic       gated_clk;
    logic       load;
    logic [9:0] stored_bucket;
    logic [7:0] stored_ticket;

    assign selected[entry] = entry_index == 6'(entry);
    assign load            = insert & selected[entry];

    // Bucket and ticket, loaded only by the LOCK that takes the entry
    hlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_bucket <= insert_bucket;
      stored_ticket <= insert_ticket;
    end

    assign bucket[entry] = stored_bucket;
    assign ticket[entry] = stored_ticket;

    // Free, waiting or held
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry] <= 1'b0;
        held[entry]  <= 1'b0;
      end else if (load) begin
        valid[entry] <= 1'b1;
        held[entry]  <= insert_held;
      end else if (release_accept & selected[entry]) begin
        valid[entry] <= 1'b0;
        held[entry]  <= 1'b0;
      end else if (picked[entry]) begin
        held[entry]  <= 1'b1;
      end
    end

    // Waiting for the value that the release writes
    assign wakes[entry] = valid[entry]
                        & !held[entry]
                        & bucket[entry] == release_bucket
                        & ticket[entry] == release_ticket;

  end

  // --------------------------------------------------------------------------
  // Entry of the operation in cycle 2
  // --------------------------------------------------------------------------

  assign entry_valid  = valid[entry_index];
  assign entry_held   = held[entry_index];
  assign entry_bucket = bucket[entry_index];
  assign entry_ticket = ticket[entry_index];

  // --------------------------------------------------------------------------
  // Match register and pick
  // --------------------------------------------------------------------------

  // The acceptance of the release arrives late in cycle 2, so it is
  // registered beside the match and applied in cycle 3.
  logic                  match_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_accept <= 1'b0;
    end else begin
      match_accept <= release_accept;
    end
  end

  always_ff @(posedge clk) begin
    match <= wakes;
  end

  // Tickets of a bucket are unique, so at most one bit is set. The lowest
  // port and thread still win, so that a forged ticket gives one grant.
  logic [PORTS-1:0]      port_any;
  logic [PORTS-1:0]      port_first;
  logic [THREADS-1:0]    thread_first [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_any[port]     = match_accept & |match[port*THREADS +: THREADS];
      thread_first[port] = lowest(match[port*THREADS +: THREADS]);
    end
  end

  assign port_first = lowest(port_any);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      picked[port*THREADS +: THREADS] = thread_first[port] & {THREADS{port_first[port]}};
    end
  end

  assign pick_valid = |port_any;

  always_comb begin
    pick_index = '0;
    for (int entry = 0; entry < WAITERS; entry++) begin
      pick_index = pick_index | (6'(entry) & {6{picked[entry]}});
    end
  end

endmodule
