// ============================================================================
// writeback_hold_delta.sv : netlist change of the write-back hold ECO
// ============================================================================

// The logic that the write-back hold adds to release 1.0, written against
// the nets of the routed database. Every input carries a net of that database,
// most of them a register's inverted output, and each output replaces one.
// The two instance names give the new registers the names that synthesis of
// the patched RTL gives them. gate_clk is the core clock at the level of the
// tree where the register block's clock gates are fed.
module writeback_hold_delta (
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        reset,
  input  logic        scan_en,

  // Register block
  input  logic        request_seen_n,
  input  logic        ack_level_n,
  input  logic        request_write_n,
  input  logic [5:0]  request_address_n,
  input  logic [15:0] request_data_n,
  input  logic [15:0] read_value_old,
  output logic [15:0] read_value_new,

  // Release unit
  input  logic        header_in_n,
  input  logic [8:0]  ring_occupancy_n,
  input  logic        frame_open_n,
  input  logic        no_issue_old,
  output logic        no_issue_new
);

  logic [7:0] hold_depth;
  logic [7:0] hold_idle;

  writeback_hold_regs u_regs (
    .gate_clk          (gate_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_seen_n    (request_seen_n),
    .ack_level_n       (ack_level_n),
    .request_write_n   (request_write_n),
    .request_address_n (request_address_n),
    .request_data_n    (request_data_n),
    .read_value_old    (read_value_old),
    .read_value_new    (read_value_new),
    .hold_depth        (hold_depth),
    .hold_idle         (hold_idle)
  );

  writeback_hold_egress u_egress (
    .clk              (clk),
    .reset            (reset),
    .hold_depth       (hold_depth),
    .hold_idle        (hold_idle),
    .header_in_n      (header_in_n),
    .ring_occupancy_n (ring_occupancy_n),
    .frame_open_n     (frame_open_n),
    .no_issue_old     (no_issue_old),
    .no_issue_new     (no_issue_new)
  );

endmodule

// ----------------------------------------------------------------------------
// Register block part
// ----------------------------------------------------------------------------

module writeback_hold_regs (
  input  logic        gate_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request_seen_n,
  input  logic        ack_level_n,
  input  logic        request_write_n,
  input  logic [5:0]  request_address_n,
  input  logic [15:0] request_data_n,
  input  logic [15:0] read_value_old,
  output logic [15:0] read_value_new,
  output logic [7:0]  hold_depth,
  output logic [7:0]  hold_idle
);

  logic [5:0] address;
  logic       access;
  logic       select_id;
  logic       select_hold;
  logic       hold_enable;
  logic       hold_clk;

  assign address     = ~request_address_n;
  assign access      = ~request_seen_n & ack_level_n & ~reset;
  assign select_id   = address == 6'h00;
  assign select_hold = address == 6'h0B;
  assign hold_enable = reset | (access & ~request_write_n & select_hold);

  hlb_clock_gate u_hold_gate (
    .clk         (gate_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold_depth <= 8'd40;
      hold_idle  <= 8'd32;
    end else begin
      hold_depth <= ~request_data_n[7:0];
      hold_idle  <= ~request_data_n[15:8];
    end
  end

  // Address 0x0B read 0 before. The identifier's revision goes from 1 to 2.
  always_comb begin
    read_value_new = read_value_old | ({16{select_hold}} & {hold_idle, hold_depth});
    read_value_new[0] = (read_value_old[0] & ~select_id) | (select_hold & hold_depth[0]);
    read_value_new[1] = read_value_old[1] | select_id | (select_hold & hold_depth[1]);
  end

endmodule

// ----------------------------------------------------------------------------
// Release unit part
// ----------------------------------------------------------------------------

module writeback_hold_egress (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] hold_depth,
  input  logic [7:0] hold_idle,
  input  logic       header_in_n,
  input  logic [8:0] ring_occupancy_n,
  input  logic       frame_open_n,
  input  logic       no_issue_old,
  output logic       no_issue_new
);

  logic [7:0] idle_count;
  logic       hold_release;
  logic [8:0] ring_occupancy;

  assign ring_occupancy = ~ring_occupancy_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count   <= '0;
      hold_release <= 1'b0;
    end else begin
      if (!header_in_n) begin
        idle_count <= '0;
      end else if (idle_count != 8'hFF) begin
        idle_count <= idle_count + 8'd1;
      end
      hold_release <= hold_depth == 8'd0
                   || ring_occupancy > {1'b0, hold_depth}
                   || idle_count >= hold_idle;
    end
  end

  // no_issue_old is high while the frame is closed and the next done mark is
  // missing. A closed frame now also waits for the hold.
  assign no_issue_new = no_issue_old | (frame_open_n & ~hold_release);

endmodule
