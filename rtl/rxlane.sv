// Receive lane partition: alignment, decoding, gearbox and two-clock FIFO of one lane.
module rxlane
  import rxfab_pkg::*;
(
  // PHY, south edge
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [39:0] phy_rxdata,
  input  logic        phy_rxelecidle,

  // CORE CLOCK AND RESET, north edge
  input  logic        core_clk,
  input  logic        core_rst_n,

  // CONFIGURATION, core_clk
  input  logic        cfg_lane_en,
  input  logic [1:0]  cfg_proto,
  input  logic [4:0]  cfg_target,
  input  logic [31:0] cfg_marker,
  input  logic [1:0]  cfg_drift,

  // BONDING, core_clk
  input  logic        rd_slot,
  input  logic        bond_hold,
  input  logic        bond_flush,
  input  logic        sk_add,
  input  logic        sk_drop,
  output logic        mk_flag,
  output logic        lvl_low,
  output logic        lvl_high,
  output logic        ofl_warn,
  output logic        rd_short,
  output logic        rd_err,

  // LANE OUTPUT, core_clk
  output logic        lo_valid,
  output logic [33:0] lo_data,
  output logic        lo_mark,

  // STATUS, core_clk
  output logic        st_up,
  output logic        st_lock,
  output logic        st_idle,
  output logic        st_hdr_err,
  output logic        st_code_err,
  output logic        st_lock_loss,

  // MEMORY BIST, core_clk
  input  logic        mbist_mode,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [4:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
