// Bonding controller of one port: read slots, marker hold, rate matching and realignment.
module rxfab_bond
  import rxfab_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // CONFIGURATION
  input  logic [1:0] cfg_mode,
  input  logic       cfg_flip,
  input  logic [7:0] cfg_cadence,
  input  logic [7:0] cfg_timeout,
  input  logic       cmd_clear,

  // LANE FLAGS, physical lanes of the port
  input  logic [3:0] mk_flag,
  input  logic [3:0] lvl_low,
  input  logic [3:0] lvl_high,
  input  logic [3:0] ofl_warn,
  input  logic [3:0] rd_short,
  input  logic [3:0] rd_err,
  input  logic [3:0] st_up,

  // BONDING COMMANDS
  output logic [3:0] rd_slot,
  output logic [3:0] bond_hold,
  output logic [3:0] bond_flush,
  output logic [3:0] sk_add,
  output logic [3:0] sk_drop,

  // DRIFT WINDOW AND LANE MUX
  input  logic       window_overflow,
  output logic [3:0] lane_active,    // by physical lane
  output logic [3:0] slot_active,    // by logical slot
  output logic       flip,
  output logic       track,

  // STATUS
  output logic [2:0] state,
  output logic [7:0] realigns,
  output logic [7:0] timeouts,
  output logic [7:0] overflows
);

  typedef enum logic [2:0] {
    STATE_OFF   = 3'd0,
    STATE_FLUSH = 3'd1,
    STATE_WAIT  = 3'd2,
    STATE_ALIGN = 3'd3,
    STATE_TRACK = 3'd4
  } bond_state_t;

  localparam logic [7:0] CADENCE_MIN = 8'd7;

  bond_state_t state_q;
  bond_state_t state_next;

  // MODE AND ACTIVE LANES
  logic [1:0] mode_q;
  logic       flip_q;
  logic [3:0] active_q;
  logic [3:0] slot_active_q;
  logic [3:0] slot_active_next;
  logic [3:0] active_next;
  logic [3:0] active_after;
  logic       cfg_change;

  always_comb begin
    case (cfg_mode)
      MODE_DP:    slot_active_next = 4'b1111;
      MODE_USB4:  slot_active_next = 4'b0011;
      MODE_USB32: slot_active_next = 4'b0001;
      default:    slot_active_next = 4'b0000;
    endcase
  end

  // Slot k sits on physical lane 3-k when the port is flipped.
  assign active_next = cfg_flip ? {slot_active_next[0], slot_active_next[1], slot_active_next[2], slot_active_next[3]} : slot_active_next;
  assign cfg_change = (cfg_mode != mode_q) || (cfg_flip != flip_q);
  assign active_after = cfg_change ? active_next : active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q        <= MODE_OFF;
      flip_q        <= 1'b0;
      active_q      <= 4'b0000;
      slot_active_q <= 4'b0000;
    end else if (cfg_change) begin
      mode_q        <= cfg_mode;
      flip_q        <= cfg_flip;
      active_q      <= active_next;
      slot_active_q <= slot_active_next;
    end
  end

  // REGISTERED LANE FLAGS
  logic [3:0] mk_flag_q;
  logic [3:0] lvl_low_q;
  logic [3:0] lvl_high_q;
  logic [3:0] ofl_warn_q;
  logic [3:0] rd_short_q;
  logic [3:0] rd_err_q;
  logic [3:0] st_up_q;
  logic       slot_taken_q;
  logic       window_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mk_flag_q         <= '0;
      lvl_low_q         <= '0;
      lvl_high_q        <= '0;
      ofl_warn_q        <= '0;
      rd_short_q        <= '0;
      rd_err_q          <= '0;
      st_up_q           <= '0;
      slot_taken_q      <= 1'b0;
      window_overflow_q <= 1'b0;
    end else begin
      mk_flag_q         <= mk_flag;
      lvl_low_q         <= lvl_low;
      lvl_high_q        <= lvl_high;
      ofl_warn_q        <= ofl_warn;
      rd_short_q        <= rd_short;
      rd_err_q          <= rd_err;
      st_up_q           <= st_up;
      slot_taken_q      <= |rd_slot;
      window_overflow_q <= window_overflow;
    end
  end

  logic all_up;
  logic all_marker;
  logic any_marker;
  logic any_low;
  logic any_high;
  logic any_warn;
  logic any_short;
  logic any_error;
  logic marker_read;

  assign all_up      = &(st_up_q | ~active_q);
  assign all_marker  = &(mk_flag_q | ~active_q);
  assign any_marker  = |(mk_flag_q & active_q);
  assign any_low     = |(lvl_low_q & active_q);
  assign any_high    = |(lvl_high_q & active_q);
  assign any_warn    = |(ofl_warn_q & active_q);
  assign any_short   = |(rd_short_q & active_q);
  assign any_error   = |(rd_err_q & active_q);
  assign marker_read = slot_taken_q & any_marker;

  // STATE MACHINE
  logic [1:0]  flush_count_q;
  logic [11:0] align_slots_q;
  logic        timeout_reached;
  logic        realign_cause;
  logic        realign_event;
  logic        timeout_event;
  logic        overflow_event;

  assign timeout_reached = (align_slots_q == 12'd0);
  assign realign_cause   = !all_up || any_error || ((mode_q == MODE_DP) && any_high) || window_overflow_q;

  always_comb begin
    state_next     = state_q;
    realign_event  = 1'b0;
    timeout_event  = 1'b0;
    overflow_event = 1'b0;
    case (state_q)
      STATE_OFF: begin
        if (mode_q != MODE_OFF) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (flush_count_q == 2'd3) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (all_up) begin
          state_next = STATE_ALIGN;
        end
      end
      STATE_ALIGN: begin
        if (slot_taken_q && all_marker) begin
          state_next = STATE_TRACK;
        end else if (any_warn) begin
          state_next     = STATE_FLUSH;
          overflow_event = 1'b1;
        end else if (slot_taken_q && timeout_reached) begin
          state_next    = STATE_FLUSH;
          timeout_event = 1'b1;
        end else if (!all_up) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_TRACK: begin
        if (realign_cause) begin
          state_next    = STATE_FLUSH;
          realign_event = 1'b1;
        end
      end
      default: begin
        state_next = STATE_OFF;
      end
    endcase
    if (cfg_change) begin
      state_next = (cfg_mode == MODE_OFF) ? STATE_OFF : STATE_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_OFF;
    end else begin
      state_q <= state_next;
    end
  end

  // A new flush always runs its full four cycles, also when the mode changes during one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count_q <= 2'd0;
    end else if (state_q != STATE_FLUSH || cfg_change) begin
      flush_count_q <= 2'd0;
    end else begin
      flush_count_q <= flush_count_q + 2'd1;
    end
  end

  // MARKER TIME-OUT
  // Loaded with 16 x (TIMEOUT + 1) - 1, so the abort comes at slot 16 x (TIMEOUT + 1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_slots_q <= 12'd0;
    end else if (state_q != STATE_ALIGN) begin
      align_slots_q <= {cfg_timeout, 4'hF};
    end else if (slot_taken_q && !timeout_reached) begin
      align_slots_q <= align_slots_q - 12'd1;
    end
  end

  // SLOT COUNTER
  logic [7:0] cadence;
  logic [7:0] reload;
  logic [7:0] credit;
  logic [7:0] count_q;
  logic [7:0] count_base;
  logic [7:0] count_next;
  logic       slots_on;
  logic       slots_on_next;
  logic       apply_credit;
  logic       slot_due_next;

  assign cadence       = (cfg_cadence < CADENCE_MIN) ? CADENCE_MIN : cfg_cadence;
  assign reload        = cadence - 8'd1;
  assign credit        = {2'b00, cadence[7:2]};
  assign slots_on      = (state_q == STATE_ALIGN) || (state_q == STATE_TRACK);
  assign slots_on_next = (state_next == STATE_ALIGN) || (state_next == STATE_TRACK);
  assign apply_credit  = (state_q == STATE_TRACK) && any_short;
  assign count_base    = (count_q == 8'd0) ? reload : count_q - 8'd1;

  // A three-word entry read frees a word of output time, so the next slot comes floor(N/4) cycles early.
  always_comb begin
    if (!slots_on || !slots_on_next) begin
      count_next = reload;
    end else if (!apply_credit) begin
      count_next = count_base;
    end else if (count_base > credit) begin
      count_next = count_base - credit;
    end else begin
      count_next = 8'd0;
    end
  end

  assign slot_due_next = slots_on_next && (count_next == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // USB RATE MATCHING
  logic [1:0] track_age_q;
  logic       fill_done_q;
  logic [1:0] markers_q;
  logic       request_allowed;
  logic       add_request;
  logic       drop_request;

  // The lanes capture their targets at the release, and their level flags follow a few cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_age_q <= 2'd0;
    end else if (state_q != STATE_TRACK) begin
      track_age_q <= 2'd0;
    end else if (track_age_q != 2'd3) begin
      track_age_q <= track_age_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_q <= 1'b0;
    end else if (state_q != STATE_TRACK) begin
      fill_done_q <= 1'b0;
    end else if (track_age_q == 2'd3 && !any_low) begin
      fill_done_q <= 1'b1;
    end
  end

  assign request_allowed = (state_q == STATE_TRACK) && (mode_q != MODE_DP) && fill_done_q && (markers_q == 2'd3);
  assign add_request     = request_allowed && any_low && !any_high;
  assign drop_request    = request_allowed && any_high && !any_low;

  // Markers read since the last request, saturating at three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_q <= 2'd0;
    end else if (state_q != STATE_TRACK || add_request || drop_request) begin
      markers_q <= 2'd0;
    end else if (marker_read && markers_q != 2'd3) begin
      markers_q <= markers_q + 2'd1;
    end
  end

  // LOOP REGISTERS
  // Everything but the live lane flags is decided a cycle ahead, so the loop from the lane
  // flag registers to rd_slot and bond_hold stays a few gates deep.
  logic [3:0] slot_go_q;
  logic [3:0] hold_on_q;
  logic       skip_on_q;
  logic       skip_fill;
  logic       low_live;
  logic       marker_missing;

  assign skip_fill = (mode_q == MODE_DP) || !fill_done_q || (state_q != STATE_TRACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_go_q  <= 4'b0000;
      hold_on_q  <= 4'b0000;
      skip_on_q  <= 1'b0;
      bond_flush <= 4'b0000;
      sk_add     <= 4'b0000;
      sk_drop    <= 4'b0000;
    end else begin
      slot_go_q  <= {4{slot_due_next}} & active_after;
      hold_on_q  <= {4{state_next == STATE_ALIGN}} & active_after;
      skip_on_q  <= (state_next == STATE_TRACK) && skip_fill;
      bond_flush <= {4{state_next == STATE_FLUSH}} & active_after;
      sk_add     <= {4{add_request}} & active_q;
      sk_drop    <= {4{drop_request}} & active_q;
    end
  end

  assign low_live       = |(lvl_low & active_q);
  assign marker_missing = |(~mk_flag & active_q);
  assign rd_slot        = slot_go_q & ~{4{skip_on_q & low_live}};
  assign bond_hold      = hold_on_q & mk_flag & {4{marker_missing}};

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || cmd_clear) begin
      realigns <= 8'd0;
    end else if (realign_event && realigns != 8'hFF) begin
      realigns <= realigns + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_clear) begin
      timeouts <= 8'd0;
    end else if (timeout_event && timeouts != 8'hFF) begin
      timeouts <= timeouts + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_clear) begin
      overflows <= 8'd0;
    end else if (overflow_event && overflows != 8'hFF) begin
      overflows <= overflows + 8'd1;
    end
  end

  // OUTPUTS
  assign lane_active = active_q;
  assign slot_active = slot_active_q;
  assign flip        = flip_q;
  assign track       = (state_q == STATE_TRACK);
  assign state       = state_q;

  // ASSERTIONS
  // Holds belong to ALIGN and skips to TRACK, so a lane never sees both.
  assert property (@(posedge clk) disable iff (!rst_n) !(skip_on_q && |hold_on_q));
  assert property (@(posedge clk) disable iff (!rst_n) ((rd_slot | bond_hold | bond_flush) & ~active_q) == 4'b0000);
  assert property (@(posedge clk) disable iff (!rst_n) !(|sk_add && |sk_drop));

endmodule
