// Lane FIFO pointers, marker bits and flush handshake across the two lane clocks.
module rxlane_fifo (
  // RECOVERED SIDE
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic       wr_en,
  input  logic       wr_marker,
  input  logic       scan_en,
  output logic       write_accept,
  output logic [4:0] write_addr,
  output logic       write_drop,       // pulse, counted as a header error
  output logic       rx_flush,

  // CORE SIDE
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       core_ready,       // synchronisers settled after a core reset
  input  logic       flush_start,
  input  logic       read_next,        // functional rd_en next state
  input  logic       mbist_mode,
  input  logic       bist_read,
  input  logic [4:0] bist_addr,
  output logic       rd_en,
  output logic [4:0] read_addr,
  output logic       empty_next,
  output logic [5:0] occupancy,
  output logic       head_marker,
  output logic       flushing
);

  logic [5:0]  read_gray;
  logic        flush_request;

  // WRITE POINTER
  logic [5:0]  write_bin;
  logic [5:0]  write_gray;
  logic [5:0]  write_bin_next;
  logic [5:0]  read_gray_rx;
  logic [5:0]  read_bin_rx;
  logic        full;
  logic        flush_request_rx;
  logic        flush_ack;

  cdc_sync #(.WIDTH(6)) u_sync_read_pointer (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_bin_rx[i] = ^(read_gray_rx >> i);
    end
  end

  assign full = (write_bin[5] != read_bin_rx[5]) && (write_bin[4:0] == read_bin_rx[4:0]);
  assign write_accept = wr_en && !full && !rx_flush;
  assign write_addr = write_bin[4:0];
  assign write_bin_next = write_bin + 6'd1;

  // The pointer moves at the edge that writes the macros, so the entry is in place before
  // its pointer can be sampled on the core side. Neither pointer takes its domain's reset:
  // a reset starts a flush, which clears both while both sides see it.
  always_ff @(posedge rx_clk) begin
    if (rx_flush) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      write_drop <= 1'b0;
    end else begin
      write_drop <= wr_en && full && !rx_flush;
    end
  end

  // MARKER BITS
  logic        marker_clk;
  logic [31:0] marker_bits;

  clk_gate u_cg_marker_bits (
    .clk     (rx_clk),
    .en      (write_accept),
    .test_en (scan_en),
    .gclk    (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    if (write_accept) begin
      marker_bits[write_addr] <= wr_marker;
    end
  end

  // FLUSH, RECOVERED SIDE
  // Writing resumes only once the request has dropped and the read pointer is seen at
  // zero, so the cleared pointer has crossed before any write.
  logic flush_hold;

  cdc_sync u_sync_flush_request (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (flush_request),
    .q   (flush_request_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      flush_hold <= 1'b0;
      flush_ack  <= 1'b0;
    end else begin
      if (flush_request_rx) begin
        flush_hold <= 1'b1;
      end else if (read_gray_rx == 6'd0) begin
        flush_hold <= 1'b0;
      end
      flush_ack <= flush_request_rx;
    end
  end

  assign rx_flush = flush_request_rx || flush_hold;

  // FLUSH, CORE SIDE
  logic flush_drop;
  logic flush_pending;
  logic flush_ack_core;
  logic flush_clear;

  cdc_sync u_sync_flush_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (flush_ack),
    .q   (flush_ack_core)
  );

  assign flush_clear = flush_request && flush_ack_core;

  // A core reset holds the request up, so the recovered side stops writing at once and
  // clears its pointer. The read pointer is cleared once the acknowledge synchroniser, which
  // restarts at 0, shows the far side's acknowledge again.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_pending <= 1'b0;
      flush_request <= 1'b1;
      flush_drop    <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b1;
      end else if (core_ready && !flush_request && !flush_drop && !flush_ack_core) begin
        flush_pending <= 1'b0;
      end
      if (core_ready && flush_pending && !flush_request && !flush_drop && !flush_ack_core) begin
        flush_request <= 1'b1;
      end else if (flush_clear) begin
        flush_request <= 1'b0;
      end
      if (flush_clear) begin
        flush_drop <= 1'b1;
      end else if (!flush_ack_core) begin
        flush_drop <= 1'b0;
      end
    end
  end

  assign flushing = flush_pending || flush_request || flush_drop;

  // READ POINTER
  logic [5:0] read_bin;
  logic [5:0] read_bin_next;
  logic [5:0] write_gray_core;
  logic [5:0] write_bin_core;

  always_comb begin
    if (flush_clear) begin
      read_bin_next = '0;
    end else begin
      read_bin_next = read_bin + {5'd0, rd_en};
    end
  end

  // rd_en and the pointer drive the macros directly. In BIST they take the collar's
  // registered command, and the Gray copy stays put so that nothing moves across.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_next || bist_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mbist_mode) begin
      read_bin <= {1'b0, bist_addr};
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign read_addr = read_bin[4:0];

  // OCCUPANCY
  cdc_sync #(.WIDTH(6)) u_sync_write_pointer (
    .clk (core_clk),
    .rst (core_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_bin_core[i] = ^(write_gray_core >> i);
    end
  end

  assign empty_next = write_bin_core == read_bin_next;

  // The marker bit is read only for an entry that the synchronised write pointer covers.
  always_ff @(posedge core_clk) begin
    if (core_rst || flushing || mbist_mode) begin
      occupancy   <= '0;
      head_marker <= 1'b0;
    end else begin
      occupancy   <= write_bin_core - read_bin_next;
      head_marker <= !empty_next && marker_bits[read_bin_next[4:0]];
    end
  end

  // ASSERTIONS
  write_step : assert property (@(posedge rx_clk) disable iff (rx_rst)
    $past(rx_flush) || $countones(write_gray ^ $past(write_gray)) <= 1);

  read_step : assert property (@(posedge core_clk) disable iff (core_rst)
    $past(flush_clear) || $countones(read_gray ^ $past(read_gray)) <= 1);

  read_covered : assert property (@(posedge core_clk) disable iff (core_rst)
    !rd_en || mbist_mode || write_bin_core != read_bin);

  write_room : assert property (@(posedge rx_clk) disable iff (rx_rst)
    !write_accept || (write_bin - read_bin_rx) < 6'd32);

endmodule
