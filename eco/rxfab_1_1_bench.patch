diff -ruN a/tb/rxfab_tb.sv b/tb/rxfab_tb.sv
--- a/tb/rxfab_tb.sv	2026-12-21 19:00:30.931621123 +0000
+++ b/tb/rxfab_tb.sv	2026-12-21 19:00:30.918713371 +0000
@@ -13,7 +13,8 @@
   localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h00C;
   localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h030;
   localparam logic [11:0] BIST_FAILMAP_ADDRESS = 12'h034;
-  localparam logic [31:0] ID_VALUE            = 32'h4C43_5801;
+  localparam logic [31:0] ID_VALUE            = 32'h4C43_5802;
+  localparam logic [31:0] LOCK_LOST           = 32'h0000_0008;  // IRQ_STATUS and IRQ_ENABLE bit 3
 
   localparam int OFF   = 0;
   localparam int FLUSH = 1;
@@ -477,6 +478,21 @@
     check(slave_error, $sformatf("write of CTRL %s was served", when));
   endtask
 
+  // INTERRUPT
+  task automatic expect_lock_lost(bit value, string when);
+    logic [31:0] data;
+    apb_read(IRQ_STATUS_ADDRESS, data);
+    check(data[3] == value, $sformatf("IRQ_STATUS %h %s", data, when));
+  endtask
+
+  // apb_irq is registered from the status and enable registers, so it shows a write two
+  // falling edges after the write's access phase.
+  task automatic expect_irq(bit value, string when);
+    repeat (2)
+      @(negedge pclk);
+    check(apb_irq === value, $sformatf("apb_irq %b %s", apb_irq, when));
+  endtask
+
   // LOCK TIME
   // SEARCH finds the first marker after the lane starts and VERIFY needs the next one, so a
   // lane locks within two marker periods. The allowance covers what the specification does
diff -ruN a/tb/rxfab_tests.svh b/tb/rxfab_tests.svh
--- a/tb/rxfab_tests.svh	2026-12-21 19:00:30.931745135 +0000
+++ b/tb/rxfab_tests.svh	2026-12-21 19:00:30.919276305 +0000
@@ -643,9 +643,11 @@
 // Each reset alone in mid-traffic, with an APB access in the first pclk cycle after it ends,
 // and each of core_rst_n and presetn after an odd and after an even number of configuration
 // writes. Port 0 runs DisplayPort on lanes 0 to 3 and port 1 USB4 on lanes 4 and 5. Every
-// core reset that meets traffic checks that valid falls. Then presetn falls inside a core
-// reset, after which both ports must stay OFF, and port 1 comes back flipped onto lanes 7
-// and 6. Last, BIST runs between two core resets with the lines running.
+// core reset that meets traffic checks that valid falls. The first core reset and the first
+// presetn come with IRQ_STATUS bit 3 set and enabled, the second core reset with bit 3 clear
+// and enabled. Then presetn falls inside a core reset, after which both ports must stay OFF,
+// and port 1 comes back flipped onto lanes 7 and 6. Last, BIST runs between two core resets
+// with the lines running.
 localparam logic [31:0] RESETS_PORT_1 = {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_USB4};
 
 task automatic configure_resets_run();
@@ -699,13 +701,25 @@
   end
 endtask
 
-task automatic core_reset_alone(int aligned_port);
+// Bit 3 and its enable are pclk registers, which a core reset keeps and presetn clears.
+task automatic expect_lock_lost_armed(bit armed, string when);
+  logic [31:0] data;
+  apb_read(IRQ_STATUS_ADDRESS, data);
+  check(data[3] == armed, $sformatf("IRQ_STATUS %h %s", data, when));
+  apb_read(IRQ_ENABLE_ADDRESS, data);
+  check(data[3] == armed, $sformatf("IRQ_ENABLE %h %s", data, when));
+  check(apb_irq === armed, $sformatf("apb_irq %b %s", apb_irq, when));
+endtask
+
+task automatic core_reset_alone(int aligned_port, bit armed = 0);
   logic [31:0] data;
   bit          slave_error;
 
   set_resync(0, 1);
   set_resync(1, 1);
   assert_core_reset(aligned_port);
+  if (armed)
+    check(apb_irq === 1'b1, "apb_irq fell when core_rst_n asserted");
   expect_core_backed_refused("during core reset");
   apb_write(CTRL_ADDRESS, 32'h1, 1);
   apb_read(port_config_address(1), data);
@@ -716,6 +730,8 @@
   core_rst_n = 1'b1;
   apb_transfer(1'b0, port_status_address(1), 32'b0, data, slave_error);
   check(slave_error, "status read in the first cycle after core reset was served");
+  if (armed)
+    expect_lock_lost_armed(1, "after core reset with bit 3 armed");
   ports[0].quiet = 0;
   ports[1].quiet = 0;
   wait_registers_ready(1000.0);
@@ -728,12 +744,21 @@
   set_resync(1, 0);
 endtask
 
-task automatic presetn_alone();
+// Armed, a lock loss of lane 1 sets bit 3 before presetn falls.
+task automatic presetn_alone(bit armed = 0);
   logic [31:0] data;
   bit          slave_error;
+  realtime     deadline;
 
   set_resync(0, 1);
   set_resync(1, 1);
+  if (armed) begin
+    tx[1].inject_header_errors(7, 1);
+    deadline = $realtime + 500.0;
+    while (apb_irq !== 1'b1 && $realtime < deadline)
+      @(negedge pclk);
+    check(apb_irq === 1'b1, "no interrupt after a lock loss of lane 1");
+  end
   #3;
   presetn = 1'b0;
   #100;
@@ -745,6 +770,8 @@
   configuration_writes++;
   apb_read(lane_address(7, 4), data);
   check(data == 32'h1234_5678, $sformatf("LANE7_MARKER %h after a write in the first cycle after presetn", data));
+  if (armed)
+    expect_lock_lost_armed(0, "after presetn with bit 3 armed");
 
   // Reset configuration: ports and lanes off
   apb_read(port_config_address(0), data);
@@ -843,9 +870,14 @@
   expect_port(0, TRACK, 4'hF, 2);
   read_lane_status(0, lane);
   check(lane.lock_losses == 1, $sformatf("lane 0 LOCK_LOSSES %0d after seven header errors", lane.lock_losses));
+  expect_lock_lost(1, "after a lock loss of lane 0");
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST);
+  expect_irq(1, "with bit 3 set and enabled");
 
   write_parity(1);
-  core_reset_alone(0);
+  core_reset_alone(0, 1);
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  expect_irq(0, "after clearing bit 3");
   read_lane_status(0, lane);
   check(lane.lock_losses == 0, $sformatf("lane 0 LOCK_LOSSES %0d after core reset", lane.lock_losses));
 
@@ -865,9 +897,11 @@
 
   write_parity(0);
   core_reset_alone(1);
+  expect_lock_lost(0, "after a core reset with bit 3 clear");
+  check(apb_irq === 1'b0, "apb_irq after a core reset with bit 3 clear");
 
   write_parity(0);
-  presetn_alone();
+  presetn_alone(1);
   configure_resets_run();
   write_parity(1);
   presetn_alone();
@@ -1017,7 +1051,9 @@
 // DisplayPort UHBR lines with both ports off: no lane is read, each FIFO fills, and every
 // write into a full FIFO counts as a header error, which takes HDR_ERRORS to saturation.
 // A core reset must then flush the full FIFOs. Last, every lane runs a raw 8b/10b line that
-// makes it lose lock a known number of times.
+// makes it lose lock a known number of times. The lock-loss interrupt is checked on the same
+// lines, with lanes 3 and 4 losing lock until their counts saturate and with presetn amid
+// the losses of every lane.
 localparam int MARCH_OPERATIONS = 10 * 32 * 2;
 
 // The status reads that see RUNNING and DONE first lag the run by the same status path,
@@ -1078,7 +1114,7 @@
   realtime      deadline;
   logic [23:0]  failures;
 
-  watchdog_ns = 16000.0;
+  watchdog_ns = 24000.0;
   mbist_mode = 1'b1;
   #0.01;
   core_rst_n = 1'b0;
@@ -1225,6 +1261,7 @@
                                         $realtime - lane_started[2], lane.lock, lane.up));
 
   lock_loss_counts();
+  lock_loss_interrupt();
 endtask
 
 // LOCK LOSS COUNTS
@@ -1272,3 +1309,194 @@
                     lane_snapshot[i].lock_losses + 8 + i));
   end
 endtask
+
+// LOCK-LOSS INTERRUPT
+// IRQ_STATUS bit 3 is set by lock-loss events, not by counts: by a loss of any lane, also
+// one whose count holds at 255, and never by CLEAR. The lanes stay on their raw lines and
+// both ports stay off.
+
+// One loss on lane i, seen in its count
+task automatic lose_lock_once(int i);
+  lane_status_t lane;
+  realtime      deadline;
+  read_lane_status(i, lane_snapshot[i]);
+  queue_lock_losses(i, 1);
+  deadline = $realtime + 500.0;
+  do
+    read_lane_status(i, lane);
+  while (lane.lock_losses == lane_snapshot[i].lock_losses && $realtime < deadline);
+  check(lane.lock_losses == lane_snapshot[i].lock_losses + 1,
+        $sformatf("lane %0d LOCK_LOSSES %0d after one lock loss, expected %0d", i, lane.lock_losses,
+                  lane_snapshot[i].lock_losses + 1));
+endtask
+
+// While lanes 3 and 4 lose lock every ten words, every status transfer carries a loss and
+// sets bit 3 again. A write-one-to-clear committed between two transfers shows as a dip of
+// apb_irq until the next one. One committed in the cycle in which a transfer sets the bit
+// must leave it set, so that apb_irq stays high. The clears are 13 cycles apart, so they
+// step through every phase of any transfer period of up to 12 cycles.
+localparam int RACE_CLEARS  = 12;
+localparam int RACE_SPACING = 13;
+
+task automatic lock_loss_race();
+  logic [31:0] data;
+  bit          slave_error;
+  bit          dipped;
+  int          kept;
+
+  kept = 0;
+  for (int attempt = 0; attempt < RACE_CLEARS; attempt++) begin
+    @(negedge pclk);
+    check(apb_irq === 1'b1, $sformatf("apb_irq low before clear %0d while lanes 3 and 4 lose lock", attempt));
+    apb_transfer(1'b1, IRQ_STATUS_ADDRESS, LOCK_LOST, data, slave_error);
+    dipped = 0;
+    repeat (RACE_SPACING - 3) begin
+      @(negedge pclk);
+      dipped |= apb_irq !== 1'b1;
+    end
+    kept += !dipped;
+  end
+  $display("%0d of %0d clears of bit 3 met a lock loss in the same cycle", kept, RACE_CLEARS);
+  check(kept > 0, "no clear of bit 3 met a lock loss in the same cycle, or the loss was lost");
+  check(kept < RACE_CLEARS, "no clear of bit 3 took effect while lanes 3 and 4 lost lock");
+endtask
+
+task automatic lock_loss_interrupt();
+  logic [31:0]  data;
+  bit           slave_error;
+  lane_status_t lane;
+  realtime      deadline;
+
+  // Quiet lines set nothing
+  apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
+  apb_write(IRQ_STATUS_ADDRESS, 32'hF);
+  #100;
+  apb_read(IRQ_STATUS_ADDRESS, data);
+  check(data == 32'h0, $sformatf("IRQ_STATUS %h with every raw line quiet", data));
+
+  // One loss on each lane sets bit 3 alone, without irq while IRQ_ENABLE[3] is 0
+  for (int i = 0; i < 8; i++) begin
+    lose_lock_once(i);
+    apb_read(IRQ_STATUS_ADDRESS, data);
+    check(data == LOCK_LOST, $sformatf("IRQ_STATUS %h after a lock loss of lane %0d", data, i));
+    check(apb_irq === 1'b0, $sformatf("apb_irq with IRQ_ENABLE[3] at 0 after a lock loss of lane %0d", i));
+    if (i < 7) begin
+      apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+      expect_lock_lost(0, $sformatf("after clearing the lock loss of lane %0d", i));
+    end
+  end
+
+  // IRQ_ENABLE[3]. A read in the access right after a write takes the written bits.
+  apb_write(IRQ_ENABLE_ADDRESS, 32'h7);
+  expect_irq(0, "with IRQ_ENABLE 7 and bit 3 alone set");
+  @(negedge pclk);
+  apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, data, slave_error);
+  apb_transfer(1'b0, IRQ_ENABLE_ADDRESS, 32'h0, data, slave_error);
+  check(!slave_error && data == 32'hF,
+        $sformatf("IRQ_ENABLE %h read in the access after a write of all ones", data));
+  expect_irq(1, "with IRQ_ENABLE F and bit 3 set");
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST);
+  apb_read(IRQ_ENABLE_ADDRESS, data);
+  check(data == LOCK_LOST, $sformatf("IRQ_ENABLE %h after a write of 8", data));
+  expect_irq(1, "with IRQ_ENABLE 8 and bit 3 set");
+
+  // Write-one-to-clear of bit 3 alone, under the strobe of byte 0
+  apb_write(IRQ_STATUS_ADDRESS, 32'h7);
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST, 0, 4'b1110);
+  expect_lock_lost(1, "after writes of 1 to bits 2:0 and of bit 3 without the strobe of byte 0");
+  check(apb_irq === 1'b1, "apb_irq fell without a clear of bit 3");
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  expect_irq(0, "after a write of 1 to bit 3");
+  expect_lock_lost(0, "after a write of 1 to bit 3");
+
+  // Lanes 3 and 4 lose lock until their counts saturate, with a race of clears meanwhile.
+  // The other lanes' recovered clocks stop until presetn, which only saves simulation time.
+  stop_recovered_clocks(8'hE7);
+  for (int i = 3; i <= 4; i++)
+    queue_lock_losses(i, 255);
+  #100;
+  lock_loss_race();
+  wait_raw_lines(6000.0);
+  #150;
+  for (int i = 3; i <= 4; i++) begin
+    read_lane_status(i, lane);
+    check(lane.lock_losses == 255,
+          $sformatf("lane %0d LOCK_LOSSES %0d after 255 more lock losses", i, lane.lock_losses));
+  end
+
+  // A loss of a lane whose count holds at 255
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  #150;
+  expect_lock_lost(0, "with every raw line quiet again");
+  check(apb_irq === 1'b0, "apb_irq with every raw line quiet again");
+  queue_lock_losses(4, 1);
+  deadline = $realtime + 500.0;
+  while (apb_irq !== 1'b1 && $realtime < deadline)
+    @(negedge pclk);
+  check(apb_irq === 1'b1, "no interrupt after a lock loss of lane 4 at LOCK_LOSSES 255");
+  read_lane_status(4, lane);
+  check(lane.lock_losses == 255, $sformatf("lane 4 LOCK_LOSSES %0d after a lock loss at 255", lane.lock_losses));
+
+  // CLEAR zeroes the counts and sets nothing
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  expect_irq(0, "after clearing the lock loss of lane 4");
+  apb_write(CTRL_ADDRESS, 32'h1);
+  wait_configuration_taken(1000.0);
+  #150;
+  for (int i = 3; i <= 4; i++) begin
+    read_lane_status(i, lane);
+    check(lane.lock_losses == 0, $sformatf("lane %0d LOCK_LOSSES %0d after CLEAR", i, lane.lock_losses));
+  end
+  expect_lock_lost(0, "after CLEAR zeroed LOCK_LOSSES");
+  check(apb_irq === 1'b0, "apb_irq after CLEAR zeroed LOCK_LOSSES");
+
+  presetn_amid_lock_losses();
+endtask
+
+// PRESETN AMID LOCK LOSSES
+// Every lane loses lock every ten words, a word after the lane below it, so that some lane
+// loses lock between the last status transfer before presetn and the moment presetn turns
+// the lanes off. The first transfer after the release carries that loss and must not
+// report it.
+task automatic presetn_amid_lock_losses();
+  logic [31:0]  data;
+  bit           slave_error;
+  lane_status_t lane;
+
+  foreach (rx_running[i])
+    rx_running[i] = 1;
+  #50;
+  for (int i = 0; i < 8; i++)
+    read_lane_status(i, lane_snapshot[i]);
+  for (int i = 0; i < 8; i++) begin
+    repeat (i)
+      raw_words[i].push_back(RAW_FILLER);
+    queue_lock_losses(i, 20);
+  end
+  #100;
+  check(apb_irq === 1'b1, "bit 3 not armed before presetn");
+
+  @(negedge pclk);
+  presetn = 1'b0;
+  #100;
+  @(negedge pclk);
+  presetn = 1'b1;
+  apb_transfer(1'b0, IRQ_STATUS_ADDRESS, 32'b0, data, slave_error);
+  check(!slave_error && data == 32'b0, $sformatf("IRQ_STATUS %h read in the first cycle after presetn", data));
+  apb_read(IRQ_ENABLE_ADDRESS, data);
+  check(data == 32'b0, $sformatf("IRQ_ENABLE %h after presetn", data));
+  check(apb_irq === 1'b0, "apb_irq after presetn");
+
+  wait_raw_lines(1000.0);
+  #150;
+  apb_read(IRQ_STATUS_ADDRESS, data);
+  check(data == 32'b0, $sformatf("IRQ_STATUS %h after the first transfer after presetn carried lock losses", data));
+  for (int i = 0; i < 8; i++) begin
+    read_lane_status(i, lane);
+    $display("lane %0d: %0d lock losses before the lanes went off in presetn", i,
+             lane.lock_losses - lane_snapshot[i].lock_losses);
+    check(!lane.lock && lane.lock_losses > lane_snapshot[i].lock_losses,
+          $sformatf("lane %0d after presetn amid lock losses: LOCK %b LOCK_LOSSES %0d", i, lane.lock,
+                    lane.lock_losses));
+  end
+endtask
