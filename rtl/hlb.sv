// ============================================================================
// hlb.sv : header prefetch-and-lock buffer, top level
// ============================================================================

module hlb
  import hlb_pkg::*;
(
  // Clocks and resets
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reg_clk,
  input  logic           reg_rst_n,

  // Header ingress
  input  logic           hdr_in_valid,
  output logic           hdr_in_ready,
  input  logic [255:0]   hdr_in_data,
  input  logic           hdr_in_last,

  // Write-back
  output logic           hdr_out_valid,
  input  logic           hdr_out_ready,
  output logic [255:0]   hdr_out_data,
  output logic           hdr_out_last,

  // Pass-through
  input  logic [511:0]   pt_in_data,
  input  logic [31:0]    pt_in_side,
  output logic [511:0]   pt_out_data,
  output logic [31:0]    pt_out_side,

  // Core port 0
  input  logic           core0_req_valid,
  output logic           core0_req_ready,
  input  logic [2:0]     core0_req_op,
  input  logic [2:0]     core0_req_thread,
  input  logic [7:0]     core0_req_slot,
  input  logic [2:0]     core0_req_chunk,
  input  logic [9:0]     core0_req_bucket,
  input  logic [7:0]     core0_req_ticket,
  input  logic [127:0]   core0_req_data,
  output logic           core0_rsp_valid,
  output logic [2:0]     core0_rsp_thread,
  output logic           core0_rsp_empty,
  output logic [7:0]     core0_rsp_slot,
  output logic [127:0]   core0_rsp_data,
  output logic           core0_grant_valid,
  output logic [2:0]     core0_grant_thread,
  output logic           core0_grant_retry,

  // Core port 1
  input  logic           core1_req_valid,
  output logic           core1_req_ready,
  input  logic [2:0]     core1_req_op,
  input  logic [2:0]     core1_req_thread,
  input  logic [7:0]     core1_req_slot,
  input  logic [2:0]     core1_req_chunk,
  input  logic [9:0]     core1_req_bucket,
  input  logic [7:0]     core1_req_ticket,
  input  logic [127:0]   core1_req_data,
  output logic           core1_rsp_valid,
  output logic [2:0]     core1_rsp_thread,
  output logic           core1_rsp_empty,
  output logic [7:0]     core1_rsp_slot,
  output logic [127:0]   core1_rsp_data,
  output logic           core1_grant_valid,
  output logic [2:0]     core1_grant_thread,
  output logic           core1_grant_retry,

  // Core port 2
  input  logic           core2_req_valid,
  output logic           core2_req_ready,
  input  logic [2:0]     core2_req_op,
  input  logic [2:0]     core2_req_thread,
  input  logic [7:0]     core2_req_slot,
  input  logic [2:0]     core2_req_chunk,
  input  logic [9:0]     core2_req_bucket,
  input  logic [7:0]     core2_req_ticket,
  input  logic [127:0]   core2_req_data,
  output logic           core2_rsp_valid,
  output logic [2:0]     core2_rsp_thread,
  output logic           core2_rsp_empty,
  output logic [7:0]     core2_rsp_slot,
  output logic [127:0]   core2_rsp_data,
  output logic           core2_grant_valid,
  output logic [2:0]     core2_grant_thread,
  output logic           core2_grant_retry,

  // Core port 3
  input  logic           core3_req_valid,
  output logic           core3_req_ready,
  input  logic [2:0]     core3_req_op,
  input  logic [2:0]     core3_req_thread,
  input  logic [7:0]     core3_req_slot,
  input  logic [2:0]     core3_req_chunk,
  input  logic [9:0]     core3_req_bucket,
  input  logic [7:0]     core3_req_ticket,
  input  logic [127:0]   core3_req_data,
  output logic           core3_rsp_valid,
  output logic [2:0]     core3_rsp_thread,
  output logic           core3_rsp_empty,
  output logic [7:0]     core3_rsp_slot,
  output logic [127:0]   core3_rsp_data,
  output logic           core3_grant_valid,
  output logic [2:0]     core3_grant_thread,
  output logic           core3_grant_retry,

  // Core port 4
  input  logic           core4_req_valid,
  output logic           core4_req_ready,
  input  logic [2:0]     core4_req_op,
  input  logic [2:0]     core4_req_thread,
  input  logic [7:0]     core4_req_slot,
  input  logic [2:0]     core4_req_chunk,
  input  logic [9:0]     core4_req_bucket,
  input  logic [7:0]     core4_req_ticket,
  input  logic [127:0]   core4_req_data,
  output logic           core4_rsp_valid,
  output logic [2:0]     core4_rsp_thread,
  output logic           core4_rsp_empty,
  output logic [7:0]     core4_rsp_slot,
  output logic [127:0]   core4_rsp_data,
  output logic           core4_grant_valid,
  output logic [2:0]     core4_grant_thread,
  output logic           core4_grant_retry,

  // Core port 5
  input  logic           core5_req_valid,
  output logic           core5_req_ready,
  input  logic [2:0]     core5_req_op,
  input  logic [2:0]     core5_req_thread,
  input  logic [7:0]     core5_req_slot,
  input  logic [2:0]     core5_req_chunk,
  input  logic [9:0]     core5_req_bucket,
  input  logic [7:0]     core5_req_ticket,
  input  logic [127:0]   core5_req_data,
  output logic           core5_rsp_valid,
  output logic [2:0]     core5_rsp_thread,
  output logic           core5_rsp_empty,
  output logic [7:0]     core5_rsp_slot,
  output logic [127:0]   core5_rsp_data,
  output logic           core5_grant_valid,
  output logic [2:0]     core5_grant_thread,
  output logic           core5_grant_retry,

  // Core port 6
  input  logic           core6_req_valid,
  output logic           core6_req_ready,
  input  logic [2:0]     core6_req_op,
  input  logic [2:0]     core6_req_thread,
  input  logic [7:0]     core6_req_slot,
  input  logic [2:0]     core6_req_chunk,
  input  logic [9:0]     core6_req_bucket,
  input  logic [7:0]     core6_req_ticket,
  input  logic [127:0]   core6_req_data,
  output logic           core6_rsp_valid,
  output logic [2:0]     core6_rsp_thread,
  output logic           core6_rsp_empty,
  output logic [7:0]     core6_rsp_slot,
  output logic [127:0]   core6_rsp_data,
  output logic           core6_grant_valid,
  output logic [2:0]     core6_grant_thread,
  output logic           core6_grant_retry,

  // Core port 7
  input  logic           core7_req_valid,
  output logic           core7_req_ready,
  input  logic [2:0]     core7_req_op,
  input  logic [2:0]     core7_req_thread,
  input  logic [7:0]     core7_req_slot,
  input  logic [2:0]     core7_req_chunk,
  input  logic [9:0]     core7_req_bucket,
  input  logic [7:0]     core7_req_ticket,
  input  logic [127:0]   core7_req_data,
  output logic           core7_rsp_valid,
  output logic [2:0]     core7_rsp_thread,
  output logic           core7_rsp_empty,
  output logic [7:0]     core7_rsp_slot,
  output logic [127:0]   core7_rsp_data,
  output logic           core7_grant_valid,
  output logic [2:0]     core7_grant_thread,
  output logic           core7_grant_retry,

  // Register port
  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_write,
  input  logic [5:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,

  // Scan
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic           core_reset_n;
  logic           reg_reset_n;
  logic           reset;
  logic           reg_reset;

  hlb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  hlb_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (reg_reset_n)
  );

  assign reset     = !core_reset_n;
  assign reg_reset = !reg_reset_n;

  // --------------------------------------------------------------------------
  // Core port pins
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]       port_req_valid;
  logic [PORTS-1:0]       port_req_ready;
  logic [PORTS*3-1:0]     port_req_op;
  logic [PORTS*3-1:0]     port_req_thread;
  logic [PORTS*8-1:0]     port_req_slot;
  logic [PORTS*3-1:0]     port_req_chunk;
  logic [PORTS*10-1:0]    port_req_bucket;
  logic [PORTS*8-1:0]     port_req_ticket;
  logic [PORTS*128-1:0]   port_req_data;
  logic [PORTS-1:0]       port_rsp_valid;
  logic [PORTS*3-1:0]     port_rsp_thread;
  logic [PORTS-1:0]       port_rsp_empty;
  logic [PORTS*8-1:0]     port_rsp_slot;
  logic [PORTS*128-1:0]   port_rsp_data;
  logic [PORTS-1:0]       port_grant_valid;
  logic [PORTS*3-1:0]     port_grant_thread;
  logic [PORTS-1:0]       port_grant_retry;

  // Core port 0
  assign port_req_valid[0]            = core0_req_valid;
  assign port_req_op[2:0]             = core0_req_op;
  assign port_req_thread[2:0]         = core0_req_thread;
  assign port_req_slot[7:0]           = core0_req_slot;
  assign port_req_chunk[2:0]          = core0_req_chunk;
  assign port_req_bucket[9:0]         = core0_req_bucket;
  assign port_req_ticket[7:0]         = core0_req_ticket;
  assign port_req_data[127:0]         = core0_req_data;
  assign core0_req_ready              = port_req_ready[0];
  assign core0_rsp_valid              = port_rsp_valid[0];
  assign core0_rsp_thread             = port_rsp_thread[2:0];
  assign core0_rsp_empty              = port_rsp_empty[0];
  assign core0_rsp_slot               = port_rsp_slot[7:0];
  assign core0_rsp_data               = port_rsp_data[127:0];
  assign core0_grant_valid            = port_grant_valid[0];
  assign core0_grant_thread           = port_grant_thread[2:0];
  assign core0_grant_retry            = port_grant_retry[0];

  // Core port 1
  assign port_req_valid[1]            = core1_req_valid;
  assign port_req_op[5:3]             = core1_req_op;
  assign port_req_thread[5:3]         = core1_req_thread;
  assign port_req_slot[15:8]          = core1_req_slot;
  assign port_req_chunk[5:3]          = core1_req_chunk;
  assign port_req_bucket[19:10]       = core1_req_bucket;
  assign port_req_ticket[15:8]        = core1_req_ticket;
  assign port_req_data[255:128]       = core1_req_data;
  assign core1_req_ready              = port_req_ready[1];
  assign core1_rsp_valid              = port_rsp_valid[1];
  assign core1_rsp_thread             = port_rsp_thread[5:3];
  assign core1_rsp_empty              = port_rsp_empty[1];
  assign core1_rsp_slot               = port_rsp_slot[15:8];
  assign core1_rsp_data               = port_rsp_data[255:128];
  assign core1_grant_valid            = port_grant_valid[1];
  assign core1_grant_thread           = port_grant_thread[5:3];
  assign core1_grant_retry            = port_grant_retry[1];

  // Core port 2
  assign port_req_valid[2]            = core2_req_valid;
  assign port_req_op[8:6]             = core2_req_op;
  assign port_req_thread[8:6]         = core2_req_thread;
  assign port_req_slot[23:16]         = core2_req_slot;
  assign port_req_chunk[8:6]          = core2_req_chunk;
  assign port_req_bucket[29:20]       = core2_req_bucket;
  assign port_req_ticket[23:16]       = core2_req_ticket;
  assign port_req_data[383:256]       = core2_req_data;
  assign core2_req_ready              = port_req_ready[2];
  assign core2_rsp_valid              = port_rsp_valid[2];
  assign core2_rsp_thread             = port_rsp_thread[8:6];
  assign core2_rsp_empty              = port_rsp_empty[2];
  assign core2_rsp_slot               = port_rsp_slot[23:16];
  assign core2_rsp_data               = port_rsp_data[383:256];
  assign core2_grant_valid            = port_grant_valid[2];
  assign core2_grant_thread           = port_grant_thread[8:6];
  assign core2_grant_retry            = port_grant_retry[2];

  // Core port 3
  assign port_req_valid[3]            = core3_req_valid;
  assign port_req_op[11:9]            = core3_req_op;
  assign port_req_thread[11:9]        = core3_req_thread;
  assign port_req_slot[31:24]         = core3_req_slot;
  assign port_req_chunk[11:9]         = core3_req_chunk;
  assign port_req_bucket[39:30]       = core3_req_bucket;
  assign port_req_ticket[31:24]       = core3_req_ticket;
  assign port_req_data[511:384]       = core3_req_data;
  assign core3_req_ready              = port_req_ready[3];
  assign core3_rsp_valid              = port_rsp_valid[3];
  assign core3_rsp_thread             = port_rsp_thread[11:9];
  assign core3_rsp_empty              = port_rsp_empty[3];
  assign core3_rsp_slot               = port_rsp_slot[31:24];
  assign core3_rsp_data               = port_rsp_data[511:384];
  assign core3_grant_valid            = port_grant_valid[3];
  assign core3_grant_thread           = port_grant_thread[11:9];
  assign core3_grant_retry            = port_grant_retry[3];

  // Core port 4
  assign port_req_valid[4]            = core4_req_valid;
  assign port_req_op[14:12]           = core4_req_op;
  assign port_req_thread[14:12]       = core4_req_thread;
  assign port_req_slot[39:32]         = core4_req_slot;
  assign port_req_chunk[14:12]        = core4_req_chunk;
  assign port_req_bucket[49:40]       = core4_req_bucket;
  assign port_req_ticket[39:32]       = core4_req_ticket;
  assign port_req_data[639:512]       = core4_req_data;
  assign core4_req_ready              = port_req_ready[4];
  assign core4_rsp_valid              = port_rsp_valid[4];
  assign core4_rsp_thread             = port_rsp_thread[14:12];
  assign core4_rsp_empty              = port_rsp_empty[4];
  assign core4_rsp_slot               = port_rsp_slot[39:32];
  assign core4_rsp_data               = port_rsp_data[639:512];
  assign core4_grant_valid            = port_grant_valid[4];
  assign core4_grant_thread           = port_grant_thread[14:12];
  assign core4_grant_retry            = port_grant_retry[4];

  // Core port 5
  assign port_req_valid[5]            = core5_req_valid;
  assign port_req_op[17:15]           = core5_req_op;
  assign port_req_thread[17:15]       = core5_req_thread;
  assign port_req_slot[47:40]         = core5_req_slot;
  assign port_req_chunk[17:15]        = core5_req_chunk;
  assign port_req_bucket[59:50]       = core5_req_bucket;
  assign port_req_ticket[47:40]       = core5_req_ticket;
  assign port_req_data[767:640]       = core5_req_data;
  assign core5_req_ready              = port_req_ready[5];
  assign core5_rsp_valid              = port_rsp_valid[5];
  assign core5_rsp_thread             = port_rsp_thread[17:15];
  assign core5_rsp_empty              = port_rsp_empty[5];
  assign core5_rsp_slot               = port_rsp_slot[47:40];
  assign core5_rsp_data               = port_rsp_data[767:640];
  assign core5_grant_valid            = port_grant_valid[5];
  assign core5_grant_thread           = port_grant_thread[17:15];
  assign core5_grant_retry            = port_grant_retry[5];

  // Core port 6
  assign port_req_valid[6]            = core6_req_valid;
  assign port_req_op[20:18]           = core6_req_op;
  assign port_req_thread[20:18]       = core6_req_thread;
  assign port_req_slot[55:48]         = core6_req_slot;
  assign port_req_chunk[20:18]        = core6_req_chunk;
  assign port_req_bucket[69:60]       = core6_req_bucket;
  assign port_req_ticket[55:48]       = core6_req_ticket;
  assign port_req_data[895:768]       = core6_req_data;
  assign core6_req_ready              = port_req_ready[6];
  assign core6_rsp_valid              = port_rsp_valid[6];
  assign core6_rsp_thread             = port_rsp_thread[20:18];
  assign core6_rsp_empty              = port_rsp_empty[6];
  assign core6_rsp_slot               = port_rsp_slot[55:48];
  assign core6_rsp_data               = port_rsp_data[895:768];
  assign core6_grant_valid            = port_grant_valid[6];
  assign core6_grant_thread           = port_grant_thread[20:18];
  assign core6_grant_retry            = port_grant_retry[6];

  // Core port 7
  assign port_req_valid[7]            = core7_req_valid;
  assign port_req_op[23:21]           = core7_req_op;
  assign port_req_thread[23:21]       = core7_req_thread;
  assign port_req_slot[63:56]         = core7_req_slot;
  assign port_req_chunk[23:21]        = core7_req_chunk;
  assign port_req_bucket[79:70]       = core7_req_bucket;
  assign port_req_ticket[63:56]       = core7_req_ticket;
  assign port_req_data[1023:896]      = core7_req_data;
  assign core7_req_ready              = port_req_ready[7];
  assign core7_rsp_valid              = port_rsp_valid[7];
  assign core7_rsp_thread             = port_rsp_thread[23:21];
  assign core7_rsp_empty              = port_rsp_empty[7];
  assign core7_rsp_slot               = port_rsp_slot[63:56];
  assign core7_rsp_data               = port_rsp_data[1023:896];
  assign core7_grant_valid            = port_grant_valid[7];
  assign core7_grant_thread           = port_grant_thread[23:21];
  assign core7_grant_retry            = port_grant_retry[7];

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // Block state
  logic                   init_done;
  logic                   sweep_done;
  logic                   lock_init_done;
  logic                   ingress_pause;
  logic                   egress_pause;

  // Ports to banks, port p at bank b in [p*BANKS + b] or [b*PORTS + p]
  logic [PORTS*BANKS-1:0] port_bank_request;
  logic [PORTS*BANKS-1:0] port_bank_grant;
  logic [PORTS*BANKS-1:0] bank_port_request;
  logic [PORTS*BANKS-1:0] bank_port_grant;
  logic [PORTS-1:0]       port_bank_write;
  logic [PORTS*8-1:0]     port_bank_address;
  logic [PORTS*128-1:0]   port_bank_write_data;

  // Band buses
  logic [BANKS*4-1:0]     north_port_grant;
  logic [BANKS*4-1:0]     south_port_grant;
  logic [BANKS*128-1:0]   north_write_data;
  logic [BANKS*128-1:0]   south_write_data;
  logic [BANKS*128-1:0]   bank_read_data;
  logic [PORTS-1:0]       port_return_enable;
  logic [PORTS*3-1:0]     port_return_bank;
  logic [PORTS*128-1:0]   port_return_data;

  // Dispatcher
  logic [BANKS-1:0]       ingress_bank_request;
  logic [BANKS-1:0]       ingress_bank_grant;
  logic [7:0]             ingress_address;
  logic [255:0]           ingress_write_data;
  logic                   slot_dispatched;
  logic [PORTS-1:0]       fetch_request;
  logic [PORTS-1:0]       fetch_grant;
  logic                   fetch_empty;
  logic [7:0]             fetch_slot;
  logic                   header_waiting;

  // Release unit
  logic [BANKS-1:0]       egress_bank_request;
  logic [7:0]             egress_address;
  logic                   egress_return_enable;
  logic [1:0]             egress_return_beat;
  logic [255:0]           egress_return_data;
  logic [8:0]             retire_pointer;
  logic [PORTS-1:0]       done_valid;
  logic [PORTS*8-1:0]     done_slot;

  // Lock unit
  logic [PORTS-1:0]       lock_valid;
  logic [PORTS-1:0]       lock_release;
  logic [PORTS*3-1:0]     lock_thread;
  logic [PORTS*10-1:0]    lock_bucket;
  logic [PORTS*8-1:0]     lock_ticket;
  logic [PORTS-1:0]       lock_ready;
  logic [PORTS-1:0]       lock_grant_valid;
  logic [PORTS*3-1:0]     lock_grant_thread;

  // Counters and status
  logic                   header_in;
  logic                   header_out;
  logic                   frame_dropped;
  logic                   unlock_dropped;
  logic                   lock_dropped;
  logic [3:0]             done_dropped_count;
  logic [PORTS-1:0]       op_dropped;
  logic [3:0]             op_dropped_count;
  logic                   ring_full;
  logic [8:0]             ring_occupancy;
  logic                   ingress_discarding;

  // Ingress and the core ports open when both counter sweeps are done
  assign init_done = sweep_done & lock_init_done;

  // --------------------------------------------------------------------------
  // Core ports
  // --------------------------------------------------------------------------

  hlb_port u_port [PORTS-1:0] (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .req_valid         (port_req_valid),
    .req_ready         (port_req_ready),
    .req_op            (port_req_op),
    .req_thread        (port_req_thread),
    .req_slot          (port_req_slot),
    .req_chunk         (port_req_chunk),
    .req_bucket        (port_req_bucket),
    .req_ticket        (port_req_ticket),
    .req_data          (port_req_data),
    .rsp_valid         (port_rsp_valid),
    .rsp_thread        (port_rsp_thread),
    .rsp_empty         (port_rsp_empty),
    .rsp_slot          (port_rsp_slot),
    .rsp_data          (port_rsp_data),
    .grant_valid       (port_grant_valid),
    .grant_thread      (port_grant_thread),
    .grant_retry       (port_grant_retry),
    .bank_request      (port_bank_request),
    .bank_write        (port_bank_write),
    .bank_address      (port_bank_address),
    .bank_write_data   (port_bank_write_data),
    .bank_grant        (port_bank_grant),
    .return_enable     (port_return_enable),
    .return_bank       (port_return_bank),
    .return_data       (port_return_data),
    .fetch_request     (fetch_request),
    .fetch_grant       (fetch_grant),
    .fetch_empty       (fetch_empty),
    .fetch_slot        (fetch_slot),
    .header_waiting    (header_waiting),
    .lock_valid        (lock_valid),
    .lock_release      (lock_release),
    .lock_thread       (lock_thread),
    .lock_bucket       (lock_bucket),
    .lock_ticket       (lock_ticket),
    .lock_ready        (lock_ready),
    .lock_grant_valid  (lock_grant_valid),
    .lock_grant_thread (lock_grant_thread),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .op_dropped        (op_dropped)
  );

  always_comb begin
    op_dropped_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      op_dropped_count = op_dropped_count + {3'd0, op_dropped[port]};
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_wiring
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign bank_port_request[bank*PORTS + port] = port_bank_request[port*BANKS + bank];
      assign port_bank_grant[port*BANKS + bank]   = bank_port_grant[bank*PORTS + port];
    end
    for (genvar port = 0; port < 4; port++) begin : g_band_port
      assign north_port_grant[bank*4 + port] = bank_port_grant[bank*PORTS + port];
      assign south_port_grant[bank*4 + port] = bank_port_grant[bank*PORTS + 4 + port];
    end
  end

  hlb_bank u_bank [BANKS-1:0] (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .egress_request    (egress_bank_request),
    .egress_address    (egress_address),
    .ingress_request   (ingress_bank_request),
    .ingress_address   (ingress_address),
    .ingress_grant     (ingress_bank_grant),
    .port_request      (bank_port_request),
    .port_write        (port_bank_write),
    .port_address      (port_bank_address),
    .port_grant        (bank_port_grant),
    .north_write_data  (north_write_data),
    .south_write_data  (south_write_data),
    .read_data         (bank_read_data)
  );

  // --------------------------------------------------------------------------
  // Crossbar bands
  // --------------------------------------------------------------------------

  hlb_xbar_band #(
    .INGRESS (1'b1),
    .EGRESS  (1'b0)
  ) u_band_north (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .port_write_data   (port_bank_write_data[511:0]),
    .port_grant        (north_port_grant),
    .ingress_data      (ingress_write_data),
    .ingress_grant     (ingress_bank_grant),
    .bank_write_data   (north_write_data),
    .bank_read_data    (bank_read_data),
    .return_enable     (port_return_enable[3:0]),
    .return_bank       (port_return_bank[11:0]),
    .return_data       (port_return_data[511:0]),
    .egress_enable     (1'b0),
    .egress_beat       (2'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .egress_data       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  hlb_xbar_band #(
    .INGRESS (1'b0),
    .EGRESS  (1'b1)
  ) u_band_south (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .port_write_data   (port_bank_write_data[1023:512]),
    .port_grant        (south_port_grant),
    .ingress_data      (256'd0),
    .ingress_grant     (8'd0),
    .bank_write_data   (south_write_data),
    .bank_read_data    (bank_read_data),
    .return_enable     (port_return_enable[7:4]),
    .return_bank       (port_return_bank[23:12]),
    .return_data       (port_return_data[1023:512]),
    .egress_enable     (egress_return_enable),
    .egress_beat       (egress_return_beat),
    .egress_data       (egress_return_data)
  );

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  hlb_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .init_done         (init_done),
    .ingress_pause     (ingress_pause),
    .sweep_done        (sweep_done),
    .hdr_in_valid      (hdr_in_valid),
    .hdr_in_ready      (hdr_in_ready),
    .hdr_in_data       (hdr_in_data),
    .hdr_in_last       (hdr_in_last),
    .bank_request      (ingress_bank_request),
    .bank_address      (ingress_address),
    .bank_write_data   (ingress_write_data),
    .egress_request    (egress_bank_request),
    .retire_pointer    (retire_pointer),
    .slot_dispatched   (slot_dispatched),
    .fetch_request     (fetch_request),
    .fetch_grant       (fetch_grant),
    .fetch_empty       (fetch_empty),
    .fetch_slot        (fetch_slot),
    .header_waiting    (header_waiting),
    .header_in         (header_in),
    .frame_dropped     (frame_dropped),
    .discarding        (ingress_discarding),
    .ring_full         (ring_full),
    .ring_occupancy    (ring_occupancy)
  );

  // --------------------------------------------------------------------------
  // Release unit
  // --------------------------------------------------------------------------

  hlb_egress u_egress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .egress_pause       (egress_pause),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_dropped_count (done_dropped_count),
    .slot_dispatched    (slot_dispatched),
    .retire_pointer     (retire_pointer),
    .bank_request       (egress_bank_request),
    .bank_address       (egress_address),
    .return_enable      (egress_return_enable),
    .return_beat        (egress_return_beat),
    .return_data        (egress_return_data),
    .hdr_out_valid      (hdr_out_valid),
    .hdr_out_ready      (hdr_out_ready),
    .hdr_out_data       (hdr_out_data),
    .hdr_out_last       (hdr_out_last),
    .header_out         (header_out)
  );

  // --------------------------------------------------------------------------
  // Lock unit
  // --------------------------------------------------------------------------

  hlb_lock u_lock (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .init_done      (lock_init_done),
    .lock_valid     (lock_valid),
    .lock_release   (lock_release),
    .lock_thread    (lock_thread),
    .lock_bucket    (lock_bucket),
    .lock_ticket    (lock_ticket),
    .lock_ready     (lock_ready),
    .grant_valid    (lock_grant_valid),
    .grant_thread   (lock_grant_thread),
    .unlock_dropped (unlock_dropped),
    .lock_dropped   (lock_dropped)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  hlb_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .header_in          (header_in),
    .header_out         (header_out),
    .frame_dropped      (frame_dropped),
    .unlock_dropped     (unlock_dropped),
    .lock_dropped       (lock_dropped),
    .done_dropped_count (done_dropped_count),
    .op_dropped_count   (op_dropped_count),
    .init_done          (init_done),
    .ring_full          (ring_full),
    .ring_occupancy     (ring_occupancy),
    .ingress_discarding (ingress_discarding),
    .ingress_pause      (ingress_pause),
    .egress_pause       (egress_pause)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  hlb_passthru u_passthru (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in layout, which drives scan_out from them
  assign scan_out = '0;

endmodule
