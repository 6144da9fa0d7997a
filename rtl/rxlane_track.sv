// Phase tracker, read control and skip request forwarding of the lane.
module rxlane_track (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] cfg_target,
  input  logic [1:0] cfg_drift,
  input  logic       mbist_mode,

  // BONDING
  input  logic       rd_slot,
  input  logic       bond_hold,
  input  logic       sk_add,
  input  logic       sk_drop,
  output logic       lvl_low,
  output logic       lvl_high,
  output logic       ofl_warn,
  output logic       rd_short,
  output logic       rd_err,

  // FIFO
  input  logic       lane_up_next,
  input  logic       flushing,
  input  logic       empty_next,
  input  logic [5:0] occupancy,
  input  logic       head_marker,
  input  logic       rd_en,
  output logic       read_next,

  // ENTRY READ
  input  logic       entry_valid,
  input  logic [2:0] entry_phase,
  input  logic [1:0] entry_count,

  // SKIP REQUEST, RECOVERED SIDE
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic       rx_skip_done,
  output logic       rx_skip_request,
  output logic       rx_skip_drop,
  output logic [1:0] rx_skip_marker
);

  // READ CONTROL
  // The bonding loop ends here, in one AND of the slot, the hold and registered terms.
  // read_ok does not yet count a read issued in its own cycle, so rd_en itself stands for
  // that entry and keeps reads a cycle apart.
  logic read_ok;
  logic empty_error;
  logic bonded;

  assign read_next = rd_slot && !bond_hold && read_ok && !rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ok     <= 1'b0;
      empty_error <= 1'b0;
    end else begin
      read_ok     <= lane_up_next && !empty_next && !mbist_mode;
      empty_error <= lane_up_next && empty_next && bonded && !mbist_mode;
    end
  end

  // BONDING STATE
  // The lane is released when it reads its head marker while not yet bonded, because in
  // alignment a lane with a marker at its head is held until the release slot.
  logic       release_read;
  logic [6:0] target_sum;
  logic [4:0] target_capture;
  logic [4:0] target;

  assign release_read = rd_en && head_marker && !bonded && !mbist_mode;
  assign target_sum = {2'b00, cfg_target} + {1'b0, occupancy} - 7'd1;
  assign target_capture = (target_sum > 7'd31) ? 5'd31 : target_sum[4:0];

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      bonded <= 1'b0;
    end else if (release_read) begin
      bonded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target <= '0;
    end else if (release_read) begin
      target <= target_capture;
    end
  end

  // LEVEL FLAGS
  // The flags take the bonded state and target that the release read is setting, so they
  // are valid from the second cycle after the release slot.
  logic       bonded_next;
  logic [4:0] target_next;
  logic [6:0] high_limit;

  assign bonded_next = !flushing && (bonded || release_read);
  assign target_next = release_read ? target_capture : target;

  // The high limit sits two entries above the drift window. Blocks arrive 6 or 8 core cycles
  // apart, so a slot can see two writes, and T comes from one occupancy sample at the release,
  // so it can lie an entry off the lane's mean level. Neither may realign the port.
  assign high_limit = {2'b00, target_next} + {5'd0, cfg_drift} + 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_low  <= 1'b0;
      lvl_high <= 1'b0;
      ofl_warn <= 1'b0;
    end else begin
      lvl_low  <= bonded_next && ({1'b0, occupancy} < {2'b00, target_next});
      lvl_high <= bonded_next && ({1'b0, occupancy} > high_limit);
      ofl_warn <= occupancy >= 6'd19;  // held this long, the lane is on an earlier marker than the rest
    end
  end

  // ENTRY CHECKS
  logic       have_last;
  logic [2:0] last_phase;
  logic [2:0] expected_phase;
  logic       phase_error;

  // An entry of one word was added by skip elasticity and repeats the phase before it.
  assign expected_phase = (entry_count == 2'd0) ? last_phase : last_phase + 3'd1;
  assign phase_error = entry_valid && have_last && (entry_phase != expected_phase);

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      have_last  <= 1'b0;
      last_phase <= '0;
    end else if (entry_valid) begin
      have_last  <= 1'b1;
      last_phase <= entry_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_err   <= 1'b0;
      rd_short <= 1'b0;
    end else begin
      rd_err   <= (rd_slot && !bond_hold && empty_error) || phase_error;
      rd_short <= entry_valid && (entry_count == 2'd2);
    end
  end

  // MARKER COUNT
  // A marker counts at its read, the cycle in which the bonding controller counts it too.
  logic [1:0] markers_read;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      markers_read <= '0;
    end else if (rd_en && head_marker) begin
      markers_read <= markers_read + 2'd1;
    end
  end

  // SKIP REQUEST, CORE SIDE
  // Every request passes a queue of one entry, which takes the marker number of the request's
  // own cycle and starts once no handshake runs, so every lane of the port names the same
  // marker however far its previous handshake has gone.
  logic       skip_request;
  logic       skip_op_drop;
  logic [1:0] skip_marker;
  logic       skip_ack_core;
  logic       skip_ack;
  logic       skip_accept;
  logic       skip_busy;
  logic       skip_start;
  logic       queued;
  logic       queued_drop;
  logic [1:0] queued_marker;

  assign skip_busy   = skip_request || skip_ack_core;
  assign skip_accept = (sk_add || sk_drop) && bonded && !flushing && !(skip_busy && queued);
  assign skip_start  = !skip_busy && queued;

  cdc_sync u_sync_skip_ack (
    .clk (clk),
    .rst (rst),
    .d   (skip_ack),
    .q   (skip_ack_core)
  );

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      queued <= 1'b0;
    end else if (skip_accept) begin
      queued <= 1'b1;
    end else if (skip_start) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_drop   <= 1'b0;
      queued_marker <= '0;
    end else if (skip_accept) begin
      queued_drop   <= sk_drop;
      queued_marker <= markers_read + 2'd2;
    end
  end

  // A flush abandons the request. The recovered side drops its own on the same flush.
  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      skip_request <= 1'b0;
    end else if (skip_start) begin
      skip_request <= 1'b1;
    end else if (skip_ack_core) begin
      skip_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_op_drop <= 1'b0;
      skip_marker  <= '0;
    end else if (skip_start) begin
      skip_op_drop <= queued_drop;
      skip_marker  <= queued_marker;
    end
  end

  // SKIP REQUEST, RECOVERED SIDE
  // The operation and marker number are held on the core side for the whole handshake,
  // and are taken here on the first cycle that the synchronised request is seen.
  logic skip_request_rx;

  cdc_sync u_sync_skip_request (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (skip_request),
    .q   (skip_request_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_skip_request <= 1'b0;
      skip_ack        <= 1'b0;
    end else begin
      rx_skip_request <= skip_request_rx;
      skip_ack        <= skip_request_rx && (skip_ack || rx_skip_done);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_skip_drop   <= 1'b0;
      rx_skip_marker <= '0;
    end else if (skip_request_rx && !rx_skip_request) begin
      rx_skip_drop   <= skip_op_drop;
      rx_skip_marker <= skip_marker;
    end
  end

endmodule
