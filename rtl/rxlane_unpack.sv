// Read data register and unpack of FIFO entries into lane output words.
module rxlane_unpack
  import rxfab_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic [1:0]   cfg_proto,
  input  logic         rd_en,
  input  logic [137:0] read_data,
  output logic [137:0] entry,
  output logic         entry_loaded,
  output logic         entry_valid,
  output logic         lo_valid,
  output logic [33:0]  lo_data,
  output logic         lo_mark
);

  // READ DATA REGISTER
  logic read_issued;
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued  <= 1'b0;
      entry_loaded <= 1'b0;
    end else begin
      read_issued  <= rd_en;
      entry_loaded <= read_issued;
    end
  end

  clk_gate u_cg_read_data (
    .clk     (clk),
    .en      (read_issued),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (read_issued) begin
      entry <= read_data;
    end
  end

  assign entry_valid = entry_loaded && !mbist_mode;

  // WORD SEQUENCE
  logic       more_words;
  logic [1:0] word_next;
  logic [1:0] word_index;
  logic       emit;

  assign emit = entry_valid || more_words;
  assign word_index = entry_valid ? 2'd0 : word_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      more_words <= 1'b0;
      word_next  <= '0;
    end else if (entry_valid) begin
      more_words <= entry[134:133] != 2'd0;
      word_next  <= 2'd1;
    end else if (more_words) begin
      more_words <= word_next != entry[134:133];
      word_next  <= word_next + 2'd1;
    end
  end

  // WORD FORMAT
  logic        comma_mode;
  logic [31:0] block_word;
  logic [26:0] symbol_word;
  logic        control;
  logic [33:0] word;

  assign comma_mode = cfg_proto == PROTO_DP8B10B;

  always_comb begin
    case (word_index)
      2'd0: begin
        block_word  = entry[31:0];
        symbol_word = entry[26:0];
      end
      2'd1: begin
        block_word  = entry[63:32];
        symbol_word = entry[53:27];
      end
      2'd2: begin
        block_word  = entry[95:64];
        symbol_word = entry[80:54];
      end
      default: begin
        block_word  = entry[127:96];
        symbol_word = entry[107:81];
      end
    endcase
  end

  always_comb begin
    if (comma_mode) begin
      control = symbol_word[8] || symbol_word[17] || symbol_word[26];
      word    = {control, entry_valid, 5'd0, symbol_word};
    end else begin
      control = entry[131:128] == HDR_CTRL;
      word    = {control, entry_valid, block_word};
    end
  end

  // LANE OUTPUT REGISTER
  logic output_clk;

  clk_gate u_cg_output (
    .clk     (clk),
    .en      (emit || rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      lo_data <= '0;
    end else if (emit) begin
      lo_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_valid <= 1'b0;
      lo_mark  <= 1'b0;
    end else begin
      lo_valid <= emit;
      lo_mark  <= entry_valid && entry[132];
    end
  end

endmodule
