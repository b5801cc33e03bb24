diff --git a/rtl/hlb.sv b/rtl/hlb.sv
index 21a17ae..b3a73d7 100644
--- a/rtl/hlb.sv
+++ b/rtl/hlb.sv
@@ -405,6 +405,7 @@ module hlb
   logic                   egress_pause;
   logic [7:0]             hold_depth;
   logic [7:0]             hold_idle;
+  logic                   writeback_held;
 
   // Ports to banks, port p at bank b in [p*BANKS + b] or [b*PORTS + p]
   logic [PORTS*BANKS-1:0] port_bank_request;
@@ -672,7 +673,8 @@ module hlb
     .hdr_out_ready      (hdr_out_ready),
     .hdr_out_data       (hdr_out_data),
     .hdr_out_last       (hdr_out_last),
-    .header_out         (header_out)
+    .header_out         (header_out),
+    .writeback_held     (writeback_held)
   );
 
   // --------------------------------------------------------------------------
@@ -726,7 +728,8 @@ module hlb
     .ingress_pause      (ingress_pause),
     .egress_pause       (egress_pause),
     .hold_depth         (hold_depth),
-    .hold_idle          (hold_idle)
+    .hold_idle          (hold_idle),
+    .writeback_held     (writeback_held)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/hlb_egress.sv b/rtl/hlb_egress.sv
index f2d3467..c9a1795 100644
--- a/rtl/hlb_egress.sv
+++ b/rtl/hlb_egress.sv
@@ -39,7 +39,10 @@ module hlb_egress
   input  logic           hdr_out_ready,
   output logic [255:0]   hdr_out_data,
   output logic           hdr_out_last,
-  output logic           header_out
+  output logic           header_out,
+
+  // Status
+  output logic           writeback_held
 );
 
   // Five beats cover the loop from the issue decision to the pop at the
@@ -198,6 +201,10 @@ module hlb_egress
   assign issue       = credit & (frame_open | (next_marked & hold_release));
   assign issue_beat  = frame_open ? next_beat : 2'd0;
 
+  // A done header waits between frames only for the hold. The pause and the
+  // read credits are left out, so the bit shows the hold alone.
+  assign writeback_held = !frame_open & next_marked & !hold_release;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       read_valid     <= 1'b0;
diff --git a/rtl/hlb_regs.sv b/rtl/hlb_regs.sv
index 74ce486..7841d41 100644
--- a/rtl/hlb_regs.sv
+++ b/rtl/hlb_regs.sv
@@ -31,6 +31,7 @@ module hlb_regs (
   input  logic        ring_full,
   input  logic [8:0]  ring_occupancy,
   input  logic        ingress_discarding,
+  input  logic        writeback_held,
 
   // Control
   output logic        ingress_pause,
@@ -56,7 +57,7 @@ module hlb_regs (
   localparam logic [5:0]  ADDR_SCRATCH        = 6'h0A;
   localparam logic [5:0]  ADDR_WRITEBACK_HOLD = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE            = 32'h484C_4202;
+  localparam logic [31:0] ID_VALUE            = 32'h484C_4203;
 
   localparam logic [7:0]  HOLD_DEPTH_RESET    = 8'd40;
   localparam logic [7:0]  HOLD_IDLE_RESET     = 8'd32;
@@ -252,6 +253,7 @@ module hlb_regs (
   logic       sampled_ring_full;
   logic [8:0] sampled_ring_occupancy;
   logic       sampled_ingress_discarding;
+  logic       sampled_writeback_held;
   logic       sampled_header_in;
   logic       sampled_header_out;
   logic       sampled_frame_dropped;
@@ -266,6 +268,7 @@ module hlb_regs (
     sampled_ring_full          <= ring_full;
     sampled_ring_occupancy     <= ring_occupancy;
     sampled_ingress_discarding <= ingress_discarding;
+    sampled_writeback_held     <= writeback_held;
     sampled_header_in          <= header_in;
     sampled_header_out         <= header_out;
     sampled_frame_dropped      <= frame_dropped;
@@ -317,7 +320,7 @@ module hlb_regs (
   always_comb begin
     case (request_address)
       ADDR_ID:             read_value = ID_VALUE;
-      ADDR_STATUS:         read_value = {18'd0, sampled_ingress_discarding, sampled_ring_occupancy, 2'd0, sampled_ring_full, sampled_init_done};
+      ADDR_STATUS:         read_value = {17'd0, sampled_writeback_held, sampled_ingress_discarding, sampled_ring_occupancy, 2'd0, sampled_ring_full, sampled_init_done};
       ADDR_CONTROL:        read_value = {30'd0, egress_pause, ingress_pause};
       ADDR_HEADERS_IN:     read_value = g_counter[0].value;
       ADDR_HEADERS_OUT:    read_value = g_counter[1].value;
