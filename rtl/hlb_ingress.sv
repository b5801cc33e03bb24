// ============================================================================
// hlb_ingress.sv : dispatcher, slot ring, ticket draw and FETCH
// ============================================================================

module hlb_ingress
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           init_done,
  input  logic           ingress_pause,
  output logic           sweep_done,

  // Header ingress
  input  logic           hdr_in_valid,
  output logic           hdr_in_ready,
  input  logic [255:0]   hdr_in_data,
  input  logic           hdr_in_last,

  // Bank writes through the north band
  output logic [7:0]     bank_request,
  output logic [7:0]     bank_address,
  output logic [255:0]   bank_write_data,
  input  logic [7:0]     egress_request,

  // Slot ring
  input  logic [8:0]     retire_pointer,
  output logic           slot_dispatched,

  // FETCH
  input  logic [7:0]     fetch_request,
  output logic [7:0]     fetch_grant,
  output logic           fetch_empty,
  output logic [7:0]     fetch_slot,
  output logic           header_waiting,

  // Status and events
  output logic           header_in,
  output logic           frame_dropped,
  output logic           discarding,
  output logic           ring_full,
  output logic [8:0]     ring_occupancy
);

  // Bit i is set when a bit below i is set
  function automatic logic [7:0] below(input logic [7:0] value);
    logic [7:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      result[i] = result[i-1] | value[i-1];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Frame check
  // --------------------------------------------------------------------------

  logic           accept;
  logic [1:0]     beat_count;
  logic [1:0]     beat_count_next;
  logic           discarding_next;
  logic           final_beat;
  logic           keep;
  logic           early_last;
  logic           missing_last;

  assign accept       = hdr_in_valid & hdr_in_ready;
  assign final_beat   = beat_count == 2'd3;
  assign keep         = accept & !discarding & (hdr_in_last == final_beat);
  assign early_last   = accept & !discarding & hdr_in_last & !final_beat;
  assign missing_last = accept & !discarding & !hdr_in_last & final_beat;

  always_comb begin
    if (keep) begin
      beat_count_next = beat_count + 2'd1;
    end else if (early_last | missing_last) begin
      beat_count_next = 2'd0;
    end else begin
      beat_count_next = beat_count;
    end
  end

  assign discarding_next = missing_last | (discarding & !(accept & hdr_in_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count    <= '0;
      discarding    <= 1'b0;
      frame_dropped <= 1'b0;
      header_in     <= 1'b0;
    end else begin
      beat_count    <= beat_count_next;
      discarding    <= discarding_next;
      frame_dropped <= early_last | missing_last;
      header_in     <= keep & final_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Slot claim
  // --------------------------------------------------------------------------

  // A frame claims its slot with beat 0 and gives it back if it is discarded.
  // When the next beat would start a frame, this cycle cannot have raised the
  // claim, so the registered count is enough to close ready in time.
  logic [8:0]     claim_pointer;
  logic [8:0]     retire_view;
  logic [8:0]     claimed;
  logic           claim_full;
  logic           frame_start_next;

  assign claimed          = claim_pointer - retire_view;
  assign claim_full       = claimed == 9'd256;
  assign frame_start_next = beat_count_next == 2'd0 && !discarding_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_pointer <= '0;
      retire_view   <= '0;
    end else begin
      retire_view <= retire_pointer;
      if (keep && beat_count == 2'd0) begin
        claim_pointer <= claim_pointer + 9'd1;
      end else if ((early_last && beat_count != 2'd0) || missing_last) begin
        claim_pointer <= claim_pointer - 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic           skid_valid;
  logic           skid_valid_next;
  logic [1:0]     skid_beat;
  logic [255:0]   skid_data;

  logic           s1_valid;
  logic           s1_free;
  logic [1:0]     s1_beat;
  logic [255:0]   s1_data;

  logic           s2_valid;
  logic           s2_free;
  logic [1:0]     s2_beat;
  logic [255:0]   s2_data;

  logic           s3_valid;
  logic           s3_free;
  logic           s3_go;
  logic [1:0]     s3_beat;
  logic [7:0]     s3_pair;
  logic [255:0]   s3_data;

  assign s1_free         = !s1_valid | s2_free;
  assign skid_valid_next = !s1_free & (skid_valid | keep);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      s1_valid   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (s1_free) begin
        s1_valid <= skid_valid | keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_free & keep) begin
      skid_beat <= beat_count;
      skid_data <= hdr_in_data;
    end
    if (s1_free) begin
      s1_beat <= skid_valid ? skid_beat : beat_count;
      s1_data <= skid_valid ? skid_data : hdr_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_in_ready <= 1'b0;
    end else begin
      hdr_in_ready <= init_done & !ingress_pause & !skid_valid_next & !(frame_start_next & claim_full);
    end
  end

  // --------------------------------------------------------------------------
  // Ticket draw
  // --------------------------------------------------------------------------

  // Beat 3 reads its counter row on the edge that moves it into stage 2 and
  // writes the advanced counter back on the next edge, whether or not it
  // moves on, so the stall does not reach the macro. No read meets the write
  // of its row on one edge, because the next beat 3 is at least three beats
  // behind. The ticket is kept in held_ticket while the beat waits.
  logic           s2_new;
  logic           s1_ticket;
  logic           s2_ticket;
  logic [2:0]     s2_lane;
  logic [7:0]     lane_ticket;
  logic [7:0]     held_ticket;
  logic [7:0]     ticket;
  logic [63:0]    advanced_row;

  logic [63:0]    counter_read_data;
  logic           counter_write_enable;
  logic [6:0]     counter_write_address;
  logic [63:0]    counter_write_mask;
  logic [63:0]    counter_write_data;

  logic           sweeping;
  logic [6:0]     sweep_row;

  assign s1_ticket   = s1_valid && s1_beat == 2'd3;
  assign s2_ticket   = s2_valid && s2_beat == 2'd3;
  assign s2_lane     = s2_data[130:128];
  assign lane_ticket = counter_read_data[s2_lane*8 +: 8];
  assign ticket      = s2_new ? lane_ticket : held_ticket;

  always_ff @(posedge clk) begin
    if (s2_new) begin
      held_ticket <= lane_ticket;
    end
  end

  // Every lane is advanced, so the lane select stays off the write data
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      advanced_row[lane*8 +: 8] = counter_read_data[lane*8 +: 8] + 8'd1;
    end
  end

  always_comb begin
    if (sweeping) begin
      counter_write_enable  = 1'b1;
      counter_write_address = sweep_row;
      counter_write_mask    = '1;
      counter_write_data    = '0;
    end else begin
      counter_write_enable  = s2_ticket & s2_new;
      counter_write_address = s2_data[137:131];
      counter_write_mask    = 64'hFF << (s2_lane*8);
      counter_write_data    = advanced_row;
    end
  end

  hlb_counter_ram u_next_ticket (
    .clk           (clk),
    .read_enable   (s1_ticket),
    .read_address  (s1_data[137:131]),
    .read_data     (counter_read_data),
    .write_enable  (counter_write_enable),
    .write_address (counter_write_address),
    .write_mask    (counter_write_mask),
    .write_data    (counter_write_data)
  );

  // Init sweep, zero to all 128 rows after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping   <= 1'b1;
      sweep_row  <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweeping   <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 and bank write stage
  // --------------------------------------------------------------------------

  logic [8:0]     write_pointer;

  assign s2_free = !s2_valid | s3_free;

  // Egress outranks ingress at the banks and reads one bank pair per cycle
  assign s3_go   = s3_valid & !(|(egress_request & s3_pair));
  assign s3_free = !s3_valid | s3_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_new   <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_new <= s2_free & s1_valid;
      if (s2_free) begin
        s2_valid <= s1_valid;
      end
      if (s3_free) begin
        s3_valid <= s2_valid;
      end
    end
  end

  // The ticket goes into header byte 127 on its way to the bank write stage
  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_beat <= s1_beat;
      s2_data <= s1_data;
    end
    if (s3_free) begin
      s3_beat <= s2_beat;
      s3_pair <= 8'b11 << (s2_beat*2);
      s3_data <= s2_ticket ? {ticket, s2_data[247:0]} : s2_data;
    end
  end

  assign bank_request    = s3_pair & {8{s3_valid}};
  assign bank_address    = write_pointer[7:0];
  assign bank_write_data = s3_data;

  // --------------------------------------------------------------------------
  // Slot ring
  // --------------------------------------------------------------------------

  // A slot becomes visible to FETCH on the edge after its chunk 7 is granted
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (s3_go && s3_beat == 2'd3) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_occupancy <= '0;
      ring_full      <= 1'b0;
    end else begin
      ring_occupancy <= write_pointer - retire_view;
      ring_full      <= write_pointer - retire_view == 9'd256;
    end
  end

  // --------------------------------------------------------------------------
  // FETCH service
  // --------------------------------------------------------------------------

  // A port sees its grant one cycle late, so its request of that cycle is
  // masked to avoid handing it a second slot. One slot is handed out per
  // cycle, in round-robin order. With no header left, every waiting FETCH is
  // answered empty at once, so that polling threads do not hold up their
  // ports' other requests.
  logic [7:0]     fetch_candidates;
  logic [7:0]     fetch_masked;
  logic [7:0]     fetch_pick;
  logic [7:0]     fetch_priority;
  logic [8:0]     dispatch_pointer;
  logic           ring_empty;

  assign fetch_candidates = fetch_request & ~fetch_grant;
  assign fetch_masked     = fetch_candidates & fetch_priority;
  assign ring_empty       = dispatch_pointer == write_pointer;

  always_comb begin
    if (|fetch_masked) begin
      fetch_pick = fetch_masked & ~below(fetch_masked);
    end else begin
      fetch_pick = fetch_candidates & ~below(fetch_candidates);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_grant      <= '0;
      fetch_empty      <= 1'b0;
      fetch_slot       <= '0;
      fetch_priority   <= '1;
      dispatch_pointer <= '0;
      slot_dispatched  <= 1'b0;
      header_waiting   <= 1'b0;
    end else begin
      header_waiting  <= !ring_empty;
      fetch_empty     <= ring_empty;
      fetch_slot      <= ring_empty ? 8'd0 : dispatch_pointer[7:0];
      slot_dispatched <= |fetch_pick & !ring_empty;
      if (ring_empty) begin
        fetch_grant <= fetch_candidates;
      end else begin
        fetch_grant <= fetch_pick;
        if (|fetch_pick) begin
          fetch_priority   <= below(fetch_pick);
          dispatch_pointer <= dispatch_pointer + 9'd1;
        end
      end
    end
  end

endmodule
