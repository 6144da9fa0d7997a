module rxfab_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rxfab_pkg::*;
  import lane_model_pkg::*;
  import scoreboard_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h00C;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h030;
  localparam logic [11:0] BIST_FAILMAP_ADDRESS = 12'h034;
  localparam logic [31:0] ID_VALUE            = 32'h4C43_5804;
  localparam logic [31:0] LOCK_LOST           = 32'h0000_0008;  // IRQ_STATUS and IRQ_ENABLE bit 3, port 0
  localparam logic [31:0] LOCK_LOST_PORT_1    = 32'h0000_0010;  // bit 4, port 1

  localparam int OFF   = 0;
  localparam int FLUSH = 1;
  localparam int WAIT  = 2;
  localparam int ALIGN = 3;
  localparam int TRACK = 4;

  function automatic logic [11:0] port_config_address(int p);
    return 12'h010 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] port_status_address(int p);
    return 12'h020 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] port_drift_address(int p);
    return 12'h028 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] lane_address(int i, int offset);
    return 12'h100 + 12'(16 * i + offset);
  endfunction

  // Lock-loss bit of the port of lane i
  function automatic logic [31:0] lock_lost_bit(int i);
    return (i < 4) ? LOCK_LOST : LOCK_LOST_PORT_1;
  endfunction

  // DUT
  // Resets start high and fall at time zero, so that every reset synchroniser sees an edge
  // whatever state its flops start in.
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '1;
  logic [39:0]  phy_rxdata [8];
  logic [7:0]   phy_rxelecidle = '1;
  logic         ad0_valid;
  logic [135:0] ad0_data;
  logic         ad1_valid;
  logic [135:0] ad1_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;
  logic         mbist_mode = 1'b0;

  rxfab dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk[0]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .phy_rxdata_0     (phy_rxdata[0]),
    .phy_rxelecidle_0 (phy_rxelecidle[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .phy_rxdata_1     (phy_rxdata[1]),
    .phy_rxelecidle_1 (phy_rxelecidle[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .phy_rxdata_2     (phy_rxdata[2]),
    .phy_rxelecidle_2 (phy_rxelecidle[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .phy_rxdata_3     (phy_rxdata[3]),
    .phy_rxelecidle_3 (phy_rxelecidle[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .phy_rxdata_4     (phy_rxdata[4]),
    .phy_rxelecidle_4 (phy_rxelecidle[4]),
    .rx_clk_5         (rx_clk[5]),
    .rx_rst_n_5       (rx_rst_n[5]),
    .phy_rxdata_5     (phy_rxdata[5]),
    .phy_rxelecidle_5 (phy_rxelecidle[5]),
    .rx_clk_6         (rx_clk[6]),
    .rx_rst_n_6       (rx_rst_n[6]),
    .phy_rxdata_6     (phy_rxdata[6]),
    .phy_rxelecidle_6 (phy_rxelecidle[6]),
    .rx_clk_7         (rx_clk[7]),
    .rx_rst_n_7       (rx_rst_n[7]),
    .phy_rxdata_7     (phy_rxdata[7]),
    .phy_rxelecidle_7 (phy_rxelecidle[7]),
    .ad0_valid        (ad0_valid),
    .ad0_data         (ad0_data),
    .ad1_valid        (ad1_valid),
    .ad1_data         (ad1_data),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (3'b000),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out),
    .mbist_mode       (mbist_mode)
  );

  // CLOCKS
  // Edges are placed on an absolute time grid, so the mean frequency is exact although each
  // delay rounds to the picosecond.
  real core_period_ns = 0.9412;
  real rx_period_ns [8];
  bit  rx_running [8];

  initial begin : core_clock
    real edge_ns;
    edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : recovered_clock
    initial begin
      real edge_ns;
      edge_ns = 0.137 * (i + 1);
      #(edge_ns);
      forever begin
        if (!rx_running[i]) begin
          rx_clk[i] = 1'b0;
          wait (rx_running[i]);
          edge_ns = $realtime;
        end
        edge_ns += rx_period_ns[i] / 2.0;
        #(edge_ns - $realtime);
        rx_clk[i] = ~rx_clk[i];
      end
    end
  end

  always #2.5 pclk = ~pclk;

  // PCLK EDGES
  // Rising edges of pclk are counted from time zero. While irq_recording is set, apb_irq is
  // kept as seen at the falling edge after each rising edge, and irq_recorded names the last
  // edge kept, which a test can wait on.
  longint  pclk_edges = 0;
  bit      irq_recording = 0;
  bit      irq_after_edge [longint];
  realtime pclk_edge_ns [longint];
  longint  irq_recorded = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (irq_recording)
      pclk_edge_ns[pclk_edges] = $realtime;
  end

  always @(negedge pclk)
    if (irq_recording) begin
      irq_after_edge[pclk_edges] = (apb_irq === 1'b1);
      irq_recorded               = pclk_edges;
    end

  // LINE AND SCOREBOARD
  lane_transmitter tx [8];
  port_checker     ports [2];
  random_source    bench_random;
  longint          core_cycles = 0;
  bit              checking = 0;

  // A lane in raw mode sends the 8b/10b words queued for it, and D21.5 while the queue is
  // empty, in place of its transmitter's line. D21.5 has the same code group in either
  // running disparity.
  localparam logic [39:0] RAW_FILLER = {4{10'b01_0101_0101}};

  bit          raw_line [8] = '{default: 1'b0};
  logic [39:0] raw_words [8][$];
  bit          raw_disparity [8] = '{default: 1'b0};

  for (genvar i = 0; i < 8; i++) begin : line_drive
    initial phy_rxdata[i] = '0;
    always @(negedge rx_clk[i])
      if (raw_line[i])
        phy_rxdata[i] <= (raw_words[i].size() > 0) ? raw_words[i].pop_front() : RAW_FILLER;
      else
        phy_rxdata[i] <= (tx[i] == null) ? 40'b0 : tx[i].next_word();
  end

  function automatic logic [39:0] raw_word(int i, bit comma, bit invalid);
    logic [39:0] word;
    bit          disparity;
    disparity = raw_disparity[i];
    for (int s = 0; s < 4; s++)
      word[10*s +: 10] = invalid ? 10'h3FF : encode_8b10b((comma && s == 0) ? 9'h1BC : 9'h0B5, disparity);
    raw_disparity[i] = invalid ? 1'b1 : disparity;
    return word;
  endfunction

  // One lock loss on a raw line: K28.5 at the start of two entries three words apart locks
  // the lane, and the next word carries four invalid code groups, four code errors at once.
  // Words without a comma follow until the lane is back in SEARCH, because a comma that
  // reaches the aligner before that is not taken and the next pattern would not lock. Three
  // are enough in this design, and two more are kept as margin. Invalid groups leave the
  // running disparity positive, as the decoder takes it from the received sub-blocks.
  localparam int RAW_SETTLE_WORDS = 5;

  function automatic void queue_lock_losses(int i, int count);
    repeat (count) begin
      raw_words[i].push_back(raw_word(i, 1, 0));
      repeat (2)
        raw_words[i].push_back(raw_word(i, 0, 0));
      raw_words[i].push_back(raw_word(i, 1, 0));
      raw_words[i].push_back(raw_word(i, 0, 1));
      repeat (RAW_SETTLE_WORDS)
        raw_words[i].push_back(raw_word(i, 0, 0));
    end
  endfunction

  // Outputs are taken at the falling edge, half a cycle after the register that drives them.
  always @(negedge core_clk) begin
    core_cycles++;
    if (checking) begin
      ports[0].sample(core_cycles, ad0_valid, ad0_data);
      ports[1].sample(core_cycles, ad1_valid, ad1_data);
    end
  end

  // RESULT
  string           test_name;
  longint unsigned seed;
  string           inject;
  int              errors = 0;
  real             watchdog_ns = 20000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR at %0t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Status at the end of a failing run, for diagnosis
  task automatic report_ports();
    logic [31:0] status;
    logic [31:0] drift;
    bit          slave_error;
    for (int p = 0; p < 2; p++) begin
      @(negedge pclk);
      apb_transfer(1'b0, port_status_address(p), 32'b0, status, slave_error);
      @(negedge pclk);
      apb_transfer(1'b0, port_drift_address(p), 32'b0, drift, slave_error);
      $display("  port %0d: STATE %0d LANES_UP %h REALIGNS %0d TIMEOUTS %0d OVERFLOWS %0d DRIFT_FIXES %0d", p,
               status[2:0], status[7:4], status[15:8], status[23:16], status[31:24], drift[7:0]);
    end
  endtask

  task automatic finish_run();
    int total;
    ports[0].finish();
    ports[1].finish();
    total = errors + ports[0].errors + ports[1].errors;
    if (total != 0 && presetn === 1'b1 && core_rst_n === 1'b1)
      report_ports();
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish(0);
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("BENCH ERROR at %0t: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

  // APB MASTER
  // Every change is made at a falling edge of pclk, and the response is taken a quarter
  // period before the rising edge that completes the access, so that no sample races a
  // register of the slave. A transfer starts at the falling edge at which it is called.
  semaphore apb_lock = new(1);

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slave_error,
                              input logic [3:0] strobes = 4'hF);
    apb_lock.get(1);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'b0;
    apb_pstrb   = write ? strobes : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1.25;
    check(apb_pready === 1'b1, $sformatf("PREADY is %b at address %h", apb_pready, address));
    check(!$isunknown(apb_pslverr), $sformatf("PSLVERR unknown at address %h", address));
    rdata       = apb_prdata;
    slave_error = (apb_pslverr === 1'b1);
    if ((write || slave_error) && rdata !== 32'b0)
      fail($sformatf("PRDATA %h on a write or error response at address %h", rdata, address));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_lock.put(1);
  endtask

  // Accepted writes to registers that travel to the core side, since the last presetn
  int configuration_writes = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input logic [3:0] strobes = 4'hF);
    logic [31:0] rdata;
    bit          slave_error;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, rdata, slave_error, strobes);
    check(slave_error == expect_error,
          $sformatf("write of %h to %h answered PSLVERR %b", data, address, slave_error));
    if (!slave_error && (address == CTRL_ADDRESS || (address >= 12'h010 && address < 12'h018) ||
                         (address >= 12'h100 && address[3:0] != 4'h8)))
      configuration_writes++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slave_error;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'b0, data, slave_error);
    check(slave_error == expect_error, $sformatf("read of %h answered PSLVERR %b", address, slave_error));
    check(!$isunknown(data), $sformatf("read of %h returned %h", address, data));
  endtask

  // Core-backed registers answer PSLVERR until the first status transfer after a core reset.
  task automatic wait_registers_ready(real limit_ns);
    logic [31:0] data;
    bit          slave_error;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    do begin
      @(negedge pclk);
      apb_transfer(1'b0, CTRL_ADDRESS, 32'b0, data, slave_error);
      if ($realtime > deadline) begin
        fail("core-backed registers still answer PSLVERR");
        return;
      end
    end while (slave_error);
  endtask

  task automatic wait_configuration_taken(real limit_ns);
    logic [31:0] data;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    do begin
      apb_read(CTRL_ADDRESS, data);
      if ($realtime > deadline) begin
        fail("CFG_BUSY stays set");
        return;
      end
    end while (data[31]);
  endtask

  // STATUS
  typedef struct {
    int state;
    int lanes_up;
    int realigns;
    int timeouts;
    int overflows;
  } port_status_t;

  typedef struct {
    bit lock;
    bit idle;
    bit up;
    int header_errors;
    int code_errors;
    int lock_losses;
  } lane_status_t;

  task automatic read_port_status(input int p, output port_status_t status);
    logic [31:0] data;
    apb_read(port_status_address(p), data);
    status.state     = data[2:0];
    status.lanes_up  = data[7:4];
    status.realigns  = data[15:8];
    status.timeouts  = data[23:16];
    status.overflows = data[31:24];
  endtask

  task automatic read_lane_status(input int i, output lane_status_t status);
    logic [31:0] data;
    apb_read(lane_address(i, 8), data);
    status.lock          = data[0];
    status.idle          = data[1];
    status.up            = data[2];
    status.header_errors = data[15:8];
    status.code_errors   = data[23:16];
    status.lock_losses   = data[31:24];
  endtask

  task automatic read_drift_fixes(input int p, output int fixes);
    logic [31:0] data;
    apb_read(port_drift_address(p), data);
    fixes = data[7:0];
  endtask

  task automatic report_lanes(int p);
    lane_status_t lane;
    logic [31:0]  data;
    apb_read(port_config_address(p), data);
    $display("  PORT%0d_CFG %h", p, data);
    for (int i = 4 * p; i < 4 * p + 4; i++) begin
      apb_read(lane_address(i, 0), data);
      read_lane_status(i, lane);
      $display("  LANE%0d_CFG %h LOCK %b IDLE %b UP %b HDR_ERRORS %0d CODE_ERRORS %0d LOCK_LOSSES %0d", i, data,
               lane.lock, lane.idle, lane.up, lane.header_errors, lane.code_errors, lane.lock_losses);
    end
  endtask

  task automatic wait_port_state(int p, int state, real limit_ns);
    port_status_t status;
    realtime      deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_port_status(p, status);
      if (status.state == state)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("port %0d stays in state %0d, not %0d", p, status.state, state));
        report_lanes(p);
        return;
      end
      #50;
    end
  endtask

  // A negative count is not compared. OVERFLOWS is not compared by default: lanes that lock or
  // restart on different markers overflow the hold, and the port retries. A port of one lane
  // cannot overflow it.
  task automatic expect_port(int p, int state, int lanes_up, int realigns, int timeouts = 0, int overflows = -1);
    port_status_t status;
    read_port_status(p, status);
    check(status.state == state, $sformatf("port %0d state %0d, expected %0d", p, status.state, state));
    check(status.lanes_up == lanes_up,
          $sformatf("port %0d LANES_UP %h, expected %h", p, status.lanes_up, lanes_up));
    check(status.realigns == realigns,
          $sformatf("port %0d REALIGNS %0d, expected %0d", p, status.realigns, realigns));
    check(timeouts < 0 || status.timeouts == timeouts,
          $sformatf("port %0d TIMEOUTS %0d, expected %0d", p, status.timeouts, timeouts));
    check(overflows < 0 || status.overflows == overflows,
          $sformatf("port %0d OVERFLOWS %0d, expected %0d", p, status.overflows, overflows));
  endtask

  // Every register that the core side backs answers PSLVERR with read data 0.
  task automatic expect_core_backed_refused(string when);
    logic [11:0] addresses [$];
    logic [31:0] data;
    bit          slave_error;
    addresses = '{CTRL_ADDRESS, port_status_address(0), port_status_address(1), port_drift_address(0),
                  port_drift_address(1), BIST_STATUS_ADDRESS, BIST_FAILMAP_ADDRESS};
    for (int i = 0; i < 8; i++)
      addresses.push_back(lane_address(i, 8));
    foreach (addresses[j]) begin
      @(negedge pclk);
      apb_transfer(1'b0, addresses[j], 32'b0, data, slave_error);
      check(slave_error, $sformatf("read of %h %s was served", addresses[j], when));
    end
    @(negedge pclk);
    apb_transfer(1'b1, CTRL_ADDRESS, 32'h0, data, slave_error);
    check(slave_error, $sformatf("write of CTRL %s was served", when));
  endtask

  // INTERRUPT
  // Bit 0 of ports stands for IRQ_STATUS bit 3 and bit 1 for bit 4.
  task automatic expect_lock_lost(logic [1:0] ports, string when);
    logic [31:0] data;
    apb_read(IRQ_STATUS_ADDRESS, data);
    check(data[4:3] == ports, $sformatf("IRQ_STATUS %h %s", data, when));
  endtask

  // apb_irq is registered from the status and enable registers, so it shows a write two
  // falling edges after the write's access phase.
  task automatic expect_irq(bit value, string when);
    repeat (2)
      @(negedge pclk);
    check(apb_irq === value, $sformatf("apb_irq %b %s", apb_irq, when));
  endtask

  // LOCK TIME
  // SEARCH finds the first marker after the lane starts and VERIFY needs the next one, so a
  // lane locks within two marker periods. The allowance covers what the specification does
  // not time: the configuration transfer, the enable crossing, the aligner pipeline, the lock
  // crossing, the status transfer and one round of polling.
  localparam real LOCK_ALLOWANCE_NS = 200.0;

  realtime lane_started [8];

  function automatic real marker_period_ns(int i);
    return real'(tx[i].period) * (tx[i].symbols() ? 3.0 : 3.3) * rx_period_ns[i];
  endfunction

  // Counts from lane_started, the end of the write that enabled the lane or of its electrical idle.
  task automatic expect_lock_in_time(bit [7:0] lanes);
    lane_status_t status;
    realtime      deadline [8];
    bit [7:0]     waiting;
    waiting = lanes;
    for (int i = 0; i < 8; i++)
      if (lanes[i])
        deadline[i] = lane_started[i] + 2.0 * marker_period_ns(i) + LOCK_ALLOWANCE_NS + 8.0 * rx_period_ns[i];
    while (waiting != 0) begin
      for (int i = 0; i < 8; i++)
        if (waiting[i]) begin
          read_lane_status(i, status);
          if (status.lock) begin
            waiting[i] = 0;
            $display("lane %0d seen locked %0.1f ns after its start, marker period %0.1f ns", i,
                     $realtime - lane_started[i], marker_period_ns(i));
          end else if ($realtime > deadline[i]) begin
            fail($sformatf("lane %0d not locked %0.1f ns after its start, marker period %0.1f ns", i,
                           $realtime - lane_started[i], marker_period_ns(i)));
            waiting[i] = 0;
          end
        end
    end
  endtask

  // Error counters of the given lanes must not move between two calls.
  lane_status_t lane_snapshot [8];

  task automatic snapshot_lanes(bit [7:0] lanes);
    for (int i = 0; i < 8; i++)
      if (lanes[i])
        read_lane_status(i, lane_snapshot[i]);
  endtask

  task automatic expect_lanes_clean(bit [7:0] lanes);
    lane_status_t status;
    for (int i = 0; i < 8; i++)
      if (lanes[i]) begin
        read_lane_status(i, status);
        check(status.lock && status.up && !status.idle,
              $sformatf("lane %0d LOCK %b UP %b IDLE %b", i, status.lock, status.up, status.idle));
        check(status.header_errors == lane_snapshot[i].header_errors,
              $sformatf("lane %0d HDR_ERRORS moved from %0d to %0d", i, lane_snapshot[i].header_errors,
                        status.header_errors));
        check(status.code_errors == lane_snapshot[i].code_errors,
              $sformatf("lane %0d CODE_ERRORS moved from %0d to %0d", i, lane_snapshot[i].code_errors,
                        status.code_errors));
        check(status.lock_losses == lane_snapshot[i].lock_losses,
              $sformatf("lane %0d LOCK_LOSSES moved from %0d to %0d", i, lane_snapshot[i].lock_losses,
                        status.lock_losses));
      end
  endtask

  // SET-UP
  // The resets fall just after time zero, ahead of every clock edge, so that their
  // asynchronous assertion is an edge in every simulator.
  task automatic power_on_reset();
    #0.01;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    rx_rst_n   = '0;
    #100;
    checking = 1;
    #100;
    rx_rst_n = '1;
    #20;
    core_rst_n = 1'b1;
    #20;
    @(negedge pclk);
    presetn = 1'b1;
    wait_registers_ready(2000.0);
  endtask

  function automatic int active_slots(logic [1:0] mode);
    case (mode)
      MODE_DP:    return 4;
      MODE_USB4:  return 2;
      MODE_USB32: return 1;
      default:    return 0;
    endcase
  endfunction

  function automatic int slot_lane(int p, int k, bit flip);
    return 4 * p + (flip ? 3 - k : k);
  endfunction

  // Line offsets in bits that a test sets in place of the random ones, -1 for random
  int line_offset [8] = '{default: -1};

  // A SKP spacing of 0 sends one SKP block a marker period, halfway through it. A spacing N
  // sends one at entry 1 of the period and every N entries after it.
  function automatic void start_line(int i, logic [1:0] proto, int period, int skew_entries,
                                     logic [31:0] marker = MARKER_RESET, int skp_spacing = 0);
    int skp_position;
    int offset_bits;
    skp_position = (proto == PROTO_DP8B10B) ? -1 : (skp_spacing > 0 ? 1 : period / 2);
    offset_bits  = bench_random.below(40);
    if (line_offset[i] >= 0)
      offset_bits = line_offset[i];
    tx[i] = new(i, proto, marker, period, skp_position, seed * 16 + longint'(i) + 1,
                offset_bits, skew_entries);
    if (skp_spacing > 0)
      tx[i].skp_spacing = skp_spacing;
    phy_rxelecidle[i] = 1'b0;
  endfunction

  function automatic void watch_port(int p, logic [1:0] mode, bit flip, int cadence);
    lane_checker lanes [4];
    int          lane;
    for (int k = 0; k < 4; k++) begin
      lanes[k] = null;
      if (k < active_slots(mode)) begin
        lane     = slot_lane(p, k, flip);
        lanes[k] = new($sformatf("slot %0d lane %0d", k, lane), tx[lane]);
      end
    end
    ports[p].watch(lanes, cadence, mode == MODE_DP);
    ports[p].quiet     = 0;
    ports[p].resync_ok = 0;
    ports[p].drift_ok  = 0;
  endfunction

  // Starts the lines of the port's active lanes, then programs lanes and port. With
  // marker_last every line starts first, so that the lines stay in step, and each lane's
  // MARKER follows its LANEi_CFG write in a transfer of its own.
  task automatic bring_up_port(int p, logic [1:0] mode, logic [1:0] proto, bit flip, int cadence,
                               int period, int skews [4], int target = 8, int timeout = 255,
                               logic [31:0] marker = MARKER_RESET, int skp_spacing = 0,
                               bit marker_last = 0);
    int lane;
    for (int k = 0; k < active_slots(mode) && marker_last; k++) begin
      lane = slot_lane(p, k, flip);
      start_line(lane, proto, period, skews[lane % 4], marker, skp_spacing);
    end
    for (int k = 0; k < active_slots(mode); k++) begin
      lane = slot_lane(p, k, flip);
      if (!marker_last)
        start_line(lane, proto, period, skews[lane % 4], marker, skp_spacing);
      if (marker != MARKER_RESET && !marker_last)
        apb_write(lane_address(lane, 4), marker);
      apb_write(lane_address(lane, 0), {24'b0, 5'(target), proto, 1'b1});
      if (marker_last) begin
        wait_configuration_taken(1000.0);
        apb_write(lane_address(lane, 4), marker);
      end
      lane_started[lane] = $realtime;
    end
    apb_write(port_config_address(p), {8'b0, 8'(timeout), 8'(cadence), 5'b0, flip, mode});
    watch_port(p, mode, flip, cadence);
  endtask

  function automatic void set_recovered_clocks(bit [7:0] lanes, real period_ns);
    for (int i = 0; i < 8; i++)
      if (lanes[i])
        rx_period_ns[i] = period_ns;
  endfunction

  // Lanes that stay off for the whole run lose their recovered clock after reset.
  function automatic void stop_recovered_clocks(bit [7:0] lanes);
    for (int i = 0; i < 8; i++)
      if (lanes[i])
        rx_running[i] = 0;
  endfunction

  function automatic real arrival_cycles(int i);
    return (tx[i].symbols() ? 3.0 : 3.3) * rx_period_ns[i] / core_period_ns;
  endfunction

  function automatic int outstanding(int p);
    int most;
    most = 0;
    foreach (ports[p].slot[k])
      if (ports[p].slot[k] != null && ports[p].slot[k].tx.sent.size() > most)
        most = ports[p].slot[k].tx.sent.size();
    return most;
  endfunction

  function automatic longint fewest_entries(int p);
    longint fewest;
    fewest = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (ports[p].slot[k])
      if (ports[p].slot[k] != null && ports[p].slot[k].entries < fewest)
        fewest = ports[p].slot[k].entries;
    return fewest;
  endfunction

  // Sum of adds or drops over the active slots of a port, and the smallest count of a slot.
  function automatic longint fewest_adjustments(int p, bit drops);
    longint fewest;
    longint count;
    fewest = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (ports[p].slot[k])
      if (ports[p].slot[k] != null) begin
        count = drops ? ports[p].slot[k].drops : ports[p].slot[k].adds;
        if (count < fewest)
          fewest = count;
      end
    return fewest;
  endfunction

  // After the release every lane's target is TARGET entries above its occupancy, so the
  // port skips about TARGET slots before it reads at the full rate.
  function automatic void check_fill(int p, int target);
    check(ports[p].fills.size() > 0, $sformatf("port %0d: no fill measured", p));
    foreach (ports[p].fills[j])
      check(ports[p].fills[j] >= target - 2 && ports[p].fills[j] <= target + 2,
            $sformatf("port %0d skipped %0d slots after release %0d, expected about TARGET = %0d", p,
                      ports[p].fills[j], j + 1, target));
  endfunction

  function automatic void set_resync(int p, bit allowed);
    ports[p].resync_ok = allowed;
  endfunction

  // With +monitor, port status changes are printed as read over APB every 100 ns. Its reads
  // can delay an access of the test by a transfer, so it serves diagnosis only.
  task automatic monitor_ports();
    logic [31:0] status [2];
    logic [31:0] data;
    bit          slave_error;
    status = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    forever begin
      #100;
      for (int p = 0; p < 2; p++) begin
        @(negedge pclk);
        if (!presetn)
          continue;
        apb_transfer(1'b0, port_status_address(p), 32'b0, data, slave_error);
        if (!slave_error && data != status[p])
          $display("monitor %0t: port %0d STATE %0d LANES_UP %h REALIGNS %0d TIMEOUTS %0d OVERFLOWS %0d",
                   $realtime, p, data[2:0], data[7:4], data[15:8], data[23:16], data[31:24]);
        status[p] = slave_error ? status[p] : data;
      end
    end
  endtask

  // TESTS
  `include "rxfab_tests.svh"

  initial begin : main
    string error_text;

    foreach (rx_running[i]) begin
      rx_running[i]   = 1;
      rx_period_ns[i] = 2.0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    $timeformat(-9, 1, " ns", 0);
    bench_random = new(seed);
    ports[0]     = new("port 0");
    ports[1]     = new("port 1");

    if ($test$plusargs("monitor"))
      fork
        monitor_ports();
      join_none
    error_text = check_8b10b_tables();
    check(error_text == "", {"8b/10b tables: ", error_text});

    case (test_name)
      "workload": test_workload();
      "idle":     test_idle();
      "partial":  test_partial();
      "skp_add":  test_skp(0);
      "skp_drop": test_skp(1);
      "legacy":   test_legacy();
      "bonding":  test_bonding();
      "drift":    test_drift();
      "markers":  test_markers();
      "resets":   test_resets();
      "protocol": test_protocol();
      "bist":     test_bist();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
