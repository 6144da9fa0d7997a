// Reset synchroniser with asynchronous assertion and synchronous release.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // SCAN BYPASS
  // Scan takes the raw reset so that the tester controls it directly. The select is built
  // from library cells, because a synthesized mux can keep a consensus term that passes the
  // raw reset in functional mode.
  logic scan_mode_n;

  INVx2_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (sync_out),
    .A2 (scan_mode_n),
    .B1 (rst_n_in),
    .B2 (scan_mode),
    .Y  (rst_n_out)
  );

endmodule
