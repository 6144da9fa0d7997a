// Revision byte of the ID register, one tie cell a bit, so that a metal-only change can set it.
module id_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Both arms share one name, so that a bit's cell keeps its instance path when a metal
  // change moves it between TIEHI and TIELO.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (REVISION[b]) begin : g_tie
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_R u_cell (
        .H (revision[b])
      );
    end else begin : g_tie
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_cell (
        .L (revision[b])
      );
    end
  end

endmodule
