diff --git a/rtl/hlb.sv b/rtl/hlb.sv
index 725f001..21a17ae 100644
--- a/rtl/hlb.sv
+++ b/rtl/hlb.sv
@@ -403,6 +403,8 @@ module hlb
   logic                   lock_init_done;
   logic                   ingress_pause;
   logic                   egress_pause;
+  logic [7:0]             hold_depth;
+  logic [7:0]             hold_idle;
 
   // Ports to banks, port p at bank b in [p*BANKS + b] or [b*PORTS + p]
   logic [PORTS*BANKS-1:0] port_bank_request;
@@ -652,6 +654,10 @@ module hlb
     .reset              (reset),
     .scan_en            (scan_en),
     .egress_pause       (egress_pause),
+    .hold_depth         (hold_depth),
+    .hold_idle          (hold_idle),
+    .ring_occupancy     (ring_occupancy),
+    .header_in          (header_in),
     .done_valid         (done_valid),
     .done_slot          (done_slot),
     .done_dropped_count (done_dropped_count),
@@ -718,7 +724,9 @@ module hlb
     .ring_occupancy     (ring_occupancy),
     .ingress_discarding (ingress_discarding),
     .ingress_pause      (ingress_pause),
-    .egress_pause       (egress_pause)
+    .egress_pause       (egress_pause),
+    .hold_depth         (hold_depth),
+    .hold_idle          (hold_idle)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/hlb_egress.sv b/rtl/hlb_egress.sv
index 4eae22e..f2d3467 100644
--- a/rtl/hlb_egress.sv
+++ b/rtl/hlb_egress.sv
@@ -10,6 +10,12 @@ module hlb_egress
   input  logic           scan_en,
   input  logic           egress_pause,
 
+  // Write-back hold
+  input  logic [7:0]     hold_depth,
+  input  logic [7:0]     hold_idle,
+  input  logic [8:0]     ring_occupancy,
+  input  logic           header_in,
+
   // DONE from the ports
   input  logic [7:0]     done_valid,
   input  logic [63:0]    done_slot,
@@ -146,6 +152,33 @@ module hlb_egress
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Write-back hold
+  // --------------------------------------------------------------------------
+
+  // A header starts only once the ring holds more than hold_depth headers, so
+  // that the threads of the headers behind the write-back have that many
+  // header times to send their DONE. The hold ends when no header has been
+  // taken for hold_idle cycles, which covers the end of traffic.
+  logic [7:0]     idle_count;
+  logic           hold_release;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      idle_count   <= '0;
+      hold_release <= 1'b0;
+    end else begin
+      if (header_in) begin
+        idle_count <= '0;
+      end else if (idle_count != 8'hFF) begin
+        idle_count <= idle_count + 8'd1;
+      end
+      hold_release <= hold_depth == 8'd0
+                   || ring_occupancy > {1'b0, hold_depth}
+                   || idle_count >= hold_idle;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read issue
   // --------------------------------------------------------------------------
@@ -162,7 +195,7 @@ module hlb_egress
   assign pop         = hdr_out_valid & hdr_out_ready;
   assign next_marked = freeing ? done_marks[retire_ahead] : done_marks[retire_pointer[7:0]];
   assign credit      = committed < 3'(CREDITS) || pop;
-  assign issue       = credit & (frame_open | next_marked);
+  assign issue       = credit & (frame_open | (next_marked & hold_release));
   assign issue_beat  = frame_open ? next_beat : 2'd0;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/hlb_regs.sv b/rtl/hlb_regs.sv
index 846abb5..74ce486 100644
--- a/rtl/hlb_regs.sv
+++ b/rtl/hlb_regs.sv
@@ -34,7 +34,9 @@ module hlb_regs (
 
   // Control
   output logic        ingress_pause,
-  output logic        egress_pause
+  output logic        egress_pause,
+  output logic [7:0]  hold_depth,
+  output logic [7:0]  hold_idle
 );
 
   // --------------------------------------------------------------------------
@@ -52,8 +54,12 @@ module hlb_regs (
   localparam logic [5:0]  ADDR_LOCK_DROPPED   = 6'h08;
   localparam logic [5:0]  ADDR_OP_DROPPED     = 6'h09;
   localparam logic [5:0]  ADDR_SCRATCH        = 6'h0A;
+  localparam logic [5:0]  ADDR_WRITEBACK_HOLD = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE            = 32'h484C_4201;
+  localparam logic [31:0] ID_VALUE            = 32'h484C_4202;
+
+  localparam logic [7:0]  HOLD_DEPTH_RESET    = 8'd40;
+  localparam logic [7:0]  HOLD_IDLE_RESET     = 8'd32;
 
   localparam int          COUNTERS            = 7;
 
@@ -215,6 +221,29 @@ module hlb_regs (
     end
   end
 
+  // Write-back hold register
+  logic        hold_clk;
+  logic        hold_enable;
+
+  assign hold_enable = reset | (access & request_write & (request_address == ADDR_WRITEBACK_HOLD));
+
+  hlb_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (hold_enable),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    if (reset) begin
+      hold_depth <= HOLD_DEPTH_RESET;
+      hold_idle  <= HOLD_IDLE_RESET;
+    end else begin
+      hold_depth <= request_data[7:0];
+      hold_idle  <= request_data[15:8];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Core domain: status and counters
   // --------------------------------------------------------------------------
@@ -297,6 +326,7 @@ module hlb_regs (
       ADDR_UNLOCK_DROPPED: read_value = g_counter[4].value;
       ADDR_LOCK_DROPPED:   read_value = g_counter[5].value;
       ADDR_OP_DROPPED:     read_value = g_counter[6].value;
+      ADDR_WRITEBACK_HOLD: read_value = {16'd0, hold_idle, hold_depth};
       default:             read_value = '0;
     endcase
   end
