// Orientation and mode lane mux of one port with the adapter output registers.
module rxfab_mux (
  input  logic         clk,             // gated port clock
  input  logic         rst_n,

  // PORT SETTINGS
  input  logic         flip,
  input  logic [3:0]   slot_active,
  input  logic         track,

  // WINDOW HEADS, physical lanes of the port
  input  logic         out_valid,
  input  logic [135:0] head_data,

  // ADAPTER OUTPUT
  output logic         ad_valid,
  output logic [135:0] ad_data,

  // TEST
  input  logic         scan_en
);

  logic [135:0] slot_data;
  logic         data_load;
  logic         data_clk;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [33:0] word;

    assign word = flip ? head_data[34*(3-k) +: 34] : head_data[34*k +: 34];
    assign slot_data[34*k +: 34] = slot_active[k] ? word : 34'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ad_valid <= 1'b0;
    end else begin
      ad_valid <= out_valid;
    end
  end

  // Data loads with each valid word and is zeroed outside TRACK, so an inactive slot reads zero.
  // Its gate opens for exactly those cases.
  assign data_load = !rst_n || !track || out_valid;

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n || !track) begin
      ad_data <= '0;
    end else if (out_valid) begin
      ad_data <= slot_data;
    end
  end

endmodule
