diff -ru a/rtl/rxfab.sv b/rtl/rxfab.sv
--- a/rtl/rxfab.sv	2026-12-21 14:04:35.812625488 +0000
+++ b/rtl/rxfab.sv	2026-12-21 14:21:45.410710240 +0000
@@ -73,7 +73,7 @@
 
 
   localparam int CFG_WIDTH    = 358;
-  localparam int STATUS_WIDTH = 313;
+  localparam int STATUS_WIDTH = 314;               // lane lock-loss event above 313 bits of status
 
   // Reset images of the held configuration words, packed as in the crossing below
   localparam logic [CFG_WIDTH-1:0] CFG_RESET = {
@@ -157,6 +157,7 @@
   logic [63:0]  apb_lane_hdr_errors;
   logic [63:0]  apb_lane_code_errors;
   logic [63:0]  apb_lane_lock_losses;
+  logic         apb_lane_lock_lost;
 
   rxfab_regs u_regs (
     .pclk             (pclk),
@@ -201,6 +202,7 @@
     .lane_hdr_errors  (apb_lane_hdr_errors),
     .lane_code_errors (apb_lane_code_errors),
     .lane_lock_losses (apb_lane_lock_losses),
+    .lane_lock_lost   (apb_lane_lock_lost),
     .scan_en          (scan_en)
   );
 
@@ -210,7 +212,8 @@
   logic [CFG_WIDTH-1:0]    apb_cfg_words;
   logic [CFG_WIDTH-1:0]    core_cfg_words;
   logic [STATUS_WIDTH-1:0] apb_status_words;
-  logic [STATUS_WIDTH-1:0] core_status_words;
+  logic [STATUS_WIDTH-2:0] core_status_words;
+  logic                    core_lock_loss;
   logic                    cmd_clear;
   logic                    cmd_bist_start;
 
@@ -242,6 +245,7 @@
     .cmd_clear        (cmd_clear),
     .cmd_bist_start   (cmd_bist_start),
     .status_core      (core_status_words),
+    .status_event     (core_lock_loss),
     .scan_en          (scan_en)
   );
 
@@ -831,6 +835,8 @@
     end
   end
 
+  assign core_lock_loss = |lane_st_lock_loss;
+
   // MEMORY BIST
   logic        bist_clk;
   logic        bist_gate_enable_q;
@@ -892,6 +898,7 @@
   };
 
   assign {
+    apb_lane_lock_lost,
     apb_lane_lock_losses,
     apb_lane_code_errors,
     apb_lane_hdr_errors,
diff -ru a/rtl/rxfab_cfg_cdc.sv b/rtl/rxfab_cfg_cdc.sv
--- a/rtl/rxfab_cfg_cdc.sv	2026-12-21 14:04:35.813177181 +0000
+++ b/rtl/rxfab_cfg_cdc.sv	2026-12-21 14:21:45.410300282 +0000
@@ -2,7 +2,7 @@
 module rxfab_cfg_cdc #(
   parameter int                   CFG_WIDTH    = 358,
   parameter logic [CFG_WIDTH-1:0] CFG_RESET    = '0,
-  parameter int                   STATUS_WIDTH = 313,
+  parameter int                   STATUS_WIDTH = 314,   // status_core and the event bit above it
   parameter int                   STATUS_LANE_LSB   = 97,   // lane status bits, taken on the rising edge
   parameter int                   STATUS_LANE_WIDTH = 24
 ) (
@@ -27,7 +27,8 @@
   output logic [CFG_WIDTH-1:0]    cfg_core,
   output logic                    cmd_clear,
   output logic                    cmd_bist_start,
-  input  logic [STATUS_WIDTH-1:0] status_core,
+  input  logic [STATUS_WIDTH-2:0] status_core,
+  input  logic                    status_event,        // for the next transfer, which carries it once
 
   // TEST
   input  logic                    scan_en
@@ -200,6 +201,8 @@
   logic                    core_clk_n;
   logic                    status_held_clk;
   logic                    status_lane_clk;
+  logic                    status_event_q;
+  logic [STATUS_WIDTH-1:0] status_source;
 
   assign status_source_reset_n = core_reset_n && apb_reset_core_n;
   assign status_start          = status_source_reset_n && !status_request_q && !status_acknowledge_sync;
@@ -214,6 +217,18 @@
     end
   end
 
+  // The event flag is cleared in the cycle in which a transfer takes the word. An event in
+  // that same cycle stays set for the next transfer.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      status_event_q <= 1'b0;
+    end else begin
+      status_event_q <= (status_event_q && !status_start) || status_event;
+    end
+  end
+
+  assign status_source = {status_event_q, status_core};
+
   // As the configuration word, the status word is taken on the falling edge inside the cycle
   // of status_start, half a core cycle before the request rises and with half a cycle of hold
   // against its sources. The lanes' own status bits come out of the lanes too late for half a
@@ -238,11 +253,11 @@
   for (genvar b = 0; b < STATUS_WIDTH; b++) begin : g_status_held
     if (b >= STATUS_LANE_LSB && b < STATUS_LANE_LSB + STATUS_LANE_WIDTH) begin : g_lane_bit
       always_ff @(posedge status_lane_clk) begin
-        status_held_q[b] <= status_core[b];
+        status_held_q[b] <= status_source[b];
       end
     end else begin : g_core_bit
       always_ff @(posedge status_held_clk) begin
-        status_held_q[b] <= status_core[b];
+        status_held_q[b] <= status_source[b];
       end
     end
   end
diff -ru a/rtl/rxfab_regs.sv b/rtl/rxfab_regs.sv
--- a/rtl/rxfab_regs.sv	2026-12-21 14:04:35.813603189 +0000
+++ b/rtl/rxfab_regs.sv	2026-12-21 14:21:45.409968892 +0000
@@ -52,12 +52,13 @@
   input  logic [63:0]  lane_hdr_errors,
   input  logic [63:0]  lane_code_errors,
   input  logic [63:0]  lane_lock_losses,
+  input  logic         lane_lock_lost,   // a lane lost lock since the previous transfer
 
   // TEST
   input  logic         scan_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C43_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4C43_5802;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
@@ -152,14 +153,14 @@
   logic [7:0]  port_timeout_next;
   logic [7:0]  lane_cfg_next;
   logic [31:0] lane_marker_next;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_enable_next;
 
   assign port_control_next = reset_n ? wdata_q[2:0] : {1'b0, MODE_OFF};
   assign port_cadence_next = reset_n ? wdata_q[15:8] : 8'd7;
   assign port_timeout_next = reset_n ? wdata_q[23:16] : 8'd255;
   assign lane_cfg_next     = reset_n ? wdata_q[7:0] : {5'd8, PROTO_DP128, 1'b0};
   assign lane_marker_next  = reset_n ? wdata_q : MARKER_RESET;
-  assign irq_enable_next   = reset_n ? wdata_q[2:0] : 3'b000;
+  assign irq_enable_next   = reset_n ? wdata_q[3:0] : 4'b0000;
 
   // PORT CONFIGURATION
   for (genvar p = 0; p < 2; p++) begin : g_port
@@ -264,14 +265,15 @@
 
   // INTERRUPT
   // Events come from comparing each status transfer with the one before it, except for the
-  // first transfer after either reset.
+  // first transfer after either reset. A lock loss is carried by the transfer as an event of
+  // its own, so that CLEAR and a saturated count neither set nor hide it.
   logic [15:0] realigns_last_q;
   logic        done_last_q;
-  logic [2:0]  irq_event;
-  logic [2:0]  irq_clear;
-  logic [2:0]  irq_status_q;
-  logic [2:0]  irq_status_view;
-  logic [2:0]  irq_enable_q;
+  logic [3:0]  irq_event;
+  logic [3:0]  irq_clear;
+  logic [3:0]  irq_status_q;
+  logic [3:0]  irq_status_view;
+  logic [3:0]  irq_enable_q;
   logic        status_clk;
   logic        irq_enable_clk;
 
@@ -290,11 +292,12 @@
   assign irq_event[0] = status_loaded && !status_first && (port_realigns[7:0] != realigns_last_q[7:0]);
   assign irq_event[1] = status_loaded && !status_first && (port_realigns[15:8] != realigns_last_q[15:8]);
   assign irq_event[2] = status_loaded && !status_first && bist_done && !done_last_q;
-  assign irq_clear    = (write_irq_status && strobe_q[0]) ? wdata_q[2:0] : 3'b000;
+  assign irq_event[3] = status_loaded && !status_first && lane_lock_lost;
+  assign irq_clear    = (write_irq_status && strobe_q[0]) ? wdata_q[3:0] : 4'b0000;
 
   // An event in the same cycle as a write-one-to-clear wins. The view is the value after
   // this edge, which the read path takes for IRQ_STATUS.
-  assign irq_status_view = reset_n ? ((irq_status_q & ~irq_clear) | irq_event) : 3'b000;
+  assign irq_status_view = reset_n ? ((irq_status_q & ~irq_clear) | irq_event) : 4'b0000;
 
   always_ff @(posedge pclk) begin
     irq_status_q <= irq_status_view;
@@ -372,11 +375,11 @@
           read_data[31] = cfg_busy_view;
         end
         ADDRESS_IRQ_STATUS: begin
-          read_data[2:0] = irq_status_view;
+          read_data[3:0] = irq_status_view;
         end
         ADDRESS_IRQ_ENABLE: begin
-          writable       = 32'h0000_0007;
-          read_data[2:0] = irq_enable_q;
+          writable       = 32'h0000_000F;
+          read_data[3:0] = irq_enable_q;
         end
         ADDRESS_PORT0_CFG, ADDRESS_PORT1_CFG: begin
           writable         = 32'h00FF_FF07;
