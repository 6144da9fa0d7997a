// Shared constants of the receive fabric.
package rxfab_pkg;

  // LANE PROTOCOLS
  localparam logic [1:0] PROTO_DP128  = 2'd0;  // DisplayPort 128b/132b
  localparam logic [1:0] PROTO_DP8B10B = 2'd1; // DisplayPort 8b/10b
  localparam logic [1:0] PROTO_USB4   = 2'd2;  // USB4 Gen 3, 128b/132b
  localparam logic [1:0] PROTO_USB32  = 2'd3;  // USB 3.2 Gen 2, 128b/132b

  // PORT MODES
  localparam logic [1:0] MODE_DP    = 2'd0;    // four lanes
  localparam logic [1:0] MODE_USB4  = 2'd1;    // two lanes
  localparam logic [1:0] MODE_USB32 = 2'd2;    // one lane
  localparam logic [1:0] MODE_OFF   = 2'd3;

  // BLOCK CODING
  localparam logic [3:0]  HDR_DATA  = 4'b1100; // bits [3:0] of a block, bit 0 first on the line
  localparam logic [3:0]  HDR_CTRL  = 4'b0011;
  localparam logic [31:0] SKP_USB32 = 32'hCCCC_CCCC;
  localparam logic [31:0] SKP_USB4  = 32'h5A5A_5A5A;
  localparam logic [31:0] MARKER_RESET = 32'h4D4B_A55A;

  // 8B/10B
  localparam logic [9:0] K28_5_RDN = 10'b0101111100;  // code group abcdeifghj = 0011111010, a in bit 0
  localparam logic [9:0] K28_5_RDP = 10'b1010000011;  // code group abcdeifghj = 1100000101, a in bit 0

  // FIFO ENTRY
  localparam int ENTRY_BITS = 138;
  localparam int FIFO_DEPTH = 32;

endpackage
