// Simulation model of the 32x46 register file macro with masked writes.
`timescale 1ns/1ps

package sram_activity_pkg;

  int unsigned     macros = 0;          // macro model instances, counted at time zero
  longint unsigned enabled_edges = 0;   // macro clock edges with the read or write enable high

endpackage

// A bench can make one macro return a stuck bit on every read. The macro is named by its
// lane and macro number, which each model takes from its own instance path, so that the
// same setting works in the RTL and in netlists whatever their hierarchy looks like.
package sram_fault_pkg;

  int   lane      = -1;                 // lane of the faulty macro, -1 for none
  int   macro     = 0;
  int   bit_index = 0;
  logic value     = 1'b0;

endpackage

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  // ACCESS COUNT
  initial sram_activity_pkg::macros++;

  always @(posedge rclk)
    if (ren_in === 1'b1)
      sram_activity_pkg::enabled_edges++;

  always @(posedge wclk)
    if (wen_in === 1'b1)
      sram_activity_pkg::enabled_edges++;

  // FAULT SELECTION
  int lane_number  = -1;
  int macro_number = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_lane_")
        lane_number = int'(path.getc(i + 7)) - int'("0");
      if (path.substr(i, i + 7) == "u_macro_")
        macro_number = int'(path.getc(i + 8)) - int'("0");
    end
  end

  function automatic bit stuck_here();
    return sram_fault_pkg::lane >= 0 && sram_fault_pkg::lane == lane_number &&
           sram_fault_pkg::macro == macro_number;
  endfunction

  // A read edge that comes within this window after a write edge to the same entry, or a
  // write edge within it after a read, returns X on the written bits. The macro has no
  // bypass and its Liberty gives no read-after-write timing, so such a read is undefined.
  // Both clocks must stay high for longer than the window. The window is in ns, the unit of
  // the timescale below, and is written as a plain number because stub readers take no time
  // literal.
  localparam real COLLISION_WINDOW = 0.3;

  localparam int BITS  = 46;
  localparam int DEPTH = 32;

  logic [BITS-1:0] mem [DEPTH];
  logic [BITS-1:0] fresh_mask;      // bits of the last write, inside the window
  logic [4:0]      fresh_addr;
  logic            read_recent;     // a read edge inside the window
  logic [4:0]      read_addr;
  logic            rclk_last;
  logic            wclk_last;
  logic            rclk_late_last;
  logic            wclk_late_last;
  logic            rclk_late;
  logic            wclk_late;

  assign #COLLISION_WINDOW rclk_late = rclk;
  assign #COLLISION_WINDOW wclk_late = wclk;

  initial begin
    fresh_mask     = '0;
    fresh_addr     = '0;
    read_recent    = 1'b0;
    read_addr      = '0;
    rclk_last      = 1'b0;
    wclk_last      = 1'b0;
    rclk_late_last = 1'b0;
    wclk_late_last = 1'b0;
  end

  // Both ports and the window ends run in one process, so that edges of the two clocks in
  // one time step are seen in a fixed order whichever comes first.
  always @(rclk or wclk or rclk_late or wclk_late) begin

    // WINDOW ENDS
    if (wclk_late === 1'b1 && wclk_late_last !== 1'b1) begin
      fresh_mask = '0;
    end
    if (rclk_late === 1'b1 && rclk_late_last !== 1'b1) begin
      read_recent = 1'b0;
    end

    // WRITE PORT
    if (wclk === 1'b1 && wclk_last !== 1'b1) begin
      if ((^wen_in === 1'bx) || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
        for (int a = 0; a < DEPTH; a++) begin
          mem[a] = 'x;
        end
      end else if (wen_in) begin
        for (int j = 0; j < BITS; j++) begin
          if (wmask_in[j] !== 1'b0) begin
            mem[waddr_in][j] = (wmask_in[j] === 1'b1) ? wdata_in[j] : 1'bx;
          end
        end
        fresh_mask = wmask_in;
        fresh_addr = waddr_in;
        if (read_recent && read_addr == waddr_in) begin
          for (int j = 0; j < BITS; j++) begin
            if (wmask_in[j] !== 1'b0) begin
              rdata_out[j] <= 1'bx;
            end
          end
        end
      end
    end

    // READ PORT
    if (rclk === 1'b1 && rclk_last !== 1'b1) begin
      if (^{ren_in, raddr_in} === 1'bx) begin
        rdata_out <= 'x;
      end else if (ren_in) begin
        for (int j = 0; j < BITS; j++) begin
          if (fresh_addr == raddr_in && fresh_mask[j] !== 1'b0) begin
            rdata_out[j] <= 1'bx;
          end else begin
            rdata_out[j] <= mem[raddr_in][j];
          end
        end
        if (stuck_here()) begin
          rdata_out[sram_fault_pkg::bit_index] <= sram_fault_pkg::value;
        end
        read_recent = 1'b1;
        read_addr   = raddr_in;
      end
    end

    wclk_last      = wclk;
    rclk_last      = rclk;
    wclk_late_last = wclk_late;
    rclk_late_last = rclk_late;
  end

endmodule
