// ============================================================================
// hlb_wrap_tb.sv : counter wrap testbench of the HLB
// ============================================================================

`timescale 1ns/1ps

module hlb_wrap_tb;

  localparam int        PORTS      = 8;
  localparam real       REG_PERIOD = 10.0;
  localparam int        SWEEP_MAX  = 136;
  localparam longint    WATCHDOG   = 20000;

  localparam bit [2:0]  OP_FETCH   = 3'd2;
  localparam bit [2:0]  OP_LOCK    = 3'd3;
  localparam bit [2:0]  OP_UNLOCK  = 3'd4;
  localparam bit [2:0]  OP_DONE    = 3'd5;

  localparam bit [5:0]  REG_HEADERS_IN = 6'h03;
  localparam int        COUNTERS       = 7;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic           clk = 0;
  logic           rst_n;
  logic           reg_clk = 0;
  logic           reg_rst_n;

  logic           hdr_in_valid;
  logic           hdr_in_ready;
  logic [255:0]   hdr_in_data;
  logic           hdr_in_last;
  logic           hdr_out_valid;
  logic           hdr_out_ready;
  logic [255:0]   hdr_out_data;
  logic           hdr_out_last;
  logic [511:0]   pt_out_data;
  logic [31:0]    pt_out_side;

  logic           req_valid    [PORTS];
  logic           req_ready    [PORTS];
  logic [2:0]     req_op       [PORTS];
  logic [2:0]     req_thread   [PORTS];
  logic [7:0]     req_slot     [PORTS];
  logic [9:0]     req_bucket   [PORTS];
  logic [7:0]     req_ticket   [PORTS];
  logic           rsp_valid    [PORTS];
  logic           rsp_empty    [PORTS];
  logic [7:0]     rsp_slot     [PORTS];
  logic [127:0]   rsp_data     [PORTS];
  logic           grant_valid  [PORTS];
  logic [2:0]     grant_thread [PORTS];
  logic           grant_retry  [PORTS];
  logic [2:0]     rsp_thread   [PORTS];

  logic           reg_req;
  logic           reg_ack;
  logic           reg_write;
  logic [5:0]     reg_addr;
  logic [31:0]    reg_wdata;
  logic [31:0]    reg_rdata;
  logic [15:0]    scan_out;

  // ==========================================================================
  // Block under test
  // ==========================================================================

`define HLB_WRAP_TB_CORE_PORT(N) \
    .core``N``_req_valid    (req_valid[N]),    \
    .core``N``_req_ready    (req_ready[N]),    \
    .core``N``_req_op       (req_op[N]),       \
    .core``N``_req_thread   (req_thread[N]),   \
    .core``N``_req_slot     (req_slot[N]),     \
    .core``N``_req_chunk    (3'd0),            \
    .core``N``_req_bucket   (req_bucket[N]),   \
    .core``N``_req_ticket   (req_ticket[N]),   \
    .core``N``_req_data     (128'd0),          \
    .core``N``_rsp_valid    (rsp_valid[N]),    \
    .core``N``_rsp_thread   (rsp_thread[N]),   \
    .core``N``_rsp_empty    (rsp_empty[N]),    \
    .core``N``_rsp_slot     (rsp_slot[N]),     \
    .core``N``_rsp_data     (rsp_data[N]),     \
    .core``N``_grant_valid  (grant_valid[N]),  \
    .core``N``_grant_thread (grant_thread[N]), \
    .core``N``_grant_retry  (grant_retry[N]),

  hlb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_ready   (hdr_in_ready),
    .hdr_in_data    (hdr_in_data),
    .hdr_in_last    (hdr_in_last),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_last   (hdr_out_last),
    .pt_in_data     (512'd0),
    .pt_in_side     (32'd0),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    `HLB_WRAP_TB_CORE_PORT(0)
    `HLB_WRAP_TB_CORE_PORT(1)
    `HLB_WRAP_TB_CORE_PORT(2)
    `HLB_WRAP_TB_CORE_PORT(3)
    `HLB_WRAP_TB_CORE_PORT(4)
    `HLB_WRAP_TB_CORE_PORT(5)
    `HLB_WRAP_TB_CORE_PORT(6)
    `HLB_WRAP_TB_CORE_PORT(7)
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

`undef HLB_WRAP_TB_CORE_PORT

  // ==========================================================================
  // Clocks, watchdog and results
  // ==========================================================================

  real    clk_period = 1.176;
  longint cycle      = 0;
  int     errors     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  always @(posedge clk) begin
    cycle++;
    if (cycle == WATCHDOG) begin
      fail($sformatf("watchdog: not finished after %0d cycles", WATCHDOG));
      finish_run();
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("counter wrap bench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Responses, grants and write-back
  // ==========================================================================

  bit [7:0]   fetched_slot [PORTS];
  bit [127:0] fetched_data [PORTS];
  bit         fetched_empty [PORTS];
  int         responses [PORTS];
  int         grants [PORTS];
  int         frames_out = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        fetched_slot[p]  = rsp_slot[p];
        fetched_data[p]  = rsp_data[p];
        fetched_empty[p] = rsp_empty[p];
        responses[p]++;
      end
      if (grant_valid[p] === 1'b1)
        grants[p]++;
    end
    if (hdr_out_valid === 1'b1 && hdr_out_ready === 1'b1 && hdr_out_last === 1'b1)
      frames_out++;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Requests from a set of ports, offered together and held until taken
  task automatic request(bit [PORTS-1:0] ports, bit [2:0] op, bit [2:0] thread,
                         bit [7:0] slot = 0, bit [9:0] bucket = 0, bit [7:0] ticket = 0);
    bit [PORTS-1:0] open = ports;

    @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        req_valid[p]  = 1'b1;
        req_op[p]     = op;
        req_thread[p] = thread;
        req_slot[p]   = slot;
        req_bucket[p] = bucket;
        req_ticket[p] = ticket;
      end
    while (open != 0) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (open[p] && req_ready[p] === 1'b1)
          open[p] = 1'b0;
      @(negedge clk);
      for (int p = 0; p < PORTS; p++)
        if (!open[p])
          req_valid[p] = 1'b0;
    end
  endtask

  task automatic send_beat(bit [255:0] data, bit last);
    @(negedge clk);
    hdr_in_valid = 1'b1;
    hdr_in_data  = data;
    hdr_in_last  = last;
    do
      @(posedge clk);
    while (hdr_in_ready !== 1'b1);
    @(negedge clk);
    hdr_in_valid = 1'b0;
  endtask

  task automatic send_header(bit [9:0] bucket);
    bit [255:0] beat;
    for (int b = 0; b < 4; b++) begin
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (b == 3) begin
        beat[137:128] = bucket;
        beat[255:248] = 8'd0;
      end
      send_beat(beat, b == 3);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // FETCH, LOCK, UNLOCK and DONE of one header on core0, up to its write-back
  task automatic process_header(bit [2:0] thread);
    int answered = responses[0];
    int granted  = grants[0];
    int written  = frames_out;

    request(8'h01, OP_FETCH, thread);
    while (responses[0] == answered)
      @(posedge clk);
    if (fetched_empty[0]) begin
      fail("FETCH found no header");
      return;
    end
    request(8'h01, OP_LOCK, thread, 0, fetched_data[0][9:0], fetched_data[0][127:120]);
    while (grants[0] == granted)
      @(posedge clk);
    request(8'h01, OP_UNLOCK, thread, 0, fetched_data[0][9:0], fetched_data[0][127:120]);
    request(8'h01, OP_DONE, thread, fetched_slot[0]);
    while (frames_out == written)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_read(bit [5:0] address, output bit [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic expect_counter(int index, bit [31:0] expected, string step);
    bit [31:0] value;
    wait_cycles(30);
    reg_read(6'(REG_HEADERS_IN + index), value);
    if (value !== expected)
      fail($sformatf("counter 0x%02h reads %h %s, expected %h", REG_HEADERS_IN + index, value, step, expected));
  endtask

  // Deposit into a counter between two edges at which it does not count
  task automatic preset(int index, bit [31:0] value);
    @(negedge clk);
    case (index)
      0: dut.u_regs.g_counter[0].value = value;
      1: dut.u_regs.g_counter[1].value = value;
      2: dut.u_regs.g_counter[2].value = value;
      3: dut.u_regs.g_counter[3].value = value;
      4: dut.u_regs.g_counter[4].value = value;
      5: dut.u_regs.g_counter[5].value = value;
      default: dut.u_regs.g_counter[6].value = value;
    endcase
    expect_counter(index, value, "after the preset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  bit [31:0] final_value [COUNTERS];

  initial begin
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    hdr_in_valid  = 1'b0;
    hdr_in_data   = '0;
    hdr_in_last   = 1'b0;
    hdr_out_ready = 1'b1;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p]  = 1'b0;
      req_op[p]     = '0;
      req_thread[p] = '0;
      req_slot[p]   = '0;
      req_bucket[p] = '0;
      req_ticket[p] = '0;
      responses[p]  = 0;
      grants[p]     = 0;
    end
    #(83.0);
    reg_rst_n = 1'b1;
    #(10.0);
    rst_n = 1'b1;
    wait_cycles(SWEEP_MAX + 4);

    // HEADERS_IN, one header at a time
    preset(0, 32'hFFFF_FFFE);
    send_header(10'd40);
    expect_counter(0, 32'hFFFF_FFFF, "after one header");
    send_header(10'd41);
    expect_counter(0, 32'h0000_0000, "after two headers");
    send_header(10'd42);
    expect_counter(0, 32'h0000_0001, "after three headers");

    // HEADERS_OUT, one write-back at a time
    preset(1, 32'hFFFF_FFFF);
    process_header(3'd0);
    expect_counter(1, 32'h0000_0000, "after one write-back");
    process_header(3'd1);
    expect_counter(1, 32'h0000_0001, "after two write-backs");
    process_header(3'd2);
    expect_counter(1, 32'h0000_0002, "after three write-backs");

    // FRAMES_DROPPED, a frame ended on beat 0
    preset(2, 32'hFFFF_FFFF);
    send_beat('0, 1'b1);
    expect_counter(2, 32'h0000_0000, "after one malformed frame");

    // DONE_DROPPED, eight stale DONEs in one cycle
    preset(3, 32'hFFFF_FFFB);
    request(8'hFF, OP_DONE, 3'd5, 8'd200);
    expect_counter(3, 32'h0000_0003, "after eight stale DONEs");

    // UNLOCK_DROPPED, an UNLOCK from a thread that holds nothing
    preset(4, 32'hFFFF_FFFF);
    request(8'h02, OP_UNLOCK, 3'd2, 0, 10'd5, 8'd9);
    expect_counter(4, 32'h0000_0000, "after one stray UNLOCK");

    // LOCK_DROPPED, a LOCK repeated by the holder, which then unlocks
    preset(5, 32'hFFFF_FFFF);
    request(8'h02, OP_LOCK, 3'd3, 0, 10'd6, 8'd0);
    request(8'h02, OP_LOCK, 3'd3, 0, 10'd6, 8'd0);
    expect_counter(5, 32'h0000_0000, "after one repeated LOCK");
    request(8'h02, OP_UNLOCK, 3'd3, 0, 10'd6, 8'd0);
    if (grants[1] != 1)
      fail($sformatf("core1 received %0d grants for one LOCK", grants[1]));

    // OP_DROPPED, op code 6 from every port in one cycle
    preset(6, 32'hFFFF_FFFA);
    request(8'hFF, 3'd6, 3'd1);
    expect_counter(6, 32'h0000_0002, "after eight unused op codes");

    // Nothing counted twice or in the wrong counter
    final_value = '{32'd1, 32'd2, 32'd0, 32'd3, 32'd0, 32'd0, 32'd2};
    for (int index = 0; index < COUNTERS; index++)
      expect_counter(index, final_value[index], "at the end");

    finish_run();
  end

endmodule
