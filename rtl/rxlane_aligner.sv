// Sync pattern search at every bit offset of a two-word window, then barrel selection of the aligned word.
module rxlane_aligner
  import rxfab_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        comma_mode,     // 8b/10b: search for K28.5
  input  logic [31:0] marker,
  input  logic        search,         // alignment state is SEARCH
  input  logic [39:0] data,
  input  logic        data_valid,
  output logic [39:0] aligned,
  output logic        aligned_valid,
  output logic        aligned_start   // pattern at bit 0, framing starts with this word
);

  localparam int OFFSETS = 40;
  localparam int SYNC_BITS = 36;
  localparam int COMMA_BITS = 10;

  logic [39:0] word_1;
  logic [39:0] word_2;
  logic [39:0] word_3;
  logic        valid_1;
  logic [79:0] window;
  logic [SYNC_BITS-1:0] sync_pattern;
  logic [OFFSETS-1:0] hit;
  logic [OFFSETS-1:0] hit_q;
  logic        hit_valid;
  logic        select_valid;
  logic        select_start;
  logic        hunting;
  logic        take;
  logic        hit_any;
  logic [5:0]  hit_offset;
  logic [5:0]  offset;

  // WORD HISTORY
  always_ff @(posedge clk) begin
    if (run) begin
      word_1 <= data;
      word_2 <= word_1;
      word_3 <= word_2;
    end
  end

  // COMPARE
  // The pattern starts at window bit o. The 36-bit pattern is the header
  // followed by the marker word, so it ends at bit o+35 at most 74.
  assign window = {data, word_1};
  assign sync_pattern = {marker, HDR_CTRL};

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      if (comma_mode) begin
        hit[o] = (window[o +: COMMA_BITS] == K28_5_RDN) || (window[o +: COMMA_BITS] == K28_5_RDP);
      end else begin
        hit[o] = window[o +: SYNC_BITS] == sync_pattern;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      hit_q <= hit;
    end
  end

  // ENCODE
  // Lowest offset wins, found by a binary tree of six levels.
  localparam int LEAVES = 64;

  logic [LEAVES-1:0] node_valid [7];
  logic [5:0]        node_offset [7][LEAVES];

  always_comb begin
    node_valid[0] = LEAVES'(hit_q);
    for (int n = 0; n < LEAVES; n++) begin
      node_offset[0][n] = '0;
    end
    for (int level = 1; level < 7; level++) begin
      node_valid[level] = '0;
      for (int n = 0; n < LEAVES; n++) begin
        node_offset[level][n] = '0;
      end
      for (int n = 0; n < (LEAVES >> level); n++) begin
        node_valid[level][n] = node_valid[level-1][2*n] || node_valid[level-1][2*n+1];
        if (node_valid[level-1][2*n]) begin
          node_offset[level][n] = node_offset[level-1][2*n];
        end else begin
          node_offset[level][n] = node_offset[level-1][2*n+1] | (6'd1 << (level - 1));
        end
      end
    end
  end

  assign hit_any = node_valid[6][0];
  assign hit_offset = node_offset[6][0];

  // A search takes one hit only. Hunting is armed again once the state
  // machine has left SEARCH, or when the lane stops.
  assign take = search && hunting && hit_valid && hit_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      hunting <= 1'b1;
      offset <= '0;
      select_start <= 1'b0;
    end else begin
      hunting <= !search || !run || (hunting && !take);
      select_start <= take;
      if (take) begin
        offset <= hit_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (offset < 6'(OFFSETS));
    end
  end

  // SELECT
  // Offsets stop at 39, so the 32 stage never takes the zero fill into the result.
  logic [70:0] shift_32;
  logic [54:0] shift_16;
  logic [46:0] shift_8;
  logic [42:0] shift_4;
  logic [40:0] shift_2;
  logic [39:0] shift_1;

  assign shift_32 = offset[5] ? {23'b0, word_2, word_3[39:32]} : {word_2[30:0], word_3};
  assign shift_16 = offset[4] ? shift_32[70:16] : shift_32[54:0];
  assign shift_8 = offset[3] ? shift_16[54:8] : shift_16[46:0];
  assign shift_4 = offset[2] ? shift_8[46:4] : shift_8[42:0];
  assign shift_2 = offset[1] ? shift_4[42:2] : shift_4[40:0];
  assign shift_1 = offset[0] ? shift_2[40:1] : shift_2[39:0];

  always_ff @(posedge clk) begin
    if (run) begin
      aligned <= shift_1;
    end
  end

  // STAGE VALID
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      valid_1 <= 1'b0;
      hit_valid <= 1'b0;
      select_valid <= 1'b0;
      aligned_valid <= 1'b0;
      aligned_start <= 1'b0;
    end else begin
      valid_1 <= data_valid;
      hit_valid <= data_valid && valid_1;
      select_valid <= hit_valid;
      aligned_valid <= select_valid;
      aligned_start <= select_start;
    end
  end

endmodule
