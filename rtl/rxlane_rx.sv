// Recovered clock side of the lane, from the PHY word to the FIFO entry.
module rxlane_rx
  import rxfab_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [39:0]  rxdata,
  input  logic         run,
  input  logic [1:0]   proto,
  input  logic [31:0]  marker,
  input  logic         flush,
  input  logic         sk_req,
  input  logic         sk_drop,
  input  logic [1:0]   sk_marker,
  output logic         sk_done,
  output logic         wr_en,
  output logic [137:0] wr_entry,
  output logic         locked,
  output logic         hdr_err,
  output logic         code_err,
  output logic         lock_loss
);

  logic comma_mode;

  assign comma_mode = proto == PROTO_DP8B10B;

  // INPUT REGISTER
  logic [39:0] data;
  logic        data_valid;

  always_ff @(posedge clk) begin
    if (run) begin
      data <= rxdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= run;
    end
  end

  // ALIGNER
  logic        search;
  logic [39:0] aligned;
  logic        aligned_valid;
  logic        aligned_start;

  rxlane_aligner u_aligner (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .comma_mode    (comma_mode),
    .marker        (marker),
    .search        (search),
    .data          (data),
    .data_valid    (data_valid),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .aligned_start (aligned_start)
  );

  // 8B/10B DECODER
  logic [35:0] symbols;
  logic [3:0]  symbol_error;
  logic        symbols_valid;
  logic        symbols_start;

  rxlane_dec8b10b u_decoder (
    .clk           (clk),
    .rst           (rst),
    .enable        (run && comma_mode),
    .data          (aligned),
    .data_valid    (aligned_valid),
    .data_start    (aligned_start),
    .symbols       (symbols),
    .symbol_error  (symbol_error),
    .symbols_valid (symbols_valid),
    .symbols_start (symbols_start)
  );

  // GEARBOX
  logic         block_valid;
  logic [131:0] block;
  logic         header_error;

  rxlane_gearbox u_gearbox (
    .clk          (clk),
    .rst          (rst),
    .enable       (run && !comma_mode),
    .data         (aligned),
    .data_start   (aligned_start),
    .block_valid  (block_valid),
    .block        (block),
    .header_error (header_error)
  );

  // FRAMER
  logic short_entry;
  logic extra_entry;
  logic late_error;
  logic block_cycle;
  logic marker_written;
  logic skip_written;

  rxlane_framer u_framer (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .proto          (proto),
    .marker         (marker),
    .flush          (flush),
    .frame_start    (aligned_start),
    .block_valid    (block_valid),
    .block          (block),
    .header_error   (header_error),
    .symbols_valid  (symbols_valid),
    .symbols_start  (symbols_start),
    .symbols        (symbols),
    .symbol_error   (symbol_error),
    .short_entry    (short_entry),
    .extra_entry    (extra_entry),
    .skip_error     (late_error),
    .block_cycle    (block_cycle),
    .marker_written (marker_written),
    .skip_written   (skip_written),
    .search         (search),
    .locked         (locked),
    .wr_en          (wr_en),
    .wr_entry       (wr_entry),
    .hdr_err        (hdr_err),
    .code_err       (code_err),
    .lock_loss      (lock_loss)
  );

  // SKIP ELASTICITY
  rxlane_skip u_skip (
    .clk            (clk),
    .rst            (rst),
    .proto          (proto),
    .flush          (flush),
    .block_cycle    (block_cycle),
    .marker_written (marker_written),
    .skip_written   (skip_written),
    .sk_req         (sk_req),
    .sk_drop        (sk_drop),
    .sk_marker      (sk_marker),
    .sk_done        (sk_done),
    .short_entry    (short_entry),
    .extra_entry    (extra_entry),
    .late_error     (late_error)
  );

endmodule
