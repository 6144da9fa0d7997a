// Held-word crossings of configuration to core_clk and of status to pclk, each under a four-phase handshake.
module rxfab_cfg_cdc #(
  parameter int                   CFG_WIDTH    = 358,
  parameter logic [CFG_WIDTH-1:0] CFG_RESET    = '0,
  parameter int                   STATUS_WIDTH = 315,   // status_core and the two event bits above it
  parameter int                   STATUS_LANE_LSB   = 97,   // lane status bits, taken on the rising edge
  parameter int                   STATUS_LANE_WIDTH = 24
) (
  // PCLK SIDE
  input  logic                    pclk,
  input  logic                    apb_reset_n,         // presetn, synchronised to pclk
  input  logic                    core_reset_apb_n,    // core_rst_n, synchronised to pclk
  input  logic                    cfg_write,
  input  logic [CFG_WIDTH-1:0]    cfg_words,
  input  logic                    clear_toggle,
  input  logic                    bist_toggle,
  output logic                    cfg_busy,
  output logic                    core_down,
  output logic [STATUS_WIDTH-1:0] status_words,
  output logic                    status_loaded,
  output logic                    status_first,

  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    core_reset_n,        // core_rst_n, synchronised to core_clk
  input  logic                    apb_reset_core_n,    // presetn, synchronised to core_clk
  output logic [CFG_WIDTH-1:0]    cfg_core,
  output logic                    cmd_clear,
  output logic                    cmd_bist_start,
  input  logic [STATUS_WIDTH-3:0] status_core,
  input  logic [1:0]              status_event,        // one a port, for the next transfer, which carries it once

  // TEST
  input  logic                    scan_en
);

  // CONFIGURATION, PCLK SOURCE
  // The source side is reset by either domain's reset, so that a transfer cut by a reset is
  // dropped on both sides and the next one carries the full configuration.
  logic                 cfg_source_reset_n;
  logic                 cfg_pending_q;
  logic                 cfg_request_q;
  logic                 cfg_acknowledge_sync;
  logic                 cfg_start;
  logic                 cfg_preset_q;            // first transfer after presetn
  logic [CFG_WIDTH+2:0] cfg_held_q;
  logic                 pclk_n;
  logic                 cfg_held_clk;

  assign cfg_source_reset_n = apb_reset_n && core_reset_apb_n;
  assign cfg_start          = cfg_source_reset_n && cfg_pending_q && !cfg_request_q && !cfg_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!cfg_source_reset_n) begin
      cfg_pending_q <= 1'b1;
      cfg_request_q <= 1'b0;
    end else begin
      cfg_pending_q <= cfg_write || (cfg_pending_q && !cfg_start);
      if (cfg_start) begin
        cfg_request_q <= 1'b1;
      end else if (cfg_acknowledge_sync) begin
        cfg_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      cfg_preset_q <= 1'b1;
    end else if (cfg_start) begin
      cfg_preset_q <= 1'b0;
    end
  end

  // The held word is taken on the falling edge inside the cycle of cfg_start, half a pclk
  // cycle before the request rises. Its sources change only on rising edges, so it holds the
  // same value as at the request's edge, and the copy has half a cycle of hold by
  // construction against pclk's 150 ps of hold uncertainty.
  assign pclk_n = ~pclk;

  clk_gate u_cfg_held_gate (
    .clk     (pclk_n),
    .en      (cfg_start),
    .test_en (scan_en),
    .gclk    (cfg_held_clk)
  );

  always_ff @(posedge cfg_held_clk) begin
    cfg_held_q <= {cfg_preset_q, bist_toggle, clear_toggle, cfg_words};
  end

  assign cfg_busy = cfg_pending_q || cfg_request_q;

  // CONFIGURATION, CORE DESTINATION
  // After its own reset the core side waits to see the request low, so a request left over
  // from before the reset is never taken. The handshake synchronisers take no reset, so
  // that each side sees the other's real level as soon as its own reset releases.
  logic cfg_request_sync;
  logic cfg_armed_q;
  logic cfg_acknowledge_q;
  logic cfg_copy;
  logic cfg_copied_q;
  logic cfg_first_q;
  logic preset_taken_q;
  logic clear_taken_q;
  logic bist_taken_q;
  logic clear_seen_q;
  logic bist_seen_q;
  logic command_enable;
  logic cfg_copy_clk;

  cdc_sync #(
    .WIDTH (1)
  ) u_cfg_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (cfg_request_q),
    .q   (cfg_request_sync)
  );

  assign cfg_copy = cfg_armed_q && cfg_request_sync && !cfg_acknowledge_q;

  // The copy gate also opens while presetn holds the core side in reset, so that the copy takes
  // its reset value.
  clk_gate u_cfg_copy_gate (
    .clk     (core_clk),
    .en      (cfg_copy || !apb_reset_core_n),
    .test_en (scan_en),
    .gclk    (cfg_copy_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_armed_q       <= 1'b0;
      cfg_acknowledge_q <= 1'b0;
      cfg_copied_q      <= 1'b0;
    end else begin
      if (!cfg_request_sync) begin
        cfg_armed_q <= 1'b1;
      end
      if (cfg_copy) begin
        cfg_acknowledge_q <= 1'b1;
      end else if (!cfg_request_sync) begin
        cfg_acknowledge_q <= 1'b0;
      end
      cfg_copied_q <= cfg_copy;
    end
  end

  // COMMANDS
  // The toggles are taken with the words and compared a cycle later. The first transfer
  // after either reset only records them.
  always_ff @(posedge cfg_copy_clk) begin
    if (cfg_copy) begin
      {preset_taken_q, bist_taken_q, clear_taken_q} <= cfg_held_q[CFG_WIDTH +: 3];
    end
  end

  assign command_enable = cfg_copied_q && !cfg_first_q && !preset_taken_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_first_q    <= 1'b1;
      clear_seen_q   <= 1'b0;
      bist_seen_q    <= 1'b0;
      cmd_clear      <= 1'b0;
      cmd_bist_start <= 1'b0;
    end else begin
      if (cfg_copied_q) begin
        cfg_first_q  <= 1'b0;
        clear_seen_q <= clear_taken_q;
        bist_seen_q  <= bist_taken_q;
      end
      cmd_clear      <= command_enable && (clear_taken_q != clear_seen_q);
      cmd_bist_start <= command_enable && (bist_taken_q != bist_seen_q);
    end
  end

  // The copy is reset by presetn alone, so the lanes stay enabled and keep alignment through
  // core_rst_n. A core reset blocks cfg_copy until the first transfer after its release.
  always_ff @(posedge cfg_copy_clk) begin
    cfg_core <= apb_reset_core_n ? cfg_held_q[CFG_WIDTH-1:0] : CFG_RESET;
  end

  cdc_sync #(
    .WIDTH (1)
  ) u_cfg_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (cfg_acknowledge_q),
    .q   (cfg_acknowledge_sync)
  );

  // STATUS, CORE SOURCE
  logic                    status_source_reset_n;
  logic                    status_request_q;
  logic                    status_acknowledge_sync;
  logic                    status_start;
  logic [STATUS_WIDTH-1:0] status_held_q;
  logic                    status_acknowledge_q;
  logic                    core_clk_n;
  logic                    status_held_clk;
  logic                    status_lane_clk;
  logic [1:0]              status_event_q;
  logic [STATUS_WIDTH-1:0] status_source;
  logic                    status_armed_q;       // acknowledge seen up since the reset

  assign status_source_reset_n = core_reset_n && apb_reset_core_n;
  assign status_start          = status_source_reset_n && status_armed_q && !status_request_q && !status_acknowledge_sync;

  // After either reset the source waits for the acknowledge that the reset holds up on the
  // pclk side, and starts once it falls, so it never takes the word again while a capture of
  // a request from before the reset is due.
  always_ff @(posedge core_clk) begin
    if (!status_source_reset_n) begin
      status_request_q <= 1'b0;
      status_armed_q   <= 1'b0;
    end else begin
      if (status_start) begin
        status_request_q <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request_q <= 1'b0;
      end
      if (status_acknowledge_sync) begin
        status_armed_q <= 1'b1;
      end
    end
  end

  // Each event flag is cleared in the cycle in which a transfer takes the word. An event in
  // that same cycle stays set for the next transfer.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_event_q <= 2'b00;
    end else begin
      status_event_q <= (status_event_q & {2{!status_start}}) | status_event;
    end
  end

  assign status_source = {status_event_q, status_core};

  // As the configuration word, the status word is taken on the falling edge inside the cycle
  // of status_start, half a core cycle before the request rises and with half a cycle of hold
  // against its sources. The lanes' own status bits come out of the lanes too late for half a
  // cycle, so they are taken on the rising edge at the end of that cycle. All sources change
  // on rising edges only, so both edges take the same word.
  assign core_clk_n = ~core_clk;

  clk_gate u_status_held_gate (
    .clk     (core_clk_n),
    .en      (status_start),
    .test_en (scan_en),
    .gclk    (status_held_clk)
  );

  clk_gate u_status_lane_gate (
    .clk     (core_clk),
    .en      (status_start),
    .test_en (scan_en),
    .gclk    (status_lane_clk)
  );

  for (genvar b = 0; b < STATUS_WIDTH; b++) begin : g_status_held
    if (b >= STATUS_LANE_LSB && b < STATUS_LANE_LSB + STATUS_LANE_WIDTH) begin : g_lane_bit
      always_ff @(posedge status_lane_clk) begin
        status_held_q[b] <= status_source[b];
      end
    end else begin : g_core_bit
      always_ff @(posedge status_held_clk) begin
        status_held_q[b] <= status_source[b];
      end
    end
  end

  cdc_sync #(
    .WIDTH (1)
  ) u_status_acknowledge_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (status_acknowledge_q),
    .q   (status_acknowledge_sync)
  );

  // STATUS, PCLK DESTINATION
  logic status_request_sync;
  logic status_capture;
  logic status_preset_q;                // no capture yet since presetn
  logic core_down_q;
  logic status_words_clk;

  cdc_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (status_request_q),
    .q   (status_request_sync)
  );

  assign status_capture = apb_reset_n && status_request_sync && !status_acknowledge_q;

  // Either reset holds the acknowledge up, and it falls only once the request is seen low
  // after the reset. A request from before the reset, which a short reset can leave in the
  // synchroniser, is therefore never captured.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      status_acknowledge_q <= 1'b1;
      status_preset_q      <= 1'b1;
      status_loaded        <= 1'b0;
      status_first         <= 1'b0;
    end else begin
      if (status_capture) begin
        status_acknowledge_q <= 1'b1;
        status_preset_q      <= 1'b0;
      end else if (!core_reset_apb_n) begin
        status_acknowledge_q <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge_q <= 1'b0;
      end
      status_loaded <= status_capture;
      status_first  <= status_preset_q || core_down_q;
    end
  end

  clk_gate u_status_words_gate (
    .clk     (pclk),
    .en      (status_capture),
    .test_en (scan_en),
    .gclk    (status_words_clk)
  );

  always_ff @(posedge status_words_clk) begin
    status_words <= status_held_q;
  end

  // The synchronised reset asserts asynchronously, and core_down follows it at once, so an
  // access whose setup is taken after the assertion is refused.
  always_ff @(posedge pclk) begin
    if (!core_reset_apb_n) begin
      core_down_q <= 1'b1;
    end else if (status_capture) begin
      core_down_q <= 1'b0;
    end
  end

  assign core_down = core_down_q || !core_reset_apb_n;

  // ASSERTIONS
  status_held_stable : assert property (@(posedge pclk) status_capture |-> $stable(status_held_q));

endmodule
