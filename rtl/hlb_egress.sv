// ============================================================================
// hlb_egress.sv : release unit, done marks and write-back stream
// ============================================================================

module hlb_egress
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           egress_pause,

  // DONE from the ports
  input  logic [7:0]     done_valid,
  input  logic [63:0]    done_slot,
  output logic [3:0]     done_dropped_count,

  // Slot ring
  input  logic           slot_dispatched,
  output logic [8:0]     retire_pointer,

  // Bank reads, one bank pair per beat
  output logic [7:0]     bank_request,
  output logic [7:0]     bank_address,

  // Read return in the south band
  output logic           return_enable,
  output logic [1:0]     return_beat,
  input  logic [255:0]   return_data,

  // Write-back
  output logic           hdr_out_valid,
  input  logic           hdr_out_ready,
  output logic [255:0]   hdr_out_data,
  output logic           hdr_out_last,
  output logic           header_out
);

  // Five beats cover the loop from the issue decision to the pop at the
  // output register, so the stream can run at one beat per cycle. The output
  // register and the FIFO hold all five.
  localparam int CREDITS    = 5;
  localparam int FIFO_DEPTH = 4;

  logic           read_valid;
  logic [1:0]     read_beat;
  logic           freeing;
  logic [7:0]     retire_ahead;

  // The last pair of a frame is read in this cycle, so the slot is free from
  // the next edge on
  assign freeing      = read_valid && read_beat == 2'd3;
  assign bank_address = retire_pointer[7:0];

  // --------------------------------------------------------------------------
  // DONE check
  // --------------------------------------------------------------------------

  logic [7:0]     check_valid;
  logic [63:0]    check_slot;
  logic [8:0]     handed_out;
  logic [7:0]     marked;
  logic [7:0]     dropped;
  logic [3:0]     dropped_count;

  // The dispatcher hands out at most one slot per cycle, so handed_out can
  // follow it by steps. It lags the dispatcher by one cycle, which only
  // drops a DONE that no thread can have sent yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= '0;
      handed_out  <= '0;
    end else begin
      check_valid <= done_valid;
      if (slot_dispatched && !freeing) begin
        handed_out <= handed_out + 9'd1;
      end else if (!slot_dispatched && freeing) begin
        handed_out <= handed_out - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= done_slot;
  end

  // A DONE for the slot retired in this cycle counts as late and is dropped
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [7:0] offset;
      offset         = check_slot[port*8 +: 8] - retire_pointer[7:0];
      marked[port]   = check_valid[port]
                     && {1'b0, offset} < handed_out
                     && !(freeing && offset == 8'd0);
      dropped[port]  = check_valid[port] && !marked[port];
    end
  end

  always_comb begin
    dropped_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      dropped_count = dropped_count + {3'd0, dropped[port]};
    end
  end

  // --------------------------------------------------------------------------
  // Done marks
  // --------------------------------------------------------------------------

  logic [7:0]     mark_valid;
  logic [63:0]    mark_slot;
  logic [255:0]   done_marks;
  logic [255:0]   mark_set;
  logic [255:0]   mark_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid         <= '0;
      done_dropped_count <= '0;
    end else begin
      mark_valid         <= marked;
      done_dropped_count <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot <= check_slot;
  end

  always_comb begin
    mark_set = '0;
    for (int port = 0; port < PORTS; port++) begin
      mark_set = mark_set | ({255'd0, mark_valid[port]} << mark_slot[port*8 +: 8]);
    end
  end

  // A repeated DONE can reach the marks as its slot is freed. The clear wins,
  // so the slot's next header is not marked.
  assign mark_clear = {255'd0, freeing} << retire_pointer[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_marks <= '0;
    end else begin
      done_marks <= (done_marks | mark_set) & ~mark_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic           frame_open;
  logic [1:0]     next_beat;
  logic           next_marked;
  logic           pop;
  logic           credit;
  logic           issue;
  logic [1:0]     issue_beat;
  logic [2:0]     committed;

  assign pop         = hdr_out_valid & hdr_out_ready;
  assign next_marked = freeing ? done_marks[retire_ahead] : done_marks[retire_pointer[7:0]];
  assign credit      = committed < 3'(CREDITS) || pop;
  assign issue       = credit & (frame_open | next_marked);
  assign issue_beat  = frame_open ? next_beat : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      read_beat      <= '0;
      bank_request   <= '0;
      frame_open     <= 1'b0;
      next_beat      <= '0;
      committed      <= '0;
      retire_pointer <= '0;
      retire_ahead   <= 8'd1;
    end else begin
      read_valid   <= issue;
      read_beat    <= issue_beat;
      bank_request <= issue ? 8'b11 << (issue_beat*2) : 8'd0;
      if (issue) begin
        frame_open <= issue_beat != 2'd3;
        next_beat  <= issue_beat + 2'd1;
      end
      if (issue && !pop) begin
        committed <= committed + 3'd1;
      end else if (!issue && pop) begin
        committed <= committed - 3'd1;
      end
      if (freeing) begin
        retire_pointer <= retire_pointer + 9'd1;
        retire_ahead   <= retire_ahead + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return tags
  // --------------------------------------------------------------------------

  logic           tag_a_valid;
  logic [1:0]     tag_a_beat;
  logic           tag_b_valid;
  logic [1:0]     tag_b_beat;
  logic           tag_c_valid;
  logic           tag_c_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      tag_c_valid <= 1'b0;
    end else begin
      tag_a_valid <= read_valid;
      tag_b_valid <= tag_a_valid;
      tag_c_valid <= tag_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_a_beat <= read_beat;
    tag_b_beat <= tag_a_beat;
    tag_c_last <= tag_b_beat == 2'd3;
  end

  assign return_enable = tag_b_valid;
  assign return_beat   = tag_b_beat;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic           out_full;
  logic           out_first;
  logic           loaded_last;
  logic           out_load;
  logic           out_valid_next;
  logic           fifo_push;
  logic           fifo_pop;
  logic           fifo_filled;
  logic [2:0]     fifo_count;
  logic [1:0]     fifo_head;
  logic [1:0]     fifo_tail;
  logic [255:0]   fifo_data [FIFO_DEPTH];
  logic           fifo_last [FIFO_DEPTH];
  logic [255:0]   candidate_data;
  logic           candidate_last;

  assign fifo_filled    = fifo_count != 3'd0;
  assign candidate_data = fifo_filled ? fifo_data[fifo_head] : return_data;
  assign candidate_last = fifo_filled ? fifo_last[fifo_head] : tag_c_last;
  assign out_load       = (!out_full | pop) & (fifo_filled | tag_c_valid);
  assign fifo_pop       = out_load & fifo_filled;
  assign fifo_push      = tag_c_valid & !(out_load & !fifo_filled);

  // A beat that starts a frame may wait in the output register with valid
  // low while the pause is set. Once valid is high it stays until taken.
  always_comb begin
    if (out_load) begin
      out_valid_next = !(egress_pause & loaded_last);
    end else if (out_full & !pop) begin
      out_valid_next = hdr_out_valid | !(egress_pause & out_first);
    end else begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_full      <= 1'b0;
      hdr_out_valid <= 1'b0;
      out_first     <= 1'b0;
      loaded_last   <= 1'b1;
      fifo_count    <= '0;
      fifo_head     <= '0;
      fifo_tail     <= '0;
      header_out    <= 1'b0;
    end else begin
      out_full      <= out_load | (out_full & !pop);
      hdr_out_valid <= out_valid_next;
      header_out    <= pop & hdr_out_last;
      if (out_load) begin
        out_first   <= loaded_last;
        loaded_last <= candidate_last;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!fifo_push && fifo_pop) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  // FIFO entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic         load;
    logic         gated_clk;
    logic [255:0] data;
    logic         last;

    assign load = (fifo_push && fifo_tail == 2'(entry)) || reset;

    hlb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= return_data;
      last <= tag_c_last;
    end

    assign fifo_data[entry] = data;
    assign fifo_last[entry] = last;
  end

  // Output register
  logic           out_data_load;
  logic           out_data_clk;

  assign out_data_load = out_load | reset;

  hlb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (reset) begin
      hdr_out_data <= '0;
      hdr_out_last <= 1'b0;
    end else begin
      hdr_out_data <= candidate_data;
      hdr_out_last <= candidate_last;
    end
  end

endmodule
