// Table decode of the four 8b/10b code groups of a word, with running disparity.
module rxlane_dec8b10b (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [39:0] data,
  input  logic        data_valid,
  input  logic        data_start,
  output logic [35:0] symbols,        // four {K, byte}, first code group in 8:0
  output logic [3:0]  symbol_error,
  output logic        symbols_valid,
  output logic        symbols_start
);

  localparam logic [8:0] SYMBOL_ERROR = 9'h1FE;  // K30.7

  // 5B/6B TABLE
  // Sub-blocks are written with a in the leftmost bit, as in the code tables.
  // Result: {valid, K28, EDCBA}.
  function automatic logic [6:0] decode_six(input logic [5:0] abcdei);
    case (abcdei)
      6'b100111, 6'b011000: decode_six = {2'b10, 5'd0};
      6'b011101, 6'b100010: decode_six = {2'b10, 5'd1};
      6'b101101, 6'b010010: decode_six = {2'b10, 5'd2};
      6'b110001:            decode_six = {2'b10, 5'd3};
      6'b110101, 6'b001010: decode_six = {2'b10, 5'd4};
      6'b101001:            decode_six = {2'b10, 5'd5};
      6'b011001:            decode_six = {2'b10, 5'd6};
      6'b111000, 6'b000111: decode_six = {2'b10, 5'd7};
      6'b111001, 6'b000110: decode_six = {2'b10, 5'd8};
      6'b100101:            decode_six = {2'b10, 5'd9};
      6'b010101:            decode_six = {2'b10, 5'd10};
      6'b110100:            decode_six = {2'b10, 5'd11};
      6'b001101:            decode_six = {2'b10, 5'd12};
      6'b101100:            decode_six = {2'b10, 5'd13};
      6'b011100:            decode_six = {2'b10, 5'd14};
      6'b010111, 6'b101000: decode_six = {2'b10, 5'd15};
      6'b011011, 6'b100100: decode_six = {2'b10, 5'd16};
      6'b100011:            decode_six = {2'b10, 5'd17};
      6'b010011:            decode_six = {2'b10, 5'd18};
      6'b110010:            decode_six = {2'b10, 5'd19};
      6'b001011:            decode_six = {2'b10, 5'd20};
      6'b101010:            decode_six = {2'b10, 5'd21};
      6'b011010:            decode_six = {2'b10, 5'd22};
      6'b111010, 6'b000101: decode_six = {2'b10, 5'd23};
      6'b110011, 6'b001100: decode_six = {2'b10, 5'd24};
      6'b100110:            decode_six = {2'b10, 5'd25};
      6'b010110:            decode_six = {2'b10, 5'd26};
      6'b110110, 6'b001001: decode_six = {2'b10, 5'd27};
      6'b001110:            decode_six = {2'b10, 5'd28};
      6'b101110, 6'b010001: decode_six = {2'b10, 5'd29};
      6'b011110, 6'b100001: decode_six = {2'b10, 5'd30};
      6'b101011, 6'b010100: decode_six = {2'b10, 5'd31};
      6'b001111, 6'b110000: decode_six = {2'b11, 5'd28};
      default:              decode_six = {2'b00, 5'd0};
    endcase
  endfunction

  // 3B/4B TABLE
  // Result: {valid, primary 7, alternate 7, HGF}.
  function automatic logic [5:0] decode_four(input logic [3:0] fghj);
    case (fghj)
      4'b1011, 4'b0100: decode_four = {3'b100, 3'd0};
      4'b1001:          decode_four = {3'b100, 3'd1};
      4'b0101:          decode_four = {3'b100, 3'd2};
      4'b1100, 4'b0011: decode_four = {3'b100, 3'd3};
      4'b1101, 4'b0010: decode_four = {3'b100, 3'd4};
      4'b1010:          decode_four = {3'b100, 3'd5};
      4'b0110:          decode_four = {3'b100, 3'd6};
      4'b1110, 4'b0001: decode_four = {3'b110, 3'd7};
      4'b0111, 4'b1000: decode_four = {3'b101, 3'd7};
      default:          decode_four = {3'b000, 3'd0};
    endcase
  endfunction

  // SUB-BLOCK DISPARITY
  // Result: {constrained, required, set}. A constrained sub-block needs the running
  // disparity given by required before it and leaves set after it. 000111 and 0011
  // count as positive and 111000 and 1100 as negative although they are balanced.
  function automatic logic [2:0] six_disparity(input logic [5:0] abcdei);
    logic [2:0] ones;
    ones = 3'(abcdei[0]) + 3'(abcdei[1]) + 3'(abcdei[2]) + 3'(abcdei[3]) + 3'(abcdei[4]) + 3'(abcdei[5]);
    if (abcdei == 6'b000111) begin
      six_disparity = 3'b111;
    end else if (abcdei == 6'b111000) begin
      six_disparity = 3'b100;
    end else if (ones > 3'd3) begin
      six_disparity = 3'b101;
    end else if (ones < 3'd3) begin
      six_disparity = 3'b110;
    end else begin
      six_disparity = 3'b000;
    end
  endfunction

  function automatic logic [2:0] four_disparity(input logic [3:0] fghj);
    logic [2:0] ones;
    ones = 3'(fghj[0]) + 3'(fghj[1]) + 3'(fghj[2]) + 3'(fghj[3]);
    if (fghj == 4'b0011) begin
      four_disparity = 3'b111;
    end else if (fghj == 4'b1100) begin
      four_disparity = 3'b100;
    end else if (ones > 3'd2) begin
      four_disparity = 3'b101;
    end else if (ones < 3'd2) begin
      four_disparity = 3'b110;
    end else begin
      four_disparity = 3'b000;
    end
  endfunction

  // DECODE
  logic       disparity;                // running disparity, 1 positive
  logic       disparity_next;
  logic [35:0] symbols_next;
  logic [3:0]  error_next;

  always_comb begin
    disparity_next = disparity;
    for (int s = 0; s < 4; s++) begin
      logic [9:0] group;
      logic [5:0] abcdei;
      logic [3:0] fghj;
      logic [3:0] fghj_value;
      logic [6:0] six;
      logic [5:0] four;
      logic [2:0] six_rule;
      logic [2:0] four_rule;
      logic       middle;
      logic       wrong_disparity;
      logic       run_of_ones;
      logic       run_of_zeros;
      logic       alternate_ok;
      logic       primary_ok;
      logic       k28;
      logic       k_x7;
      logic       control;
      logic       error;

      group = data[10*s +: 10];
      abcdei = {group[0], group[1], group[2], group[3], group[4], group[5]};
      fghj = {group[6], group[7], group[8], group[9]};

      // K28 with positive disparity carries the complement of its negative form
      six = decode_six(abcdei);
      k28 = six[5];
      fghj_value = (abcdei == 6'b110000) ? ~fghj : fghj;
      four = decode_four(fghj_value);

      // Disparity, taken from the received sub-blocks in every case
      six_rule = six_disparity(abcdei);
      four_rule = four_disparity(fghj);
      middle = six_rule[2] ? six_rule[0] : disparity_next;
      wrong_disparity = (six_rule[2] && (six_rule[1] != disparity_next)) || (four_rule[2] && (four_rule[1] != middle));
      disparity_next = four_rule[2] ? four_rule[0] : middle;

      // Primary and alternate 7
      run_of_ones = (abcdei == 6'b100011) || (abcdei == 6'b010011) || (abcdei == 6'b001011);
      run_of_zeros = (abcdei == 6'b110100) || (abcdei == 6'b101100) || (abcdei == 6'b011100);
      k_x7 = !k28 && ((six[4:0] == 5'd23) || (six[4:0] == 5'd27) || (six[4:0] == 5'd29) || (six[4:0] == 5'd30));
      alternate_ok = k28 || k_x7 || (run_of_ones && (fghj == 4'b0111)) || (run_of_zeros && (fghj == 4'b1000));
      primary_ok = !k28 && !(run_of_ones && (fghj == 4'b1110)) && !(run_of_zeros && (fghj == 4'b0001));
      control = k28 || (k_x7 && four[3]);

      error = !six[6] || !four[5] || wrong_disparity || (four[3] && !alternate_ok) || (four[4] && !primary_ok);
      error_next[s] = error;
      symbols_next[9*s +: 9] = error ? SYMBOL_ERROR : {control, four[2:0], six[4:0]};
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (enable) begin
      symbols <= symbols_next;
      symbol_error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disparity <= 1'b0;
      symbols_valid <= 1'b0;
      symbols_start <= 1'b0;
    end else begin
      symbols_valid <= enable && data_valid;
      symbols_start <= enable && data_valid && data_start;
      if (enable && data_valid) begin
        disparity <= disparity_next;
      end
    end
  end

endmodule
