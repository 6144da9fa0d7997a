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

  // Scan takes the raw reset so that the tester controls it directly.
  assign rst_n_out = scan_mode ? rst_n_in : sync_out;

endmodule
