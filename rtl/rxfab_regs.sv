// APB4 register file on pclk: configuration, status mirrors, commands and interrupt.
module rxfab_regs
  import rxfab_pkg::*;
(
  input  logic         pclk,
  input  logic         reset_n,          // presetn, synchronised

  // APB4
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pslverr,
  output logic         irq,

  // CONFIGURATION
  output logic [3:0]   port_mode,
  output logic [1:0]   port_flip,
  output logic [15:0]  port_cadence,
  output logic [15:0]  port_timeout,
  output logic [7:0]   lane_enable,
  output logic [15:0]  lane_proto,
  output logic [39:0]  lane_target,
  output logic [255:0] lane_marker,
  output logic         clear_toggle,
  output logic         bist_toggle,
  output logic         cfg_write,

  // CROSSING
  input  logic         cfg_busy,
  input  logic         core_down,
  input  logic         status_loaded,
  input  logic         status_first,

  // STATUS MIRRORS
  input  logic [5:0]   port_state,
  input  logic [7:0]   port_lanes_up,
  input  logic [15:0]  port_realigns,
  input  logic [15:0]  port_timeouts,
  input  logic [15:0]  port_overflows,
  input  logic [15:0]  port_drift_fixes,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic         bist_running,
  input  logic [23:0]  bist_failmap,
  input  logic [7:0]   lane_lock,
  input  logic [7:0]   lane_idle,
  input  logic [7:0]   lane_up,
  input  logic [63:0]  lane_hdr_errors,
  input  logic [63:0]  lane_code_errors,
  input  logic [63:0]  lane_lock_losses,
  input  logic [1:0]   lane_lock_lost,   // a lane of the port lost lock since the previous transfer

  // TEST
  input  logic         scan_en
);

  localparam logic [23:0] ID_DEVICE   = 24'h4C43_58;
  localparam logic [7:0]  ID_REVISION = 8'h04;

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL         = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDRESS_PORT0_CFG    = 10'h004;
  localparam logic [9:0] ADDRESS_PORT1_CFG    = 10'h005;
  localparam logic [9:0] ADDRESS_PORT0_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_PORT1_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_PORT0_DRIFT  = 10'h00A;
  localparam logic [9:0] ADDRESS_PORT1_DRIFT  = 10'h00B;
  localparam logic [9:0] ADDRESS_BIST_STATUS  = 10'h00C;
  localparam logic [9:0] ADDRESS_BIST_FAILMAP = 10'h00D;

  // LANE REGISTERS at 0x100 + 0x10 i
  localparam logic [4:0] LANE_BLOCK         = 5'b00010;
  localparam logic [1:0] LANE_OFFSET_CFG    = 2'd0;
  localparam logic [1:0] LANE_OFFSET_MARKER = 2'd1;
  localparam logic [1:0] LANE_OFFSET_STATUS = 2'd2;

  // APB FRONT
  // Read data and PSLVERR are registered from the setup phase, and a write is committed in
  // the cycle after its access phase. Right after presetn the synchroniser still holds the
  // register bank in reset for two cycles, and the one-cycle delay lets an access made in
  // the first cycle after the release land. A read whose setup meets a pending commit to
  // the same register takes the written bytes from the commit.
  logic        setup;
  logic        access_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic [3:0]  strobe_q;
  logic        commit_q;
  logic        request_error;
  logic [31:0] read_data;
  logic [31:0] read_merged;
  logic        setup_clk;

  assign setup = psel && !penable;

  always_ff @(posedge pclk) begin
    access_q <= setup;
    commit_q <= access_q && psel && penable && write_q && !pslverr;
    pslverr  <= setup && request_error;
    prdata   <= (setup && !pwrite && !request_error) ? read_merged : 32'd0;
  end

  clk_gate u_setup_gate (
    .clk     (pclk),
    .en      (setup),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    write_q   <= pwrite;
    address_q <= paddr[11:2];
    wdata_q   <= pwdata;
    strobe_q  <= pstrb;
  end

  // WRITE DECODE
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [1:0] write_port;
  logic [7:0] write_lane_cfg;
  logic [7:0] write_lane_marker;
  logic       commit_lane;

  assign commit_lane      = commit_q && (address_q[9:5] == LANE_BLOCK);
  assign write_ctrl       = commit_q && (address_q == ADDRESS_CTRL);
  assign write_irq_status = commit_q && (address_q == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = commit_q && (address_q == ADDRESS_IRQ_ENABLE);
  assign write_port[0]    = commit_q && (address_q == ADDRESS_PORT0_CFG);
  assign write_port[1]    = commit_q && (address_q == ADDRESS_PORT1_CFG);

  for (genvar i = 0; i < 8; i++) begin : g_lane_write
    assign write_lane_cfg[i]    = commit_lane && (address_q[4:2] == 3'(i)) && (address_q[1:0] == LANE_OFFSET_CFG);
    assign write_lane_marker[i] = commit_lane && (address_q[4:2] == 3'(i)) && (address_q[1:0] == LANE_OFFSET_MARKER);
  end

  assign cfg_write = write_ctrl || (|write_port) || (|write_lane_cfg) || (|write_lane_marker);

  // REGISTER GATES
  // Each register, or byte of a register under pstrb, has its own gate, opened by its write
  // or by reset. D is then the next value alone, with no hold loop through the register, and
  // the reset choice is made once per write data bit ahead of its fanout.
  logic [2:0]  port_control_next;
  logic [7:0]  port_cadence_next;
  logic [7:0]  port_timeout_next;
  logic [7:0]  lane_cfg_next;
  logic [31:0] lane_marker_next;
  logic [4:0]  irq_enable_next;

  assign port_control_next = reset_n ? wdata_q[2:0] : {1'b0, MODE_OFF};
  assign port_cadence_next = reset_n ? wdata_q[15:8] : 8'd7;
  assign port_timeout_next = reset_n ? wdata_q[23:16] : 8'd255;
  assign lane_cfg_next     = reset_n ? wdata_q[7:0] : {5'd8, PROTO_DP128, 1'b0};
  assign lane_marker_next  = reset_n ? wdata_q : MARKER_RESET;
  assign irq_enable_next   = reset_n ? wdata_q[4:0] : 5'b00000;

  // PORT CONFIGURATION
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic control_clk;
    logic cadence_clk;
    logic timeout_clk;

    clk_gate u_control_gate (
      .clk     (pclk),
      .en      ((write_port[p] && strobe_q[0]) || !reset_n),
      .test_en (scan_en),
      .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
      port_mode[2*p +: 2] <= port_control_next[1:0];
      port_flip[p]        <= port_control_next[2];
    end

    clk_gate u_cadence_gate (
      .clk     (pclk),
      .en      ((write_port[p] && strobe_q[1]) || !reset_n),
      .test_en (scan_en),
      .gclk    (cadence_clk)
    );

    always_ff @(posedge cadence_clk) begin
      port_cadence[8*p +: 8] <= port_cadence_next;
    end

    clk_gate u_timeout_gate (
      .clk     (pclk),
      .en      ((write_port[p] && strobe_q[2]) || !reset_n),
      .test_en (scan_en),
      .gclk    (timeout_clk)
    );

    always_ff @(posedge timeout_clk) begin
      port_timeout[8*p +: 8] <= port_timeout_next;
    end
  end

  // LANE CONFIGURATION
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic cfg_clk;

    clk_gate u_cfg_gate (
      .clk     (pclk),
      .en      ((write_lane_cfg[i] && strobe_q[0]) || !reset_n),
      .test_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      lane_enable[i]        <= lane_cfg_next[0];
      lane_proto[2*i +: 2]  <= lane_cfg_next[2:1];
      lane_target[5*i +: 5] <= lane_cfg_next[7:3];
    end

    for (genvar b = 0; b < 4; b++) begin : g_marker_byte
      logic marker_clk;

      clk_gate u_marker_gate (
        .clk     (pclk),
        .en      ((write_lane_marker[i] && strobe_q[b]) || !reset_n),
        .test_en (scan_en),
        .gclk    (marker_clk)
      );

      always_ff @(posedge marker_clk) begin
        lane_marker[32*i + 8*b +: 8] <= lane_marker_next[8*b +: 8];
      end
    end
  end

  // COMMAND TOGGLES
  // A toggle's gate opens only when its bit is written as 1.
  logic clear_clk;
  logic bist_clk;

  clk_gate u_clear_gate (
    .clk     (pclk),
    .en      ((write_ctrl && strobe_q[0] && wdata_q[0]) || !reset_n),
    .test_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_toggle <= reset_n && !clear_toggle;
  end

  clk_gate u_bist_gate (
    .clk     (pclk),
    .en      ((write_ctrl && strobe_q[0] && wdata_q[1]) || !reset_n),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_toggle <= reset_n && !bist_toggle;
  end

  // INTERRUPT
  // Events come from comparing each status transfer with the one before it, except for the
  // first transfer after either reset. Lock losses are carried by the transfer as events of
  // their own, one a port, so that CLEAR and a saturated count neither set nor hide them.
  logic [15:0] realigns_last_q;
  logic        done_last_q;
  logic [4:0]  irq_event;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_status_view;
  logic [4:0]  irq_enable_q;
  logic        status_clk;
  logic        irq_enable_clk;

  clk_gate u_status_gate (
    .clk     (pclk),
    .en      (status_loaded),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    realigns_last_q <= port_realigns;
    done_last_q     <= bist_done;
  end

  assign irq_event[0] = status_loaded && !status_first && (port_realigns[7:0] != realigns_last_q[7:0]);
  assign irq_event[1] = status_loaded && !status_first && (port_realigns[15:8] != realigns_last_q[15:8]);
  assign irq_event[2] = status_loaded && !status_first && bist_done && !done_last_q;
  assign irq_event[3] = status_loaded && !status_first && lane_lock_lost[0];
  assign irq_event[4] = status_loaded && !status_first && lane_lock_lost[1];
  assign irq_clear    = (write_irq_status && strobe_q[0]) ? wdata_q[4:0] : 5'b00000;

  // An event in the same cycle as a write-one-to-clear wins. The view is the value after
  // this edge, which the read path takes for IRQ_STATUS.
  assign irq_status_view = reset_n ? ((irq_status_q & ~irq_clear) | irq_event) : 5'b00000;

  always_ff @(posedge pclk) begin
    irq_status_q <= irq_status_view;
  end

  clk_gate u_irq_enable_gate (
    .clk     (pclk),
    .en      ((write_irq_enable && strobe_q[0]) || !reset_n),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    irq_enable_q <= irq_enable_next;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // REVISION
  // The ID's revision byte is read from tie cells, so that a metal-only change of one cell
  // changes the ID. The net is kept unbuffered and under its own name, so that such a change
  // finds one net from each cell to the read multiplexer.
  (* dont_touch = "true" *) logic [7:0] revision;

  id_revision #(
    .REVISION (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ AND ERROR DECODE
  logic [9:0] address;
  logic [2:0] lane;
  logic        cfg_busy_view;
  logic        core_backed;
  logic        known;
  logic [31:0] writable;
  logic [31:0] bypass_mask;

  assign address       = paddr[11:2];
  assign lane          = paddr[6:4];
  assign cfg_busy_view = cfg_busy || cfg_write;

  always_comb begin
    known       = 1'b1;
    core_backed = 1'b0;
    writable    = 32'd0;
    read_data   = 32'd0;
    if (address[9:5] == LANE_BLOCK) begin
      case (address[1:0])
        LANE_OFFSET_CFG: begin
          writable       = 32'h0000_00FF;
          read_data[0]   = lane_enable[lane];
          read_data[2:1] = lane_proto[2*lane +: 2];
          read_data[7:3] = lane_target[5*lane +: 5];
        end
        LANE_OFFSET_MARKER: begin
          writable  = 32'hFFFF_FFFF;
          read_data = lane_marker[32*lane +: 32];
        end
        LANE_OFFSET_STATUS: begin
          core_backed      = 1'b1;
          read_data[0]     = lane_lock[lane];
          read_data[1]     = lane_idle[lane];
          read_data[2]     = lane_up[lane];
          read_data[15:8]  = lane_hdr_errors[8*lane +: 8];
          read_data[23:16] = lane_code_errors[8*lane +: 8];
          read_data[31:24] = lane_lock_losses[8*lane +: 8];
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end else begin
      case (address)
        ADDRESS_ID: begin
          read_data = {ID_DEVICE, revision};
        end
        ADDRESS_CTRL: begin
          core_backed   = 1'b1;
          read_data[31] = cfg_busy_view;
        end
        ADDRESS_IRQ_STATUS: begin
          read_data[4:0] = irq_status_view;
        end
        ADDRESS_IRQ_ENABLE: begin
          writable       = 32'h0000_001F;
          read_data[4:0] = irq_enable_q;
        end
        ADDRESS_PORT0_CFG, ADDRESS_PORT1_CFG: begin
          writable         = 32'h00FF_FF07;
          read_data[1:0]   = port_mode[2*address[0] +: 2];
          read_data[2]     = port_flip[address[0]];
          read_data[15:8]  = port_cadence[8*address[0] +: 8];
          read_data[23:16] = port_timeout[8*address[0] +: 8];
        end
        ADDRESS_PORT0_STATUS, ADDRESS_PORT1_STATUS: begin
          core_backed      = 1'b1;
          read_data[2:0]   = port_state[3*address[0] +: 3];
          read_data[7:4]   = port_lanes_up[4*address[0] +: 4];
          read_data[15:8]  = port_realigns[8*address[0] +: 8];
          read_data[23:16] = port_timeouts[8*address[0] +: 8];
          read_data[31:24] = port_overflows[8*address[0] +: 8];
        end
        ADDRESS_PORT0_DRIFT, ADDRESS_PORT1_DRIFT: begin
          core_backed    = 1'b1;
          read_data[7:0] = port_drift_fixes[8*address[0] +: 8];
        end
        ADDRESS_BIST_STATUS: begin
          core_backed    = 1'b1;
          read_data[0]   = bist_done;
          read_data[1]   = bist_pass;
          read_data[2]   = bist_running;
        end
        ADDRESS_BIST_FAILMAP: begin
          core_backed     = 1'b1;
          read_data[23:0] = bist_failmap;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  assign request_error = !known || (core_backed && core_down);

  // READ BYPASS
  assign bypass_mask = (reset_n && commit_q && address_q == address) ? (writable & {{8{strobe_q[3]}}, {8{strobe_q[2]}}, {8{strobe_q[1]}}, {8{strobe_q[0]}}}) : 32'd0;
  assign read_merged = (read_data & ~bypass_mask) | (wdata_q & bypass_mask);

endmodule
