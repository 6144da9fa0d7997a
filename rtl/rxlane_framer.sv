// Alignment state machine, marker and phase tags, and FIFO entry assembly.
module rxlane_framer
  import rxfab_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic [1:0]   proto,
  input  logic [31:0]  marker,
  input  logic         flush,

  // 128B/132B BLOCKS
  input  logic         frame_start,    // aligner found the pattern at the gearbox input
  input  logic         block_valid,
  input  logic [131:0] block,
  input  logic         header_error,

  // 8B/10B SYMBOLS
  input  logic         symbols_valid,
  input  logic         symbols_start,
  input  logic [35:0]  symbols,
  input  logic [3:0]   symbol_error,

  // SKIP ELASTICITY
  input  logic         short_entry,    // write this SKP block as three words
  input  logic         extra_entry,    // write the last entry again as one SKP word
  input  logic         skip_error,
  output logic         block_cycle,
  output logic         marker_written,
  output logic         skip_written,

  // STATE AND EVENTS
  output logic         search,
  output logic         locked,
  output logic         wr_en,
  output logic [137:0] wr_entry,
  output logic         hdr_err,
  output logic         code_err,
  output logic         lock_loss
);

  localparam logic [8:0] K28_5 = 9'h1BC;

  logic        comma_mode;
  logic        usb_mode;
  logic [31:0] skip_word;

  assign comma_mode = proto == PROTO_DP8B10B;
  assign usb_mode = (proto == PROTO_USB4) || (proto == PROTO_USB32);
  assign skip_word = (proto == PROTO_USB32) ? SKP_USB32 : SKP_USB4;

  // STATE
  logic       verify;
  logic       first_block;            // 128b/132b: the block that was found
  logic [1:0] word_index;             // 8b/10b: word of the entry
  logic [2:0] error_count;
  logic [5:0] window;                 // position in the error window
  logic [2:0] phase;                  // phase of the next entry
  logic       writing;

  // 128B/132B BLOCK CHECKS
  logic block_event;
  logic block_control;
  logic block_marker;
  logic block_skip;

  assign block_event = !comma_mode && block_valid;
  assign block_control = block[3:0] == HDR_CTRL;
  assign block_marker = block_control && (block[35:4] == marker);
  assign block_skip = usb_mode && block_control && (block[131:4] == {4{skip_word}});

  // 8B/10B SYMBOL CHECKS
  logic       word_event;
  logic [3:0] comma;
  logic [2:0] symbol_errors;
  logic       misplaced_comma;
  logic       entry_first;
  logic       entry_last;

  assign word_event = comma_mode && symbols_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      comma[s] = (symbols[9*s +: 9] == K28_5) && !symbol_error[s];
    end
  end

  assign symbol_errors = 3'(symbol_error[0]) + 3'(symbol_error[1]) + 3'(symbol_error[2]) + 3'(symbol_error[3]);
  assign entry_first = word_index == 2'd0;
  assign entry_last = word_index == 2'd2;
  assign misplaced_comma = (|comma[3:1]) || (comma[0] && !entry_first);

  // ERROR WINDOW
  // In VERIFY errors add up without a window. In LOCKED the count restarts at
  // the first block or word of every window of 64.
  logic       any_event;
  logic [2:0] error_increment;
  logic [2:0] error_base;
  logic [3:0] error_total;
  logic       too_many;
  logic       bad_comma;

  assign any_event = block_event || word_event;
  assign error_increment = comma_mode ? symbol_errors : 3'(header_error);
  assign error_base = (locked && (window == 6'd0)) ? 3'd0 : error_count;
  assign error_total = 4'(error_base) + 4'(error_increment);
  assign too_many = error_total >= 4'd4;
  assign bad_comma = comma_mode && misplaced_comma;

  // TRANSITIONS
  logic start_event;
  logic lock_event;
  logic lose_event;
  logic verify_fail;
  logic locked_next;

  assign search = !verify && !locked;
  assign start_event = run && search && (comma_mode ? symbols_start : frame_start);
  assign verify_fail = verify && any_event && (too_many || bad_comma);
  assign lock_event = run && verify && any_event && !too_many && !bad_comma && (comma_mode ? (comma[0] && entry_first) : (block_marker && !first_block));
  assign lose_event = run && locked && any_event && (too_many || bad_comma);
  assign locked_next = lock_event || (run && locked && !lose_event);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      verify <= 1'b0;
      locked <= 1'b0;
    end else begin
      verify <= start_event || (verify && !verify_fail && !lock_event);
      locked <= locked_next;
    end
  end

  // COUNTERS
  logic entry_start;
  logic [2:0] entry_phase;

  assign entry_start = block_event || (word_event && entry_first);
  assign entry_phase = lock_event ? 3'd0 : phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_block <= 1'b0;
      word_index <= '0;
      error_count <= '0;
      window <= '0;
      phase <= '0;
    end else begin
      if (start_event) begin
        first_block <= 1'b1;
      end else if (block_event) begin
        first_block <= 1'b0;
      end

      if (start_event) begin
        word_index <= 2'd1;
      end else if (word_event) begin
        word_index <= entry_last ? 2'd0 : word_index + 2'd1;
      end

      if (start_event) begin
        error_count <= '0;
      end else if (lock_event) begin
        error_count <= error_increment;
      end else if (any_event && !search) begin
        error_count <= error_total[2:0];
      end

      if (lock_event) begin
        window <= 6'd1;
      end else if (locked && any_event) begin
        window <= window + 6'd1;
      end

      if (locked_next && entry_start) begin
        phase <= entry_phase + 3'd1;
      end
    end
  end

  // WRITE DECISION
  // Writing starts with a marker after lock and after each flush.
  logic entry_marker;
  logic write_block;
  logic write_word;
  logic write_extra;
  logic [2:0] load_slice;
  logic load_first;

  assign write_block = block_event && locked_next && !flush && (writing || block_marker);
  assign write_word = word_event && locked_next && entry_last && !flush && (writing || entry_marker);
  assign write_extra = extra_entry && locked_next && !flush;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      load_slice[k] = write_block || (word_event && locked_next && (word_index == 2'(k)));
    end
  end

  assign load_first = load_slice[0];

  always_ff @(posedge clk) begin
    if (rst || flush || !locked_next) begin
      writing <= 1'b0;
    end else if ((write_block && block_marker) || (write_word && entry_marker)) begin
      writing <= 1'b1;
    end
  end

  assign block_cycle = block_event;
  assign marker_written = write_block && block_marker;
  assign skip_written = write_block && block_skip;

  // ENTRY REGISTER
  // In 8b/10b mode each word fills its slice as it arrives and the third word
  // writes the entry. An added SKP entry reuses the SKP block still held here,
  // since all four of its words are the SKP word, so only the word count changes.
  logic [35:0] slice_data [3];
  logic [1:0]  count_field;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slice_data[k] = comma_mode ? symbols : block[4+36*k +: 36];
    end
  end

  assign count_field = short_entry ? 2'd2 : 2'd3;
  assign entry_marker = wr_entry[132];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (load_slice[k]) begin
        wr_entry[36*k +: 36] <= slice_data[k];
      end
    end
    if (load_first) begin
      wr_entry[127:108] <= comma_mode ? 20'd0 : block[131:112];
      wr_entry[131:128] <= comma_mode ? 4'd0 : block[3:0];
      wr_entry[132] <= comma_mode ? comma[0] : block_marker;
      wr_entry[137:135] <= entry_phase;
    end
    if (load_first || write_extra) begin
      wr_entry[134:133] <= write_extra ? 2'd0 : count_field;
    end
  end

  // OUTPUT EVENTS
  // A word can carry up to four code errors, but code_err crosses one a cycle, so the rest
  // wait in code_backlog. Its 255 matches the saturation of the lane's counter.
  logic [2:0] code_new;
  logic [8:0] code_total;
  logic [7:0] code_backlog;

  assign code_new = (word_event && !search) ? symbol_errors : 3'd0;
  assign code_total = {1'b0, code_backlog} + 9'(code_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      hdr_err <= 1'b0;
      code_err <= 1'b0;
      code_backlog <= '0;
      lock_loss <= 1'b0;
    end else begin
      wr_en <= write_block || write_word || write_extra;
      hdr_err <= (block_event && header_error && !search) || skip_error;
      code_err <= code_total != 9'd0;
      code_backlog <= (code_total > 9'd256) ? 8'd255 : (code_total == 9'd0) ? 8'd0 : 8'(code_total - 9'd1);
      lock_loss <= lose_event;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!wr_en || locked);
      assert (!extra_entry || !block_event);
    end
  end

endmodule
