diff -ruN a/rtl/rxfab.sv b/rtl/rxfab.sv
--- a/rtl/rxfab.sv
+++ b/rtl/rxfab.sv
@@ -73,7 +73,7 @@
 
 
   localparam int CFG_WIDTH    = 358;
-  localparam int STATUS_WIDTH = 314;               // lane lock-loss event above 313 bits of status
+  localparam int STATUS_WIDTH = 315;               // lock-loss events of ports 0 and 1 above 313 bits of status
 
   // Reset images of the held configuration words, packed as in the crossing below
   localparam logic [CFG_WIDTH-1:0] CFG_RESET = {
@@ -157,7 +157,7 @@
   logic [63:0]  apb_lane_hdr_errors;
   logic [63:0]  apb_lane_code_errors;
   logic [63:0]  apb_lane_lock_losses;
-  logic         apb_lane_lock_lost;
+  logic [1:0]   apb_lane_lock_lost;
 
   rxfab_regs u_regs (
     .pclk             (pclk),
@@ -212,8 +212,8 @@
   logic [CFG_WIDTH-1:0]    apb_cfg_words;
   logic [CFG_WIDTH-1:0]    core_cfg_words;
   logic [STATUS_WIDTH-1:0] apb_status_words;
-  logic [STATUS_WIDTH-2:0] core_status_words;
-  logic                    core_lock_loss;
+  logic [STATUS_WIDTH-3:0] core_status_words;
+  logic [1:0]              core_lock_loss;
   logic                    cmd_clear;
   logic                    cmd_bist_start;
 
@@ -835,7 +835,7 @@
     end
   end
 
-  assign core_lock_loss = |lane_st_lock_loss;
+  assign core_lock_loss = {|lane_st_lock_loss[7:4], |lane_st_lock_loss[3:0]};
 
   // MEMORY BIST
   logic        bist_clk;
diff -ruN a/rtl/rxfab_cfg_cdc.sv b/rtl/rxfab_cfg_cdc.sv
--- a/rtl/rxfab_cfg_cdc.sv
+++ b/rtl/rxfab_cfg_cdc.sv
@@ -2,7 +2,7 @@
 module rxfab_cfg_cdc #(
   parameter int                   CFG_WIDTH    = 358,
   parameter logic [CFG_WIDTH-1:0] CFG_RESET    = '0,
-  parameter int                   STATUS_WIDTH = 314,   // status_core and the event bit above it
+  parameter int                   STATUS_WIDTH = 315,   // status_core and the two event bits above it
   parameter int                   STATUS_LANE_LSB   = 97,   // lane status bits, taken on the rising edge
   parameter int                   STATUS_LANE_WIDTH = 24
 ) (
@@ -27,8 +27,8 @@
   output logic [CFG_WIDTH-1:0]    cfg_core,
   output logic                    cmd_clear,
   output logic                    cmd_bist_start,
-  input  logic [STATUS_WIDTH-2:0] status_core,
-  input  logic                    status_event,        // for the next transfer, which carries it once
+  input  logic [STATUS_WIDTH-3:0] status_core,
+  input  logic [1:0]              status_event,        // one a port, for the next transfer, which carries it once
 
   // TEST
   input  logic                    scan_en
@@ -201,7 +201,7 @@
   logic                    core_clk_n;
   logic                    status_held_clk;
   logic                    status_lane_clk;
-  logic                    status_event_q;
+  logic [1:0]              status_event_q;
   logic [STATUS_WIDTH-1:0] status_source;
 
   assign status_source_reset_n = core_reset_n && apb_reset_core_n;
@@ -217,13 +217,13 @@
     end
   end
 
-  // The event flag is cleared in the cycle in which a transfer takes the word. An event in
+  // Each event flag is cleared in the cycle in which a transfer takes the word. An event in
   // that same cycle stays set for the next transfer.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      status_event_q <= 1'b0;
+      status_event_q <= 2'b00;
     end else begin
-      status_event_q <= (status_event_q && !status_start) || status_event;
+      status_event_q <= (status_event_q & {2{!status_start}}) | status_event;
     end
   end
 
diff -ruN a/rtl/rxfab_regs.sv b/rtl/rxfab_regs.sv
--- a/rtl/rxfab_regs.sv
+++ b/rtl/rxfab_regs.sv
@@ -52,14 +52,14 @@
   input  logic [63:0]  lane_hdr_errors,
   input  logic [63:0]  lane_code_errors,
   input  logic [63:0]  lane_lock_losses,
-  input  logic         lane_lock_lost,   // a lane lost lock since the previous transfer
+  input  logic [1:0]   lane_lock_lost,   // a lane of the port lost lock since the previous transfer
 
   // TEST
   input  logic         scan_en
 );
 
   localparam logic [23:0] ID_DEVICE   = 24'h4C43_58;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
@@ -154,14 +154,14 @@
   logic [7:0]  port_timeout_next;
   logic [7:0]  lane_cfg_next;
   logic [31:0] lane_marker_next;
-  logic [3:0]  irq_enable_next;
+  logic [4:0]  irq_enable_next;
 
   assign port_control_next = reset_n ? wdata_q[2:0] : {1'b0, MODE_OFF};
   assign port_cadence_next = reset_n ? wdata_q[15:8] : 8'd7;
   assign port_timeout_next = reset_n ? wdata_q[23:16] : 8'd255;
   assign lane_cfg_next     = reset_n ? wdata_q[7:0] : {5'd8, PROTO_DP128, 1'b0};
   assign lane_marker_next  = reset_n ? wdata_q : MARKER_RESET;
-  assign irq_enable_next   = reset_n ? wdata_q[3:0] : 4'b0000;
+  assign irq_enable_next   = reset_n ? wdata_q[4:0] : 5'b00000;
 
   // PORT CONFIGURATION
   for (genvar p = 0; p < 2; p++) begin : g_port
@@ -266,15 +266,15 @@
 
   // INTERRUPT
   // Events come from comparing each status transfer with the one before it, except for the
-  // first transfer after either reset. A lock loss is carried by the transfer as an event of
-  // its own, so that CLEAR and a saturated count neither set nor hide it.
+  // first transfer after either reset. Lock losses are carried by the transfer as events of
+  // their own, one a port, so that CLEAR and a saturated count neither set nor hide them.
   logic [15:0] realigns_last_q;
   logic        done_last_q;
-  logic [3:0]  irq_event;
-  logic [3:0]  irq_clear;
-  logic [3:0]  irq_status_q;
-  logic [3:0]  irq_status_view;
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_event;
+  logic [4:0]  irq_clear;
+  logic [4:0]  irq_status_q;
+  logic [4:0]  irq_status_view;
+  logic [4:0]  irq_enable_q;
   logic        status_clk;
   logic        irq_enable_clk;
 
@@ -293,12 +293,13 @@
   assign irq_event[0] = status_loaded && !status_first && (port_realigns[7:0] != realigns_last_q[7:0]);
   assign irq_event[1] = status_loaded && !status_first && (port_realigns[15:8] != realigns_last_q[15:8]);
   assign irq_event[2] = status_loaded && !status_first && bist_done && !done_last_q;
-  assign irq_event[3] = status_loaded && !status_first && lane_lock_lost;
-  assign irq_clear    = (write_irq_status && strobe_q[0]) ? wdata_q[3:0] : 4'b0000;
+  assign irq_event[3] = status_loaded && !status_first && lane_lock_lost[0];
+  assign irq_event[4] = status_loaded && !status_first && lane_lock_lost[1];
+  assign irq_clear    = (write_irq_status && strobe_q[0]) ? wdata_q[4:0] : 5'b00000;
 
   // An event in the same cycle as a write-one-to-clear wins. The view is the value after
   // this edge, which the read path takes for IRQ_STATUS.
-  assign irq_status_view = reset_n ? ((irq_status_q & ~irq_clear) | irq_event) : 4'b0000;
+  assign irq_status_view = reset_n ? ((irq_status_q & ~irq_clear) | irq_event) : 5'b00000;
 
   always_ff @(posedge pclk) begin
     irq_status_q <= irq_status_view;
@@ -388,11 +389,11 @@
           read_data[31] = cfg_busy_view;
         end
         ADDRESS_IRQ_STATUS: begin
-          read_data[3:0] = irq_status_view;
+          read_data[4:0] = irq_status_view;
         end
         ADDRESS_IRQ_ENABLE: begin
-          writable       = 32'h0000_000F;
-          read_data[3:0] = irq_enable_q;
+          writable       = 32'h0000_001F;
+          read_data[4:0] = irq_enable_q;
         end
         ADDRESS_PORT0_CFG, ADDRESS_PORT1_CFG: begin
           writable         = 32'h00FF_FF07;
