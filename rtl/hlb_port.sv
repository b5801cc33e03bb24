// ============================================================================
// hlb_port.sv : core port request, response and grant logic
// ============================================================================

module hlb_port
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           init_done,

  // Core request
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [2:0]     req_op,
  input  logic [2:0]     req_thread,
  input  logic [7:0]     req_slot,
  input  logic [2:0]     req_chunk,
  input  logic [9:0]     req_bucket,
  input  logic [7:0]     req_ticket,
  input  logic [127:0]   req_data,

  // Core response and grant
  output logic           rsp_valid,
  output logic [2:0]     rsp_thread,
  output logic           rsp_empty,
  output logic [7:0]     rsp_slot,
  output logic [127:0]   rsp_data,
  output logic           grant_valid,
  output logic [2:0]     grant_thread,
  output logic           grant_retry,

  // Banks
  output logic [7:0]     bank_request,
  output logic           bank_write,
  output logic [7:0]     bank_address,
  output logic [127:0]   bank_write_data,
  input  logic [7:0]     bank_grant,

  // Read return register in the band
  output logic           return_enable,
  output logic [2:0]     return_bank,
  input  logic [127:0]   return_data,

  // Dispatcher
  output logic           fetch_request,
  input  logic           fetch_grant,
  input  logic           fetch_empty,
  input  logic [7:0]     fetch_slot,
  input  logic           header_waiting,

  // Lock unit
  output logic           lock_valid,
  output logic           lock_release,
  output logic [2:0]     lock_thread,
  output logic [9:0]     lock_bucket,
  output logic [7:0]     lock_ticket,
  input  logic           lock_ready,
  input  logic           lock_grant_valid,
  input  logic [2:0]     lock_grant_thread,

  // Release unit
  output logic           done_valid,
  output logic [7:0]     done_slot,

  // Statistics
  output logic           op_dropped
);

  // Kind of request, in the order read, write, fetch, lock or unlock,
  // unlock, done, dropped
  function automatic logic [6:0] decode(input logic [2:0] op);
    logic [6:0] kind;
    kind[0] = op == OP_READ;
    kind[1] = op == OP_WRITE;
    kind[2] = op == OP_FETCH;
    kind[3] = op == OP_LOCK || op == OP_UNLOCK;
    kind[4] = op == OP_UNLOCK;
    kind[5] = op == OP_DONE;
    kind[6] = op > OP_DONE;
    return kind;
  endfunction

  // --------------------------------------------------------------------------
  // Request skid buffer
  // --------------------------------------------------------------------------

  logic           accept;
  logic           skid_valid;
  logic           skid_valid_next;
  logic [2:0]     skid_op;
  logic [2:0]     skid_thread;
  logic [7:0]     skid_slot;
  logic [2:0]     skid_chunk;
  logic [9:0]     skid_bucket;
  logic [7:0]     skid_ticket;
  logic [127:0]   skid_data;

  logic           head_valid;
  logic           head_free;
  logic           pop;

  assign accept = req_valid & req_ready;

  // The head takes the skid entry first, so ready is low whenever the skid
  // holds a request and no request is ever lost.
  assign skid_valid_next = !head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // The skid entry loads in every cycle with ready high, when it is always
  // empty, so its gate opens on a register rather than on the late accept.
  // A request that goes straight to the head leaves the entry unused.
  logic           skid_clk;

  hlb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (req_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_op     <= req_op;
    skid_thread <= req_thread;
    skid_slot   <= req_slot;
    skid_chunk  <= req_chunk;
    skid_bucket <= req_bucket;
    skid_ticket <= req_ticket;
    skid_data   <= req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done & !skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Op decode into the head register
  // --------------------------------------------------------------------------

  logic [6:0]     request_kind;
  logic [6:0]     skid_kind;
  logic [6:0]     load_kind;
  logic [2:0]     load_chunk;

  logic           head_read;
  logic           head_write;
  logic           head_fetch;
  logic           head_lock;
  logic           head_unlock;
  logic           head_done;
  logic           head_drop;
  logic [2:0]     head_thread;
  logic [7:0]     head_slot;
  logic [2:0]     head_chunk;
  logic [7:0]     head_bank;
  logic [9:0]     head_bucket;
  logic [7:0]     head_ticket;
  logic [127:0]   head_data;

  logic           bank_granted;
  logic           fetch_answered;
  logic           fetch_convert;
  logic           fetch_none;

  // Both sources are decoded before the select, which has a large fan-out
  assign request_kind = decode(req_op);
  assign skid_kind    = decode(skid_op);
  assign load_kind    = skid_valid ? skid_kind  : request_kind;
  assign load_chunk   = skid_valid ? skid_chunk : req_chunk;

  assign head_free = !head_valid | pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
    end
  end

  // A FETCH that finds a header turns into a READ of its chunk 7
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_read   <= load_kind[0];
      head_write  <= load_kind[1];
      head_fetch  <= load_kind[2];
      head_lock   <= load_kind[3];
      head_unlock <= load_kind[4];
      head_done   <= load_kind[5];
      head_drop   <= load_kind[6];
      head_slot   <= skid_valid ? skid_slot : req_slot;
      head_chunk  <= load_chunk;
      head_bank   <= 8'd1 << load_chunk;
    end else if (fetch_convert) begin
      head_read   <= 1'b1;
      head_fetch  <= 1'b0;
      head_slot   <= fetch_slot;
      head_chunk  <= 3'd7;
      head_bank   <= 8'h80;
    end
  end

  // The fields that only a new request changes sit behind a gate, so that
  // the late head_free drives one gate and not 149 load muxes.
  logic           head_clk;

  hlb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_thread <= skid_valid ? skid_thread : req_thread;
    head_bucket <= skid_valid ? skid_bucket : req_bucket;
    head_ticket <= skid_valid ? skid_ticket : req_ticket;
    head_data   <= skid_valid ? skid_data   : req_data;
  end

  // --------------------------------------------------------------------------
  // Head service, one request at a time
  // --------------------------------------------------------------------------

  // A FETCH is answered empty at the head while the dispatcher holds no
  // header, which keeps polling threads from holding up the port. A grant
  // already on its way decides over the flag, or the slot would be lost.
  assign bank_granted   = |bank_grant;
  assign fetch_answered = head_valid & head_fetch & fetch_grant;
  assign fetch_convert  = fetch_answered & !fetch_empty;
  assign fetch_none     = fetch_grant ? fetch_empty : !header_waiting;

  assign pop = head_valid & (((head_read | head_write) & bank_granted)
                           | (head_fetch & fetch_none)
                           | (head_lock & lock_ready)
                           | head_done
                           | head_drop);

  // Banks
  assign bank_request    = head_bank & {8{head_valid & (head_read | head_write)}};
  assign bank_write      = head_write;
  assign bank_address    = head_slot;
  assign bank_write_data = head_data;

  // Dispatcher
  assign fetch_request = head_valid & head_fetch & header_waiting;

  // Lock unit
  assign lock_valid   = head_valid & head_lock;
  assign lock_release = head_unlock;
  assign lock_thread  = head_thread;
  assign lock_bucket  = head_bucket;
  assign lock_ticket  = head_ticket;

  // Release unit. A WRITE leaves the head only when its bank grants it, so no
  // WRITE of this port is ungranted when a DONE reaches the head.
  assign done_valid = head_valid & head_done;
  assign done_slot  = head_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_dropped <= 1'b0;
    end else begin
      op_dropped <= head_valid & head_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Response tags
  // --------------------------------------------------------------------------

  // Tag A follows the bank register, tag B the SRAM and tag C the return
  // register in the band. An empty FETCH takes the same path without data.
  logic           tag_a_valid;
  logic           tag_a_empty;
  logic [2:0]     tag_a_bank;
  logic [2:0]     tag_a_thread;
  logic [7:0]     tag_a_slot;
  logic           tag_b_valid;
  logic           tag_b_empty;
  logic [2:0]     tag_b_bank;
  logic [2:0]     tag_b_thread;
  logic [7:0]     tag_b_slot;
  logic           tag_c_valid;
  logic           tag_c_empty;
  logic [2:0]     tag_c_thread;
  logic [7:0]     tag_c_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      tag_c_valid <= 1'b0;
    end else begin
      tag_a_valid <= head_valid & ((head_read & bank_granted) | (head_fetch & fetch_none));
      tag_b_valid <= tag_a_valid;
      tag_c_valid <= tag_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_a_empty  <= head_fetch;
    tag_a_bank   <= head_chunk;
    tag_a_thread <= head_thread;
    tag_a_slot   <= head_fetch ? 8'd0 : head_slot;
    tag_b_empty  <= tag_a_empty;
    tag_b_bank   <= tag_a_bank;
    tag_b_thread <= tag_a_thread;
    tag_b_slot   <= tag_a_slot;
    tag_c_empty  <= tag_b_empty;
    tag_c_thread <= tag_b_thread;
    tag_c_slot   <= tag_b_slot;
  end

  assign return_enable = tag_b_valid & !tag_b_empty;
  assign return_bank   = tag_b_bank;

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  logic           response_load;
  logic           response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= tag_c_valid;
    end
  end

  assign response_load = tag_c_valid | reset;

  hlb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      rsp_thread <= '0;
      rsp_empty  <= 1'b0;
      rsp_slot   <= '0;
      rsp_data   <= '0;
    end else begin
      rsp_thread <= tag_c_thread;
      rsp_empty  <= tag_c_empty;
      rsp_slot   <= tag_c_slot;
      rsp_data   <= tag_c_empty ? '0 : return_data;
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid  <= 1'b0;
      grant_thread <= '0;
    end else begin
      grant_valid  <= lock_grant_valid;
      grant_thread <= lock_grant_thread;
    end
  end

  // Retry is reserved, because the waiter table cannot fill
  assign grant_retry = 1'b0;

endmodule
