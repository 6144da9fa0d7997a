// Lane resets, root clock gates, configuration capture and status crossings.
module rxlane_ctrl (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        phy_rxelecidle,

  // CONFIGURATION AND COMMANDS, core clock
  input  logic        cfg_lane_en,
  input  logic [1:0]  cfg_proto,
  input  logic [31:0] cfg_marker,
  input  logic        mbist_mode,
  input  logic        bond_flush,

  // RECOVERED SIDE STATUS, gated recovered clock
  input  logic        rx_locked,
  input  logic        rx_hdr_err,
  input  logic        rx_code_err,
  input  logic        rx_lock_loss,
  input  logic        rx_write_drop,

  // FIFO STATE, gated core clock
  input  logic        flushing,

  // CLOCKS AND RESETS
  output logic        rx_gated_clk,
  output logic        core_gated_clk,
  output logic        rx_rst,
  output logic        rx_unit_rst,
  output logic        rx_run,
  output logic [1:0]  rx_proto,
  output logic [31:0] rx_marker,
  output logic [1:0]  core_proto,
  output logic        core_rst,
  output logic        core_ready,
  output logic        flush_start,
  output logic        lane_up_next,

  // STATUS
  output logic        st_up,
  output logic        st_lock,
  output logic        st_idle,
  output logic        st_hdr_err,
  output logic        st_code_err,
  output logic        st_lock_loss
);

  logic clear_done;
  logic config_request;
  logic held_restart;
  logic [1:0] held_proto;
  logic [31:0] held_marker;

  // RECOVERED CLOCK RESET AND WAKE, ungated recovered clock
  logic rx_rst_n_sync;
  logic lane_enable_rx;
  logic idle_rx;
  logic clear_done_rx;
  logic config_valid;
  logic config_restart;
  logic rx_gate_open;

  rst_sync u_sync_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_n_sync)
  );

  assign rx_rst = !rx_rst_n_sync;

  cdc_sync u_sync_lane_enable (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (cfg_lane_en),
    .q   (lane_enable_rx)
  );

  cdc_sync u_sync_idle_rx (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (phy_rxelecidle),
    .q   (idle_rx)
  );

  cdc_sync u_sync_clear_done (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (clear_done),
    .q   (clear_done_rx)
  );

  assign rx_run = lane_enable_rx && !idle_rx && config_valid;
  assign rx_unit_rst = rx_rst || !lane_enable_rx || config_restart;

  // The clear-done copy restarts at zero with the reset, which keeps the gate open for
  // the reset and for at least two cycles after its release.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_gate_open <= 1'b1;
    end else begin
      rx_gate_open <= rx_run || !clear_done_rx;
    end
  end

  clk_gate u_cg_rx (
    .clk     (rx_clk),
    .en      (rx_gate_open),
    .test_en (scan_en),
    .gclk    (rx_gated_clk)
  );

  // CONFIGURATION CAPTURE
  // The core side's held copy stays put from its load until the acknowledge has dropped, so
  // it is taken here on the first cycle of the synchronised request. A copy that differs from
  // the one in use, or that asks for a restart, resets the recovered pipeline for a cycle.
  logic config_request_rx;
  logic config_ack;
  logic capture;
  logic config_clk;

  cdc_sync u_sync_config_request (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (config_request),
    .q   (config_request_rx)
  );

  assign capture = config_request_rx && !config_ack;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      config_ack     <= 1'b0;
      config_valid   <= 1'b0;
      config_restart <= 1'b0;
    end else begin
      config_ack     <= config_request_rx;
      config_valid   <= config_valid || capture;
      config_restart <= capture && (held_restart || held_proto != rx_proto || held_marker != rx_marker);
    end
  end

  clk_gate u_cg_config (
    .clk     (rx_clk),
    .en      (capture || rx_rst),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rx_rst) begin
      rx_proto  <= '0;
      rx_marker <= '0;
    end else if (capture) begin
      rx_proto  <= held_proto;
      rx_marker <= held_marker;
    end
  end

  // EVENT TOGGLES
  logic [2:0] event_toggle;

  always_ff @(posedge rx_gated_clk) begin
    if (rx_rst) begin
      event_toggle <= '0;
    end else begin
      event_toggle[0] <= event_toggle[0] ^ (rx_hdr_err || rx_write_drop);
      event_toggle[1] <= event_toggle[1] ^ rx_code_err;
      event_toggle[2] <= event_toggle[2] ^ rx_lock_loss;
    end
  end

  // CORE CLOCK RESET AND WAKE, ungated core clock
  logic core_rst_n_sync;
  logic idle_core;
  logic lane_run;
  logic core_gate_open;

  rst_sync u_sync_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;

  cdc_sync u_sync_idle_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   (phy_rxelecidle),
    .q   (idle_core)
  );

  assign lane_run = cfg_lane_en && !idle_core;

  // clear_done restarts at zero with the reset, so the gate stays open through the reset
  // and until the flush that follows it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_gate_open <= 1'b1;
    end else begin
      core_gate_open <= lane_run || mbist_mode || !clear_done;
    end
  end

  clk_gate u_cg_core (
    .clk     (core_clk),
    .en      (core_gate_open),
    .test_en (scan_en),
    .gclk    (core_gated_clk)
  );

  // RECOVERED SIDE STATE, gated core clock
  logic lock_sync;
  logic lock_core;
  logic rx_reset_core;

  cdc_sync u_sync_lock (
    .clk (core_gated_clk),
    .rst (core_rst),
    .d   (rx_locked),
    .q   (lock_sync)
  );

  cdc_sync u_sync_rx_in_reset (
    .clk (core_gated_clk),
    .rst (core_rst),
    .d   (rx_rst),
    .q   (rx_reset_core)
  );

  // FLUSH CAUSES
  logic lock_last;
  logic rx_reset_last;
  logic lane_run_last;
  logic bond_flush_last;

  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      lock_last       <= 1'b0;
      rx_reset_last   <= 1'b0;
      lane_run_last   <= 1'b0;
      bond_flush_last <= 1'b0;
    end else begin
      lock_last       <= lock_core;
      rx_reset_last   <= rx_reset_core;
      lane_run_last   <= lane_run;
      bond_flush_last <= bond_flush;
    end
  end

  logic bond_flush_rise;
  logic lock_fall;
  logic rx_reset_rise;
  logic lane_run_fall;

  assign bond_flush_rise = bond_flush && !bond_flush_last;
  assign lock_fall = lock_last && !lock_core;
  assign rx_reset_rise = rx_reset_core && !rx_reset_last;
  assign lane_run_fall = lane_run_last && !lane_run;
  assign flush_start = bond_flush_rise || lock_fall || rx_reset_rise || lane_run_fall;

  // CONFIGURATION HANDSHAKE, ungated core clock
  // The held copy is loaded with a new PROTO or MARKER, after lane off or electrical idle,
  // after a core reset and while the recovered side has none since its reset. A restart
  // reaches the recovered side however late its clock returns, and the lock it showed
  // before is ignored until the handshake has ended.
  logic config_ack_core;
  logic config_valid_core;
  logic config_busy;
  logic config_changed;
  logic config_sent;
  logic rearm_pending;
  logic config_load;
  logic held_clk;

  cdc_sync u_sync_config_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (config_ack),
    .q   (config_ack_core)
  );

  cdc_sync u_sync_config_valid (
    .clk (core_clk),
    .rst (core_rst),
    .d   (config_valid),
    .q   (config_valid_core)
  );

  assign config_busy = config_request || config_ack_core;
  assign config_load = core_ready && !config_busy &&
                       (config_changed || rearm_pending || !config_sent || !config_valid_core);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_changed <= 1'b0;
      config_request <= 1'b0;
      config_sent    <= 1'b0;
      rearm_pending  <= 1'b0;
    end else begin
      config_changed <= (cfg_proto != held_proto) || (cfg_marker != held_marker);
      if (config_load) begin
        config_request <= 1'b1;
      end else if (config_ack_core) begin
        config_request <= 1'b0;
      end
      config_sent <= config_sent || config_load;
      if (lane_run_fall) begin
        rearm_pending <= 1'b1;
      end else if (config_load) begin
        rearm_pending <= 1'b0;
      end
    end
  end

  clk_gate u_cg_held (
    .clk     (core_clk),
    .en      (config_load),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  // The copy keeps its value through a core reset, so that the recovered side keeps its
  // alignment when the reloaded configuration is the same.
  always_ff @(posedge held_clk) begin
    if (config_load) begin
      held_proto   <= cfg_proto;
      held_marker  <= cfg_marker;
      held_restart <= rearm_pending || !lane_run || (config_changed && config_sent);
    end
  end

  assign lock_core = lock_sync && !(config_busy && held_restart);
  assign core_proto = held_proto;

  // LANE STATE
  assign lane_up_next = lane_run && lock_core && !rx_reset_core && !flushing && !flush_start;

  // The gates may close once the lane has stopped, lost lock and finished its flush.
  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      st_up      <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      st_up      <= lane_up_next;
      clear_done <= !lane_run && !lock_core && !flushing && !flush_start;
    end
  end

  assign st_lock = lock_core;
  assign st_idle = idle_core;

  // EVENT PULSES
  // The toggles pass one more register, and are ignored for a cycle either side of a
  // recovered reset, because that reset clears them on the far side. After a core reset
  // every crossing is ignored until the synchronisers hold the far side's values.
  logic [2:0] event_sync;
  logic [2:0] event_now;
  logic [2:0] event_last;
  logic [2:0] settle;
  logic       armed;

  cdc_sync #(.WIDTH(3)) u_sync_events (
    .clk (core_gated_clk),
    .rst (core_rst),
    .d   (event_toggle),
    .q   (event_sync)
  );

  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      event_now  <= '0;
      event_last <= '0;
      settle     <= '0;
    end else begin
      event_now  <= event_sync;
      event_last <= event_now;
      if (!settle[2]) begin
        settle <= settle + 3'd1;
      end
    end
  end

  assign core_ready = settle[2];
  assign armed = core_ready && !rx_reset_core && !rx_reset_last;

  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      st_hdr_err   <= 1'b0;
      st_code_err  <= 1'b0;
      st_lock_loss <= 1'b0;
    end else begin
      st_hdr_err   <= armed && (event_now[0] != event_last[0]);
      st_code_err  <= armed && (event_now[1] != event_last[1]);
      st_lock_loss <= armed && (event_now[2] != event_last[2]);
    end
  end

endmodule
