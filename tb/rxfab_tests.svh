// WORKLOAD
// All eight lanes at DisplayPort UHBR20. The measuring window gives the throughput figure
// and the activity for power. +inject puts one known fault on lane 1, so that the
// scoreboard can be seen to fail.
task automatic test_workload();
  int           none [4] = '{0, 0, 0, 0};
  int           skewed [4] = '{0, 1, 0, 1};
  real          from_ns;
  real          to_ns;
  real          worst;
  real          per_block;
  longint       blocks;
  longint       allowed;
  longint       edges_from;
  longint       cycles_from;

  watchdog_ns = 9000.0;
  power_on_reset();
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  bring_up_port(1, MODE_DP, PROTO_DP128, 1, 7, 40, skewed);
  if (inject == "misalign")
    tx[1].marker_offset = 1;
  expect_lock_in_time(8'hFF);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  snapshot_lanes(8'hFF);
  if (inject == "corrupt")
    tx[1].corrupt_next = 1;
  if (inject == "drop")
    tx[1].lose_next = 1;

  #1000;
  ports[0].open_window(core_cycles);
  ports[1].open_window(core_cycles);
  from_ns     = $realtime;
  edges_from  = sram_activity_pkg::enabled_edges;
  cycles_from = core_cycles;
  #4500;
  to_ns = $realtime;

  worst = 0.0;
  for (int p = 0; p < 2; p++) begin
    per_block = ports[p].worst_cycles_per_block();
    if (per_block > worst)
      worst = per_block;
  end
  $display("FIGURE core_cycles_per_block %0.4f", worst);
  $display("FIGURE workload_from_ns %0.1f", from_ns);
  $display("FIGURE workload_to_ns %0.1f", to_ns);
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", to_ns);
  $display("workload SRAM enable duty %0.2f%%",
           100.0 * real'(sram_activity_pkg::enabled_edges - edges_from) / (24.0 * real'(core_cycles - cycles_from)));

  // Slots skipped only as often as the input rate falls short of the read rate
  for (int p = 0; p < 2; p++) begin
    blocks  = ports[p].starts[ports[p].first_active()];
    allowed = longint'($ceil(real'(blocks) * (arrival_cycles(4 * p) - 7.0) / 7.0)) + 1;
    $display("port %0d: %0d blocks a lane, %0d slots skipped (at most %0d)", p, blocks,
             ports[p].skipped_slots, allowed);
    check(blocks >= 550, $sformatf("port %0d delivered %0d blocks in the window", p, blocks));
    check(ports[p].skipped_slots <= allowed, $sformatf("port %0d skipped %0d slots", p, ports[p].skipped_slots));
    check(outstanding(p) <= 40, $sformatf("port %0d left %0d entries undelivered", p, outstanding(p)));
    check(core_cycles - ports[p].last_valid_cycle < 20, $sformatf("port %0d stopped delivering", p));
    expect_port(p, TRACK, 4'hF, 0);
    check_fill(p, 8);
  end
  expect_lanes_clean(8'hFF);
  check(sram_activity_pkg::macros == 24,
        $sformatf("%0d macro models count SRAM activity, expected 24", sram_activity_pkg::macros));
  check(sram_activity_pkg::enabled_edges > edges_from, "no SRAM access counted under full load");
endtask

// IDLE
// Port 0 runs USB4 and port 1 DisplayPort until every link enters electrical idle with its
// recovered clock running. The SRAM enable duty and the power window start once every lane
// shows idle without lock, and its clear sequence and root gates have had time to close.
task automatic test_idle();
  int           none [4] = '{0, 0, 0, 0};
  longint       edges_from;
  longint       cycles_from;
  real          duty;
  real          from_ns;
  real          to_ns;
  port_status_t status;
  lane_status_t lane;

  watchdog_ns = 14000.0;
  power_on_reset();
  bring_up_port(0, MODE_USB4, PROTO_USB4, 0, 7, 40, none);
  bring_up_port(1, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #1000;
  check(fewest_entries(0) > 50 && fewest_entries(1) > 50, "no traffic before electrical idle");

  foreach (tx[i])
    if (tx[i] != null)
      tx[i].idle = 1;
  phy_rxelecidle = '1;
  set_resync(0, 1);
  set_resync(1, 1);
  #400;
  ports[0].quiet = 1;
  ports[1].quiet = 1;
  #600;
  foreach (tx[i])
    if (tx[i] != null) begin
      read_lane_status(i, lane);
      check(lane.idle && !lane.up && !lane.lock,
            $sformatf("lane %0d in idle: LOCK %b IDLE %b UP %b", i, lane.lock, lane.idle, lane.up));
    end
  #100;

  from_ns     = $realtime;
  edges_from  = sram_activity_pkg::enabled_edges;
  cycles_from = core_cycles;
  #4000;
  to_ns = $realtime;
  duty = 100.0 * real'(sram_activity_pkg::enabled_edges - edges_from) / (24.0 * real'(core_cycles - cycles_from));
  check(sram_activity_pkg::macros == 24,
        $sformatf("%0d macro models count SRAM activity, expected 24", sram_activity_pkg::macros));
  $display("FIGURE idle_sram_duty_pct %0.3f", duty);
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", to_ns);

  for (int p = 0; p < 2; p++) begin
    read_port_status(p, status);
    check(status.state == WAIT && status.lanes_up == 0 && status.realigns == 1 && status.timeouts == 0,
          $sformatf("port %0d in idle: state %0d LANES_UP %h REALIGNS %0d TIMEOUTS %0d", p, status.state,
                    status.lanes_up, status.realigns, status.timeouts));
  end
  foreach (tx[i])
    if (tx[i] != null) begin
      read_lane_status(i, lane);
      check(lane.idle && !lane.up && !lane.lock,
            $sformatf("lane %0d after the idle window: LOCK %b IDLE %b UP %b", i, lane.lock, lane.idle, lane.up));
    end

  // Wake-up
  foreach (tx[i])
    if (tx[i] != null) begin
      tx[i].idle        = 0;
      phy_rxelecidle[i] = 0;
      lane_started[i]   = $realtime;
    end
  ports[0].quiet = 0;
  ports[1].quiet = 0;
  expect_lock_in_time(8'hF3);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #1000;
  for (int p = 0; p < 2; p++) begin
    check(core_cycles - ports[p].last_valid_cycle < 50, $sformatf("port %0d did not resume after idle", p));
    expect_port(p, TRACK, p == 0 ? 4'h3 : 4'hF, 1);
  end

  idle_clock_stopped();
endtask

// ELECTRICAL IDLE WITH THE RECOVERED CLOCK STOPPED
// A port's lanes enter idle together, eight entries after a marker, and their recovered
// clocks stop right after the rising edge of the port's latest clock, so that no edge
// samples the idle. The lanes of port 0 get their clock back while still idle, those of
// port 1 only after the idle has fallen. Each line resumes with its word boundary moved.
// Entering idle well after a marker lets every lane of a port lock on the same marker.
// LOCK must read 0 through the idle, and the wake must start a fresh search that counts
// nothing and raises no lock-loss interrupt.
task automatic idle_clock_stopped();
  bit [7:0]     early = 8'h03;
  int           last [2] = '{1, 7};
  lane_status_t lane;

  snapshot_lanes(8'hF3);
  apb_write(IRQ_STATUS_ADDRESS, 32'h1F);
  for (int p = 0; p < 2; p++) begin
    do
      @(posedge rx_clk[last[p]]);
    while ((tx[last[p]].next_id - tx[last[p]].marker_offset) % tx[last[p]].period != 8);
    foreach (tx[i])
      if (tx[i] != null && i / 4 == p) begin
        phy_rxelecidle[i] = 1;
        rx_running[i]     = 0;
        tx[i].idle        = 1;
      end
  end
  #300;
  foreach (tx[i])
    if (tx[i] != null) begin
      read_lane_status(i, lane);
      check(lane.idle && !lane.lock && !lane.up,
            $sformatf("lane %0d idle with its clock stopped: LOCK %b IDLE %b UP %b", i, lane.lock, lane.idle, lane.up));
    end

  foreach (tx[i])
    if (tx[i] != null && early[i])
      rx_running[i] = 1;
  #60;
  foreach (tx[i])
    if (tx[i] != null) begin
      if (early[i]) begin
        tx[i].append_bits(132'h5, 3 + 4 * i);
        tx[i].idle = 0;
      end
      phy_rxelecidle[i] = 0;
      lane_started[i]   = $realtime;
    end
  #80;
  foreach (tx[i])
    if (tx[i] != null && !early[i]) begin
      tx[i].append_bits(132'h5, 3 + 4 * i);
      tx[i].idle      = 0;
      rx_running[i]   = 1;
      lane_started[i] = $realtime;
    end

  expect_lock_in_time(8'hF3);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #300;
  expect_lanes_clean(8'hF3);
  expect_lock_lost(2'b00, "after waking from idle with the recovered clocks stopped");
endtask

// PARTIAL
// One USB 3.2 Gen 2 lane a port at 10 Gbps (250 MHz), read every 14 core cycles. The other
// six lanes are off with their recovered clocks running. Port 0 has TARGET 30, so its FIFO
// runs with 30 or 31 entries seen at each write, one short of full, and its high level
// limit passes 31.
task automatic test_partial();
  int      none [4] = '{0, 0, 0, 0};
  real     from_ns;
  real     to_ns;

  watchdog_ns = 30000.0;
  set_recovered_clocks(8'hFF, 4.0);
  power_on_reset();
  bring_up_port(0, MODE_USB32, PROTO_USB32, 0, 14, 40, none, 30);
  bring_up_port(1, MODE_USB32, PROTO_USB32, 1, 14, 40, none);
  expect_lock_in_time(8'h81);
  wait_port_state(0, TRACK, 4000.0);
  wait_port_state(1, TRACK, 4000.0);
  snapshot_lanes(8'h81);
  #1000;
  from_ns = $realtime;
  #4000;
  to_ns = $realtime;
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", to_ns);
  for (int p = 0; p < 2; p++) begin
    check(fewest_entries(p) >= 300, $sformatf("port %0d delivered %0d entries", p, fewest_entries(p)));
    check(outstanding(p) <= 40, $sformatf("port %0d left %0d entries undelivered", p, outstanding(p)));
    check(fewest_adjustments(p, 1) == 0, $sformatf("port %0d dropped SKP units while its reads outrun the line", p));
    expect_port(p, TRACK, p == 0 ? 4'h1 : 4'h8, 0, 0, 0);
    check_fill(p, p == 0 ? 30 : 8);
  end
  expect_lanes_clean(8'h81);

  partial_skip_requests();
endtask

// SKIP REQUESTS THAT CANNOT BE APPLIED
// Port 0 stays a USB 3.2 port on lane 0, now with its recovered clock 10000 ppm slow so that
// it asks for an add about every 100 entries. It first keeps the specification's marker
// period of 40 entries and the target of 30, where every request must be applied with no
// header error, and at least two adds are awaited. It then runs two short marker periods,
// below the specification's 40 entries, which it sets for lanes that bond after a flush. A
// port of one lane bonds with no other lane, and the rules checked here hold for any period.
//
// At 16 entries a request can never be late: its marker M + 2 is written only after markers
// M and M + 1, and the three span 33 entries, more than the FIFO holds. Every request must
// therefore be applied, with no header error. At 11 entries and a target of 30 the FIFO
// holds three markers when a request arrives, so requests come after their marker and each
// counts as a header error.
//
// Port 1 becomes a USB4 port over lanes 7 and 6 whose PROTO is DisplayPort UHBR, which the
// lane mux rules out, with recovered clocks 3000 ppm slow so that the port asks for adds, a
// marker period of 10 entries and a target of 30, at which a lane that took the requests
// would find them late. The lanes must ignore every request, so their words stay paired and
// carry no SKP adjustment, which the lane checkers of a DisplayPort line reject, and no
// request counts as a header error. The FIFOs drain by one entry in about 330 and cannot run
// empty within the run. Port 1 then runs USB4 on lanes 4 and 5, where every request is
// applied, and both lanes must keep adding at the same SKP blocks.
task automatic restart_port_zero(int period, int target);
  int none [4] = '{0, 0, 0, 0};
  set_resync(0, 1);
  apb_write(lane_address(0, 0), {24'b0, 5'(target), PROTO_USB32, 1'b0});
  wait_port_state(0, WAIT, 2000.0);
  #100;
  ports[0].quiet = 1;
  tx[0] = null;
  bring_up_port(0, MODE_USB32, PROTO_USB32, 0, 14, period, none, target);
  wait_port_state(0, TRACK, 3000.0);
  set_resync(0, 0);
  snapshot_lanes(8'h01);
endtask

task automatic partial_skip_requests();
  int           none [4] = '{0, 0, 0, 0};
  port_status_t at_start [2];
  lane_status_t lane;
  longint       adds;
  longint       drops;
  realtime      deadline;

  // Marker period of 40 entries, on the running lane
  set_recovered_clocks(8'h01, 4.0 / (1.0 - 10000.0e-6));
  snapshot_lanes(8'h01);
  read_port_status(0, at_start[0]);
  adds     = ports[0].slot[0].adds;
  drops    = ports[0].slot[0].drops;
  deadline = $realtime + 6000.0;
  while (ports[0].slot[0].adds < adds + 2 && $realtime < deadline)
    #200;
  $display("port 0, marker period 40: %0d SKP units added", ports[0].slot[0].adds - adds);
  check(ports[0].slot[0].adds >= adds + 2, "port 0, marker period 40: fewer than two SKP units added");
  check(ports[0].slot[0].drops == drops, "port 0, marker period 40: SKP units dropped against the clock offset");
  expect_lanes_clean(8'h01);
  expect_port(0, TRACK, 4'h1, at_start[0].realigns, 0, 0);

  restart_port_zero(16, 30);
  set_resync(1, 1);
  apb_write(port_config_address(1), {8'b0, 8'd255, 8'd14, 5'b0, 1'b1, MODE_OFF});
  wait_port_state(1, OFF, 2000.0);
  ports[1].quiet = 1;
  apb_write(lane_address(7, 0), {24'b0, 5'd8, PROTO_USB32, 1'b0});
  tx[7] = null;
  set_recovered_clocks(8'hC0, 4.0 / (1.0 - 3000.0e-6));
  bring_up_port(1, MODE_USB4, PROTO_DP128, 1, 14, 10, none, 30);
  wait_port_state(1, TRACK, 3000.0);
  set_resync(1, 0);
  snapshot_lanes(8'hC0);
  read_port_status(0, at_start[0]);
  read_port_status(1, at_start[1]);
  #3000;

  adds = ports[0].slot[0].adds;
  $display("port 0, marker period 16: %0d SKP units added", adds);
  check(adds >= 1, "port 0, marker period 16: no SKP unit added");
  check(ports[0].slot[0].drops <= 1, "port 0, marker period 16: SKP units dropped against the clock offset");
  expect_lanes_clean(8'h01);
  expect_port(0, TRACK, 4'h1, at_start[0].realigns);

  for (int k = 0; k < 2; k++)
    check(ports[1].slot[k].adds == 0 && ports[1].slot[k].drops == 0,
          $sformatf("port 1 slot %0d: SKP adjustment on a DisplayPort lane", k));
  check(fewest_entries(1) >= 200, $sformatf("port 1 delivered %0d entries over DisplayPort lanes", fewest_entries(1)));
  expect_lanes_clean(8'hC0);
  expect_port(1, TRACK, 4'hC, at_start[1].realigns, 0, at_start[1].overflows);

  // Port 1 back to USB4 lanes, now 4 and 5 at their full rate and 10000 ppm slow, where
  // every request must be applied by both lanes at the same SKP block, while port 0 runs
  // lane 0 at 11 entries a period.
  set_resync(1, 1);
  apb_write(port_config_address(1), {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_OFF});
  wait_port_state(1, OFF, 2000.0);
  ports[1].quiet = 1;
  apb_write(lane_address(6, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  apb_write(lane_address(7, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  tx[6] = null;
  tx[7] = null;
  set_recovered_clocks(8'h30, 2.0 / (1.0 - 10000.0e-6));
  bring_up_port(1, MODE_USB4, PROTO_USB4, 0, 7, 40, none);
  restart_port_zero(11, 30);
  wait_port_state(1, TRACK, 3000.0);
  set_resync(1, 0);
  snapshot_lanes(8'h30);
  read_port_status(0, at_start[0]);
  read_port_status(1, at_start[1]);
  #3500;
  read_lane_status(0, lane);
  $display("port 0, marker period 11: %0d SKP units added, HDR_ERRORS %0d", ports[0].slot[0].adds,
           lane.header_errors);
  check(lane.lock && lane.up && lane.header_errors > lane_snapshot[0].header_errors &&
        lane.code_errors == lane_snapshot[0].code_errors && lane.lock_losses == lane_snapshot[0].lock_losses,
        $sformatf("lane 0, marker period 11: LOCK %b UP %b HDR_ERRORS %0d CODE_ERRORS %0d LOCK_LOSSES %0d, expected late requests counted",
                  lane.lock, lane.up, lane.header_errors, lane.code_errors, lane.lock_losses));
  expect_port(0, TRACK, 4'h1, at_start[0].realigns);

  $display("port 1, lanes 4 and 5: %0d SKP units added by both", ports[1].paired_adjustments());
  check(ports[1].paired_adjustments() >= 2, "port 1: fewer than two SKP adds made by lanes 4 and 5 together");
  expect_lanes_clean(8'h30);
  expect_port(1, TRACK, 4'h3, at_start[1].realigns);
endtask

// SKIP BLOCKS LATE IN THE PERIOD
// Port 0 restarts as a USB4 port whose second lane is six blocks behind the first, with one
// SKIP block a period, eight entries after its marker, and a target of 6. The recovered
// clocks run 2000 ppm slow for adds or 8000 ppm fast for drops. When the port reads the third
// marker after a request, the lane ahead has written the SKIP block that applies it and the
// lane behind has not, and the port asks again at once because the lane behind has not yet
// adjusted. Both lanes must apply every request at the same SKIP block, and consecutive
// adjustments must be at least three marker periods apart.
localparam int SKP_LATE_SKEW = 6;
localparam int SKP_LATE_POSITION = 8;
localparam int SKP_LATE_PERIOD = 40;

task automatic skp_late_blocks(bit drops);
  int           skews [4] = '{0, SKP_LATE_SKEW, SKP_LATE_SKEW, 0};
  bit [7:0]     lanes;
  int           first;
  int           second;
  int           fixes [2];
  longint       blocks [$];
  string        listed;
  string        kind;
  port_status_t at_start;
  realtime      deadline;

  if (drops)
    kind = "drops";
  else
    kind = "adds";
  first  = slot_lane(0, 0, drops);
  second = slot_lane(0, 1, drops);
  lanes  = (8'h01 << first) | (8'h01 << second);
  ports[0].check_adjustments();
  set_resync(0, 1);
  apb_write(port_config_address(0), {8'b0, 8'd255, 8'd7, 5'b0, drops, MODE_OFF});
  wait_port_state(0, OFF, 2000.0);
  ports[0].quiet = 1;
  tx[first]  = null;
  tx[second] = null;
  set_recovered_clocks(lanes, 2.0 / (1.0 + (drops ? 8000.0 : -4000.0) * 1.0e-6));
  bring_up_port(0, MODE_USB4, PROTO_USB4, drops, 7, SKP_LATE_PERIOD, skews, 6);
  tx[first].skp_position  = SKP_LATE_POSITION;
  tx[second].skp_position = SKP_LATE_POSITION;
  wait_port_state(0, TRACK, 3000.0);
  set_resync(0, 0);
  snapshot_lanes(lanes);
  read_port_status(0, at_start);
  read_drift_fixes(0, fixes[0]);

  deadline = $realtime + 6000.0;
  while (ports[0].slot[0].adjusted.size() < 4 && $realtime < deadline)
    #200;
  #300;
  read_drift_fixes(0, fixes[1]);
  blocks = ports[0].slot[0].adjusted;
  listed = "";
  foreach (blocks[j])
    listed = {listed, $sformatf(" %0d", blocks[j])};
  $display("port 0: lanes %0d and %0d skewed by %0d blocks, SKIP block %0d entries after the marker, %0d adjustments paired, slot 0 after blocks%s",
           first, second, SKP_LATE_SKEW, SKP_LATE_POSITION, ports[0].paired_adjustments(), listed);
  check(ports[0].paired_adjustments() >= 4, "port 0, late SKIP blocks: fewer than four SKP adjustments made by both lanes together");
  check(fewest_adjustments(0, drops) >= 4, $sformatf("port 0, late SKIP blocks: too few SKP %s", kind));
  check(fixes[1] == fixes[0], $sformatf("port 0, late SKIP blocks: DRIFT_FIXES moved from %0d to %0d", fixes[0], fixes[1]));
  ports[0].check_adjustments();
  expect_lanes_clean(lanes);
  expect_port(0, TRACK, drops ? 4'hC : 4'h3, at_start.realigns, 0, -1);
endtask

// SKP ADD AND DROP
// Port 0 runs USB4 on two lanes, port 1 USB 3.2 on one. For adds the recovered clocks are
// slow (-2000 and -5000 ppm), so reads at cadence 7 and 14 outrun arrivals. A drop needs
// arrivals faster than reads, which no whole cadence gives at the nominal rates, so the
// recovered clocks run fast instead (+6000 and +8000 ppm).
//
// The two USB4 lanes are skewed by four blocks and carry a SKIP block every third entry, so
// whenever a request arrives one lane has written a SKIP block that the other has not. Both
// must still add or drop at the same block, which the port checker sees as words paired
// across the lanes. +inject=skp_offset moves the SKIP blocks of the second lane by one entry.
// Last, a reset of the second lane realigns the port while a request may be pending, and for
// drops a lock loss flushes port 1 while a request waits for its SKP block. Port 0 then runs
// the late SKIP blocks above.
localparam int SKP_SPACING = 3;

task automatic test_skp(bit drops);
  int           skews [4] = '{0, 4, 4, 0};
  int           none [4] = '{0, 0, 0, 0};
  real          usb4_ppm;
  real          usb32_ppm;
  realtime      deadline;
  bit [7:0]     lanes;
  int           second;
  lane_status_t lane;
  longint       delivered;

  watchdog_ns = 30000.0;
  usb4_ppm  = drops ? 6000.0 : -2000.0;
  usb32_ppm = drops ? 8000.0 : -5000.0;
  lanes     = drops ? 8'h8C : 8'h13;
  second    = slot_lane(0, 1, drops);
  set_recovered_clocks(8'h0F, 2.0 / (1.0 + usb4_ppm * 1.0e-6));
  set_recovered_clocks(8'hF0, 4.0 / (1.0 + usb32_ppm * 1.0e-6));
  power_on_reset();
  stop_recovered_clocks(~lanes);
  bring_up_port(0, MODE_USB4, PROTO_USB4, drops, 7, 40, skews, 8, 255, MARKER_RESET, SKP_SPACING);
  bring_up_port(1, MODE_USB32, PROTO_USB32, drops, 14, 40, none);
  if (inject == "skp_offset")
    tx[second].skp_position = 2;
  expect_lock_in_time(lanes);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 4000.0);
  snapshot_lanes(lanes);

  deadline = $realtime + 12000.0;
  while ((ports[0].paired_adjustments() < 2 || fewest_adjustments(1, drops) < 2) && $realtime < deadline)
    #200;
  #300;
  $display("port 0: lanes %0d and %0d skewed by %0d blocks, SKIP blocks every %0d entries, %0d adjustments paired",
           slot_lane(0, 0, drops), second, skews[second % 4] - skews[slot_lane(0, 0, drops) % 4], SKP_SPACING,
           ports[0].paired_adjustments());
  check(ports[0].paired_adjustments() >= 2, "port 0: fewer than two SKP adjustments made by both lanes together");
  for (int p = 0; p < 2; p++) begin
    $display("port %0d: %0d SKP units added and %0d dropped on the slowest slot", p,
             fewest_adjustments(p, 0), fewest_adjustments(p, 1));
    check(fewest_adjustments(p, drops) >= 2, $sformatf("port %0d: too few SKP %s", p, drops ? "drops" : "adds"));
    // The occupancy can cross the target once as the fill ends, which allows one
    // adjustment the other way.
    foreach (ports[p].slot[k])
      if (ports[p].slot[k] != null)
        check((drops ? ports[p].slot[k].adds : ports[p].slot[k].drops) <= 1,
              $sformatf("port %0d slot %0d: SKP %s against the clock offset", p, k, drops ? "adds" : "drops"));
    expect_port(p, TRACK, p == 0 ? (drops ? 4'hC : 4'h3) : (drops ? 4'h8 : 4'h1), 0, 0, p == 1 ? 0 : -1);
  end
  expect_lanes_clean(lanes);

  // A flush abandons a pending request on both sides, so no lane acts on it late and the
  // lanes stay paired. The other lane fills while the port waits, and its dropped writes
  // count as header errors.
  set_resync(0, 1);
  rx_rst_n[second] = 1'b0;
  #100;
  rx_rst_n[second] = 1'b1;
  wait_port_state(0, TRACK, 3000.0);
  #1000;
  set_resync(0, 0);
  expect_port(0, TRACK, drops ? 4'hC : 4'h3, 1, 0, -1);
  check(core_cycles - ports[0].last_valid_cycle < 20, "port 0 stopped delivering after the lane reset");
  for (int i = 0; i < 8; i++)
    if (lanes[i]) begin
      read_lane_status(i, lane);
      check(lane.lock && lane.up && lane.lock_losses == lane_snapshot[i].lock_losses &&
            lane.code_errors == lane_snapshot[i].code_errors,
            $sformatf("lane %0d after the reset of lane %0d: LOCK %b UP %b CODE_ERRORS %0d LOCK_LOSSES %0d", i, second,
                      lane.lock, lane.up, lane.code_errors, lane.lock_losses));
    end

  // At +8000 ppm port 1 asks for a drop every third marker. Lane 7 loses its lock 1150 ns
  // after a drop is delivered, which lands the flush between the next request's marker and
  // its SKP block. The delay was found by trial and holds for this line rate only.
  if (drops) begin
    delivered = fewest_adjustments(1, 1);
    while (fewest_adjustments(1, 1) <= delivered)
      #20;
    #1150;
    set_resync(1, 1);
    tx[7].inject_header_errors(7, 1);
    #300;
    wait_port_state(1, TRACK, 4000.0);
    #500;
    set_resync(1, 0);
    expect_port(1, TRACK, 4'h8, 1, 0, -1);
    read_lane_status(7, lane);
    check(lane.lock && lane.lock_losses == lane_snapshot[7].lock_losses + 1,
          $sformatf("lane 7 after seven header errors: LOCK %b LOCK_LOSSES %0d", lane.lock, lane.lock_losses));
  end

  skp_late_blocks(drops);
endtask

// LEGACY DISPLAYPORT
// 8b/10b on both ports: HBR3 (8.1 Gbps, 202.5 MHz, cadence 15) on port 0 and RBR
// (1.62 Gbps, 40.5 MHz, cadence 78, target 4) on port 1, which is flipped. Then lane 0 takes
// three code errors, which are counted and delivered as K30.7 with lock kept, then two in
// one word, and lane 1 seven in a row, which drop its lock and realign port 0.
task automatic test_legacy();
  int           none [4] = '{0, 0, 0, 0};
  int           skewed [4] = '{1, 0, 2, 0};
  lane_status_t lane;
  lane_status_t earlier;

  watchdog_ns = 16000.0;
  set_recovered_clocks(8'h0F, 1000.0 / 202.5);
  set_recovered_clocks(8'hF0, 1000.0 / 40.5);
  power_on_reset();
  bring_up_port(0, MODE_DP, PROTO_DP8B10B, 0, 15, 40, skewed);
  bring_up_port(1, MODE_DP, PROTO_DP8B10B, 1, 78, 40, none, 4);
  expect_lock_in_time(8'hFF);
  wait_port_state(0, TRACK, 4000.0);
  wait_port_state(1, TRACK, 10000.0);
  snapshot_lanes(8'hFF);
  ports[0].open_window(core_cycles);
  ports[1].open_window(core_cycles);
  #2500;
  check(fewest_entries(0) >= 150, $sformatf("port 0 delivered %0d entries", fewest_entries(0)));
  check(fewest_entries(1) >= 30, $sformatf("port 1 delivered %0d entries", fewest_entries(1)));
  for (int p = 0; p < 2; p++)
    expect_port(p, TRACK, 4'hF, 0);
  check_fill(0, 8);
  check_fill(1, 4);
  expect_lanes_clean(8'hFF);

  // CODE ERRORS
  ports[0].close_window();
  ports[1].close_window();
  tx[0].inject_code_errors(3, 4);
  #500;
  read_lane_status(0, lane);
  check(lane.lock && lane.code_errors == lane_snapshot[0].code_errors + 3 &&
        lane.lock_losses == lane_snapshot[0].lock_losses,
        $sformatf("lane 0 after three code errors: LOCK %b CODE_ERRORS %0d LOCK_LOSSES %0d", lane.lock,
                  lane.code_errors, lane.lock_losses));
  expect_port(0, TRACK, 4'hF, 0);

  // Symbols 4 and 5 of one entry, both in its second word, are two code errors
  read_lane_status(0, earlier);
  tx[0].inject_code_errors(1, 1, 1);
  #300;
  read_lane_status(0, lane);
  check(lane.lock && lane.code_errors == earlier.code_errors + 2 && lane.lock_losses == earlier.lock_losses,
        $sformatf("lane 0 after two code errors in one word: LOCK %b CODE_ERRORS %0d, expected %0d", lane.lock,
                  lane.code_errors, earlier.code_errors + 2));
  expect_port(0, TRACK, 4'hF, 0);

  set_resync(0, 1);
  tx[1].inject_code_errors(7, 1);
  #300;
  wait_port_state(0, TRACK, 4000.0);
  #300;
  set_resync(0, 0);
  read_lane_status(1, lane);
  check(lane.code_errors >= lane_snapshot[1].code_errors + 4 && lane.lock_losses == lane_snapshot[1].lock_losses + 1,
        $sformatf("lane 1 after seven code errors: CODE_ERRORS %0d LOCK_LOSSES %0d", lane.code_errors,
                  lane.lock_losses));
  expect_port(0, TRACK, 4'hF, 1);
  check(core_cycles - ports[0].last_valid_cycle < 40, "port 0 stopped delivering after the code errors");
endtask

// BONDING
// Lanes skewed by 0 to 3 blocks (plus a random bit offset each) stay bonded for 20 us, which
// holds more than three slot skips of the port. Then lanes 0 to 2 slip into step and lane 3
// to 14 blocks behind them, the specification's skew limit, with TARGET 11, the largest it
// allows there. The port realigns, and six FLIP changes start new alignments at flushes 7
// blocks apart, which sweep the marker period, so that some lanes restart on the next
// marker. Every alignment must reach TRACK with all slots on the same block, after at most
// one overflow abort.
task automatic test_bonding();
  int           skews_0 [4] = '{0, 1, 2, 3};
  int           skews_1 [4] = '{3, 2, 0, 1};
  int           fixes;
  bit           flip;
  int           behind [4];
  int           overflows;
  port_status_t status;

  watchdog_ns = 32000.0;
  power_on_reset();
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, skews_0);
  bring_up_port(1, MODE_DP, PROTO_DP128, 1, 7, 40, skews_1, 8, 255, 32'h3C5A_96E1);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  snapshot_lanes(8'hFF);
  ports[0].open_window(core_cycles);
  ports[1].open_window(core_cycles);
  #20000;
  for (int p = 0; p < 2; p++) begin
    $display("port %0d: %0d blocks a lane, %0d slots skipped", p, fewest_entries(p), ports[p].skipped_slots);
    check(fewest_entries(p) >= 2800, $sformatf("port %0d delivered %0d blocks", p, fewest_entries(p)));
    check(ports[p].skipped_slots >= 3, $sformatf("port %0d skipped only %0d slots", p, ports[p].skipped_slots));
    expect_port(p, TRACK, 4'hF, 0);
    read_drift_fixes(p, fixes);
    check(fixes == 0, $sformatf("port %0d DRIFT_FIXES %0d", p, fixes));
  end
  expect_lanes_clean(8'hFF);

  mixed_targets();

  // SKEW OF 14 BLOCKS
  // Port 0 first returns to FLIP 0 with TARGET 8 on every lane.
  apb_write(port_config_address(0), {8'b0, 8'd255, 8'd7, 5'b0, 1'b1, MODE_OFF});
  wait_port_state(0, OFF, 1000.0);
  apb_write(lane_address(2, 0), {24'b0, 5'd8, PROTO_DP128, 1'b1});
  apb_write(port_config_address(0), {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_DP});
  watch_port(0, MODE_DP, 0, 7);
  wait_port_state(0, TRACK, 2000.0);
  snapshot_lanes(8'h0F);
  ports[0].close_window();
  ports[1].close_window();
  set_resync(0, 1);
  read_port_status(0, status);
  overflows = status.overflows;
  for (int i = 0; i < 4; i++)
    apb_write(lane_address(i, 0), {24'b0, 5'd11, PROTO_DP128, 1'b1});
  for (int i = 0; i < 4; i++)
    behind[i] = int'(tx[0].next_id - tx[i].next_id);
  $display("port 0: lanes 1 to 3 %0d, %0d and %0d blocks behind lane 0", behind[1], behind[2], behind[3]);
  tx[0].slip(behind[2]);
  tx[1].slip(behind[2] - behind[1]);
  tx[3].slip(behind[2] + 14 - behind[3]);
  #700;
  wait_port_state(0, TRACK, 2000.0);
  flip = 0;
  for (int a = 1; a <= 7; a++) begin
    read_port_status(0, status);
    $display("port 0, lane 3 14 blocks late: alignment %0d took %0d overflow aborts", a, status.overflows - overflows);
    check(status.overflows <= overflows + 1,
          $sformatf("port 0 took %0d overflow aborts in alignment %0d", status.overflows - overflows, a));
    overflows = status.overflows;
    if (a == 7)
      break;

    while (tx[0].next_id % 40 != 7 * (a - 1))
      #1;
    flip = !flip;
    apb_write(port_config_address(0), {8'b0, 8'd255, 8'd7, 5'b0, flip, MODE_DP});
    wait_configuration_taken(1000.0);
    watch_port(0, MODE_DP, flip, 7);
    #150;  // PORT0_STATUS lags by up to a status transfer
    wait_port_state(0, TRACK, 1500.0);
    #200;
    check(fewest_entries(0) >= 15, $sformatf("port 0 delivered %0d blocks after alignment %0d with lane 3 14 blocks late",
                                             fewest_entries(0), a + 1));
  end
  expect_port(0, TRACK, 4'hF, 1, 0, -1);
  expect_lanes_clean(8'h0F);

endtask

// MIXED TARGETS
// Both ports go off, lane 2 of port 0 gets TARGET 12 and lane 6 of port 1 TARGET 4, beside 8
// on the other lanes, and each port comes back with FLIP changed. The FIFOs fill while the
// ports are off, so header errors are counted from the new alignment on. Both ports must
// track, port 0 with a fill of 12 slots and port 1 with 8, the largest TARGET of each port.
task automatic mixed_targets();
  int fixes;

  for (int p = 0; p < 2; p++)
    apb_write(port_config_address(p), {8'b0, 8'd255, 8'd7, 5'b0, 1'(p), MODE_OFF});
  wait_port_state(0, OFF, 1000.0);
  wait_port_state(1, OFF, 1000.0);
  #50;
  apb_write(lane_address(2, 0), {24'b0, 5'd12, PROTO_DP128, 1'b1});
  apb_write(lane_address(6, 0), {24'b0, 5'd4, PROTO_DP128, 1'b1});
  for (int p = 0; p < 2; p++) begin
    apb_write(port_config_address(p), {8'b0, 8'd255, 8'd7, 5'b0, 1'(1 - p), MODE_DP});
    watch_port(p, MODE_DP, 1 - p, 7);
    ports[p].fills.delete();
  end
  wait_port_state(0, TRACK, 2000.0);
  wait_port_state(1, TRACK, 2000.0);
  snapshot_lanes(8'hFF);
  #1000;
  for (int p = 0; p < 2; p++) begin
    expect_port(p, TRACK, 4'hF, 0);
    read_drift_fixes(p, fixes);
    check(fixes == 0, $sformatf("port %0d DRIFT_FIXES %0d with mixed targets", p, fixes));
  end
  check_fill(0, 12);
  check_fill(1, 8);
  expect_lanes_clean(8'hFF);
endtask

// DRIFT
// One lane of each port slips by one block and back, which the drift windows follow, and
// then by two blocks, past the (6 - 2) / 4 that a depth of 6 follows, which realigns.
task automatic drift_step(int lane_0, int lane_1, int slip_0, int slip_1, bit realign);
  int fixes_before [2];
  int fixes_after;
  int p;

  for (p = 0; p < 2; p++)
    read_drift_fixes(p, fixes_before[p]);
  tx[lane_0].slip(slip_0);
  tx[lane_1].slip(slip_1);
  for (p = 0; p < 2; p++) begin
    ports[p].drift_ok  = !realign;
    ports[p].resync_ok = realign;
  end
  #1500;
  if (realign) begin
    wait_port_state(0, TRACK, 3000.0);
    wait_port_state(1, TRACK, 3000.0);
    #800;
  end
  for (p = 0; p < 2; p++) begin
    ports[p].drift_ok  = 0;
    ports[p].resync_ok = 0;
    expect_port(p, TRACK, 4'hF, realign ? 1 : 0);
    read_drift_fixes(p, fixes_after);
    if (!realign)
      check(fixes_after > fixes_before[p], $sformatf("port %0d: DRIFT_FIXES did not count the slip", p));
  end
endtask

// RECOVERED CLOCK DRIFT
// Both ports restart on fresh lines at 16 Gbps, read every 8 core cycles, with the clocks of
// lanes 2 and 5 set 4.5 ns late against the other lanes of their port. Once the ports track,
// lane 2 runs 1% slow and lane 5 1% fast until each has moved the blocks of drift that the
// window depth follows, then at the nominal rate, and then the other way to the same drift
// on the other side. The lanes are read in the same slots, so the words stay paired and only
// the FIFO levels move: no port may realign or count a drift fix. A target captured at the
// release lies up to an entry off the lane's mean level, and one of the two directions meets
// that error whatever its sign.
localparam int HALF_CYCLES_PER_BLOCK = 660;  // 3.3 cycles of 40 bits at 1%

task automatic shift_recovered_clock(int i, int half_cycles, bit late);
  real nominal_ns;
  nominal_ns      = rx_period_ns[i];
  rx_period_ns[i] = nominal_ns * (late ? 1.01 : 0.99);
  repeat (half_cycles) @(rx_clk[i]);
  rx_period_ns[i] = nominal_ns;
endtask

task automatic recovered_clock_drift(int slow_lane, int fast_lane, int blocks);
  int fixes;

  for (int p = 0; p < 2; p++)
    apb_write(port_config_address(p), {8'b0, 8'd255, 8'd8, 5'b0, 1'b0, MODE_OFF});
  wait_port_state(0, OFF, 1000.0);
  wait_port_state(1, OFF, 1000.0);
  #50;
  ports[0].quiet = 1;
  ports[1].quiet = 1;
  for (int i = 0; i < 8; i++)
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  set_recovered_clocks(8'hFF, 2.5);
  fork
    shift_recovered_clock(slow_lane, 360, 1);
    shift_recovered_clock(fast_lane, 360, 1);
  join

  for (int i = 0; i < 8; i++) begin
    line_offset[i] = 0;
    start_line(i, PROTO_DP128, 40, 0);
  end
  for (int i = 0; i < 8; i++) begin
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP128, 1'b1});
    lane_started[i] = $realtime;
  end
  for (int p = 0; p < 2; p++) begin
    apb_write(port_config_address(p), {8'b0, 8'd255, 8'd8, 5'b0, 1'b0, MODE_DP});
    watch_port(p, MODE_DP, 0, 8);
  end
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #200;

  fork
    shift_recovered_clock(slow_lane, blocks * HALF_CYCLES_PER_BLOCK, 1);
    shift_recovered_clock(fast_lane, blocks * HALF_CYCLES_PER_BLOCK, 0);
  join
  #800;
  for (int p = 0; p < 2; p++)
    expect_port(p, TRACK, 4'hF, 0);

  fork
    shift_recovered_clock(slow_lane, 2 * blocks * HALF_CYCLES_PER_BLOCK, 0);
    shift_recovered_clock(fast_lane, 2 * blocks * HALF_CYCLES_PER_BLOCK, 1);
  join
  #800;
  for (int p = 0; p < 2; p++) begin
    expect_port(p, TRACK, 4'hF, 0);
    read_drift_fixes(p, fixes);
    check(fixes == 0, $sformatf("port %0d DRIFT_FIXES %0d after a recovered clock drift", p, fixes));
  end
endtask

task automatic test_drift();
  int none [4] = '{0, 0, 0, 0};
  int fixes;

  watchdog_ns = 18000.0;
  power_on_reset();
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  bring_up_port(1, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #1000;
  drift_step(2, 5, 1, -1, 0);
  drift_step(2, 5, -1, 1, 0);
  drift_step(1, 6, 2, -2, 1);
  #800;
  for (int p = 0; p < 2; p++)
    check(core_cycles - ports[p].last_valid_cycle < 20, $sformatf("port %0d stopped delivering", p));

  // CLEAR zeroes DRIFT_FIXES and REALIGNS
  for (int p = 0; p < 2; p++) begin
    read_drift_fixes(p, fixes);
    check(fixes >= 2, $sformatf("port %0d DRIFT_FIXES %0d before CLEAR", p, fixes));
  end
  apb_write(CTRL_ADDRESS, 32'h1);
  wait_configuration_taken(1000.0);
  #100;
  for (int p = 0; p < 2; p++) begin
    read_drift_fixes(p, fixes);
    check(fixes == 0, $sformatf("port %0d DRIFT_FIXES %0d after CLEAR", p, fixes));
    expect_port(p, TRACK, 4'hF, 0);
  end

  recovered_clock_drift(2, 5, 1);
endtask

// MARKERS
// Lane 1 and lane 6 stop sending markers while bonded. Port 0 (marker period 40, TIMEOUT 0,
// so 16 slots) must time out in ALIGN; port 1 (TIMEOUT 255) must abort on its held lanes
// reaching 28 entries. Meanwhile lane 2 loses its lock. Both ports recover once the markers
// return.
task automatic test_markers();
  int           none [4] = '{0, 0, 0, 0};
  port_status_t status;
  lane_status_t lane;
  logic [31:0]  data;

  watchdog_ns = 12000.0;
  power_on_reset();
  apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none, 8, 0);
  bring_up_port(1, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #1000;
  check(apb_irq === 1'b0, "interrupt before any realignment");

  tx[1].suppress_markers = 1;
  tx[6].suppress_markers = 1;
  set_resync(0, 1);
  set_resync(1, 1);

  // Lane 2 loses its lock while port 0 keeps retrying ALIGN, which the port leaves for FLUSH.
  #1000;
  tx[2].inject_header_errors(7, 1);
  #2000;
  read_lane_status(2, lane);
  check(lane.lock && lane.lock_losses == 1,
        $sformatf("lane 2 after seven header errors in ALIGN: LOCK %b LOCK_LOSSES %0d", lane.lock, lane.lock_losses));
  // While lane 2 relocks the port waits, its other lanes fill, and the next ALIGN aborts once
  // on their overflow.
  read_port_status(0, status);
  check(status.state != TRACK && status.realigns == 1 && status.timeouts >= 2 && status.overflows == 1,
        $sformatf("port 0 without markers: state %0d REALIGNS %0d TIMEOUTS %0d OVERFLOWS %0d",
                  status.state, status.realigns, status.timeouts, status.overflows));
  read_port_status(1, status);
  check(status.state != TRACK && status.realigns == 1 && status.overflows >= 1 && status.timeouts == 0,
        $sformatf("port 1 without markers: state %0d REALIGNS %0d TIMEOUTS %0d OVERFLOWS %0d",
                  status.state, status.realigns, status.timeouts, status.overflows));

  check(apb_irq === 1'b1, "no interrupt after the realignments");
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b011, $sformatf("IRQ_STATUS %h after both ports realigned", data));
  apb_write(IRQ_STATUS_ADDRESS, 32'h3);
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b000, $sformatf("IRQ_STATUS %h after clearing", data));
  @(negedge pclk);
  check(apb_irq === 1'b0, "interrupt stays set after clearing");

  tx[1].suppress_markers = 0;
  tx[6].suppress_markers = 0;
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #1000;
  for (int p = 0; p < 2; p++) begin
    check(core_cycles - ports[p].last_valid_cycle < 20, $sformatf("port %0d did not recover", p));
    expect_port(p, TRACK, 4'hF, 1, -1, -1);
  end
  read_port_status(0, status);
  check(status.timeouts >= 2 && status.overflows == 1,
        $sformatf("port 0 after recovery: TIMEOUTS %0d OVERFLOWS %0d", status.timeouts, status.overflows));
  read_port_status(1, status);
  check(status.timeouts == 0 && status.overflows >= 1,
        $sformatf("port 1 after recovery: TIMEOUTS %0d OVERFLOWS %0d", status.timeouts, status.overflows));

  // CLEAR zeroes every port counter, and zeroing REALIGNS sets the interrupt
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b000, $sformatf("IRQ_STATUS %h after recovery", data));
  apb_write(CTRL_ADDRESS, 32'h1);
  wait_configuration_taken(1000.0);
  #100;
  for (int p = 0; p < 2; p++)
    expect_port(p, TRACK, 4'hF, 0, 0, 0);
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b011, $sformatf("IRQ_STATUS %h after CLEAR zeroed REALIGNS", data));
  check(apb_irq === 1'b1, "no interrupt after CLEAR zeroed REALIGNS");

  // MARKER WRITTEN AFTER ENABLE
  // Port 1 goes off and its lines change to another marker word. Each lane, still enabled,
  // takes its LANEi_CFG and then its new MARKER in a later transfer, and the port is set last.
  apb_write(port_config_address(1), {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_OFF});
  wait_port_state(1, OFF, 1000.0);
  bring_up_port(1, MODE_DP, PROTO_DP128, 0, 7, 40, none, 8, 255, 32'h1234_ABCD, 0, 1);
  expect_lock_in_time(8'hF0);
  wait_port_state(1, TRACK, 3000.0);
  #300;
  check(core_cycles - ports[1].last_valid_cycle < 20, "port 1 does not deliver after the marker change");
  read_port_status(1, status);
  check(status.lanes_up == 4'hF, $sformatf("port 1 after the marker change: LANES_UP %h", status.lanes_up));
endtask

// RESETS
// Each reset alone in mid-traffic, with an APB access in the first pclk cycle after it ends,
// and each of core_rst_n and presetn after an odd and after an even number of configuration
// writes. Port 0 runs DisplayPort on lanes 0 to 3 and port 1 USB4 on lanes 4 and 5. Every
// core reset that meets traffic checks that valid falls. The first core reset comes with
// IRQ_STATUS bits 3 and 4 set and enabled, the first presetn with bit 3 set and enabled, and
// the second core reset with both bits clear and enabled. Then presetn falls inside a core
// reset, after which both ports must stay OFF, and port 1 comes back flipped onto lanes 7
// and 6. BIST then runs between two core resets with the lines running. Last, with both
// ports tracking, a core reset of 500 ns and core resets of one to three core cycles.
// Before the lines start, accesses meet a core reset that asserts just before their setup.
localparam logic [31:0] RESETS_PORT_1 = {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_USB4};

task automatic configure_resets_run();
  int none [4] = '{0, 0, 0, 0};
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  bring_up_port(1, MODE_USB4, PROTO_USB4, 0, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #500;
endtask

// Rewrites PORT1_CFG with its own value where needed to reach the wanted parity.
task automatic write_parity(bit odd);
  if (configuration_writes % 2 != odd)
    apb_write(port_config_address(1), RESETS_PORT_1);
  wait_configuration_taken(1000.0);
  $display("%0d configuration writes before the reset", configuration_writes);
endtask

// Every top gate stays open for at least four cycles after core_rst_n asserts, so the
// port's valid register takes its reset within them. The reset asserts just after the
// first word of a block leaves the given port, when valid would otherwise stay high for
// three more cycles. Both ports must be delivering, and stay quiet while the reset is held.
localparam int RESET_OPEN_CYCLES = 4;

task automatic assert_core_reset(int aligned_port);
  int fallen [2];

  for (int p = 0; p < 2; p++)
    check(core_cycles - ports[p].last_valid_cycle < 20,
          $sformatf("port %0d not delivering when core_rst_n asserts", p));
  do
    @(negedge core_clk);
  while (!(aligned_port == 0 ? ad0_valid && ad0_data[32] : ad1_valid && ad1_data[32]));
  core_rst_n = 1'b0;

  fallen = '{0, 0};
  for (int cycle = 1; cycle <= RESET_OPEN_CYCLES; cycle++) begin
    @(negedge core_clk);
    if (fallen[0] == 0 && ad0_valid === 1'b0)
      fallen[0] = cycle;
    if (fallen[1] == 0 && ad1_valid === 1'b0)
      fallen[1] = cycle;
  end
  ports[0].quiet = 1;
  ports[1].quiet = 1;
  for (int p = 0; p < 2; p++) begin
    check(fallen[p] != 0, $sformatf("port %0d valid still high %0d cycles after core_rst_n asserted", p,
                                    RESET_OPEN_CYCLES));
    $display("port %0d valid fell %0d core cycles after core_rst_n asserted", p, fallen[p]);
  end
endtask

// Bits 3 and 4 and their enables are pclk registers, which a core reset keeps and presetn
// clears.
task automatic expect_lock_lost_armed(bit armed, string when);
  logic [31:0] data;
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[4:3] == {2{armed}}, $sformatf("IRQ_STATUS %h %s", data, when));
  apb_read(IRQ_ENABLE_ADDRESS, data);
  check(data[4:3] == {2{armed}}, $sformatf("IRQ_ENABLE %h %s", data, when));
  check(apb_irq === armed, $sformatf("apb_irq %b %s", apb_irq, when));
endtask

task automatic core_reset_alone(int aligned_port, bit armed = 0);
  logic [31:0]  data;
  bit           slave_error;
  bit [7:0]     locked;
  lane_status_t lane;

  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    locked[i] = lane.lock;
  end
  set_resync(0, 1);
  set_resync(1, 1);
  assert_core_reset(aligned_port);
  if (armed)
    check(apb_irq === 1'b1, "apb_irq fell when core_rst_n asserted");
  expect_core_backed_refused("during core reset");
  apb_write(CTRL_ADDRESS, 32'h1, 1);
  apb_read(port_config_address(1), data);
  check(data == RESETS_PORT_1, $sformatf("PORT1_CFG %h during core reset", data));
  #50;

  @(negedge pclk);
  core_rst_n = 1'b1;
  apb_transfer(1'b0, port_status_address(1), 32'b0, data, slave_error);
  check(slave_error, "status read in the first cycle after core reset was served");
  if (armed)
    expect_lock_lost_armed(1, "after core reset with bits 3 and 4 armed");
  ports[0].quiet = 0;
  ports[1].quiet = 0;
  wait_registers_ready(1000.0);

  // The reload after a core reset carries the same configuration, so no lane restarts.
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    check(!locked[i] || lane.lock, $sformatf("lane %0d unlocked after a core reset", i));
  end
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  expect_port(0, TRACK, 4'hF, 0);
  expect_port(1, TRACK, 4'h3, 0);
  #500;
  set_resync(0, 0);
  set_resync(1, 0);
endtask

// Armed, a lock loss of lane 1 sets bit 3 before presetn falls.
task automatic presetn_alone(bit armed = 0);
  logic [31:0] data;
  bit          slave_error;
  realtime     deadline;

  set_resync(0, 1);
  set_resync(1, 1);
  if (armed) begin
    tx[1].inject_header_errors(7, 1);
    deadline = $realtime + 500.0;
    while (apb_irq !== 1'b1 && $realtime < deadline)
      @(negedge pclk);
    check(apb_irq === 1'b1, "no interrupt after a lock loss of lane 1");
  end
  #3;
  presetn = 1'b0;
  #100;
  @(negedge pclk);
  presetn = 1'b1;
  configuration_writes = 0;
  apb_transfer(1'b1, lane_address(7, 4), 32'h1234_5678, data, slave_error);
  check(!slave_error, "write in the first cycle after presetn answered PSLVERR");
  configuration_writes++;
  apb_read(lane_address(7, 4), data);
  check(data == 32'h1234_5678, $sformatf("LANE7_MARKER %h after a write in the first cycle after presetn", data));
  if (armed)
    expect_lock_lost_armed(0, "after presetn with bit 3 set");

  // Reset configuration: ports and lanes off
  apb_read(port_config_address(0), data);
  check(data == 32'h00FF_0703, $sformatf("PORT0_CFG %h after presetn", data));
  apb_read(lane_address(4, 0), data);
  check(data == 32'h0000_0040, $sformatf("LANE4_CFG %h after presetn", data));
  apb_read(lane_address(0, 4), data);
  check(data == MARKER_RESET, $sformatf("LANE0_MARKER %h after presetn", data));
  wait_port_state(0, OFF, 2000.0);
  wait_port_state(1, OFF, 2000.0);
  #100;
  ports[0].quiet = 1;
  ports[1].quiet = 1;
  #300;
endtask

// The core side's copy of the configuration returns to ports off while the bonding
// controllers are held in core reset.
task automatic both_resets();
  port_status_t status;

  set_resync(0, 1);
  set_resync(1, 1);
  assert_core_reset(0);
  #100;
  presetn = 1'b0;
  #100;
  @(negedge pclk);
  presetn = 1'b1;
  configuration_writes = 0;
  #50;
  core_rst_n = 1'b1;
  wait_registers_ready(1000.0);
  repeat (4) begin
    for (int p = 0; p < 2; p++) begin
      read_port_status(p, status);
      check(status.state == OFF && status.realigns == 0 && status.timeouts == 0 && status.overflows == 0,
            $sformatf("port %0d after core reset and presetn: STATE %0d REALIGNS %0d TIMEOUTS %0d OVERFLOWS %0d", p,
                      status.state, status.realigns, status.timeouts, status.overflows));
    end
    #150;
  end
  set_resync(0, 0);
  set_resync(1, 0);
endtask

// The reset asserts after_edge_ns past the rising edge of pclk before the one that takes
// the setup phase of the access, which must end with PSLVERR.
task automatic access_at_core_reset(bit write, logic [11:0] address, real after_edge_ns);
  logic [31:0] data;
  bit          slave_error;

  @(posedge pclk);
  fork
    begin
      #(after_edge_ns);
      core_rst_n = 1'b0;
    end
    begin
      @(negedge pclk);
      apb_transfer(write, address, 32'h1, data, slave_error);
    end
  join
  check(slave_error, $sformatf("%s %h with core_rst_n asserted %0.1f ns after the edge before its setup was served",
                               write ? "write to" : "read of", address, after_edge_ns));
  #20;
  @(negedge pclk);
  core_rst_n = 1'b1;
  wait_registers_ready(1000.0);
endtask

// Held for 500 ns, the reset outlasts the time the lines take to fill every FIFO.
task automatic long_core_reset();
  lane_status_t lane;
  int           lanes [6] = '{0, 1, 2, 3, 6, 7};

  set_resync(0, 1);
  set_resync(1, 1);
  assert_core_reset(0);
  #500;
  @(negedge pclk);
  core_rst_n = 1'b1;
  ports[0].quiet = 0;
  ports[1].quiet = 0;
  wait_registers_ready(1000.0);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #200;
  expect_port(0, TRACK, 4'hF, 0);
  expect_port(1, TRACK, 4'hC, 0);
  foreach (lanes[j]) begin
    read_lane_status(lanes[j], lane);
    check(lane.lock && lane.up && lane.header_errors == 0 && lane.code_errors == 0 && lane.lock_losses == 0,
          $sformatf("lane %0d after a core reset of 500 ns: LOCK %b UP %b HDR_ERRORS %0d CODE_ERRORS %0d LOCK_LOSSES %0d",
                    lanes[j], lane.lock, lane.up, lane.header_errors, lane.code_errors, lane.lock_losses));
  end
  set_resync(0, 0);
  set_resync(1, 0);
endtask

// A realignment of port 0 sets IRQ_STATUS bit 0 two pclk edges after the status capture
// that carries it. The status handshake then repeats every six pclk cycles until a reset, so
// the reset can be placed after_edge_ns past the edge before a later capture, where the
// core side restarts its transfer while the capture is due. The first transfer after the
// reset must make no event, and the ports must track again with every count at 0.
localparam int STATUS_ROUND_EDGES = 6;

task automatic short_core_reset(int width_cycles, real after_edge_ns);
  logic [31:0] data;
  longint      capture;
  realtime     deadline;

  set_resync(0, 1);
  set_resync(1, 1);
  apb_write(IRQ_STATUS_ADDRESS, 32'h1F);
  expect_irq(0, "before a realignment of port 0");
  irq_after_edge.delete();
  irq_recording = 1;
  rx_rst_n[2] = 1'b0;
  #20;
  rx_rst_n[2] = 1'b1;
  deadline = $realtime + 1000.0;
  while (apb_irq !== 1'b1 && $realtime < deadline)
    @(negedge pclk);
  @(negedge pclk);
  irq_recording = 0;
  check(apb_irq === 1'b1, "no interrupt after a realignment of port 0");
  capture = 0;
  foreach (irq_after_edge[edge_number])
    if (irq_after_edge[edge_number] && capture == 0)
      capture = edge_number;
  capture -= 2;

  wait_port_state(0, TRACK, 3000.0);
  expect_port(0, TRACK, 4'hF, 1);
  apb_write(IRQ_STATUS_ADDRESS, 32'h1F);
  expect_irq(0, "after clearing IRQ_STATUS");
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[4:0] == 5'b0, $sformatf("IRQ_STATUS %h before a short core reset", data));

  capture += STATUS_ROUND_EDGES * ((pclk_edges + 2 - capture) / STATUS_ROUND_EDGES + 1);
  wait (pclk_edges == capture - 1);
  #(after_edge_ns);
  core_rst_n = 1'b0;
  $display("core_rst_n low for %0d core cycles from %0.1f ns, status capture due at %0.1f ns", width_cycles,
           $realtime, $realtime - after_edge_ns + 5.0);
  #(width_cycles * core_period_ns);
  core_rst_n = 1'b1;

  wait_registers_ready(1000.0);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[4:0] == 5'b0, $sformatf("IRQ_STATUS %h after a core reset of %0d core cycles, %0.1f ns after a pclk edge",
                                     data, width_cycles, after_edge_ns));
  check(apb_irq === 1'b0, $sformatf("apb_irq after a core reset of %0d core cycles", width_cycles));
  expect_port(0, TRACK, 4'hF, 0);
  expect_port(1, TRACK, 4'hC, 0);
  set_resync(0, 0);
  set_resync(1, 0);
endtask

task automatic test_resets();
  logic [31:0]  data;
  bit           slave_error;
  int           none [4] = '{0, 0, 0, 0};
  lane_status_t lane;
  real          access_phases [3] = '{0.1, 2.5, 4.9};

  watchdog_ns = 36000.0;
  power_on_reset();
  stop_recovered_clocks(8'hC0);

  // Access rules: read-only, unlisted addresses, byte strobes, address bits 1:0
  apb_write(ID_ADDRESS, 32'h0);
  apb_read(ID_ADDRESS, data);
  check(data == ID_VALUE, $sformatf("ID %h after a write to it", data));
  apb_read(12'h018, data, 1);
  apb_write(12'h180, 32'hFFFF_FFFF, 1);
  apb_read(lane_address(3, 12), data, 1);
  apb_write(lane_address(3, 12), 32'hFFFF_FFFF, 1);
  apb_read(lane_address(7, 0), data);
  check(data == 32'h0000_0040, $sformatf("LANE7_CFG %h after a write to an unlisted address", data));
  apb_write(lane_address(7, 4), 32'hAABB_CCDD, 0, 4'b0101);
  apb_read(lane_address(7, 4) | 12'h3, data);
  check(data == 32'h4DBB_A5DD, $sformatf("LANE7_MARKER %h after a write with strobes 0101", data));

  // Accesses that meet the assertion of core_rst_n
  foreach (access_phases[j]) begin
    access_at_core_reset(1'b1, CTRL_ADDRESS, access_phases[j]);
    access_at_core_reset(1'b0, port_status_address(j % 2), access_phases[j]);
    access_at_core_reset(1'b0, lane_address(3 * j, 8), access_phases[j]);
  end
  configure_resets_run();

  // rx_rst_n of lane 2 alone: port 0 realigns, port 1 goes on untouched
  set_resync(0, 1);
  rx_rst_n[2] = 1'b0;
  #1000;
  @(negedge pclk);
  rx_rst_n[2] = 1'b1;
  apb_transfer(1'b0, lane_address(2, 8), 32'b0, data, slave_error);
  check(!slave_error, "LANE2_STATUS read in the first cycle after rx_rst_n_2 answered PSLVERR");
  wait_port_state(0, TRACK, 3000.0);
  #500;
  set_resync(0, 0);
  expect_port(0, TRACK, 4'hF, 1);
  expect_port(1, TRACK, 4'h3, 0);
  check(ports[1].slot[0].resyncs == 0 && core_cycles - ports[1].last_valid_cycle < 50,
        "port 1 was disturbed by rx_rst_n_2");

  // A lock loss leaves the event toggles of lanes 0 and 4 set, which the core side must not
  // count again after its reset. Each loss sets the bit of its own port.
  set_resync(0, 1);
  tx[0].inject_header_errors(7, 1);
  #300;
  wait_port_state(0, TRACK, 3000.0);
  #300;
  set_resync(0, 0);
  expect_port(0, TRACK, 4'hF, 2);
  read_lane_status(0, lane);
  check(lane.lock_losses == 1, $sformatf("lane 0 LOCK_LOSSES %0d after seven header errors", lane.lock_losses));
  expect_lock_lost(2'b01, "after a lock loss of lane 0");

  set_resync(1, 1);
  tx[4].inject_header_errors(7, 1);
  #300;
  wait_port_state(1, TRACK, 3000.0);
  #300;
  set_resync(1, 0);
  expect_port(1, TRACK, 4'h3, 1);
  read_lane_status(4, lane);
  check(lane.lock_losses == 1, $sformatf("lane 4 LOCK_LOSSES %0d after seven header errors", lane.lock_losses));
  expect_lock_lost(2'b11, "after a lock loss of lane 4");
  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
  expect_irq(1, "with bits 3 and 4 set and enabled");

  write_parity(1);
  core_reset_alone(0, 1);
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
  expect_irq(0, "after clearing bits 3 and 4");
  for (int i = 0; i <= 4; i += 4) begin
    read_lane_status(i, lane);
    check(lane.lock_losses == 0, $sformatf("lane %0d LOCK_LOSSES %0d after core reset", i, lane.lock_losses));
  end

  // CTRL.CLEAR written during the core reset must have changed nothing: a realignment is
  // counted now, and a CLEAR now must clear it.
  set_resync(1, 1);
  rx_rst_n[5] = 1'b0;
  #300;
  rx_rst_n[5] = 1'b1;
  wait_port_state(1, TRACK, 3000.0);
  #300;
  set_resync(1, 0);
  expect_port(1, TRACK, 4'h3, 1);
  apb_write(CTRL_ADDRESS, 32'h1);
  #200;
  expect_port(1, TRACK, 4'h3, 0);

  write_parity(0);
  core_reset_alone(1);
  expect_lock_lost(2'b00, "after a core reset with bits 3 and 4 clear");
  check(apb_irq === 1'b0, "apb_irq after a core reset with bits 3 and 4 clear");

  write_parity(0);
  presetn_alone(1);
  configure_resets_run();
  write_parity(1);
  presetn_alone();
  configure_resets_run();
  for (int p = 0; p < 2; p++)
    check(core_cycles - ports[p].last_valid_cycle < 50, $sformatf("port %0d not delivering", p));

  both_resets();
  rx_running[6] = 1;
  rx_running[7] = 1;
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  bring_up_port(1, MODE_USB4, PROTO_USB4, 1, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #500;
  expect_port(0, TRACK, 4'hF, 0);
  expect_port(1, TRACK, 4'hC, 0);

  // BIST between two core resets, with lanes enabled and their lines running. The status
  // must read its reset value after the second, which lowers mbist_mode.
  set_resync(0, 1);
  set_resync(1, 1);
  assert_core_reset(1);
  mbist_mode = 1'b1;
  #50;
  core_rst_n = 1'b1;
  wait_registers_ready(1000.0);
  apb_write(CTRL_ADDRESS, 32'h2);
  run_bist(1);
  core_rst_n = 1'b0;
  #20;
  mbist_mode = 1'b0;
  #50;
  core_rst_n = 1'b1;
  wait_registers_ready(1000.0);
  apb_read(BIST_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b000, $sformatf("BIST_STATUS %h after core reset", data));
  apb_read(BIST_FAILMAP_ADDRESS, data);
  check(data == 32'b0, $sformatf("BIST_FAILMAP %h after core reset", data));

  ports[0].quiet = 0;
  ports[1].quiet = 0;
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #300;
  expect_port(0, TRACK, 4'hF, 0);
  expect_port(1, TRACK, 4'hC, 0);
  for (int p = 0; p < 2; p++)
    check(core_cycles - ports[p].last_valid_cycle < 50, $sformatf("port %0d not delivering at the end", p));

  // Core resets with both ports tracking
  long_core_reset();
  apb_write(IRQ_ENABLE_ADDRESS, 32'h1);
  short_core_reset(1, 0.3);
  short_core_reset(2, 0.9);
  short_core_reset(3, 0.3);
  short_core_reset(1, 1.5);
  short_core_reset(2, 0.3);
  apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
  for (int p = 0; p < 2; p++)
    check(core_cycles - ports[p].last_valid_cycle < 50, $sformatf("port %0d not delivering after the core resets", p));
endtask

// PROTOCOL CHANGE
// Before the change lane 0 takes two groups of three header errors in different 64-block
// windows (counted, lock kept), then seven 12 blocks apart, which drop its lock. Port 0 then
// goes from DisplayPort to USB 3.2, flipped onto lane 3, by lane off and on, and must deliver
// only the new stream. Port 1 takes three header errors on lane 5 (counted, lock kept), then
// a run of seven on lane 6, which holds four inside one 64-block window and drops its lock.
task automatic test_protocol();
  int           none [4] = '{0, 0, 0, 0};
  lane_status_t lane;
  port_status_t status;
  longint       delivered;

  watchdog_ns = 12000.0;
  power_on_reset();
  bring_up_port(0, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  bring_up_port(1, MODE_DP, PROTO_DP128, 0, 7, 40, none);
  wait_port_state(0, TRACK, 3000.0);
  wait_port_state(1, TRACK, 3000.0);
  #500;
  snapshot_lanes(8'hF1);

  // Three header errors in a window are counted without a lock loss. On lane 0 a second three
  // follow more than 64 blocks later, in another window.
  tx[0].inject_header_errors(3, 10);
  tx[5].inject_header_errors(3, 10);
  #600;
  read_lane_status(5, lane);
  check(lane.header_errors == lane_snapshot[5].header_errors + 3 && lane.lock_losses == lane_snapshot[5].lock_losses,
        $sformatf("lane 5 after three header errors: HDR_ERRORS %0d LOCK_LOSSES %0d", lane.header_errors,
                  lane.lock_losses));
  expect_port(1, TRACK, 4'hF, 0);
  tx[0].inject_header_errors(3, 10);
  #600;
  read_lane_status(0, lane);
  check(lane.header_errors == lane_snapshot[0].header_errors + 6 && lane.lock_losses == lane_snapshot[0].lock_losses,
        $sformatf("lane 0 after two windows of three header errors: HDR_ERRORS %0d LOCK_LOSSES %0d",
                  lane.header_errors, lane.lock_losses));
  expect_port(0, TRACK, 4'hF, 0);

  // Seven header errors 12 blocks apart put at least four into one window of 64 blocks.
  set_resync(0, 1);
  tx[0].inject_header_errors(7, 12);
  #800;
  wait_port_state(0, TRACK, 3000.0);
  #300;
  set_resync(0, 0);
  read_lane_status(0, lane);
  check(lane.lock_losses == lane_snapshot[0].lock_losses + 1,
        $sformatf("lane 0 after seven header errors 12 blocks apart: HDR_ERRORS %0d LOCK_LOSSES %0d",
                  lane.header_errors, lane.lock_losses));
  expect_port(0, TRACK, 4'hF, 1);
  read_port_status(0, status);

  set_resync(1, 1);
  tx[6].inject_header_errors(7, 1);

  set_resync(0, 1);
  for (int i = 0; i < 4; i++)
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  wait_port_state(0, WAIT, 2000.0);
  #100;
  ports[0].quiet = 1;
  apb_write(port_config_address(0), {8'b0, 8'd255, 8'd7, 5'b0, 1'b1, MODE_USB32});
  for (int i = 0; i < 3; i++)
    tx[i] = null;
  phy_rxelecidle[2:0] = 3'b111;
  bring_up_port(0, MODE_USB32, PROTO_USB32, 1, 7, 40, none);
  wait_port_state(0, TRACK, 4000.0);
  wait_port_state(1, TRACK, 4000.0);
  set_resync(1, 0);
  delivered = fewest_entries(0);
  #1500;

  check(fewest_entries(0) - delivered >= 150, "port 0 delivers too little after the change to USB 3.2");
  expect_port(0, TRACK, 4'h8, 2, 0, status.overflows);
  expect_port(1, TRACK, 4'hF, 1);
  read_lane_status(6, lane);
  check(lane.lock_losses == lane_snapshot[6].lock_losses + 1 && lane.header_errors >= lane_snapshot[6].header_errors + 4,
        $sformatf("lane 6 after seven header errors: HDR_ERRORS %0d LOCK_LOSSES %0d", lane.header_errors,
                  lane.lock_losses));

  // Lane 5 keeps its lock. Its FIFO can overflow while port 1 waits for lane 6, and those
  // dropped writes count as header errors.
  read_lane_status(5, lane);
  check(lane.lock && lane.header_errors >= lane_snapshot[5].header_errors + 3 &&
        lane.lock_losses == lane_snapshot[5].lock_losses,
        $sformatf("lane 5 at the end: LOCK %b HDR_ERRORS %0d LOCK_LOSSES %0d", lane.lock, lane.header_errors,
                  lane.lock_losses));

  // PROTOCOL WRITTEN TO ENABLED LANES
  // Port 1 goes off, its lines change to 8b/10b at HBR3 (202.5 MHz, cadence 15), every
  // LANEi_CFG of the port takes PROTO 1 with ENABLE kept at 1, and the port is set to
  // DisplayPort again.
  apb_write(port_config_address(1), {8'b0, 8'd255, 8'd7, 5'b0, 1'b0, MODE_OFF});
  wait_port_state(1, OFF, 1000.0);
  set_recovered_clocks(8'hF0, 1000.0 / 202.5);
  bring_up_port(1, MODE_DP, PROTO_DP8B10B, 0, 15, 40, none);
  expect_lock_in_time(8'hF0);
  wait_port_state(1, TRACK, 3000.0);
  #300;
  check(core_cycles - ports[1].last_valid_cycle < 20, "port 1 does not deliver after the change to 8b/10b");
  read_port_status(1, status);
  check(status.lanes_up == 4'hF, $sformatf("port 1 after the change to 8b/10b: LANES_UP %h", status.lanes_up));
endtask

// MEMORY BIST
// mbist_mode is held from before the core reset ends. BIST starts straight after presetn,
// while every lane is off, and runs five times: twice clean, then with a stuck read data bit
// on one macro of lane 0 and then on one of lane 5, each of which the fail map must name
// alone, and clean again. Then, with mbist_mode low, all eight lanes run
// DisplayPort UHBR lines with both ports off: no lane is read, each FIFO fills, and every
// write into a full FIFO counts as a header error, which takes HDR_ERRORS to saturation.
// A core reset must then flush the full FIFOs. Last, every lane runs a raw 8b/10b line that
// makes it lose lock a known number of times. The lock-loss interrupts are checked on the same
// lines, with lanes 3 and 4 losing lock until their counts saturate and with presetn amid
// the losses of every lane.
localparam int MARCH_OPERATIONS = 10 * 32 * 2;

// The status reads that see RUNNING and DONE first lag the run by the same status path,
// give or take one status transfer and one read.
localparam real BIST_TIMING_SLACK_NS = 60.0;

task automatic run_bist(int run, logic [23:0] failures = '0);
  logic [31:0] data;
  realtime     deadline;
  realtime     running_seen;
  realtime     done_seen;

  running_seen = 0.0;
  deadline     = $realtime + 3000.0;
  do begin
    apb_read(BIST_STATUS_ADDRESS, data);
    if (data[2] && running_seen == 0.0)
      running_seen = $realtime;
  end while (!(running_seen != 0.0 && data[0] && !data[2]) && $realtime < deadline);
  done_seen = $realtime;

  check(running_seen != 0.0, $sformatf("BIST run %0d: RUNNING never seen", run));
  if (failures == '0)
    check(data[2:0] == 3'b011, $sformatf("BIST run %0d: BIST_STATUS %h, expected DONE and PASS", run, data));
  else
    check(data[2:0] == 3'b001, $sformatf("BIST run %0d: BIST_STATUS %h, expected DONE without PASS", run, data));
  $display("BIST run %0d: BIST_STATUS %h", run, data);
  $display("BIST run %0d: RUNNING to DONE seen %0.1f ns apart, %0d operations take %0.1f ns", run,
           done_seen - running_seen, MARCH_OPERATIONS, MARCH_OPERATIONS * core_period_ns);
  check(running_seen == 0.0 || done_seen - running_seen >= MARCH_OPERATIONS * core_period_ns - BIST_TIMING_SLACK_NS,
        $sformatf("BIST run %0d: DONE %0.1f ns after RUNNING, shorter than %0d operations", run,
                  done_seen - running_seen, MARCH_OPERATIONS));
  apb_read(BIST_FAILMAP_ADDRESS, data);
  $display("BIST run %0d: BIST_FAILMAP %h", run, data);
  check(data == {8'b0, failures}, $sformatf("BIST run %0d: BIST_FAILMAP %h, expected %h", run, data, failures));
endtask

// One macro returns a stuck bit on every read until the next call. Bit 3i + m of the fail
// map names macro m of lane i. A lane below 0 removes the fault.
function automatic logic [23:0] stick_read_bit(int lane, int macro, int bit_index, logic value);
  sram_fault_pkg::lane      = lane;
  sram_fault_pkg::macro     = macro;
  sram_fault_pkg::bit_index = bit_index;
  sram_fault_pkg::value     = value;
  if (lane < 0)
    return '0;
  $display("read data bit %0d of lane %0d macro %0d stuck at %b", bit_index, lane, macro, value);
  return 24'(1) << (3 * lane + macro);
endfunction

task automatic test_bist();
  logic [31:0]  data;
  bit           slave_error;
  int           refused;
  int           none [4] = '{0, 0, 0, 0};
  lane_status_t lane;
  realtime      released;
  realtime      deadline;
  logic [23:0]  failures;

  watchdog_ns = 24000.0;
  mbist_mode = 1'b1;
  #0.01;
  core_rst_n = 1'b0;
  presetn    = 1'b0;
  rx_rst_n   = '0;
  #100;
  checking       = 1;
  ports[0].quiet = 1;
  ports[1].quiet = 1;
  #100;
  rx_rst_n = '1;
  #20;
  core_rst_n = 1'b1;
  #100;
  @(negedge pclk);
  presetn = 1'b1;
  apb_transfer(1'b0, ID_ADDRESS, 32'b0, data, slave_error);
  check(!slave_error && data == ID_VALUE, $sformatf("ID read in the first cycle after presetn: %h", data));
  apb_write(IRQ_ENABLE_ADDRESS, 32'h4);

  refused = 0;
  do begin
    @(negedge pclk);
    apb_transfer(1'b1, CTRL_ADDRESS, 32'h2, data, slave_error);
    refused += slave_error;
  end while (slave_error && refused < 100);
  check(!slave_error, "BIST_START refused");
  $display("BIST_START accepted after %0d refused attempts", refused);
  run_bist(1);
  check(apb_irq === 1'b1, "no interrupt at BIST done");
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b100, $sformatf("IRQ_STATUS %h after BIST", data));

  apb_write(CTRL_ADDRESS, 32'h2);
  run_bist(2);

  // STUCK READ BITS
  // Two passes with one faulty macro each, then a clean pass, whose start must clear the map.
  failures = stick_read_bit(0, 1, 17, 1'b0);
  apb_write(CTRL_ADDRESS, 32'h2);
  run_bist(3, failures);
  failures = stick_read_bit(5, 2, 40, 1'b1);
  apb_write(CTRL_ADDRESS, 32'h2);
  run_bist(4, failures);
  failures = stick_read_bit(-1, 0, 0, 1'b0);
  apb_write(CTRL_ADDRESS, 32'h2);
  run_bist(5);

  // A start with mbist_mode low is ignored
  core_rst_n = 1'b0;
  #20;
  expect_core_backed_refused("during core reset");
  mbist_mode = 1'b0;
  #50;
  core_rst_n = 1'b1;
  wait_registers_ready(2000.0);
  apb_read(BIST_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b000, $sformatf("BIST_STATUS %h after core reset", data));
  apb_write(CTRL_ADDRESS, 32'h2);
  #600;
  apb_read(BIST_STATUS_ADDRESS, data);
  check(data[2:0] == 3'b000, $sformatf("BIST_STATUS %h after a start with mbist_mode low", data));
  apb_read(BIST_FAILMAP_ADDRESS, data);
  check(data == 32'b0, $sformatf("BIST_FAILMAP %h after a start with mbist_mode low", data));

  // LANE COUNTERS
  // A marker period of 45 blocks puts every other marker off the word boundary.
  for (int i = 0; i < 8; i++) begin
    start_line(i, PROTO_DP128, 45, 0);
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP128, 1'b1});
    lane_started[i] = $realtime;
  end
  expect_lock_in_time(8'hFF);
  #2200;
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    check(lane.lock && lane.up && !lane.idle && lane.header_errors == 255 && lane.code_errors == 0 &&
          lane.lock_losses == 0,
          $sformatf("lane %0d with a full FIFO: LOCK %b UP %b IDLE %b HDR_ERRORS %0d CODE_ERRORS %0d LOCK_LOSSES %0d",
                    i, lane.lock, lane.up, lane.idle, lane.header_errors, lane.code_errors, lane.lock_losses));
  end

  // Seven header errors in a row drop the lock once on every lane
  for (int i = 0; i < 8; i++)
    tx[i].inject_header_errors(7, 1);
  #800;
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    check(lane.lock && lane.header_errors == 255 && lane.lock_losses == 1,
          $sformatf("lane %0d after seven header errors: LOCK %b HDR_ERRORS %0d LOCK_LOSSES %0d", i, lane.lock,
                    lane.header_errors, lane.lock_losses));
  end

  // The full FIFOs count on after CLEAR, at most one header error per block
  apb_write(CTRL_ADDRESS, 32'h1);
  wait_configuration_taken(1000.0);
  #60;
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    check(lane.header_errors < 100 && lane.lock_losses == 0,
          $sformatf("lane %0d after CLEAR: HDR_ERRORS %0d LOCK_LOSSES %0d", i, lane.header_errors, lane.lock_losses));
  end
  for (int p = 0; p < 2; p++)
    expect_port(p, OFF, 4'hF, 0, 0, 0);

  // A core reset flushes the full FIFOs although no port reads them. The recovered side
  // stops writing from the assertion, and resumes at a marker into an empty FIFO, so no
  // write is dropped for 32 blocks.
  core_rst_n = 1'b0;
  #50;
  core_rst_n = 1'b1;
  released = $realtime;
  wait_registers_ready(1000.0);
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    check(lane.header_errors == 0,
          $sformatf("lane %0d %0.1f ns after core reset: HDR_ERRORS %0d", i, $realtime - released, lane.header_errors));
  end
  $display("lane status read %0.1f ns after the core reset", $realtime - released);

  // LANE OFF WITH ITS CLOCK STOPPED
  // Lane 2 is switched off and on while its recovered clock is stopped. The flush that lane
  // off starts needs the recovered side's acknowledge, so the lane must not show UP before
  // its clock runs again, and must be up within the lock time after that.
  rx_running[2] = 0;
  #100;
  apb_write(lane_address(2, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  wait_configuration_taken(1000.0);
  #100;
  apb_write(lane_address(2, 0), {24'b0, 5'd8, PROTO_DP128, 1'b1});
  wait_configuration_taken(1000.0);
  #200;
  read_lane_status(2, lane);
  check(!lane.up, $sformatf("lane 2 after lane off and on with its recovered clock stopped: LOCK %b UP %b",
                            lane.lock, lane.up));
  rx_running[2]   = 1;
  lane_started[2] = $realtime;
  deadline = $realtime + 2.0 * marker_period_ns(2) + LOCK_ALLOWANCE_NS;
  do
    read_lane_status(2, lane);
  while (!(lane.lock && lane.up) && $realtime < deadline);
  check(lane.lock && lane.up, $sformatf("lane 2 %0.1f ns after its recovered clock restarted: LOCK %b UP %b",
                                        $realtime - lane_started[2], lane.lock, lane.up));

  lock_loss_counts();
  lock_loss_interrupt();
endtask

// LOCK LOSS COUNTS
// Every lane goes over to 8b/10b on a raw line and loses lock 8 + i times, so that every
// count has bit 3 set and no two lanes read the same.
task automatic wait_raw_lines(real limit_ns);
  realtime deadline;
  bit      draining;
  deadline = $realtime + limit_ns;
  do begin
    #20;
    draining = 0;
    foreach (raw_words[i])
      draining |= raw_words[i].size() > 0;
  end while (draining && $realtime < deadline);
  check(!draining, "raw lines still sending");
endtask

task automatic lock_loss_counts();
  lane_status_t lane;

  for (int i = 0; i < 8; i++)
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP128, 1'b0});
  wait_configuration_taken(1000.0);
  #100;
  for (int i = 0; i < 8; i++) begin
    tx[i]       = null;
    raw_line[i] = 1;
    apb_write(lane_address(i, 0), {24'b0, 5'd8, PROTO_DP8B10B, 1'b1});
  end
  wait_configuration_taken(1000.0);
  #100;

  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane_snapshot[i]);
    queue_lock_losses(i, 8 + i);
  end
  wait_raw_lines(2000.0);
  #150;
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    $display("lane %0d: LOCK_LOSSES %0d after %0d lock losses on its raw line", i, lane.lock_losses, 8 + i);
    check(lane.lock_losses == lane_snapshot[i].lock_losses + 8 + i,
          $sformatf("lane %0d LOCK_LOSSES %0d after %0d lock losses, expected %0d", i, lane.lock_losses, 8 + i,
                    lane_snapshot[i].lock_losses + 8 + i));
  end
endtask

// LOCK-LOSS INTERRUPTS
// IRQ_STATUS bit 3 is set by lock-loss events of lanes 0 to 3 and bit 4 by those of lanes 4
// to 7, not by counts: also by a loss of a lane whose count holds at 255, and never by CLEAR.
// The lanes stay on their raw lines and both ports stay off.

// One loss on lane i, seen in its count
task automatic lose_lock_once(int i);
  lane_status_t lane;
  realtime      deadline;
  read_lane_status(i, lane_snapshot[i]);
  queue_lock_losses(i, 1);
  deadline = $realtime + 500.0;
  do
    read_lane_status(i, lane);
  while (lane.lock_losses == lane_snapshot[i].lock_losses && $realtime < deadline);
  check(lane.lock_losses == lane_snapshot[i].lock_losses + 1,
        $sformatf("lane %0d LOCK_LOSSES %0d after one lock loss, expected %0d", i, lane.lock_losses,
                  lane_snapshot[i].lock_losses + 1));
endtask

// RACE OF A CLEAR WITH A NEW EVENT
// While lanes 3 and 4 lose lock every ten words, every status transfer carries a loss of
// each port and sets bits 3 and 4 again. The race runs on one of the two bits, whose enable
// alone is set, and apb_irq seen after rising edge E of pclk shows that bit as edge E - 1
// left it. A write-one-to-clear started at the falling edge after edge N takes effect at
// edge N + 3.
//
// Clears made just after the bit rises give the edges at which three transfers in a row set
// it, and so the transfer period. A clear is then placed on the edge of the next transfer
// while the bit is set, and a second clear two edges later must show the following transfer
// on time.
// Last, a clear is placed on the edge of a later transfer two edges after another clear has
// emptied the bit, so that it can be seen to rise at the clear's own edge. The interface lets
// the event win, so the bit must stay set through the first collision and be set by the second.
localparam int RACE_TRANSFERS = 3;
localparam int RACE_SEARCH    = 40;   // edges searched for the next transfer

// Starts a clear of the bit at the falling edge after edge clear_edge - 3.
task automatic clear_lock_lost_at(int irq_bit, longint clear_edge);
  logic [31:0] data;
  bit          slave_error;
  while (!(pclk === 1'b0 && pclk_edges == clear_edge - 3)) begin
    if (pclk_edges > clear_edge - 3) begin
      fail($sformatf("clear of bit %0d for pclk edge %0d asked for at edge %0d", irq_bit, clear_edge, pclk_edges));
      return;
    end
    @(negedge pclk);
  end
  apb_transfer(1'b1, IRQ_STATUS_ADDRESS, 32'(1) << irq_bit, data, slave_error);
  check(!slave_error, $sformatf("clear of bit %0d answered PSLVERR", irq_bit));
endtask

function automatic bit irq_after(longint pclk_edge);
  return irq_after_edge.exists(pclk_edge) && irq_after_edge[pclk_edge];
endfunction

// After a clear at clear_edge that met no transfer, the first edge at which a transfer sets
// the bit again. With may_meet, a clear that leaves the bit set returns -2 without an error.
task automatic next_lock_lost_edge(int irq_bit, longint clear_edge, output longint event_edge,
                                   input bit may_meet = 0);
  event_edge = -1;
  wait (irq_recorded >= clear_edge + 1);
  if (irq_after(clear_edge + 1)) begin
    if (may_meet)
      event_edge = -2;
    else
      fail($sformatf("bit %0d set after the clear at pclk edge %0d, which met no transfer", irq_bit, clear_edge));
    return;
  end
  for (longint e = clear_edge + 1; e <= clear_edge + RACE_SEARCH; e++) begin
    wait (irq_recorded >= e + 1);
    if (irq_after(e + 1)) begin
      event_edge = e;
      return;
    end
  end
  fail($sformatf("no transfer set bit %0d within %0d pclk edges of the clear at edge %0d", irq_bit, RACE_SEARCH,
                 clear_edge));
endtask

task automatic lock_loss_race(int irq_bit);
  longint transfers [RACE_TRANSFERS];
  longint clear_edge;
  longint period;
  longint collision;
  longint next_transfer;
  string  outcome;

  irq_after_edge.delete();
  pclk_edge_ns.delete();
  irq_recording = 1;
  @(negedge pclk);
  check(apb_irq === 1'b1, $sformatf("apb_irq low with bit %0d enabled while lanes 3 and 4 lose lock", irq_bit));

  // Transfer period
  clear_edge = pclk_edges + 3;
  for (int t = 0; t < RACE_TRANSFERS; t++) begin
    clear_lock_lost_at(irq_bit, clear_edge);
    next_lock_lost_edge(irq_bit, clear_edge, transfers[t], t == 0);

    // The first clear, at an unknown phase, can meet a transfer
    if (transfers[t] == -2) begin
      clear_edge = pclk_edges + 3;
      clear_lock_lost_at(irq_bit, clear_edge);
      next_lock_lost_edge(irq_bit, clear_edge, transfers[t]);
    end
    if (transfers[t] < 0) begin
      irq_recording = 0;
      return;
    end
    clear_edge = transfers[t] + 4;
  end
  period = transfers[1] - transfers[0];
  $display("status transfers set bit %0d at pclk edges %0d, %0d and %0d", irq_bit, transfers[0], transfers[1],
           transfers[2]);
  check(transfers[2] - transfers[1] == period && period >= 4,
        $sformatf("status transfers at pclk edges %0d, %0d and %0d are not evenly spaced, or closer than 4 edges",
                  transfers[0], transfers[1], transfers[2]));

  // Clear on the edge of the next transfer, with the bit set
  collision = transfers[2] + period;
  clear_lock_lost_at(irq_bit, collision);
  clear_lock_lost_at(irq_bit, collision + 2);
  wait (irq_recorded >= collision + 2);
  if (irq_after(collision + 1))
    outcome = "stayed set";
  else
    outcome = "cleared";
  $display("clear of bit %0d at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit %0d set: bit %0d %s",
           irq_bit, collision, pclk_edge_ns[collision], irq_bit, irq_bit, outcome);
  check(irq_after(collision), $sformatf("bit %0d not set before the clear at pclk edge %0d", irq_bit, collision));
  check(irq_after(collision + 1) && irq_after(collision + 2),
        $sformatf("bit %0d cleared by the clear at pclk edge %0d, the edge of a status transfer", irq_bit, collision));
  next_lock_lost_edge(irq_bit, collision + 2, next_transfer);
  check(next_transfer == collision + period,
        $sformatf("status transfer after the collision at pclk edge %0d, expected %0d", next_transfer,
                  collision + period));

  // Clear on the edge of a later transfer, two edges after a clear that empties bit 3
  collision = next_transfer + period;
  while (collision - 5 < pclk_edges)
    collision += period;
  clear_lock_lost_at(irq_bit, collision - 2);
  clear_lock_lost_at(irq_bit, collision);
  wait (irq_recorded >= collision + 1);
  if (irq_after(collision + 1))
    outcome = "set";
  else
    outcome = "stayed clear";
  $display("clear of bit %0d at pclk edge %0d (%0.1f ns), the edge of a status transfer, with bit %0d clear: bit %0d %s",
           irq_bit, collision, pclk_edge_ns[collision], irq_bit, irq_bit, outcome);
  check(!irq_after(collision - 1) && !irq_after(collision),
        $sformatf("bit %0d not clear before pclk edge %0d: the clear two edges earlier met a transfer", irq_bit,
                  collision));
  check(irq_after(collision + 1),
        $sformatf("bit %0d not set at pclk edge %0d, where a status transfer met a clear", irq_bit, collision));
  irq_recording = 0;
endtask

task automatic lock_loss_interrupt();
  logic [31:0]  data;
  bit           slave_error;
  lane_status_t lane;
  realtime      deadline;

  // Quiet lines set nothing
  apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
  apb_write(IRQ_STATUS_ADDRESS, 32'h1F);
  #100;
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data == 32'h0, $sformatf("IRQ_STATUS %h with every raw line quiet", data));

  // One loss on each lane sets the bit of its port alone, without irq while IRQ_ENABLE is 0
  for (int i = 0; i < 8; i++) begin
    lose_lock_once(i);
    apb_read(IRQ_STATUS_ADDRESS, data);
    check(data == lock_lost_bit(i), $sformatf("IRQ_STATUS %h after a lock loss of lane %0d", data, i));
    check(apb_irq === 1'b0, $sformatf("apb_irq with IRQ_ENABLE at 0 after a lock loss of lane %0d", i));
    if (i < 7) begin
      apb_write(IRQ_STATUS_ADDRESS, lock_lost_bit(i));
      expect_lock_lost(2'b00, $sformatf("after clearing the lock loss of lane %0d", i));
    end
  end

  // IRQ_ENABLE[4] with bit 4 alone set. A read in the access right after a write takes the
  // written bits.
  apb_write(IRQ_ENABLE_ADDRESS, 32'hF);
  expect_irq(0, "with IRQ_ENABLE F and bit 4 alone set");
  @(negedge pclk);
  apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, data, slave_error);
  apb_transfer(1'b0, IRQ_ENABLE_ADDRESS, 32'h0, data, slave_error);
  check(!slave_error && data == 32'h1F,
        $sformatf("IRQ_ENABLE %h read in the access after a write of all ones", data));
  expect_irq(1, "with IRQ_ENABLE 1F and bit 4 set");
  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST_PORT_1);
  apb_read(IRQ_ENABLE_ADDRESS, data);
  check(data == LOCK_LOST_PORT_1, $sformatf("IRQ_ENABLE %h after a write of 10", data));
  expect_irq(1, "with IRQ_ENABLE 10 and bit 4 set");
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST_PORT_1);
  expect_irq(0, "after a write of 1 to bit 4");

  // IRQ_ENABLE[3] with bit 3 alone set
  lose_lock_once(0);
  expect_lock_lost(2'b01, "after a lock loss of lane 0");
  apb_write(IRQ_ENABLE_ADDRESS, 32'h17);
  expect_irq(0, "with IRQ_ENABLE 17 and bit 3 alone set");
  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST);
  apb_read(IRQ_ENABLE_ADDRESS, data);
  check(data == LOCK_LOST, $sformatf("IRQ_ENABLE %h after a write of 8", data));
  expect_irq(1, "with IRQ_ENABLE 8 and bit 3 set");

  // Write-one-to-clear of bit 3 alone, under the strobe of byte 0
  apb_write(IRQ_STATUS_ADDRESS, 32'h17);
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST, 0, 4'b1110);
  expect_lock_lost(2'b01, "after writes of 1 to bits 4 and 2:0 and of bit 3 without the strobe of byte 0");
  check(apb_irq === 1'b1, "apb_irq fell without a clear of bit 3");
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
  expect_irq(0, "after a write of 1 to bit 3");
  expect_lock_lost(2'b00, "after a write of 1 to bit 3");

  // Lanes 3 and 4 lose lock in the same words, so that one transfer carries both losses and
  // sets both bits. IRQ_STATUS is read every three pclk cycles, more often than transfers
  // come, so the first read that shows a loss must show both.
  queue_lock_losses(3, 1);
  queue_lock_losses(4, 1);
  deadline = $realtime + 500.0;
  do
    apb_read(IRQ_STATUS_ADDRESS, data);
  while (data == 32'h0 && $realtime < deadline);
  check(data == (LOCK_LOST | LOCK_LOST_PORT_1),
        $sformatf("IRQ_STATUS %h at the first transfer after lock losses of lanes 3 and 4 in the same words", data));
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST);
  expect_lock_lost(2'b10, "after a write of 1 to bit 3 with bits 3 and 4 set");
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST_PORT_1);
  expect_lock_lost(2'b00, "after a write of 1 to bit 4");

  // Lanes 3 and 4 lose lock until their counts saturate, with a race of clears of each bit
  // meanwhile. The other lanes' recovered clocks stop until presetn, which only saves
  // simulation time.
  stop_recovered_clocks(8'hE7);
  for (int i = 3; i <= 4; i++)
    queue_lock_losses(i, 255);
  #100;
  lock_loss_race(3);
  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST_PORT_1);
  expect_irq(1, "with bit 4 enabled while lanes 3 and 4 lose lock");
  lock_loss_race(4);
  wait_raw_lines(6000.0);
  #150;
  for (int i = 3; i <= 4; i++) begin
    read_lane_status(i, lane);
    check(lane.lock_losses == 255,
          $sformatf("lane %0d LOCK_LOSSES %0d after 255 more lock losses", i, lane.lock_losses));
  end

  // A loss of a lane whose count holds at 255, on each port
  apb_write(IRQ_STATUS_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
  #150;
  expect_lock_lost(2'b00, "with every raw line quiet again");
  check(apb_irq === 1'b0, "apb_irq with every raw line quiet again");
  for (int i = 4; i >= 3; i--) begin
    apb_write(IRQ_ENABLE_ADDRESS, lock_lost_bit(i));
    queue_lock_losses(i, 1);
    deadline = $realtime + 500.0;
    while (apb_irq !== 1'b1 && $realtime < deadline)
      @(negedge pclk);
    check(apb_irq === 1'b1, $sformatf("no interrupt after a lock loss of lane %0d at LOCK_LOSSES 255", i));
    apb_read(IRQ_STATUS_ADDRESS, data);
    check(data == lock_lost_bit(i),
          $sformatf("IRQ_STATUS %h after a lock loss of lane %0d at LOCK_LOSSES 255", data, i));
    read_lane_status(i, lane);
    check(lane.lock_losses == 255,
          $sformatf("lane %0d LOCK_LOSSES %0d after a lock loss at 255", i, lane.lock_losses));
    apb_write(IRQ_STATUS_ADDRESS, lock_lost_bit(i));
    expect_irq(0, $sformatf("after clearing the lock loss of lane %0d", i));
  end

  // CLEAR zeroes the counts and sets nothing
  apb_write(IRQ_ENABLE_ADDRESS, LOCK_LOST | LOCK_LOST_PORT_1);
  apb_write(CTRL_ADDRESS, 32'h1);
  wait_configuration_taken(1000.0);
  #150;
  for (int i = 3; i <= 4; i++) begin
    read_lane_status(i, lane);
    check(lane.lock_losses == 0, $sformatf("lane %0d LOCK_LOSSES %0d after CLEAR", i, lane.lock_losses));
  end
  expect_lock_lost(2'b00, "after CLEAR zeroed LOCK_LOSSES");
  check(apb_irq === 1'b0, "apb_irq after CLEAR zeroed LOCK_LOSSES");

  presetn_amid_lock_losses();
endtask

// PRESETN AMID LOCK LOSSES
// Every lane loses lock every ten words, a word after the lane below it, so that some lane
// loses lock between the last status transfer before presetn and the moment presetn turns
// the lanes off. The first transfer after the release carries that loss and must not
// report it in either bit.
task automatic presetn_amid_lock_losses();
  logic [31:0]  data;
  bit           slave_error;
  lane_status_t lane;

  foreach (rx_running[i])
    rx_running[i] = 1;
  #50;
  for (int i = 0; i < 8; i++)
    read_lane_status(i, lane_snapshot[i]);
  for (int i = 0; i < 8; i++) begin
    repeat (i)
      raw_words[i].push_back(RAW_FILLER);
    queue_lock_losses(i, 20);
  end
  #100;
  expect_lock_lost(2'b11, "before presetn amid lock losses of every lane");
  check(apb_irq === 1'b1, "bits 3 and 4 not armed before presetn");

  @(negedge pclk);
  presetn = 1'b0;
  #100;
  @(negedge pclk);
  presetn = 1'b1;
  apb_transfer(1'b0, IRQ_STATUS_ADDRESS, 32'b0, data, slave_error);
  check(!slave_error && data == 32'b0, $sformatf("IRQ_STATUS %h read in the first cycle after presetn", data));
  apb_read(IRQ_ENABLE_ADDRESS, data);
  check(data == 32'b0, $sformatf("IRQ_ENABLE %h after presetn", data));
  check(apb_irq === 1'b0, "apb_irq after presetn");

  wait_raw_lines(1000.0);
  #150;
  apb_read(IRQ_STATUS_ADDRESS, data);
  check(data == 32'b0, $sformatf("IRQ_STATUS %h after the first transfer after presetn carried lock losses", data));
  for (int i = 0; i < 8; i++) begin
    read_lane_status(i, lane);
    $display("lane %0d: %0d lock losses before the lanes went off in presetn", i,
             lane.lock_losses - lane_snapshot[i].lock_losses);
    check(!lane.lock && lane.lock_losses > lane_snapshot[i].lock_losses,
          $sformatf("lane %0d after presetn amid lock losses: LOCK %b LOCK_LOSSES %0d", i, lane.lock,
                    lane.lock_losses));
  end
endtask
