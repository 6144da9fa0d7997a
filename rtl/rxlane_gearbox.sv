// Gearbox from 40-bit words to 132-bit blocks, with sync header check.
module rxlane_gearbox
  import rxfab_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [39:0]  data,
  input  logic         data_start,     // framing restarts at bit 0 of this word
  output logic         block_valid,
  output logic [131:0] block,
  output logic         header_error
);

  // Fill levels are multiples of 4 bits, so the level before a word is added is
  // at most 128 and the holding register needs 168 bits, not 172.
  localparam int HOLD_BITS = 168;
  localparam int NIBBLES = HOLD_BITS / 4;

  logic [HOLD_BITS-1:0] hold;
  logic [5:0]  position;              // insert point in nibbles
  logic        full;                  // a block sits in hold[131:0]
  logic [5:0]  insert;
  logic        shift_out;

  // INSERT POINT
  assign insert = data_start ? 6'd0 : position;
  assign shift_out = full && !data_start;

  // WORD PLACEMENT
  logic [HOLD_BITS-1:0] place_0;
  logic [HOLD_BITS-1:0] place_1;
  logic [HOLD_BITS-1:0] place_2;
  logic [HOLD_BITS-1:0] place_3;
  logic [HOLD_BITS-1:0] place_4;
  logic [HOLD_BITS-1:0] place_5;
  logic [HOLD_BITS-1:0] place_6;

  assign place_0 = HOLD_BITS'(data);
  assign place_1 = insert[0] ? place_0 << 4 : place_0;
  assign place_2 = insert[1] ? place_1 << 8 : place_1;
  assign place_3 = insert[2] ? place_2 << 16 : place_2;
  assign place_4 = insert[3] ? place_3 << 32 : place_3;
  assign place_5 = insert[4] ? place_4 << 64 : place_4;
  assign place_6 = insert[5] ? place_5 << 128 : place_5;

  // HOLDING REGISTER
  // Below the insert point the register keeps its bits, or takes the bits above a
  // leaving block. After a block leaves, the insert point is at most 36 bits.
  logic [HOLD_BITS-1:0] kept;
  logic [HOLD_BITS-1:0] hold_next;

  always_comb begin
    kept = hold;
    if (shift_out) begin
      kept[35:0] = hold[167:132];
    end
    for (int n = 0; n < NIBBLES; n++) begin
      if (6'(n) < insert) begin
        hold_next[4*n +: 4] = kept[4*n +: 4];
      end else begin
        hold_next[4*n +: 4] = place_6[4*n +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      hold <= hold_next;
    end
  end

  // FILL STATE
  // 33 words carry 10 blocks, so the insert point steps by 10 nibbles modulo 33.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      full <= 1'b0;
    end else if (enable) begin
      if (insert >= 6'd23) begin
        position <= insert - 6'd23;
        full <= 1'b1;
      end else begin
        position <= insert + 6'd10;
        full <= 1'b0;
      end
    end
  end

  // A block leaves at most 36 bits behind, so the next one is at least three words away
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!full || (position <= 6'd9));
    end
  end

  // BLOCK AND HEADER
  assign block_valid = full && enable;
  assign block = hold[131:0];
  assign header_error = (block[3:0] != HDR_DATA) && (block[3:0] != HDR_CTRL);

endmodule
