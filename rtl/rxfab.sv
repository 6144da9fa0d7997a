// Receive fabric top level: eight lane partitions, bonding, lane mux, drift windows, registers and memory BIST.
module rxfab
  import rxfab_pkg::*;
#(
  parameter int DRIFT_DEPTH = 6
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


  localparam int CFG_WIDTH    = 358;
  localparam int STATUS_WIDTH = 315;               // lock-loss events of ports 0 and 1 above 313 bits of status

  // Reset images of the held configuration words, packed as in the crossing below
  localparam logic [CFG_WIDTH-1:0] CFG_RESET = {
    {8{MARKER_RESET}},    // lane markers
    {8{5'd8}},            // lane targets
    {8{PROTO_DP128}},     // lane protocols
    8'h00,                // lane enables
    {2{8'd255}},          // port time-outs
    {2{8'd7}},            // port cadences
    2'b00,                // port flips
    {2{MODE_OFF}}         // port modes
  };

  localparam logic [1:0] CFG_DRIFT = 2'((DRIFT_DEPTH - 2) / 4);
  localparam logic [2:0] PORT_OFF  = 3'd0;       // bonding state code of OFF

  // RESET SYNCHRONISERS
  logic core_reset_n;          // core_rst_n on core_clk
  logic apb_reset_n;           // presetn on pclk
  logic core_reset_apb_n;      // core_rst_n on pclk
  logic apb_reset_core_n;      // presetn on core_clk

  rst_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  rst_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  rst_sync u_core_reset_apb (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_apb_n)
  );

  rst_sync u_apb_reset_core (
    .clk       (core_clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_core_n)
  );

  // REGISTER FILE
  logic [3:0]   apb_port_mode;
  logic [1:0]   apb_port_flip;
  logic [15:0]  apb_port_cadence;
  logic [15:0]  apb_port_timeout;
  logic [7:0]   apb_lane_enable;
  logic [15:0]  apb_lane_proto;
  logic [39:0]  apb_lane_target;
  logic [255:0] apb_lane_marker;
  logic         apb_clear_toggle;
  logic         apb_bist_toggle;
  logic         apb_cfg_write;
  logic         apb_cfg_busy;
  logic         apb_core_down;
  logic         apb_status_loaded;
  logic         apb_status_first;

  logic [5:0]   apb_port_state;
  logic [7:0]   apb_port_lanes_up;
  logic [15:0]  apb_port_realigns;
  logic [15:0]  apb_port_timeouts;
  logic [15:0]  apb_port_overflows;
  logic [15:0]  apb_port_drift_fixes;
  logic         apb_bist_done;
  logic         apb_bist_pass;
  logic         apb_bist_running;
  logic [23:0]  apb_bist_failmap;
  logic [7:0]   apb_lane_lock;
  logic [7:0]   apb_lane_idle;
  logic [7:0]   apb_lane_up;
  logic [63:0]  apb_lane_hdr_errors;
  logic [63:0]  apb_lane_code_errors;
  logic [63:0]  apb_lane_lock_losses;
  logic [1:0]   apb_lane_lock_lost;

  rxfab_regs u_regs (
    .pclk             (pclk),
    .reset_n          (apb_reset_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pslverr          (apb_pslverr),
    .irq              (apb_irq),
    .port_mode        (apb_port_mode),
    .port_flip        (apb_port_flip),
    .port_cadence     (apb_port_cadence),
    .port_timeout     (apb_port_timeout),
    .lane_enable      (apb_lane_enable),
    .lane_proto       (apb_lane_proto),
    .lane_target      (apb_lane_target),
    .lane_marker      (apb_lane_marker),
    .clear_toggle     (apb_clear_toggle),
    .bist_toggle      (apb_bist_toggle),
    .cfg_write        (apb_cfg_write),
    .cfg_busy         (apb_cfg_busy),
    .core_down        (apb_core_down),
    .status_loaded    (apb_status_loaded),
    .status_first     (apb_status_first),
    .port_state       (apb_port_state),
    .port_lanes_up    (apb_port_lanes_up),
    .port_realigns    (apb_port_realigns),
    .port_timeouts    (apb_port_timeouts),
    .port_overflows   (apb_port_overflows),
    .port_drift_fixes (apb_port_drift_fixes),
    .bist_done        (apb_bist_done),
    .bist_pass        (apb_bist_pass),
    .bist_running     (apb_bist_running),
    .bist_failmap     (apb_bist_failmap),
    .lane_lock        (apb_lane_lock),
    .lane_idle        (apb_lane_idle),
    .lane_up          (apb_lane_up),
    .lane_hdr_errors  (apb_lane_hdr_errors),
    .lane_code_errors (apb_lane_code_errors),
    .lane_lock_losses (apb_lane_lock_losses),
    .lane_lock_lost   (apb_lane_lock_lost),
    .scan_en          (scan_en)
  );

  assign apb_pready = 1'b1;

  // CLOCK-DOMAIN CROSSINGS
  logic [CFG_WIDTH-1:0]    apb_cfg_words;
  logic [CFG_WIDTH-1:0]    core_cfg_words;
  logic [STATUS_WIDTH-1:0] apb_status_words;
  logic [STATUS_WIDTH-3:0] core_status_words;
  logic [1:0]              core_lock_loss;
  logic                    cmd_clear;
  logic                    cmd_bist_start;

  assign apb_cfg_words = {apb_lane_marker, apb_lane_target, apb_lane_proto, apb_lane_enable, apb_port_timeout, apb_port_cadence, apb_port_flip, apb_port_mode};

  rxfab_cfg_cdc #(
    .CFG_WIDTH         (CFG_WIDTH),
    .CFG_RESET         (CFG_RESET),
    .STATUS_WIDTH      (STATUS_WIDTH),
    .STATUS_LANE_LSB   (97),            // st_lock, st_idle and st_up in core_status_words
    .STATUS_LANE_WIDTH (24)
  ) u_cfg_cdc (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .core_reset_apb_n (core_reset_apb_n),
    .cfg_write        (apb_cfg_write),
    .cfg_words        (apb_cfg_words),
    .clear_toggle     (apb_clear_toggle),
    .bist_toggle      (apb_bist_toggle),
    .cfg_busy         (apb_cfg_busy),
    .core_down        (apb_core_down),
    .status_words     (apb_status_words),
    .status_loaded    (apb_status_loaded),
    .status_first     (apb_status_first),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .apb_reset_core_n (apb_reset_core_n),
    .cfg_core         (core_cfg_words),
    .cmd_clear        (cmd_clear),
    .cmd_bist_start   (cmd_bist_start),
    .status_core      (core_status_words),
    .status_event     (core_lock_loss),
    .scan_en          (scan_en)
  );

  // CORE CONFIGURATION
  logic [3:0]   core_port_mode;
  logic [1:0]   core_port_flip;
  logic [15:0]  core_port_cadence;
  logic [15:0]  core_port_timeout;
  logic [7:0]   core_lane_enable;
  logic [15:0]  core_lane_proto;
  logic [39:0]  core_lane_target;
  logic [255:0] core_lane_marker;

  assign {core_lane_marker, core_lane_target, core_lane_proto, core_lane_enable, core_port_timeout, core_port_cadence, core_port_flip, core_port_mode} = core_cfg_words;

  // LANES
  logic [9:0]   port_target;              // cfg_target of the lanes of each port
  logic [7:0]   lane_rd_slot;
  logic [7:0]   lane_bond_hold;
  logic [7:0]   lane_bond_flush;
  logic [7:0]   lane_sk_add;
  logic [7:0]   lane_sk_drop;
  logic [7:0]   lane_mk_flag;
  logic [7:0]   lane_lvl_low;
  logic [7:0]   lane_lvl_high;
  logic [7:0]   lane_ofl_warn;
  logic [7:0]   lane_rd_short;
  logic [7:0]   lane_rd_err;
  logic [7:0]   lane_lo_valid;
  logic [271:0] lane_lo_data;
  logic [7:0]   lane_lo_mark;
  logic [7:0]   lane_st_up;
  logic [7:0]   lane_st_lock;
  logic [7:0]   lane_st_idle;
  logic [7:0]   lane_st_hdr_err;
  logic [7:0]   lane_st_code_err;
  logic [7:0]   lane_st_lock_loss;
  logic [23:0]  lane_bist_fail;
  logic [63:0]  unused_lane_scan_out;     // chains are stitched after synthesis

  logic         bist_wen;
  logic         bist_ren;
  logic [4:0]   bist_addr;
  logic         bist_data;
  logic         bist_checker;
  logic         bist_clear;

  // LANE PARTITIONS
  rxlane u_lane_0 (
    .rx_clk         (rx_clk_0),
    .rx_rst_n       (rx_rst_n_0),
    .phy_rxdata     (phy_rxdata_0),
    .phy_rxelecidle (phy_rxelecidle_0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[0]),
    .cfg_proto      (core_lane_proto[1:0]),
    .cfg_target     (port_target[4:0]),
    .cfg_marker     (core_lane_marker[31:0]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[0]),
    .bond_hold      (lane_bond_hold[0]),
    .bond_flush     (lane_bond_flush[0]),
    .sk_add         (lane_sk_add[0]),
    .sk_drop        (lane_sk_drop[0]),
    .mk_flag        (lane_mk_flag[0]),
    .lvl_low        (lane_lvl_low[0]),
    .lvl_high       (lane_lvl_high[0]),
    .ofl_warn       (lane_ofl_warn[0]),
    .rd_short       (lane_rd_short[0]),
    .rd_err         (lane_rd_err[0]),
    .lo_valid       (lane_lo_valid[0]),
    .lo_data        (lane_lo_data[33:0]),
    .lo_mark        (lane_lo_mark[0]),
    .st_up          (lane_st_up[0]),
    .st_lock        (lane_st_lock[0]),
    .st_idle        (lane_st_idle[0]),
    .st_hdr_err     (lane_st_hdr_err[0]),
    .st_code_err    (lane_st_code_err[0]),
    .st_lock_loss   (lane_st_lock_loss[0]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[2:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[7:0])
  );

  rxlane u_lane_1 (
    .rx_clk         (rx_clk_1),
    .rx_rst_n       (rx_rst_n_1),
    .phy_rxdata     (phy_rxdata_1),
    .phy_rxelecidle (phy_rxelecidle_1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[1]),
    .cfg_proto      (core_lane_proto[3:2]),
    .cfg_target     (port_target[4:0]),
    .cfg_marker     (core_lane_marker[63:32]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[1]),
    .bond_hold      (lane_bond_hold[1]),
    .bond_flush     (lane_bond_flush[1]),
    .sk_add         (lane_sk_add[1]),
    .sk_drop        (lane_sk_drop[1]),
    .mk_flag        (lane_mk_flag[1]),
    .lvl_low        (lane_lvl_low[1]),
    .lvl_high       (lane_lvl_high[1]),
    .ofl_warn       (lane_ofl_warn[1]),
    .rd_short       (lane_rd_short[1]),
    .rd_err         (lane_rd_err[1]),
    .lo_valid       (lane_lo_valid[1]),
    .lo_data        (lane_lo_data[67:34]),
    .lo_mark        (lane_lo_mark[1]),
    .st_up          (lane_st_up[1]),
    .st_lock        (lane_st_lock[1]),
    .st_idle        (lane_st_idle[1]),
    .st_hdr_err     (lane_st_hdr_err[1]),
    .st_code_err    (lane_st_code_err[1]),
    .st_lock_loss   (lane_st_lock_loss[1]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[5:3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[15:8])
  );

  rxlane u_lane_2 (
    .rx_clk         (rx_clk_2),
    .rx_rst_n       (rx_rst_n_2),
    .phy_rxdata     (phy_rxdata_2),
    .phy_rxelecidle (phy_rxelecidle_2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[2]),
    .cfg_proto      (core_lane_proto[5:4]),
    .cfg_target     (port_target[4:0]),
    .cfg_marker     (core_lane_marker[95:64]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[2]),
    .bond_hold      (lane_bond_hold[2]),
    .bond_flush     (lane_bond_flush[2]),
    .sk_add         (lane_sk_add[2]),
    .sk_drop        (lane_sk_drop[2]),
    .mk_flag        (lane_mk_flag[2]),
    .lvl_low        (lane_lvl_low[2]),
    .lvl_high       (lane_lvl_high[2]),
    .ofl_warn       (lane_ofl_warn[2]),
    .rd_short       (lane_rd_short[2]),
    .rd_err         (lane_rd_err[2]),
    .lo_valid       (lane_lo_valid[2]),
    .lo_data        (lane_lo_data[101:68]),
    .lo_mark        (lane_lo_mark[2]),
    .st_up          (lane_st_up[2]),
    .st_lock        (lane_st_lock[2]),
    .st_idle        (lane_st_idle[2]),
    .st_hdr_err     (lane_st_hdr_err[2]),
    .st_code_err    (lane_st_code_err[2]),
    .st_lock_loss   (lane_st_lock_loss[2]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[8:6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[23:16])
  );

  rxlane u_lane_3 (
    .rx_clk         (rx_clk_3),
    .rx_rst_n       (rx_rst_n_3),
    .phy_rxdata     (phy_rxdata_3),
    .phy_rxelecidle (phy_rxelecidle_3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[3]),
    .cfg_proto      (core_lane_proto[7:6]),
    .cfg_target     (port_target[4:0]),
    .cfg_marker     (core_lane_marker[127:96]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[3]),
    .bond_hold      (lane_bond_hold[3]),
    .bond_flush     (lane_bond_flush[3]),
    .sk_add         (lane_sk_add[3]),
    .sk_drop        (lane_sk_drop[3]),
    .mk_flag        (lane_mk_flag[3]),
    .lvl_low        (lane_lvl_low[3]),
    .lvl_high       (lane_lvl_high[3]),
    .ofl_warn       (lane_ofl_warn[3]),
    .rd_short       (lane_rd_short[3]),
    .rd_err         (lane_rd_err[3]),
    .lo_valid       (lane_lo_valid[3]),
    .lo_data        (lane_lo_data[135:102]),
    .lo_mark        (lane_lo_mark[3]),
    .st_up          (lane_st_up[3]),
    .st_lock        (lane_st_lock[3]),
    .st_idle        (lane_st_idle[3]),
    .st_hdr_err     (lane_st_hdr_err[3]),
    .st_code_err    (lane_st_code_err[3]),
    .st_lock_loss   (lane_st_lock_loss[3]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[11:9]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[31:24])
  );

  rxlane u_lane_4 (
    .rx_clk         (rx_clk_4),
    .rx_rst_n       (rx_rst_n_4),
    .phy_rxdata     (phy_rxdata_4),
    .phy_rxelecidle (phy_rxelecidle_4),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[4]),
    .cfg_proto      (core_lane_proto[9:8]),
    .cfg_target     (port_target[9:5]),
    .cfg_marker     (core_lane_marker[159:128]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[4]),
    .bond_hold      (lane_bond_hold[4]),
    .bond_flush     (lane_bond_flush[4]),
    .sk_add         (lane_sk_add[4]),
    .sk_drop        (lane_sk_drop[4]),
    .mk_flag        (lane_mk_flag[4]),
    .lvl_low        (lane_lvl_low[4]),
    .lvl_high       (lane_lvl_high[4]),
    .ofl_warn       (lane_ofl_warn[4]),
    .rd_short       (lane_rd_short[4]),
    .rd_err         (lane_rd_err[4]),
    .lo_valid       (lane_lo_valid[4]),
    .lo_data        (lane_lo_data[169:136]),
    .lo_mark        (lane_lo_mark[4]),
    .st_up          (lane_st_up[4]),
    .st_lock        (lane_st_lock[4]),
    .st_idle        (lane_st_idle[4]),
    .st_hdr_err     (lane_st_hdr_err[4]),
    .st_code_err    (lane_st_code_err[4]),
    .st_lock_loss   (lane_st_lock_loss[4]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[14:12]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[39:32])
  );

  rxlane u_lane_5 (
    .rx_clk         (rx_clk_5),
    .rx_rst_n       (rx_rst_n_5),
    .phy_rxdata     (phy_rxdata_5),
    .phy_rxelecidle (phy_rxelecidle_5),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[5]),
    .cfg_proto      (core_lane_proto[11:10]),
    .cfg_target     (port_target[9:5]),
    .cfg_marker     (core_lane_marker[191:160]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[5]),
    .bond_hold      (lane_bond_hold[5]),
    .bond_flush     (lane_bond_flush[5]),
    .sk_add         (lane_sk_add[5]),
    .sk_drop        (lane_sk_drop[5]),
    .mk_flag        (lane_mk_flag[5]),
    .lvl_low        (lane_lvl_low[5]),
    .lvl_high       (lane_lvl_high[5]),
    .ofl_warn       (lane_ofl_warn[5]),
    .rd_short       (lane_rd_short[5]),
    .rd_err         (lane_rd_err[5]),
    .lo_valid       (lane_lo_valid[5]),
    .lo_data        (lane_lo_data[203:170]),
    .lo_mark        (lane_lo_mark[5]),
    .st_up          (lane_st_up[5]),
    .st_lock        (lane_st_lock[5]),
    .st_idle        (lane_st_idle[5]),
    .st_hdr_err     (lane_st_hdr_err[5]),
    .st_code_err    (lane_st_code_err[5]),
    .st_lock_loss   (lane_st_lock_loss[5]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[17:15]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[47:40])
  );

  rxlane u_lane_6 (
    .rx_clk         (rx_clk_6),
    .rx_rst_n       (rx_rst_n_6),
    .phy_rxdata     (phy_rxdata_6),
    .phy_rxelecidle (phy_rxelecidle_6),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[6]),
    .cfg_proto      (core_lane_proto[13:12]),
    .cfg_target     (port_target[9:5]),
    .cfg_marker     (core_lane_marker[223:192]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[6]),
    .bond_hold      (lane_bond_hold[6]),
    .bond_flush     (lane_bond_flush[6]),
    .sk_add         (lane_sk_add[6]),
    .sk_drop        (lane_sk_drop[6]),
    .mk_flag        (lane_mk_flag[6]),
    .lvl_low        (lane_lvl_low[6]),
    .lvl_high       (lane_lvl_high[6]),
    .ofl_warn       (lane_ofl_warn[6]),
    .rd_short       (lane_rd_short[6]),
    .rd_err         (lane_rd_err[6]),
    .lo_valid       (lane_lo_valid[6]),
    .lo_data        (lane_lo_data[237:204]),
    .lo_mark        (lane_lo_mark[6]),
    .st_up          (lane_st_up[6]),
    .st_lock        (lane_st_lock[6]),
    .st_idle        (lane_st_idle[6]),
    .st_hdr_err     (lane_st_hdr_err[6]),
    .st_code_err    (lane_st_code_err[6]),
    .st_lock_loss   (lane_st_lock_loss[6]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[20:18]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[55:48])
  );

  rxlane u_lane_7 (
    .rx_clk         (rx_clk_7),
    .rx_rst_n       (rx_rst_n_7),
    .phy_rxdata     (phy_rxdata_7),
    .phy_rxelecidle (phy_rxelecidle_7),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_lane_en    (core_lane_enable[7]),
    .cfg_proto      (core_lane_proto[15:14]),
    .cfg_target     (port_target[9:5]),
    .cfg_marker     (core_lane_marker[255:224]),
    .cfg_drift      (CFG_DRIFT),
    .rd_slot        (lane_rd_slot[7]),
    .bond_hold      (lane_bond_hold[7]),
    .bond_flush     (lane_bond_flush[7]),
    .sk_add         (lane_sk_add[7]),
    .sk_drop        (lane_sk_drop[7]),
    .mk_flag        (lane_mk_flag[7]),
    .lvl_low        (lane_lvl_low[7]),
    .lvl_high       (lane_lvl_high[7]),
    .ofl_warn       (lane_ofl_warn[7]),
    .rd_short       (lane_rd_short[7]),
    .rd_err         (lane_rd_err[7]),
    .lo_valid       (lane_lo_valid[7]),
    .lo_data        (lane_lo_data[271:238]),
    .lo_mark        (lane_lo_mark[7]),
    .st_up          (lane_st_up[7]),
    .st_lock        (lane_st_lock[7]),
    .st_idle        (lane_st_idle[7]),
    .st_hdr_err     (lane_st_hdr_err[7]),
    .st_code_err    (lane_st_code_err[7]),
    .st_lock_loss   (lane_st_lock_loss[7]),
    .mbist_mode     (mbist_mode),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[23:21]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (unused_lane_scan_out[63:56])
  );

  // GATE HOLD AFTER RESET
  // Every top gate stays open for four cycles past the synchronised reset, so that each
  // flop behind it takes the synchronous reset.
  logic [2:0] reset_hold_q;
  logic       reset_open;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_hold_q <= 3'd4;
    end else if (reset_hold_q != 3'd0) begin
      reset_hold_q <= reset_hold_q - 3'd1;
    end
  end

  assign reset_open = (reset_hold_q != 3'd0);

  // PORTS
  logic [5:0]   core_port_state;
  logic [15:0]  core_port_realigns;
  logic [15:0]  core_port_timeouts;
  logic [15:0]  core_port_overflows;
  logic [15:0]  core_port_drift_fixes;
  logic [1:0]   port_valid;
  logic [271:0] port_data;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         port_clk;
    logic         gate_enable_q;
    logic         gate_enable_next;
    logic [3:0]   lane_active;
    logic [3:0]   slot_active;
    logic         flip;
    logic         track;
    logic         window_overflow;
    logic         window_empty;
    logic         window_valid;
    logic [135:0] head_data;
    logic [2:0]   state;

    rxfab_bond u_bond (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .cfg_mode        (core_port_mode[2*p +: 2]),
      .cfg_flip        (core_port_flip[p]),
      .cfg_cadence     (core_port_cadence[8*p +: 8]),
      .cfg_timeout     (core_port_timeout[8*p +: 8]),
      .cmd_clear       (cmd_clear),
      .mk_flag         (lane_mk_flag[4*p +: 4]),
      .lvl_low         (lane_lvl_low[4*p +: 4]),
      .lvl_high        (lane_lvl_high[4*p +: 4]),
      .ofl_warn        (lane_ofl_warn[4*p +: 4]),
      .rd_short        (lane_rd_short[4*p +: 4]),
      .rd_err          (lane_rd_err[4*p +: 4]),
      .st_up           (lane_st_up[4*p +: 4]),
      .rd_slot         (lane_rd_slot[4*p +: 4]),
      .bond_hold       (lane_bond_hold[4*p +: 4]),
      .bond_flush      (lane_bond_flush[4*p +: 4]),
      .sk_add          (lane_sk_add[4*p +: 4]),
      .sk_drop         (lane_sk_drop[4*p +: 4]),
      .window_overflow (window_overflow),
      .lane_active     (lane_active),
      .slot_active     (slot_active),
      .flip            (flip),
      .track           (track),
      .state           (state),
      .realigns        (core_port_realigns[8*p +: 8]),
      .timeouts        (core_port_timeouts[8*p +: 8]),
      .overflows       (core_port_overflows[8*p +: 8])
    );

    assign core_port_state[3*p +: 3] = state;

    // PORT TARGET
    // The port reads its lanes in the same slots, so every lane fills to the largest TARGET of
    // the port's active lanes.
    logic [4:0] active_target [4];
    logic [4:0] target_01;
    logic [4:0] target_23;
    logic [4:0] target_q;

    for (genvar i = 0; i < 4; i++) begin : g_target
      assign active_target[i] = lane_active[i] ? core_lane_target[20*p + 5*i +: 5] : 5'd0;
    end

    assign target_01 = (active_target[0] > active_target[1]) ? active_target[0] : active_target[1];
    assign target_23 = (active_target[2] > active_target[3]) ? active_target[2] : active_target[3];

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        target_q <= 5'd0;
      end else begin
        target_q <= (target_01 > target_23) ? target_01 : target_23;
      end
    end

    assign port_target[5*p +: 5] = target_q;

    // The gate closes only once the windows are empty and the valid register is 0, so
    // adP_valid never freezes at 1.
    assign gate_enable_next = reset_open || track || !window_empty || port_valid[p] || ((state != PORT_OFF) && (|(lane_st_up[4*p +: 4] & lane_active)));

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        gate_enable_q <= 1'b1;
      end else begin
        gate_enable_q <= gate_enable_next;
      end
    end

    clk_gate u_port_gate (
      .clk     (core_clk),
      .en      (gate_enable_q),
      .test_en (scan_en),
      .gclk    (port_clk)
    );

    rxfab_drift #(
      .DRIFT_DEPTH (DRIFT_DEPTH)
    ) u_drift (
      .clk         (port_clk),
      .rst_n       (core_reset_n),
      .core_clk    (core_clk),
      .cmd_clear   (cmd_clear),
      .track       (track),
      .lane_active (lane_active),
      .overflow    (window_overflow),
      .lo_valid    (lane_lo_valid[4*p +: 4]),
      .lo_data     (lane_lo_data[136*p +: 136]),
      .lo_mark     (lane_lo_mark[4*p +: 4]),
      .head_data   (head_data),
      .out_valid   (window_valid),
      .empty       (window_empty),
      .drift_fixes (core_port_drift_fixes[8*p +: 8]),
      .scan_en     (scan_en)
    );

    rxfab_mux u_mux (
      .clk         (port_clk),
      .rst_n       (core_reset_n),
      .flip        (flip),
      .slot_active (slot_active),
      .track       (track),
      .out_valid   (window_valid),
      .head_data   (head_data),
      .ad_valid    (port_valid[p]),
      .ad_data     (port_data[136*p +: 136]),
      .scan_en     (scan_en)
    );
  end

  assign ad0_valid = port_valid[0];
  assign ad0_data  = port_data[135:0];
  assign ad1_valid = port_valid[1];
  assign ad1_data  = port_data[271:136];

  // LANE EVENT COUNTERS
  logic [63:0] core_lane_hdr_errors;
  logic [63:0] core_lane_code_errors;
  logic [63:0] core_lane_lock_losses;

  logic        count_clk;
  logic        count_enable;

  // The counters' gate opens on any lane event, on CLEAR and in reset.
  assign count_enable = !core_reset_n || cmd_clear || (|lane_st_hdr_err) || (|lane_st_code_err) || (|lane_st_lock_loss);

  clk_gate u_count_gate (
    .clk     (core_clk),
    .en      (count_enable),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_lane_count
    always_ff @(posedge count_clk) begin
      if (!core_reset_n || cmd_clear) begin
        core_lane_hdr_errors[8*i +: 8] <= 8'd0;
      end else if (lane_st_hdr_err[i] && core_lane_hdr_errors[8*i +: 8] != 8'hFF) begin
        core_lane_hdr_errors[8*i +: 8] <= core_lane_hdr_errors[8*i +: 8] + 8'd1;
      end
    end

    always_ff @(posedge count_clk) begin
      if (!core_reset_n || cmd_clear) begin
        core_lane_code_errors[8*i +: 8] <= 8'd0;
      end else if (lane_st_code_err[i] && core_lane_code_errors[8*i +: 8] != 8'hFF) begin
        core_lane_code_errors[8*i +: 8] <= core_lane_code_errors[8*i +: 8] + 8'd1;
      end
    end

    always_ff @(posedge count_clk) begin
      if (!core_reset_n || cmd_clear) begin
        core_lane_lock_losses[8*i +: 8] <= 8'd0;
      end else if (lane_st_lock_loss[i] && core_lane_lock_losses[8*i +: 8] != 8'hFF) begin
        core_lane_lock_losses[8*i +: 8] <= core_lane_lock_losses[8*i +: 8] + 8'd1;
      end
    end
  end

  assign core_lock_loss = {|lane_st_lock_loss[7:4], |lane_st_lock_loss[3:0]};

  // MEMORY BIST
  logic        bist_clk;
  logic        bist_gate_enable_q;
  logic        core_bist_done;
  logic        core_bist_pass;
  logic        core_bist_running;
  logic [23:0] core_bist_failmap;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_gate_enable_q <= 1'b1;
    end else begin
      bist_gate_enable_q <= mbist_mode || reset_open;
    end
  end

  clk_gate u_bist_gate (
    .clk     (core_clk),
    .en      (bist_gate_enable_q),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  rxfab_bist u_bist (
    .clk          (bist_clk),
    .rst_n        (core_reset_n),
    .mbist_mode   (mbist_mode),
    .start        (cmd_bist_start),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (lane_bist_fail),
    .done         (core_bist_done),
    .pass         (core_bist_pass),
    .running      (core_bist_running),
    .failmap      (core_bist_failmap)
  );

  // STATUS WORDS
  assign core_status_words = {
    core_lane_lock_losses,
    core_lane_code_errors,
    core_lane_hdr_errors,
    lane_st_up,
    lane_st_idle,
    lane_st_lock,
    core_bist_failmap,
    core_bist_running,
    core_bist_pass,
    core_bist_done,
    core_port_drift_fixes,
    core_port_overflows,
    core_port_timeouts,
    core_port_realigns,
    core_port_state
  };

  assign {
    apb_lane_lock_lost,
    apb_lane_lock_losses,
    apb_lane_code_errors,
    apb_lane_hdr_errors,
    apb_lane_up,
    apb_lane_idle,
    apb_lane_lock,
    apb_bist_failmap,
    apb_bist_running,
    apb_bist_pass,
    apb_bist_done,
    apb_port_drift_fixes,
    apb_port_overflows,
    apb_port_timeouts,
    apb_port_realigns,
    apb_port_state
  } = apb_status_words;

  assign apb_port_lanes_up = apb_lane_up;

  // TEST
  // The scan chains are stitched after synthesis, and the RTL leaves them open.
  logic unused_test;

  assign unused_test = ^{scan_in, apb_pprot, unused_lane_scan_out};
  assign scan_out    = 16'd0;

endmodule
