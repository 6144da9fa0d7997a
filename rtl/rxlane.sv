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

  // CLOCKS, RESETS AND STATUS
  logic         rx_gated_clk;
  logic         core_gated_clk;
  logic         rx_rst;
  logic         rx_unit_rst;
  logic         rx_run;
  logic [1:0]   rx_proto;
  logic [31:0]  rx_marker;
  logic [1:0]   core_proto;
  logic         core_rst;
  logic         core_ready;
  logic         flush_start;
  logic         lane_up_next;
  logic         locked;
  logic         hdr_err;
  logic         code_err;
  logic         lock_loss;
  logic         write_drop;
  logic         flushing;

  rxlane_ctrl u_ctrl (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .phy_rxelecidle (phy_rxelecidle),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_proto      (cfg_proto),
    .cfg_marker     (cfg_marker),
    .mbist_mode     (mbist_mode),
    .bond_flush     (bond_flush),
    .rx_locked      (locked),
    .rx_hdr_err     (hdr_err),
    .rx_code_err    (code_err),
    .rx_lock_loss   (lock_loss),
    .rx_write_drop  (write_drop),
    .flushing       (flushing),
    .rx_gated_clk   (rx_gated_clk),
    .core_gated_clk (core_gated_clk),
    .rx_rst         (rx_rst),
    .rx_unit_rst    (rx_unit_rst),
    .rx_run         (rx_run),
    .rx_proto       (rx_proto),
    .rx_marker      (rx_marker),
    .core_proto     (core_proto),
    .core_rst       (core_rst),
    .core_ready     (core_ready),
    .flush_start    (flush_start),
    .lane_up_next   (lane_up_next),
    .st_up          (st_up),
    .st_lock        (st_lock),
    .st_idle        (st_idle),
    .st_hdr_err     (st_hdr_err),
    .st_code_err    (st_code_err),
    .st_lock_loss   (st_lock_loss)
  );

  // RECOVERED CLOCK PIPELINE
  logic         rx_flush;
  logic         rx_skip_request;
  logic         rx_skip_drop;
  logic [1:0]   rx_skip_marker;
  logic         rx_skip_done;
  logic         wr_en;
  logic [137:0] wr_entry;

  rxlane_rx u_rx (
    .clk       (rx_gated_clk),
    .rst       (rx_unit_rst),
    .rxdata    (phy_rxdata),
    .run       (rx_run),
    .proto     (rx_proto),
    .marker    (rx_marker),
    .flush     (rx_flush),
    .sk_req    (rx_skip_request),
    .sk_drop   (rx_skip_drop),
    .sk_marker (rx_skip_marker),
    .sk_done   (rx_skip_done),
    .wr_en     (wr_en),
    .wr_entry  (wr_entry),
    .locked    (locked),
    .hdr_err   (hdr_err),
    .code_err  (code_err),
    .lock_loss (lock_loss)
  );

  // FIFO POINTERS
  logic         write_accept;
  logic [4:0]   write_addr;
  logic         read_next;
  logic         bist_read;
  logic [4:0]   bist_read_addr;
  logic         rd_en;
  logic [4:0]   read_addr;
  logic         empty_next;
  logic [5:0]   occupancy;

  rxlane_fifo u_fifo (
    .rx_clk       (rx_gated_clk),
    .rx_rst       (rx_rst),
    .wr_en        (wr_en),
    .wr_marker    (wr_entry[132]),
    .scan_en      (scan_en),
    .write_accept (write_accept),
    .write_addr   (write_addr),
    .write_drop   (write_drop),
    .rx_flush     (rx_flush),
    .core_clk     (core_gated_clk),
    .core_rst     (core_rst),
    .core_ready   (core_ready),
    .flush_start  (flush_start),
    .read_next    (read_next),
    .mbist_mode   (mbist_mode),
    .bist_read    (bist_read),
    .bist_addr    (bist_read_addr),
    .rd_en        (rd_en),
    .read_addr    (read_addr),
    .empty_next   (empty_next),
    .occupancy    (occupancy),
    .head_marker  (mk_flag),
    .flushing     (flushing)
  );

  // FIFO STORAGE
  // The macros' write clock is the recovered tree, or the ungated core clock in BIST.
  logic         write_clk;
  logic         bist_write;
  logic [4:0]   bist_write_addr;
  logic [45:0]  bist_write_data;
  logic [137:0] read_data;

  clk_mux u_mux_write_clock (
    .clk0    (rx_gated_clk),
    .clk1    (core_clk),
    .sel     (mbist_mode),
    .clk_out (write_clk)
  );

  rxlane_ram u_ram (
    .write_clk       (write_clk),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .write           (write_accept),
    .write_addr      (write_addr),
    .write_data      (wr_entry),
    .bist_write      (bist_write),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .read_clk        (core_gated_clk),
    .rd_en           (rd_en),
    .read_addr       (read_addr),
    .read_data       (read_data)
  );

  // READ DATA AND LANE OUTPUT
  logic [137:0] entry;
  logic         entry_loaded;
  logic         entry_valid;

  rxlane_unpack u_unpack (
    .clk          (core_gated_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .cfg_proto    (core_proto),
    .rd_en        (rd_en),
    .read_data    (read_data),
    .entry        (entry),
    .entry_loaded (entry_loaded),
    .entry_valid  (entry_valid),
    .lo_valid     (lo_valid),
    .lo_data      (lo_data),
    .lo_mark      (lo_mark)
  );

  // PHASE TRACKER AND READ CONTROL
  rxlane_track u_track (
    .clk             (core_gated_clk),
    .rst             (core_rst),
    .cfg_target      (cfg_target),
    .cfg_drift       (cfg_drift),
    .mbist_mode      (mbist_mode),
    .rd_slot         (rd_slot),
    .bond_hold       (bond_hold),
    .sk_add          (sk_add),
    .sk_drop         (sk_drop),
    .lvl_low         (lvl_low),
    .lvl_high        (lvl_high),
    .ofl_warn        (ofl_warn),
    .rd_short        (rd_short),
    .rd_err          (rd_err),
    .lane_up_next    (lane_up_next),
    .flushing        (flushing),
    .empty_next      (empty_next),
    .occupancy       (occupancy),
    .head_marker     (mk_flag),
    .rd_en           (rd_en),
    .read_next       (read_next),
    .entry_valid     (entry_valid),
    .entry_phase     (entry[137:135]),
    .entry_count     (entry[134:133]),
    .rx_clk          (rx_gated_clk),
    .rx_rst          (rx_rst),
    .rx_skip_done    (rx_skip_done),
    .rx_skip_request (rx_skip_request),
    .rx_skip_drop    (rx_skip_drop),
    .rx_skip_marker  (rx_skip_marker)
  );

  // BIST COLLAR
  rxlane_bist u_bist (
    .clk          (core_gated_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .entry_loaded (entry_loaded),
    .entry        (entry),
    .read         (bist_read),
    .read_addr    (bist_read_addr),
    .write        (bist_write),
    .write_addr   (bist_write_addr),
    .write_data   (bist_write_data),
    .bist_fail    (bist_fail)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // ASSERTIONS
  // Every entry read reaches the lane output register with its first word three cycles
  // after its read enable, and no first word appears otherwise. A core reset in between
  // drops the entry.
  first_word_latency : assert property (@(posedge core_gated_clk) disable iff (core_rst)
    $past(core_rst) || $past(core_rst, 2) || $past(core_rst, 3) ||
    $past(rd_en && !mbist_mode, 3) == (lo_valid && lo_data[32]));

endmodule
