package lane_model_pkg;
  import rxfab_pkg::*;

  // ENTRIES
  // One FIFO entry as the lane writes it: a 128b/132b block, or twelve 9-bit symbols in
  // 8b/10b mode, packed as in the FIFO entry's payload field.
  typedef struct {
    longint       id;              // transmit block number, -1 for a filler
    logic [127:0] payload;
    logic [3:0]   header;
    logic [3:0]   control;         // lo_data[33] of each word
    bit           control_known;   // cleared for a block with a header error
    bit           marker;
    bit           skp;
    bit           bad_code;        // 8b/10b: symbol 4 goes out as an invalid code group
    bit           bad_pair;        // 8b/10b: symbols 4 and 5 go out as invalid code groups
  } entry_t;

  // RANDOM SOURCE
  // A xorshift generator, so that every simulator draws the same payload.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value[62:33] % limit);
    endfunction
  endclass

  // 8B/10B CODE TABLES
  // Code groups are written abcdei fghj with a in the most significant bit, and reversed on
  // the way out because a goes first on the line and sits in bit 0 of the PHY word.
  function automatic logic [5:0] six_bit_negative(input logic [4:0] x);
    case (x)
      5'd0:    return 6'b100111;
      5'd1:    return 6'b011101;
      5'd2:    return 6'b101101;
      5'd3:    return 6'b110001;
      5'd4:    return 6'b110101;
      5'd5:    return 6'b101001;
      5'd6:    return 6'b011001;
      5'd7:    return 6'b111000;
      5'd8:    return 6'b111001;
      5'd9:    return 6'b100101;
      5'd10:   return 6'b010101;
      5'd11:   return 6'b110100;
      5'd12:   return 6'b001101;
      5'd13:   return 6'b101100;
      5'd14:   return 6'b011100;
      5'd15:   return 6'b010111;
      5'd16:   return 6'b011011;
      5'd17:   return 6'b100011;
      5'd18:   return 6'b010011;
      5'd19:   return 6'b110010;
      5'd20:   return 6'b001011;
      5'd21:   return 6'b101010;
      5'd22:   return 6'b011010;
      5'd23:   return 6'b111010;
      5'd24:   return 6'b110011;
      5'd25:   return 6'b100110;
      5'd26:   return 6'b010110;
      5'd27:   return 6'b110110;
      5'd28:   return 6'b001110;
      5'd29:   return 6'b101110;
      5'd30:   return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_bit_negative(input logic [2:0] y, input bit alternate);
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Control code groups for negative running disparity; the positive ones are the complements.
  function automatic logic [9:0] control_code_negative(input logic [7:0] value);
    case (value)
      8'h1C:   return 10'b001111_0100;  // K28.0
      8'h3C:   return 10'b001111_1001;  // K28.1
      8'h5C:   return 10'b001111_0101;  // K28.2
      8'h7C:   return 10'b001111_0011;  // K28.3
      8'h9C:   return 10'b001111_0010;  // K28.4
      8'hBC:   return 10'b001111_1010;  // K28.5
      8'hDC:   return 10'b001111_0110;  // K28.6
      8'hFC:   return 10'b001111_1000;  // K28.7
      8'hF7:   return 10'b111010_1000;  // K23.7
      8'hFB:   return 10'b110110_1000;  // K27.7
      8'hFD:   return 10'b101110_1000;  // K29.7
      8'hFE:   return 10'b011110_1000;  // K30.7
      default: return 10'b0;
    endcase
  endfunction

  function automatic logic [9:0] reverse_code(input logic [9:0] code);
    logic [9:0] reversed;
    for (int j = 0; j < 10; j++)
      reversed[j] = code[9 - j];
    return reversed;
  endfunction

  function automatic logic [9:0] encode_8b10b(input logic [8:0] symbol, inout bit disparity_plus);
    logic [9:0] code;
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    bit         plus_after_six;
    bit         alternate;

    x = symbol[4:0];
    y = symbol[7:5];
    if (symbol[8]) begin
      code = control_code_negative(symbol[7:0]);
      if (disparity_plus)
        code = ~code;
    end else begin
      six = six_bit_negative(x);
      if (disparity_plus && ($countones(six) != 3 || x == 5'd7))
        six = ~six;
      plus_after_six = ($countones(six) == 3) ? disparity_plus : !disparity_plus;
      if (plus_after_six)
        alternate = (x == 5'd11 || x == 5'd13 || x == 5'd14);
      else
        alternate = (x == 5'd17 || x == 5'd18 || x == 5'd20);
      four = four_bit_negative(y, alternate);
      if (plus_after_six && ($countones(four) != 2 || y == 3'd3))
        four = ~four;
      code = {six, four};
    end

    if ($countones(code) != 5)
      disparity_plus = !disparity_plus;
    return reverse_code(code);
  endfunction

  // Every symbol in both disparities gives a code group of legal disparity, no two symbols
  // share a code group, and K28.5 matches the package constants. Returns "" when all hold.
  function automatic string check_8b10b_tables();
    logic [8:0] owner [logic [9:0]];
    logic [8:0] symbol;
    logic [9:0] code;
    bit         disparity_plus;
    int         ones;

    for (int s = 0; s < 512; s++) begin
      symbol = 9'(s);
      if (symbol[8] && control_code_negative(symbol[7:0]) == 10'b0)
        continue;
      for (int start = 0; start < 2; start++) begin
        disparity_plus = (start == 1);
        code = encode_8b10b(symbol, disparity_plus);
        ones = $countones(code);
        if (start == 0 && !(ones == 5 || ones == 6))
          return $sformatf("symbol %h has %0d ones at negative disparity", symbol, ones);
        if (start == 1 && !(ones == 5 || ones == 4))
          return $sformatf("symbol %h has %0d ones at positive disparity", symbol, ones);
        if (owner.exists(code) && owner[code] != symbol)
          return $sformatf("symbols %h and %h share code group %b", owner[code], symbol, code);
        owner[code] = symbol;
      end
    end

    disparity_plus = 0;
    if (encode_8b10b(9'h1BC, disparity_plus) != K28_5_RDN)
      return "K28.5 at negative disparity differs from the package";
    disparity_plus = 1;
    if (encode_8b10b(9'h1BC, disparity_plus) != K28_5_RDP)
      return "K28.5 at positive disparity differs from the package";
    return "";
  endfunction

  // LANE TRANSMITTER
  // Produces the 40-bit PHY words of one lane and keeps every entry that it sends, oldest
  // first, for the scoreboard. Markers go out at the same entry numbers on every lane of a
  // port; skew and slips are fillers added to or blocks taken from this lane's line.
  class lane_transmitter;
    int           lane;
    logic [1:0]   proto;
    logic [31:0]  marker_word;
    int           period;              // entries from one marker to the next
    int           marker_offset;       // entry number of the markers modulo period
    int           skp_position;        // first entry of a period that is a SKP block, -1 for none
    int           skp_spacing;         // entries from one SKP block to the next within a period
    random_source random;
    entry_t       sent [$];
    int           kept_limit = 8192;

    logic [255:0] line;
    int           line_bits;
    longint       next_id;
    bit           disparity_plus;
    int           fillers_pending;     // skew fillers still to send before entry 0

    // RUN-TIME CONTROLS
    bit           idle;                // electrical idle: the line is quiet and nothing is sent
    bit           suppress_markers;
    int           insert_count;        // fillers to send just before marker insert_marker
    longint       insert_marker;
    int           delete_count;        // blocks to leave out just before marker delete_marker
    longint       delete_marker;
    int           header_errors;       // data blocks still to send with a bad header
    int           header_error_gap;
    int           header_error_wait;
    int           code_errors;         // 8b/10b data entries still to send with a bad code group
    int           code_error_gap;
    int           code_error_wait;
    bit           code_error_pairs;    // each code error entry carries two, in symbols 4 and 5
    bit           corrupt_next;        // flip a payload bit on the line only
    bit           lose_next;           // record a data block but leave it off the line

    function new(int lane, logic [1:0] proto, logic [31:0] marker_word, int period,
                 int skp_position, longint unsigned seed, int prefix_bits, int skew_entries);
      this.lane         = lane;
      this.proto        = proto;
      this.marker_word  = marker_word;
      this.period       = period;
      this.skp_position = skp_position;
      skp_spacing       = period;
      random            = new(seed);
      line              = '0;
      line_bits         = 0;
      next_id           = 0;
      disparity_plus    = 0;

      // Line offset: whole code groups of D21.5 in 8b/10b, which hold no comma, else random bits.
      for (int b = 0; b < prefix_bits; b++)
        append_bits(132'(proto == PROTO_DP8B10B ? (b % 2 == 0) : random.below(2)), 1);
      fillers_pending = skew_entries;
    endfunction

    function bit symbols();
      return proto == PROTO_DP8B10B;
    endfunction

    function logic [39:0] next_word();
      logic [39:0] word;
      if (idle)
        return '0;
      while (line_bits < 40)
        append_next_entry();
      word = line[39:0];
      line = line >> 40;
      line_bits -= 40;
      return word;
    endfunction

    // A positive count makes the lane fall behind by that many entries, a negative one makes
    // it catch up. Either takes effect just before the next marker far enough ahead.
    function void slip(int count);
      longint marker;
      marker = ((next_id + (count < 0 ? -count : 0)) / period + 1) * period + marker_offset;
      if (count > 0) begin
        insert_count  = count;
        insert_marker = marker;
      end else begin
        delete_count  = -count;
        delete_marker = marker;
      end
    endfunction

    function void inject_header_errors(int count, int gap);
      header_errors     = count;
      header_error_gap  = gap;
      header_error_wait = 0;
    endfunction

    function void inject_code_errors(int count, int gap, bit pairs = 0);
      code_errors      = count;
      code_error_gap   = gap;
      code_error_wait  = 0;
      code_error_pairs = pairs;
    endfunction

    // LINE
    function void append_bits(logic [131:0] bits, int count);
      line = line | (256'(bits) << line_bits);
      line_bits += count;
    endfunction

    // At most one entry a call, so the line never holds more than 39 + 132 bits.
    function void append_next_entry();
      if (fillers_pending > 0) begin
        send(make_filler());
        fillers_pending--;
        return;
      end
      if (insert_count > 0 && next_id == insert_marker) begin
        send(make_filler());
        insert_count--;
        return;
      end
      if (delete_count > 0 && next_id >= delete_marker - delete_count && next_id < delete_marker) begin
        next_id++;
        if (next_id == delete_marker)
          delete_count = 0;
        return;
      end
      send(make_entry(next_id));
      next_id++;
    endfunction

    function void send(entry_t entry);
      entry_t on_line;
      logic [119:0] codes;

      on_line = entry;
      if (corrupt_next && !entry.marker && entry.id >= 0) begin
        on_line.payload[36] = !on_line.payload[36];
        corrupt_next = 0;
      end
      if (lose_next && !entry.marker && !entry.skp && entry.id >= 0) begin
        lose_next = 0;
        sent.push_back(entry);
        return;
      end

      // The invalid group has six and four ones, so the decoder leaves the running
      // disparity positive after it, and the line goes on from there. An invalid pair is
      // D10 with an alternate 7 of each disparity, which leaves the running disparity as it was.
      if (symbols()) begin
        for (int j = 0; j < 12; j++)
          if (entry.bad_pair && (j == 4 || j == 5)) begin
            codes[10*j +: 10] = reverse_code({6'b010101, (disparity_plus == (j == 4)) ? 4'b1000 : 4'b0111});
          end else if (entry.bad_code && j == 4) begin
            codes[10*j +: 10] = 10'b11_1111_1111;
            disparity_plus    = 1;
          end else begin
            codes[10*j +: 10] = encode_8b10b(on_line.payload[9*j +: 9], disparity_plus);
          end
        append_bits(132'(codes), 120);
      end else begin
        append_bits({on_line.payload, on_line.header}, 132);
      end
      sent.push_back(entry);
      if (sent.size() > kept_limit)
        void'(sent.pop_front());
    endfunction

    // ENTRY CONTENTS
    // K28.1, K28.5 and K28.7 hold the comma, so only markers carry one of them.
    function logic [8:0] random_symbol(bit allow_control);
      if (allow_control && random.below(32) == 0)
        case (random.below(8))
          0:       return 9'h11C;  // K28.0
          1:       return 9'h15C;  // K28.2
          2:       return 9'h17C;  // K28.3
          3:       return 9'h19C;  // K28.4
          4:       return 9'h1DC;  // K28.6
          5:       return 9'h1F7;  // K23.7
          6:       return 9'h1FB;  // K27.7
          default: return 9'h1FD;  // K29.7
        endcase
      return {1'b0, 8'(random.below(256))};
    endfunction

    function entry_t make_filler();
      entry_t entry;
      entry = make_data(-1);
      entry.id = -1;
      return entry;
    endfunction

    function entry_t make_data(longint id);
      entry_t entry;
      entry.id            = id;
      entry.marker        = 0;
      entry.skp           = 0;
      entry.bad_code      = 0;
      entry.bad_pair      = 0;
      entry.control_known = 1;
      entry.payload       = '0;
      if (symbols()) begin
        entry.header = 4'b0000;
        for (int j = 0; j < 12; j++)
          entry.payload[9*j +: 9] = random_symbol(id >= 0);
        for (int k = 0; k < 4; k++)
          entry.control[k] = entry.payload[27*k + 8] | entry.payload[27*k + 17] | entry.payload[27*k + 26];
        return entry;
      end

      for (int k = 0; k < 4; k++)
        entry.payload[32*k +: 32] = random.word();
      if (id >= 0 && random.below(8) == 0) begin
        entry.header  = HDR_CTRL;
        entry.control = 4'hF;
        if (entry.payload[31:0] == marker_word)
          entry.payload[31:0] = ~marker_word;
      end else begin
        entry.header  = HDR_DATA;
        entry.control = 4'h0;
      end

      if (id >= 0 && header_errors > 0) begin
        if (header_error_wait == 0) begin
          entry.header        = (header_errors % 2 == 0) ? 4'b0000 : 4'b1111;
          entry.control_known = 0;
          header_errors--;
          header_error_wait = header_error_gap - 1;
        end else begin
          header_error_wait--;
        end
      end
      return entry;
    endfunction

    function entry_t make_entry(longint id);
      entry_t      entry;
      int          position;
      logic [31:0] sequence_number;
      logic [31:0] skp_word;

      position        = int'((id - marker_offset + period) % period);
      sequence_number = 32'((id - marker_offset) / period);

      if (position == 0 && !suppress_markers) begin
        entry = make_data(id);
        entry.marker        = 1;
        entry.control_known = 1;
        if (symbols()) begin
          entry.payload[8:0]   = 9'h1BC;
          entry.payload[35:27] = {1'b0, sequence_number[7:0]};
          entry.payload[44:36] = {1'b0, sequence_number[15:8]};
          entry.payload[53:45] = {1'b0, sequence_number[23:16]};
          for (int k = 0; k < 4; k++)
            entry.control[k] = entry.payload[27*k + 8] | entry.payload[27*k + 17] | entry.payload[27*k + 26];
        end else begin
          entry.header  = HDR_CTRL;
          entry.control = 4'hF;
          entry.payload = {random.word(), ~sequence_number, sequence_number, marker_word};
        end
        return entry;
      end

      // SKP blocks are ordinary control blocks in DisplayPort modes, and both patterns go out there.
      if (skp_position >= 0 && position >= skp_position && (position - skp_position) % skp_spacing == 0 &&
          !symbols()) begin
        if (proto == PROTO_USB4 || (proto == PROTO_DP128 && sequence_number[0]))
          skp_word = SKP_USB4;
        else
          skp_word = SKP_USB32;
        entry.id            = id;
        entry.header        = HDR_CTRL;
        entry.control       = 4'hF;
        entry.control_known = 1;
        entry.marker        = 0;
        entry.bad_code      = 0;
        entry.bad_pair      = 0;
        entry.skp           = (proto == PROTO_USB4 || proto == PROTO_USB32);
        entry.payload       = {4{skp_word}};
        return entry;
      end

      entry = make_data(id);

      // A code error decodes to K30.7
      if (symbols() && code_errors > 0) begin
        if (code_error_wait == 0) begin
          entry.bad_code       = !code_error_pairs;
          entry.bad_pair       = code_error_pairs;
          entry.payload[44:36] = 9'h1FE;
          if (code_error_pairs)
            entry.payload[53:45] = 9'h1FE;
          entry.control[1]     = 1;
          code_errors--;
          code_error_wait = code_error_gap - 1;
        end else begin
          code_error_wait--;
        end
      end
      return entry;
    endfunction
  endclass

endpackage
