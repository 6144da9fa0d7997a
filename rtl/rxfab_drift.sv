// Drift windows of one port: a flop FIFO per physical lane and the marker alignment pop rule.
module rxfab_drift #(
  parameter int DRIFT_DEPTH = 6
) (
  input  logic         clk,              // gated port clock
  input  logic         rst_n,
  input  logic         core_clk,         // free-running, for the counter
  input  logic         cmd_clear,

  // BONDING CONTROLLER
  input  logic         track,
  input  logic [3:0]   lane_active,
  output logic         overflow,

  // LANE OUTPUTS, physical lanes of the port
  input  logic [3:0]   lo_valid,
  input  logic [135:0] lo_data,
  input  logic [3:0]   lo_mark,

  // WINDOW HEADS
  output logic [135:0] head_data,
  output logic         out_valid,
  output logic         empty,

  // STATUS
  output logic [7:0]   drift_fixes,

  // TEST
  input  logic         scan_en
);

  localparam int POINTER_BITS = $clog2(DRIFT_DEPTH);
  localparam int COUNT_BITS   = $clog2(DRIFT_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DRIFT_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT = COUNT_BITS'(DRIFT_DEPTH);

  logic [3:0] head_mark;
  logic [3:0] nonempty;
  logic [3:0] pop;
  logic [3:0] lane_overflow;

  // POP RULE
  logic ready;
  logic all_mark;
  logic no_mark;
  logic aligned;
  logic fix;

  assign ready     = track && (|lane_active) && (&(nonempty | ~lane_active));
  assign all_mark  = &(head_mark | ~lane_active);
  assign no_mark   = ~|(head_mark & lane_active);
  assign aligned   = all_mark || no_mark;
  assign out_valid = ready && aligned;
  assign fix       = ready && !aligned;

  // When the marks disagree, the heads without a mark are the ones to drop.
  assign pop = {4{ready}} & lane_active & ({4{aligned}} | ~head_mark);

  // WINDOWS
  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [34:0]             entry_q [DRIFT_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [POINTER_BITS-1:0] read_pointer_q;
    logic [COUNT_BITS-1:0]   count_q;
    logic                    write;
    logic                    full;
    logic                    accept;
    logic                    entry_clk;

    assign write            = track && lane_active[i] && lo_valid[i];
    assign full             = (count_q == FULL_COUNT);
    assign accept           = write && (!full || pop[i]);
    assign lane_overflow[i] = write && full && !pop[i];
    assign nonempty[i]      = (count_q != '0);

    // ENTRY GATE
    // A window's entries are clocked only when the window takes a word, so the windows of
    // lanes that are off or idle draw no clock power.
    clk_gate u_entry_gate (
      .clk     (clk),
      .en      (accept),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    for (genvar e = 0; e < DRIFT_DEPTH; e++) begin : g_entry
      always_ff @(posedge entry_clk) begin
        if (accept && write_pointer_q == POINTER_BITS'(e)) begin
          entry_q[e] <= {lo_mark[i], lo_data[34*i +: 34]};
        end
      end
    end

    // Pointers and counts clear whenever the port is not tracking.
    always_ff @(posedge clk) begin
      if (!rst_n || !track) begin
        write_pointer_q <= '0;
        read_pointer_q  <= '0;
        count_q         <= '0;
      end else begin
        if (accept) begin
          write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
        end
        if (pop[i]) begin
          read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
        end
        count_q <= count_q + COUNT_BITS'(accept) - COUNT_BITS'(pop[i]);
      end
    end

    assign head_mark[i]          = entry_q[read_pointer_q][34];
    assign head_data[34*i +: 34] = entry_q[read_pointer_q][33:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !track) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |lane_overflow;
    end
  end

  assign empty = ~|nonempty;

  // DRIFT FIXES
  // The counter runs on the free clock so that CLEAR reaches it while the port gate is closed.
  always_ff @(posedge core_clk) begin
    if (!rst_n || cmd_clear) begin
      drift_fixes <= 8'd0;
    end else if (fix && drift_fixes != 8'hFF) begin
      drift_fixes <= drift_fixes + 8'd1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (pop & ~nonempty) == 4'b0000);
  assert property (@(posedge clk) disable iff (!rst_n) !(out_valid && fix));

endmodule
