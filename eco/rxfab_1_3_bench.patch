diff -ruN a/tb/rxfab_tb.sv b/tb/rxfab_tb.sv
--- a/tb/rxfab_tb.sv
+++ b/tb/rxfab_tb.sv
@@ -13,8 +13,9 @@
   localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h00C;
   localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h030;
   localparam logic [11:0] BIST_FAILMAP_ADDRESS = 12'h034;
-  localparam logic [31:0] ID_VALUE            = 32'h4C43_5803;
-  localparam logic [31:0] LOCK_LOST           = 32'h0000_0008;  // IRQ_STATUS and IRQ_ENABLE bit 3
+  localparam logic [31:0] ID_VALUE            = 32'h4C43_5804;
+  localparam logic [31:0] LOCK_LOST           = 32'h0000_0008;  // IRQ_STATUS and IRQ_ENABLE bit 3, port 0
+  localparam logic [31:0] LOCK_LOST_PORT_1    = 32'h0000_0010;  // bit 4, port 1
 
   localparam int OFF   = 0;
   localparam int FLUSH = 1;
@@ -38,6 +39,11 @@
     return 12'h100 + 12'(16 * i + offset);
   endfunction
 
+  // Lock-loss bit of the port of lane i
+  function automatic logic [31:0] lock_lost_bit(int i);
+    return (i < 4) ? LOCK_LOST : LOCK_LOST_PORT_1;
+  endfunction
+
   // DUT
   // Resets start high and fall at time zero, so that every reset synchroniser sees an edge
   // whatever state its flops start in.
@@ -501,10 +507,11 @@
   endtask
 
   // INTERRUPT
-  task automatic expect_lock_lost(bit value, string when);
+  // Bit 0 of ports stands for IRQ_STATUS bit 3 and bit 1 for bit 4.
+  task automatic expect_lock_lost(logic [1:0] ports, string when);
     logic [31:0] data;
     apb_read(IRQ_STATUS_ADDRESS, data);
-    check(data[3] == value, $sformatf("IRQ_STATUS %h %s", data, when));
+    check(data[4:3] == ports, $sformatf("IRQ_STATUS %h %s", data, when));
   endtask
 
   // apb_irq is registered from the status and enable registers, so it shows a write two
diff -ruN a/tb/rxfab_tests.svh b/tb/rxfab_tests.svh
--- a/tb/rxfab_tests.svh
+++ b/tb/rxfab_tests.svh
@@ -661,11 +661,11 @@
 // Each reset alone in mid-traffic, with an APB access in the first pclk cycle after it ends,
 // and each of core_rst_n and presetn after an odd and after an even number of configuration
 // writes. Port 0 runs DisplayPort on lanes 0 to 3 and port 1 USB4 on lanes 4 and 5. Every
-// core reset that meets traffic checks that valid falls. The first core reset and the first
-// presetn come with IRQ_STATUS bit 3 set and enabled, the second core reset with bit 3 clear
-// and enabled. Then presetn falls inside a core reset, after which both ports must stay OFF,
-// and port 1 comes back flipped onto lanes 7 and 6. Last, BIST runs between two core resets
-// with the lines running.
+// core reset that meets traffic checks that valid falls. The first core reset comes with
+// IRQ_STATUS bits 3 and 4 set and enabled, the first presetn with bit 3 set and enabled, and
+// the second core reset with both bits clear and enabled. Then presetn falls inside a core
+// reset, after which both ports must stay OFF, and port 1 comes back flipped onto lanes 7
+// and 6. Last, BIST runs between two core resets with the lines running.
 localparam logic [31:0] RESETS_PORT_1 = {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_USB4};
 
 task automatic configure_resets_run();
@@ -719,13 +719,14 @@
   end
 endtask
 
-// Bit 3 and its enable are pclk registers, which a core reset keeps and presetn clears.
+// Bits 3 and 4 and their enables are pclk registers, which a core reset keeps and presetn
+// clears.
 task automatic expect_lock_lost_armed(bit armed, string when);
   logic [31:0] data;
   apb_read(IRQ_STATUS_ADDRESS, data);
-  check(data[3] == armed, $sformatf("IRQ_STATUS %h %s", data, when));
+  check(data[4:3] == {2{armed}}, $sformatf("IRQ_STATUS %h %s", data, when));
   apb_read(IRQ_ENABLE_ADDRESS, data);
-  check(data[3] == armed, $sformatf("IRQ_ENABLE %h %s", data, when));
+  check(data[4:3] == {2{armed}}, $sformatf("IRQ_ENABLE %h %s", data, when));
   check(apb_irq === armed, $sformatf("apb_irq %b %s", apb_irq, when));
 endtask
 
@@ -749,7 +750,7 @@
   apb_transfer(1'b0, port_status_address(1), 32'b0, data, slave_error);
   check(slave_error, "status read in the first cycle after core reset was served");
   if (armed)
-    expect_lock_lost_armed(1, "after core reset with bit 3 armed");
+    expect_lock_lost_armed(1, "after core reset with bits 3 and 4 armed");
   ports[0].quiet = 0;
   ports[1].quiet = 0;
   wait_registers_ready(1000.0);
@@ -789,7 +790,7 @@
   apb_read(lane_address(7, 4), data);
   check(data == 32'h1234_5678, $sformatf("LANE7_MARKER %h after a write in the first cycle after presetn", data));
   if (armed)
-    expect_lock_lost_armed(0, "after presetn with bit 3 armed");
+    expect_lock_lost_armed(0, "after presetn with bit 3 set");
 
   // Reset configuration: ports and lanes off
   apb_read(port_config_address(0), data);
@@ -877,8 +878,8 @@
   check(ports[1].slot[0].resyncs == 0 && core_cycles - ports[1].last_valid_cycle < 50,
         "port 1 was disturbed by rx_rst_n_2");
 
-  // A lock loss leaves lane 0's event toggle set, which the core side must not count again
-  // after its reset.
+  // A lock loss leaves the event toggles of lanes 0 and 4 set, which the core side must not
+  // count again after its reset. Each loss sets the bit of its own port.
   set_resync(0, 1);
   tx[0].inject_header_errors(7, 1);
   #300;
@@ -888,16 +889,29 @@
   expect_port(0, TRACK, 4'hF, 2);
   read_lane_status(0, lane);
   check(lane.lock_losses == 1, $sformatf("lane 0 LOCK_LOSSES %0d after seven header errors", lane.lock_losses));
-  expect_lock_lost(1, "after a lock loss of lane 0");
-  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST);
-  expect_irq(1, "with bit 3 set and enabled");
+  expect_lock_lost(2'b01, "after a lock loss of lane 0");
+
+  set_resync(1, 1);
+  tx[4].inject_header_errors(7, 1);
+  #300;
+  wait_port_state(1, TRACK, 3000.0);
+  #300;
+  set_resync(1, 0);
+  expect_port(1, TRACK, 4'h3, 1);
+  read_lane_status(4, lane);
+  check(lane.lock_losses == 1, $sformatf("lane 4 LOCK_LOSSES %0d after seven header errors", lane.lock_losses));
+  expect_lock_lost(2'b11, "after a lock loss of lane 4");
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
+  expect_irq(1, "with bits 3 and 4 set and enabled");
 
   write_parity(1);
   core_reset_alone(0, 1);
-  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
-  expect_irq(0, "after clearing bit 3");
-  read_lane_status(0, lane);
-  check(lane.lock_losses == 0, $sformatf("lane 0 LOCK_LOSSES %0d after core reset", lane.lock_losses));
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
+  expect_irq(0, "after clearing bits 3 and 4");
+  for (int i = 0; i <= 4; i += 4) begin
+    read_lane_status(i, lane);
+    check(lane.lock_losses == 0, $sformatf("lane %0d LOCK_LOSSES %0d after core reset", i, lane.lock_losses));
+  end
 
   // CTRL.CLEAR written during the core reset must have changed nothing: a realignment is
   // counted now, and a CLEAR now must clear it.
@@ -915,8 +929,8 @@
 
   write_parity(0);
   core_reset_alone(1);
-  expect_lock_lost(0, "after a core reset with bit 3 clear");
-  check(apb_irq === 1'b0, "apb_irq after a core reset with bit 3 clear");
+  expect_lock_lost(2'b00, "after a core reset with bits 3 and 4 clear");
+  check(apb_irq === 1'b0, "apb_irq after a core reset with bits 3 and 4 clear");
 
   write_parity(0);
   presetn_alone(1);
@@ -1069,7 +1083,7 @@
 // DisplayPort UHBR lines with both ports off: no lane is read, each FIFO fills, and every
 // write into a full FIFO counts as a header error, which takes HDR_ERRORS to saturation.
 // A core reset must then flush the full FIFOs. Last, every lane runs a raw 8b/10b line that
-// makes it lose lock a known number of times. The lock-loss interrupt is checked on the same
+// makes it lose lock a known number of times. The lock-loss interrupts are checked on the same
 // lines, with lanes 3 and 4 losing lock until their counts saturate and with presetn amid
 // the losses of every lane.
 localparam int MARCH_OPERATIONS = 10 * 32 * 2;
@@ -1328,10 +1342,10 @@
   end
 endtask
 
-// LOCK-LOSS INTERRUPT
-// IRQ_STATUS bit 3 is set by lock-loss events, not by counts: by a loss of any lane, also
-// one whose count holds at 255, and never by CLEAR. The lanes stay on their raw lines and
-// both ports stay off.
+// LOCK-LOSS INTERRUPTS
+// IRQ_STATUS bit 3 is set by lock-loss events of lanes 0 to 3 and bit 4 by those of lanes 4
+// to 7, not by counts: also by a loss of a lane whose count holds at 255, and never by CLEAR.
+// The lanes stay on their raw lines and both ports stay off.
 
 // One loss on lane i, seen in its count
 task automatic lose_lock_once(int i);
@@ -1349,33 +1363,35 @@
 endtask
 
 // RACE OF A CLEAR WITH A NEW EVENT
-// While lanes 3 and 4 lose lock every ten words, every status transfer carries a loss and
-// sets bit 3 again. Bit 3 is enabled, and apb_irq seen after rising edge E of pclk shows bit 3
-// as edge E - 1 left it. A write-one-to-clear started at the falling edge after edge N takes
-// effect at edge N + 3.
+// While lanes 3 and 4 lose lock every ten words, every status transfer carries a loss of
+// each port and sets bits 3 and 4 again. The race runs on one of the two bits, whose enable
+// alone is set, and apb_irq seen after rising edge E of pclk shows that bit as edge E - 1
+// left it. A write-one-to-clear started at the falling edge after edge N takes effect at
+// edge N + 3.
 //
-// Clears made just after bit 3 rises give the edges at which three transfers in a row set it,
-// and so the transfer period. A clear is then placed on the edge of the next transfer while
-// bit 3 is set, and a second clear two edges later must show the following transfer on time.
+// Clears made just after the bit rises give the edges at which three transfers in a row set
+// it, and so the transfer period. A clear is then placed on the edge of the next transfer
+// while the bit is set, and a second clear two edges later must show the following transfer
+// on time.
 // Last, a clear is placed on the edge of a later transfer two edges after another clear has
-// emptied bit 3, so that bit 3 can be seen to rise at the clear's own edge. The interface lets
-// the event win, so bit 3 must stay set through the first collision and be set by the second.
+// emptied the bit, so that it can be seen to rise at the clear's own edge. The interface lets
+// the event win, so the bit must stay set through the first collision and be set by the second.
 localparam int RACE_TRANSFERS = 3;
 localparam int RACE_SEARCH    = 40;   // edges searched for the next transfer
 
-// Starts a clear of bit 3 at the falling edge after edge clear_edge - 3.
-task automatic clear_lock_lost_at(longint clear_edge);
+// Starts a clear of the bit at the falling edge after edge clear_edge - 3.
+task automatic clear_lock_lost_at(int irq_bit, longint clear_edge);
   logic [31:0] data;
   bit          slave_error;
   while (!(pclk === 1'b0 && pclk_edges == clear_edge - 3)) begin
     if (pclk_edges > clear_edge - 3) begin
-      fail($sformatf("clear of bit 3 for pclk edge %0d asked for at edge %0d", clear_edge, pclk_edges));
+      fail($sformatf("clear of bit %0d for pclk edge %0d asked for at edge %0d", irq_bit, clear_edge, pclk_edges));
       return;
     end
     @(negedge pclk);
   end
-  apb_transfer(1'b1, IRQ_STATUS_ADDRESS, LOCK_LOST, data, slave_error);
-  check(!slave_error, "clear of bit 3 answered PSLVERR");
+  apb_transfer(1'b1, IRQ_STATUS_ADDRESS, 32'(1) << irq_bit, data, slave_error);
+  check(!slave_error, $sformatf("clear of bit %0d answered PSLVERR", irq_bit));
 endtask
 
 function automatic bit irq_after(longint pclk_edge);
@@ -1383,15 +1399,16 @@
 endfunction
 
 // After a clear at clear_edge that met no transfer, the first edge at which a transfer sets
-// bit 3 again. With may_meet, a clear that leaves bit 3 set returns -2 without an error.
-task automatic next_lock_lost_edge(longint clear_edge, output longint event_edge, input bit may_meet = 0);
+// the bit again. With may_meet, a clear that leaves the bit set returns -2 without an error.
+task automatic next_lock_lost_edge(int irq_bit, longint clear_edge, output longint event_edge,
+                                   input bit may_meet = 0);
   event_edge = -1;
   wait (irq_recorded >= clear_edge + 1);
   if (irq_after(clear_edge + 1)) begin
     if (may_meet)
       event_edge = -2;
     else
-      fail($sformatf("bit 3 set after the clear at pclk edge %0d, which met no transfer", clear_edge));
+      fail($sformatf("bit %0d set after the clear at pclk edge %0d, which met no transfer", irq_bit, clear_edge));
     return;
   end
   for (longint e = clear_edge + 1; e <= clear_edge + RACE_SEARCH; e++) begin
@@ -1401,10 +1418,11 @@
       return;
     end
   end
-  fail($sformatf("no transfer set bit 3 within %0d pclk edges of the clear at edge %0d", RACE_SEARCH, clear_edge));
+  fail($sformatf("no transfer set bit %0d within %0d pclk edges of the clear at edge %0d", irq_bit, RACE_SEARCH,
+                 clear_edge));
 endtask
 
-task automatic lock_loss_race();
+task automatic lock_loss_race(int irq_bit);
   longint transfers [RACE_TRANSFERS];
   longint clear_edge;
   longint period;
@@ -1416,19 +1434,19 @@
   pclk_edge_ns.delete();
   irq_recording = 1;
   @(negedge pclk);
-  check(apb_irq === 1'b1, "apb_irq low while lanes 3 and 4 lose lock");
+  check(apb_irq === 1'b1, $sformatf("apb_irq low with bit %0d enabled while lanes 3 and 4 lose lock", irq_bit));
 
   // Transfer period
   clear_edge = pclk_edges + 3;
   for (int t = 0; t < RACE_TRANSFERS; t++) begin
-    clear_lock_lost_at(clear_edge);
-    next_lock_lost_edge(clear_edge, transfers[t], t == 0);
+    clear_lock_lost_at(irq_bit, clear_edge);
+    next_lock_lost_edge(irq_bit, clear_edge, transfers[t], t == 0);
 
     // The first clear, at an unknown phase, can meet a transfer
     if (transfers[t] == -2) begin
       clear_edge = pclk_edges + 3;
-      clear_lock_lost_at(clear_edge);
-      next_lock_lost_edge(clear_edge, transfers[t]);
+      clear_lock_lost_at(irq_bit, clear_edge);
+      next_lock_lost_edge(irq_bit, clear_edge, transfers[t]);
     end
     if (transfers[t] < 0) begin
       irq_recording = 0;
@@ -1437,26 +1455,27 @@
     clear_edge = transfers[t] + 4;
   end
   period = transfers[1] - transfers[0];
-  $display("status transfers set bit 3 at pclk edges %0d, %0d and %0d", transfers[0], transfers[1], transfers[2]);
+  $display("status transfers set bit %0d at pclk edges %0d, %0d and %0d", irq_bit, transfers[0], transfers[1],
+           transfers[2]);
   check(transfers[2] - transfers[1] == period && period >= 4,
         $sformatf("status transfers at pclk edges %0d, %0d and %0d are not evenly spaced, or closer than 4 edges",
                   transfers[0], transfers[1], transfers[2]));
 
-  // Clear on the edge of the next transfer, with bit 3 set
+  // Clear on the edge of the next transfer, with the bit set
   collision = transfers[2] + period;
-  clear_lock_lost_at(collision);
-  clear_lock_lost_at(collision + 2);
+  clear_lock_lost_at(irq_bit, collision);
+  clear_lock_lost_at(irq_bit, collision + 2);
   wait (irq_recorded >= collision + 2);
   if (irq_after(collision + 1))
     outcome = "stayed set";
   else
     outcome = "cleared";
-  $display("clear of bit 3 at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit 3 set: bit 3 %s",
-           collision, pclk_edge_ns[collision], outcome);
-  check(irq_after(collision), $sformatf("bit 3 not set before the clear at pclk edge %0d", collision));
+  $display("clear of bit %0d at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit %0d set: bit %0d %s",
+           irq_bit, collision, pclk_edge_ns[collision], irq_bit, irq_bit, outcome);
+  check(irq_after(collision), $sformatf("bit %0d not set before the clear at pclk edge %0d", irq_bit, collision));
   check(irq_after(collision + 1) && irq_after(collision + 2),
-        $sformatf("bit 3 cleared by the clear at pclk edge %0d, the edge of a status transfer", collision));
-  next_lock_lost_edge(collision + 2, next_transfer);
+        $sformatf("bit %0d cleared by the clear at pclk edge %0d, the edge of a status transfer", irq_bit, collision));
+  next_lock_lost_edge(irq_bit, collision + 2, next_transfer);
   check(next_transfer == collision + period,
         $sformatf("status transfer after the collision at pclk edge %0d, expected %0d", next_transfer,
                   collision + period));
@@ -1465,19 +1484,20 @@
   collision = next_transfer + period;
   while (collision - 5 < pclk_edges)
     collision += period;
-  clear_lock_lost_at(collision - 2);
-  clear_lock_lost_at(collision);
+  clear_lock_lost_at(irq_bit, collision - 2);
+  clear_lock_lost_at(irq_bit, collision);
   wait (irq_recorded >= collision + 1);
   if (irq_after(collision + 1))
     outcome = "set";
   else
     outcome = "stayed clear";
-  $display("clear of bit 3 at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit 3 clear: bit 3 %s",
-           collision, pclk_edge_ns[collision], outcome);
+  $display("clear of bit %0d at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit %0d clear: bit %0d %s",
+           irq_bit, collision, pclk_edge_ns[collision], irq_bit, irq_bit, outcome);
   check(!irq_after(collision - 1) && !irq_after(collision),
-        $sformatf("bit 3 not clear before pclk edge %0d: the clear two edges earlier met a transfer", collision));
+        $sformatf("bit %0d not clear before pclk edge %0d: the clear two edges earlier met a transfer", irq_bit,
+                  collision));
   check(irq_after(collision + 1),
-        $sformatf("bit 3 not set at pclk edge %0d, where a status transfer met a clear", collision));
+        $sformatf("bit %0d not set at pclk edge %0d, where a status transfer met a clear", irq_bit, collision));
   irq_recording = 0;
 endtask
 
@@ -1489,53 +1509,86 @@
 
   // Quiet lines set nothing
   apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
-  apb_write(IRQ_STATUS_ADDRESS, 32'hF);
+  apb_write(IRQ_STATUS_ADDRESS, 32'h1F);
   #100;
   apb_read(IRQ_STATUS_ADDRESS, data);
   check(data == 32'h0, $sformatf("IRQ_STATUS %h with every raw line quiet", data));
 
-  // One loss on each lane sets bit 3 alone, without irq while IRQ_ENABLE[3] is 0
+  // One loss on each lane sets the bit of its port alone, without irq while IRQ_ENABLE is 0
   for (int i = 0; i < 8; i++) begin
     lose_lock_once(i);
     apb_read(IRQ_STATUS_ADDRESS, data);
-    check(data == LOCK_LOST, $sformatf("IRQ_STATUS %h after a lock loss of lane %0d", data, i));
-    check(apb_irq === 1'b0, $sformatf("apb_irq with IRQ_ENABLE[3] at 0 after a lock loss of lane %0d", i));
+    check(data == lock_lost_bit(i), $sformatf("IRQ_STATUS %h after a lock loss of lane %0d", data, i));
+    check(apb_irq === 1'b0, $sformatf("apb_irq with IRQ_ENABLE at 0 after a lock loss of lane %0d", i));
     if (i < 7) begin
-      apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
-      expect_lock_lost(0, $sformatf("after clearing the lock loss of lane %0d", i));
+      apb_write(IRQ_STATUS_ADDRESS, lock_lost_bit(i));
+      expect_lock_lost(2'b00, $sformatf("after clearing the lock loss of lane %0d", i));
     end
   end
 
-  // IRQ_ENABLE[3]. A read in the access right after a write takes the written bits.
-  apb_write(IRQ_ENABLE_ADDRESS, 32'h7);
-  expect_irq(0, "with IRQ_ENABLE 7 and bit 3 alone set");
+  // IRQ_ENABLE[4] with bit 4 alone set. A read in the access right after a write takes the
+  // written bits.
+  apb_write(IRQ_ENABLE_ADDRESS, 32'hF);
+  expect_irq(0, "with IRQ_ENABLE F and bit 4 alone set");
   @(negedge pclk);
   apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, data, slave_error);
   apb_transfer(1'b0, IRQ_ENABLE_ADDRESS, 32'h0, data, slave_error);
-  check(!slave_error && data == 32'hF,
+  check(!slave_error && data == 32'h1F,
         $sformatf("IRQ_ENABLE %h read in the access after a write of all ones", data));
-  expect_irq(1, "with IRQ_ENABLE F and bit 3 set");
+  expect_irq(1, "with IRQ_ENABLE 1F and bit 4 set");
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST_PORT_1);
+  apb_read(IRQ_ENABLE_ADDRESS, data);
+  check(data == LOCK_LOST_PORT_1, $sformatf("IRQ_ENABLE %h after a write of 10", data));
+  expect_irq(1, "with IRQ_ENABLE 10 and bit 4 set");
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST_PORT_1);
+  expect_irq(0, "after a write of 1 to bit 4");
+
+  // IRQ_ENABLE[3] with bit 3 alone set
+  lose_lock_once(0);
+  expect_lock_lost(2'b01, "after a lock loss of lane 0");
+  apb_write(IRQ_ENABLE_ADDRESS, 32'h17);
+  expect_irq(0, "with IRQ_ENABLE 17 and bit 3 alone set");
   apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST);
   apb_read(IRQ_ENABLE_ADDRESS, data);
   check(data == LOCK_LOST, $sformatf("IRQ_ENABLE %h after a write of 8", data));
   expect_irq(1, "with IRQ_ENABLE 8 and bit 3 set");
 
   // Write-one-to-clear of bit 3 alone, under the strobe of byte 0
-  apb_write(IRQ_STATUS_ADDRESS, 32'h7);
+  apb_write(IRQ_STATUS_ADDRESS, 32'h17);
   apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST, 0, 4'b1110);
-  expect_lock_lost(1, "after writes of 1 to bits 2:0 and of bit 3 without the strobe of byte 0");
+  expect_lock_lost(2'b01, "after writes of 1 to bits 4 and 2:0 and of bit 3 without the strobe of byte 0");
   check(apb_irq === 1'b1, "apb_irq fell without a clear of bit 3");
   apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
   expect_irq(0, "after a write of 1 to bit 3");
-  expect_lock_lost(0, "after a write of 1 to bit 3");
+  expect_lock_lost(2'b00, "after a write of 1 to bit 3");
 
-  // Lanes 3 and 4 lose lock until their counts saturate, with a race of clears meanwhile.
-  // The other lanes' recovered clocks stop until presetn, which only saves simulation time.
+  // Lanes 3 and 4 lose lock in the same words, so that one transfer carries both losses and
+  // sets both bits. IRQ_STATUS is read every three pclk cycles, more often than transfers
+  // come, so the first read that shows a loss must show both.
+  queue_lock_losses(3, 1);
+  queue_lock_losses(4, 1);
+  deadline = $realtime + 500.0;
+  do
+    apb_read(IRQ_STATUS_ADDRESS, data);
+  while (data == 32'h0 && $realtime < deadline);
+  check(data == (LOCK_LOST | LOCK_LOST_PORT_1),
+        $sformatf("IRQ_STATUS %h at the first transfer after lock losses of lanes 3 and 4 in the same words", data));
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  expect_lock_lost(2'b10, "after a write of 1 to bit 3 with bits 3 and 4 set");
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST_PORT_1);
+  expect_lock_lost(2'b00, "after a write of 1 to bit 4");
+
+  // Lanes 3 and 4 lose lock until their counts saturate, with a race of clears of each bit
+  // meanwhile. The other lanes' recovered clocks stop until presetn, which only saves
+  // simulation time.
   stop_recovered_clocks(8'hE7);
   for (int i = 3; i <= 4; i++)
     queue_lock_losses(i, 255);
   #100;
-  lock_loss_race();
+  lock_loss_race(3);
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST_PORT_1);
+  expect_irq(1, "with bit 4 enabled while lanes 3 and 4 lose lock");
+  lock_loss_race(4);
   wait_raw_lines(6000.0);
   #150;
   for (int i = 3; i <= 4; i++) begin
@@ -1544,22 +1597,30 @@
           $sformatf("lane %0d LOCK_LOSSES %0d after 255 more lock losses", i, lane.lock_losses));
   end
 
-  // A loss of a lane whose count holds at 255
-  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
+  // A loss of a lane whose count holds at 255, on each port
+  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
   #150;
-  expect_lock_lost(0, "with every raw line quiet again");
+  expect_lock_lost(2'b00, "with every raw line quiet again");
   check(apb_irq === 1'b0, "apb_irq with every raw line quiet again");
-  queue_lock_losses(4, 1);
-  deadline = $realtime + 500.0;
-  while (apb_irq !== 1'b1 && $realtime < deadline)
-    @(negedge pclk);
-  check(apb_irq === 1'b1, "no interrupt after a lock loss of lane 4 at LOCK_LOSSES 255");
-  read_lane_status(4, lane);
-  check(lane.lock_losses == 255, $sformatf("lane 4 LOCK_LOSSES %0d after a lock loss at 255", lane.lock_losses));
+  for (int i = 4; i >= 3; i--) begin
+    apb_write(IRQ_ENABLE_ADDRESS, lock_lost_bit(i));
+    queue_lock_losses(i, 1);
+    deadline = $realtime + 500.0;
+    while (apb_irq !== 1'b1 && $realtime < deadline)
+      @(negedge pclk);
+    check(apb_irq === 1'b1, $sformatf("no interrupt after a lock loss of lane %0d at LOCK_LOSSES 255", i));
+    apb_read(IRQ_STATUS_ADDRESS, data);
+    check(data == lock_lost_bit(i),
+          $sformatf("IRQ_STATUS %h after a lock loss of lane %0d at LOCK_LOSSES 255", data, i));
+    read_lane_status(i, lane);
+    check(lane.lock_losses == 255,
+          $sformatf("lane %0d LOCK_LOSSES %0d after a lock loss at 255", i, lane.lock_losses));
+    apb_write(IRQ_STATUS_ADDRESS, lock_lost_bit(i));
+    expect_irq(0, $sformatf("after clearing the lock loss of lane %0d", i));
+  end
 
   // CLEAR zeroes the counts and sets nothing
-  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
-  expect_irq(0, "after clearing the lock loss of lane 4");
+  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
   apb_write(CTRL_ADDRESS, 32'h1);
   wait_configuration_taken(1000.0);
   #150;
@@ -1567,7 +1628,7 @@
     read_lane_status(i, lane);
     check(lane.lock_losses == 0, $sformatf("lane %0d LOCK_LOSSES %0d after CLEAR", i, lane.lock_losses));
   end
-  expect_lock_lost(0, "after CLEAR zeroed LOCK_LOSSES");
+  expect_lock_lost(2'b00, "after CLEAR zeroed LOCK_LOSSES");
   check(apb_irq === 1'b0, "apb_irq after CLEAR zeroed LOCK_LOSSES");
 
   presetn_amid_lock_losses();
@@ -1577,7 +1638,7 @@
 // Every lane loses lock every ten words, a word after the lane below it, so that some lane
 // loses lock between the last status transfer before presetn and the moment presetn turns
 // the lanes off. The first transfer after the release carries that loss and must not
-// report it.
+// report it in either bit.
 task automatic presetn_amid_lock_losses();
   logic [31:0]  data;
   bit           slave_error;
@@ -1594,7 +1655,8 @@
     queue_lock_losses(i, 20);
   end
   #100;
-  check(apb_irq === 1'b1, "bit 3 not armed before presetn");
+  expect_lock_lost(2'b11, "before presetn amid lock losses of every lane");
+  check(apb_irq === 1'b1, "bits 3 and 4 not armed before presetn");
 
   @(negedge pclk);
   presetn = 1'b0;
