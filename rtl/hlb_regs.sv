// ============================================================================
// hlb_regs.sv : register port, clock crossing and register map
// ============================================================================

module hlb_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Events
  input  logic        header_in,
  input  logic        header_out,
  input  logic        frame_dropped,
  input  logic        unlock_dropped,
  input  logic        lock_dropped,
  input  logic [3:0]  done_dropped_count,
  input  logic [3:0]  op_dropped_count,

  // Status
  input  logic        init_done,
  input  logic        ring_full,
  input  logic [8:0]  ring_occupancy,
  input  logic        ingress_discarding,

  // Control
  output logic        ingress_pause,
  output logic        egress_pause
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_ID             = 6'h00;
  localparam logic [5:0]  ADDR_STATUS         = 6'h01;
  localparam logic [5:0]  ADDR_CONTROL        = 6'h02;
  localparam logic [5:0]  ADDR_HEADERS_IN     = 6'h03;
  localparam logic [5:0]  ADDR_HEADERS_OUT    = 6'h04;
  localparam logic [5:0]  ADDR_FRAMES_DROPPED = 6'h05;
  localparam logic [5:0]  ADDR_DONE_DROPPED   = 6'h06;
  localparam logic [5:0]  ADDR_UNLOCK_DROPPED = 6'h07;
  localparam logic [5:0]  ADDR_LOCK_DROPPED   = 6'h08;
  localparam logic [5:0]  ADDR_OP_DROPPED     = 6'h09;
  localparam logic [5:0]  ADDR_SCRATCH        = 6'h0A;

  localparam logic [31:0] ID_VALUE            = 32'h484C_4201;

  localparam int          COUNTERS            = 7;

  // --------------------------------------------------------------------------
  // Register domain: request side of the handshake
  // --------------------------------------------------------------------------

  logic        core_in_reset;
  logic        ack_level;
  logic        ack_seen;
  logic        request_level;
  logic        armed;
  logic        start;
  logic        complete;

  hlb_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (reset),
    .data_out (core_in_reset)
  );

  hlb_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // A new transfer also waits for the last acknowledge to fall, which a
  // register reset can leave in flight.
  assign start    = reg_req & armed & ~request_level & ~ack_seen & ~core_in_reset;
  assign complete = request_level & ack_seen & ~core_in_reset;

  // A request still high after its acknowledge starts nothing until it falls.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_level <= 1'b0;
      armed         <= 1'b1;
      reg_ack       <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (!reg_req) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      reg_ack <= complete;
    end
  end

  // Request hold
  logic        request_clk;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;

  hlb_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= reg_write;
    request_address <= reg_addr;
    request_data    <= reg_wdata;
  end

  // Scratch register
  logic        scratch_clk;
  logic        scratch_enable;
  logic [31:0] scratch;

  assign scratch_enable = reg_reset | (complete & request_write & (request_address == ADDR_SCRATCH));

  hlb_clock_gate u_scratch_gate (
    .clk         (reg_clk),
    .enable      (scratch_enable),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reg_reset) begin
      scratch <= '0;
    end else begin
      scratch <= request_data;
    end
  end

  // Read data
  logic        response_clk;
  logic [31:0] core_read_data;

  hlb_clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (request_address == ADDR_SCRATCH) begin
      reg_rdata <= scratch;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core domain: acknowledge side of the handshake
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        access;

  hlb_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Access is held off in reset so that the read data stays frozen while the
  // register domain may still take it on an acknowledge from before the reset.
  assign access = request_seen & ~ack_level & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_seen;
    end
  end

  // Control register
  logic        control_clk;
  logic        control_enable;

  assign control_enable = reset | (access & request_write & (request_address == ADDR_CONTROL));

  hlb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      ingress_pause <= 1'b0;
      egress_pause  <= 1'b0;
    end else begin
      ingress_pause <= request_data[0];
      egress_pause  <= request_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Core domain: status and counters
  // --------------------------------------------------------------------------

  logic       sampled_init_done;
  logic       sampled_ring_full;
  logic [8:0] sampled_ring_occupancy;
  logic       sampled_ingress_discarding;
  logic       sampled_header_in;
  logic       sampled_header_out;
  logic       sampled_frame_dropped;
  logic [3:0] sampled_done_dropped_count;
  logic       sampled_unlock_dropped;
  logic       sampled_lock_dropped;
  logic [3:0] sampled_op_dropped_count;
  logic [3:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    sampled_init_done          <= init_done;
    sampled_ring_full          <= ring_full;
    sampled_ring_occupancy     <= ring_occupancy;
    sampled_ingress_discarding <= ingress_discarding;
    sampled_header_in          <= header_in;
    sampled_header_out         <= header_out;
    sampled_frame_dropped      <= frame_dropped;
    sampled_done_dropped_count <= done_dropped_count;
    sampled_unlock_dropped     <= unlock_dropped;
    sampled_lock_dropped       <= lock_dropped;
    sampled_op_dropped_count   <= op_dropped_count;
  end

  // Counter steps, in address order from HEADERS_IN
  assign increment[0] = {3'd0, sampled_header_in};
  assign increment[1] = {3'd0, sampled_header_out};
  assign increment[2] = {3'd0, sampled_frame_dropped};
  assign increment[3] = sampled_done_dropped_count;
  assign increment[4] = {3'd0, sampled_unlock_dropped};
  assign increment[5] = {3'd0, sampled_lock_dropped};
  assign increment[6] = sampled_op_dropped_count;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [31:0] value;

    assign counter_enable = reset | (increment[index] != 4'd0);

    hlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core domain: read data
  // --------------------------------------------------------------------------

  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_STATUS:         read_value = {18'd0, sampled_ingress_discarding, sampled_ring_occupancy, 2'd0, sampled_ring_full, sampled_init_done};
      ADDR_CONTROL:        read_value = {30'd0, egress_pause, ingress_pause};
      ADDR_HEADERS_IN:     read_value = g_counter[0].value;
      ADDR_HEADERS_OUT:    read_value = g_counter[1].value;
      ADDR_FRAMES_DROPPED: read_value = g_counter[2].value;
      ADDR_DONE_DROPPED:   read_value = g_counter[3].value;
      ADDR_UNLOCK_DROPPED: read_value = g_counter[4].value;
      ADDR_LOCK_DROPPED:   read_value = g_counter[5].value;
      ADDR_OP_DROPPED:     read_value = g_counter[6].value;
      default:             read_value = '0;
    endcase
  end

  // The value is taken in the access cycle and held until the next access, so
  // it is stable whenever the register domain samples it.
  hlb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
