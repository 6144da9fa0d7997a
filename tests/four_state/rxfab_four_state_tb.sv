module rxfab_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS         = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDRESS   = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h00C;
  localparam logic [11:0] BIST_STATUS_ADDRESS  = 12'h030;
  localparam logic [11:0] BIST_FAILMAP_ADDRESS = 12'h034;

  function automatic logic [11:0] port_config_address(int p);
    return 12'h010 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] port_status_address(int p);
    return 12'h020 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] port_drift_address(int p);
    return 12'h028 + 12'(4 * p);
  endfunction

  function automatic logic [11:0] lane_config_address(int i);
    return 12'h100 + 12'(16 * i);
  endfunction

  function automatic logic [11:0] lane_marker_address(int i);
    return 12'h104 + 12'(16 * i);
  endfunction

  function automatic logic [11:0] lane_status_address(int i);
    return 12'h108 + 12'(16 * i);
  endfunction

  // DUT
  // Nothing below has an initial value but the stimulus, so every register of the design
  // starts unknown.
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [39:0]  phy_rxdata = '0;
  logic [7:0]   phy_rxelecidle = '1;
  logic         ad0_valid;
  logic [135:0] ad0_data;
  logic         ad1_valid;
  logic [135:0] ad1_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  rxfab dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk[0]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .phy_rxdata_0     (phy_rxdata),
    .phy_rxelecidle_0 (phy_rxelecidle[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .phy_rxdata_1     (phy_rxdata),
    .phy_rxelecidle_1 (phy_rxelecidle[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .phy_rxdata_2     (phy_rxdata),
    .phy_rxelecidle_2 (phy_rxelecidle[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .phy_rxdata_3     (phy_rxdata),
    .phy_rxelecidle_3 (phy_rxelecidle[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .phy_rxdata_4     (phy_rxdata),
    .phy_rxelecidle_4 (phy_rxelecidle[4]),
    .rx_clk_5         (rx_clk[5]),
    .rx_rst_n_5       (rx_rst_n[5]),
    .phy_rxdata_5     (phy_rxdata),
    .phy_rxelecidle_5 (phy_rxelecidle[5]),
    .rx_clk_6         (rx_clk[6]),
    .rx_rst_n_6       (rx_rst_n[6]),
    .phy_rxdata_6     (phy_rxdata),
    .phy_rxelecidle_6 (phy_rxelecidle[6]),
    .rx_clk_7         (rx_clk[7]),
    .rx_rst_n_7       (rx_rst_n[7]),
    .phy_rxdata_7     (phy_rxdata),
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
    .apb_pwdata       (32'b0),
    .apb_pstrb        (4'b0),
    .apb_pprot        (3'b000),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out),
    .mbist_mode       (1'b0)
  );

  // CLOCKS
  always #0.4706 core_clk = ~core_clk;
  always #2.5 pclk = ~pclk;

  // Recovered clocks keep running with the links in electrical idle, each at its own rate.
  for (genvar i = 0; i < 8; i++) begin : recovered_clock
    initial begin
      #(0.137 * (i + 1));
      forever #(1.0 + 0.037 * i) rx_clk[i] = ~rx_clk[i];
    end
  end

  // RESULT
  int errors = 0;
  bit checking = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int register_reads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("FOUR-STATE ERROR at %t: %s", $realtime, message);
  endfunction

  // OUTPUT WATCH
  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  always @(negedge core_clk)
    if (checking) begin
      core_samples++;
      if ($isunknown({ad0_valid, ad1_valid}))
        fail($sformatf("ad0_valid %b, ad1_valid %b", ad0_valid, ad1_valid));
    end

  always @(negedge pclk)
    if (checking) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq}))
        fail($sformatf("apb_pready %b, apb_pslverr %b, apb_irq %b", apb_pready, apb_pslverr, apb_irq));
    end

  // APB READS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slave_error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1.25;
    data        = apb_prdata;
    slave_error = (apb_pslverr === 1'b1);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Core-backed registers answer PSLVERR until the first status transfer after a reset.
  task automatic read_known(input logic [11:0] address, input string name);
    logic [31:0] data;
    bit          slave_error;
    int          tries;
    tries = 0;
    do begin
      apb_read(address, data, slave_error);
      tries++;
    end while (slave_error && tries < 100);
    register_reads++;
    if (slave_error)
      fail($sformatf("%s still answers PSLVERR after %0d reads", name, tries));
    else if ($isunknown(data))
      fail($sformatf("%s reads %h", name, data));
  endtask

  task automatic read_status();
    read_known(ID_ADDRESS, "ID");
    read_known(CTRL_ADDRESS, "CTRL");
    read_known(IRQ_STATUS_ADDRESS, "IRQ_STATUS");
    read_known(IRQ_ENABLE_ADDRESS, "IRQ_ENABLE");
    read_known(BIST_STATUS_ADDRESS, "BIST_STATUS");
    read_known(BIST_FAILMAP_ADDRESS, "BIST_FAILMAP");
    for (int p = 0; p < 2; p++) begin
      read_known(port_config_address(p), $sformatf("PORT%0d_CFG", p));
      read_known(port_status_address(p), $sformatf("PORT%0d_STATUS", p));
      read_known(port_drift_address(p), $sformatf("PORT%0d_DRIFT", p));
    end
    for (int i = 0; i < 8; i++) begin
      read_known(lane_config_address(i), $sformatf("LANE%0d_CFG", i));
      read_known(lane_marker_address(i), $sformatf("LANE%0d_MARKER", i));
      read_known(lane_status_address(i), $sformatf("LANE%0d_STATUS", i));
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100;
    rx_rst_n = '1;
    #20;
    presetn = 1'b1;
    #30;
    core_rst_n = 1'b1;
    checking = 1'b1;
    #1000;
    read_status();

    $display("presetn alone at %t", $realtime);
    presetn = 1'b0;
    #50;
    presetn = 1'b1;
    #800;
    read_status();

    $display("core_rst_n alone at %t", $realtime);
    core_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    #800;
    read_status();

    if (core_samples == 0 || apb_samples == 0 || register_reads == 0)
      fail("nothing was sampled");
    $display("FIGURE four_state_core_samples %0d", core_samples);
    $display("FIGURE four_state_apb_samples %0d", apb_samples);
    $display("FIGURE four_state_register_reads %0d", register_reads);
    if (errors == 0)
      $display("FOUR-STATE PASS at %t", $realtime);
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish(0);
  end

  initial begin : watchdog
    #10000;
    $error("FOUR-STATE ERROR: watchdog expired");
    $display("FOUR-STATE FAIL: watchdog");
    $finish(0);
  end

endmodule
