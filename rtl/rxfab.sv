// Receive fabric top level: eight lane partitions, bonding, lane mux, drift windows, registers and memory BIST.
module rxfab
  import rxfab_pkg::*;
#(
  parameter int DRIFT_DEPTH = 8
) (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY, one group per lane
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [39:0]  phy_rxdata_0,
  input  logic         phy_rxelecidle_0,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [39:0]  phy_rxdata_1,
  input  logic         phy_rxelecidle_1,
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [39:0]  phy_rxdata_2,
  input  logic         phy_rxelecidle_2,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [39:0]  phy_rxdata_3,
  input  logic         phy_rxelecidle_3,
  input  logic         rx_clk_4,
  input  logic         rx_rst_n_4,
  input  logic [39:0]  phy_rxdata_4,
  input  logic         phy_rxelecidle_4,
  input  logic         rx_clk_5,
  input  logic         rx_rst_n_5,
  input  logic [39:0]  phy_rxdata_5,
  input  logic         phy_rxelecidle_5,
  input  logic         rx_clk_6,
  input  logic         rx_rst_n_6,
  input  logic [39:0]  phy_rxdata_6,
  input  logic         phy_rxelecidle_6,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_7,
  input  logic [39:0]  phy_rxdata_7,
  input  logic         phy_rxelecidle_7,

  // PROTOCOL ADAPTERS
  output logic         ad0_valid,
  output logic [135:0] ad0_data,
  output logic         ad1_valid,
  output logic [135:0] ad1_data,

  // APB4
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode
);

endmodule
