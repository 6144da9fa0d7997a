package scoreboard_pkg;
  import rxfab_pkg::*;
  import lane_model_pkg::*;

  // Where a delivered word came from: transmit block number and word, 4 for an added SKP unit.
  typedef struct {
    longint id;
    int     word;
    bit     known;
  } label_t;

  localparam label_t UNKNOWN = '{0, 0, 1'b0};

  function automatic logic [33:0] expected_word(entry_t entry, int k, bit symbols);
    logic [31:0] data;
    data = symbols ? {5'b0, entry.payload[27*k +: 27]} : entry.payload[32*k +: 32];
    return {entry.control[k], k == 0, data};
  endfunction

  // LANE CHECKER
  // Follows one lane's delivered words through the entries its transmitter sent. The first
  // word must start a marker. After that every entry comes once and in order, except for a
  // SKP unit added or dropped at a SKP block (USB), entries left out before a marker by a
  // drift correction, and a restart at a later marker after a realignment.
  class lane_checker;
    localparam int UNSYNCED = 0;
    localparam int MARKER_SEEN = 1;
    localparam int SYNCED = 2;
    localparam int LOST = 3;

    string           name;
    lane_transmitter tx;
    bit              symbols;
    bit              usb;
    logic [31:0]     skp_word;
    int              state;
    bit              was_synced;
    bit              pending_drift;
    bit              lost;                // resynchronizing after a reported fault
    int              word_index;
    bit              after_skp;
    longint          after_skp_id;
    int              markers_since_adjust;

    longint          words;
    longint          entries;
    longint          adds;
    longint          drops;
    longint          resyncs;
    longint          drift_entries;
    longint          adjusted [$];        // SKP block of every unit added or dropped, in order

    function new(string name, lane_transmitter tx);
      this.name            = name;
      this.tx              = tx;
      symbols              = tx.symbols();
      usb                  = (tx.proto == PROTO_USB4 || tx.proto == PROTO_USB32);
      skp_word             = (tx.proto == PROTO_USB4) ? SKP_USB4 : SKP_USB32;
      state                = UNSYNCED;
      markers_since_adjust = 1000;
    endfunction

    function bit marker_start(logic [33:0] w);
      if (!(w[33] && w[32]))
        return 0;
      return symbols ? (w[8:0] == 9'h1BC) : (w[31:0] == tx.marker_word);
    endfunction

    function bit word_matches(logic [33:0] w, entry_t entry, int k);
      logic [33:0] wanted;
      wanted = expected_word(entry, k, symbols);
      return entry.control_known ? (w === wanted) : (w[32:0] === wanted[32:0]);
    endfunction

    function void take_word(output label_t label);
      entry_t entry;
      entry = tx.sent[0];
      label = '{entry.id, word_index, 1'b1};
      words++;
      if (word_index == 0)
        after_skp = 0;
      word_index++;
      if (word_index == 4) begin
        entries++;
        if (entry.marker)
          markers_since_adjust++;
        after_skp    = usb && entry.skp;
        after_skp_id = entry.id;
        void'(tx.sent.pop_front());
        word_index = 0;
      end
    endfunction

    // Returns "" or the reason of a failure. current labels this word; resolved labels the
    // previous one when it started a marker that is identified only now.
    function string observe(logic [33:0] w, bit resync_ok, bit drift_ok,
                            output label_t current, output label_t resolved);
      current  = UNKNOWN;
      resolved = UNKNOWN;

      if (state == MARKER_SEEN)
        return resolve_marker(w, current, resolved);

      if (state == UNSYNCED || state == LOST) begin
        if (!marker_start(w)) begin
          if (state == LOST)
            return "";
          state = LOST;
          return $sformatf("first word %h does not start a marker", w);
        end
        lost          = (state == LOST);
        state         = MARKER_SEEN;
        pending_drift = 0;
        return "";
      end

      // Every marker starts with the same word, so while a restart is allowed a marker is
      // identified by its second word even where the next entry is a marker too.
      if (marker_start(w) && word_index == 0 && (resync_ok || drift_ok)) begin
        lost          = 0;
        state         = MARKER_SEEN;
        pending_drift = !resync_ok;
        return "";
      end

      if (tx.sent.size() == 0)
        return $sformatf("word %h arrived with no entry left to deliver", w);
      if (word_matches(w, tx.sent[0], word_index)) begin
        take_word(current);
        return "";
      end

      // SKP UNIT ADDED BEHIND A SKP BLOCK
      if (after_skp && word_index == 0 && w === {2'b11, skp_word}) begin
        if (markers_since_adjust < 3)
          return "SKP units adjusted less than three markers apart";
        current              = '{after_skp_id, 4, 1'b1};
        after_skp            = 0;
        markers_since_adjust = 0;
        adjusted.push_back(after_skp_id);
        adds++;
        words++;
        return "";
      end

      // SKP UNIT DROPPED FROM A SKP BLOCK
      if (usb && tx.sent[0].skp && word_index == 3 && tx.sent.size() > 1 && word_matches(w, tx.sent[1], 0)) begin
        if (markers_since_adjust < 3)
          return "SKP units adjusted less than three markers apart";
        markers_since_adjust = 0;
        adjusted.push_back(tx.sent[0].id);
        drops++;
        entries++;
        void'(tx.sent.pop_front());
        word_index = 0;
        take_word(current);
        return "";
      end

      // RESTART AT A LATER MARKER
      if (marker_start(w) && (resync_ok || (drift_ok && word_index == 0))) begin
        lost          = 0;
        state         = MARKER_SEEN;
        pending_drift = !resync_ok;
        return "";
      end

      // After a mismatch the checker waits for the next marker, so that one fault gives one report.
      state = LOST;
      return $sformatf("expected %h, got %h (block %0d word %0d)",
                       expected_word(tx.sent[0], word_index, symbols), w, tx.sent[0].id, word_index);
    endfunction

    // The second word of a marker holds its sequence number, which finds it among the entries sent.
    function string resolve_marker(logic [33:0] w, output label_t current, output label_t resolved);
      int found;
      int real_entries;

      found = -1;
      for (int j = 0; j < tx.sent.size(); j++)
        if (tx.sent[j].marker && word_matches(w, tx.sent[j], 1)) begin
          found = j;
          break;
        end
      if (found < 0) begin
        state = LOST;
        return $sformatf("marker with second word %h was never sent or was delivered before", w);
      end

      if (was_synced && !lost) begin
        real_entries = 0;
        for (int j = 0; j < found; j++)
          if (tx.sent[j].id >= 0)
            real_entries++;
        if (pending_drift && (found > 2 || real_entries > 1))
          return $sformatf("drift correction left out %0d entries before block %0d", found, tx.sent[found].id);
        if (pending_drift)
          drift_entries += found;
        else if (found > 0 || word_index > 0)
          resyncs++;
      end

      repeat (found)
        void'(tx.sent.pop_front());
      word_index = 0;
      after_skp  = 0;
      take_word(resolved);
      take_word(current);
      state      = SYNCED;
      was_synced = 1;
      return "";
    endfunction
  endclass

  // PORT CHECKER
  // Checks one port's output register: inactive slots zero, every active slot through its lane
  // checker, the words of all active slots from the same block and word in every valid cycle,
  // and, inside a measuring window, the spacing of block starts.
  class port_checker;
    string       name;
    lane_checker slot [4];
    int          cadence;
    bit          slot_timing;          // DisplayPort: block starts N or 2N cycles apart
    bit          quiet;                // any valid word is an error
    bit          resync_ok;
    bit          drift_ok;
    int          errors;
    int          printed;
    int          gaps_reported;

    label_t      previous [4];
    longint      previous_cycle;
    longint      valid_words;
    longint      last_valid_cycle;

    longint      window_start;         // 0 while no window is open
    longint      first_start [4];
    longint      last_start [4];
    longint      starts [4];
    longint      skipped_slots;
    longint      odd_gaps;

    function new(string name);
      this.name = name;
    endfunction

    function void watch(lane_checker lanes [4], int cadence, bit slot_timing);
      slot             = lanes;
      this.cadence     = (cadence < 7) ? 7 : cadence;
      this.slot_timing = slot_timing;
      foreach (previous[k])
        previous[k] = UNKNOWN;
      window_start = 0;
    endfunction

    function void error(longint cycle, string message);
      errors++;
      if (printed < 20) begin
        printed++;
        $display("BENCH ERROR %s at core cycle %0d (%0t): %s", name, cycle, $realtime, message);
      end
    endfunction

    function void open_window(longint cycle);
      window_start = cycle;
      foreach (starts[k]) begin
        starts[k]      = 0;
        first_start[k] = 0;
        last_start[k]  = 0;
      end
      skipped_slots = 0;
      odd_gaps      = 0;
    endfunction

    function void close_window();
      window_start = 0;
    endfunction

    function int first_active();
      foreach (slot[k])
        if (slot[k] != null)
          return k;
      return -1;
    endfunction

    // Slots skipped over the first FILL_BLOCKS blocks after the port starts at a marker,
    // which is the fill that raises each lane's occupancy to its target.
    localparam int FILL_BLOCKS = 24;
    int          fill_blocks;
    int          fill_skips;
    longint      fill_last_start;
    int          fills [$];            // slots skipped in each fill measured

    function void note_fill(longint cycle, bit restart);
      longint gap;
      if (restart) begin
        fill_blocks     = 1;
        fill_skips      = 0;
        fill_last_start = cycle;
        return;
      end
      if (fill_blocks == 0 || fill_blocks >= FILL_BLOCKS)
        return;
      gap = cycle - fill_last_start;
      if (gap % cadence == 0)
        fill_skips += int'(gap / cadence) - 1;
      fill_last_start = cycle;
      fill_blocks++;
      if (fill_blocks == FILL_BLOCKS)
        fills.push_back(fill_skips);
    endfunction

    function void note_start(int k, longint cycle);
      longint gap;
      if (window_start == 0 || cycle < window_start)
        return;
      if (starts[k] > 0 && k == first_active() && slot_timing) begin
        gap = cycle - last_start[k];
        if (gap % cadence != 0 || gap / cadence > 2) begin
          odd_gaps++;
          error(cycle, $sformatf("block start %0d cycles after the previous one, cadence %0d", gap, cadence));
        end else begin
          skipped_slots += gap / cadence - 1;
        end
      end
      if (starts[k] == 0)
        first_start[k] = cycle;
      last_start[k] = cycle;
      starts[k]++;
    endfunction

    // Mean core cycles per block over the window for the slowest active slot.
    function real worst_cycles_per_block();
      real worst;
      real mean;
      worst = 0.0;
      foreach (slot[k])
        if (slot[k] != null) begin
          if (starts[k] < 2)
            return 1.0e9;
          mean = real'(last_start[k] - first_start[k]) / real'(starts[k] - 1);
          if (mean > worst)
            worst = mean;
        end
      return worst;
    endfunction

    function void compare(label_t labels [4], longint cycle);
      int reference;
      reference = first_active();
      foreach (slot[k])
        if (slot[k] != null && !labels[k].known)
          return;
      foreach (slot[k])
        if (slot[k] != null && (labels[k].id != labels[reference].id || labels[k].word != labels[reference].word))
          error(cycle, $sformatf("slot %0d holds block %0d word %0d but slot %0d holds block %0d word %0d",
                                 k, labels[k].id, labels[k].word, reference, labels[reference].id,
                                 labels[reference].word));
    endfunction

    function void sample(longint cycle, logic valid, logic [135:0] data);
      label_t      current [4];
      label_t      resolved [4];
      logic [33:0] word;
      string       message;

      if ($isunknown(valid)) begin
        error(cycle, "valid is unknown");
        return;
      end

      // An inactive slot is zero in every cycle, valid or not
      if (!valid) begin
        foreach (slot[k])
          if (slot[k] == null && data[34*k +: 34] !== '0)
            error(cycle, $sformatf("inactive slot %0d carries %h while valid is low", k, data[34*k +: 34]));
        return;
      end
      if (quiet || first_active() < 0) begin
        error(cycle, "valid while the port must be quiet");
        return;
      end
      if (last_valid_cycle != 0 && cycle - last_valid_cycle > 100 && gaps_reported < 10) begin
        gaps_reported++;
        $display("%s: no valid word from core cycle %0d to %0d (%0t)", name, last_valid_cycle, cycle, $realtime);
      end
      valid_words++;
      last_valid_cycle = cycle;

      foreach (slot[k]) begin
        current[k]  = UNKNOWN;
        resolved[k] = UNKNOWN;
        word        = data[34*k +: 34];
        if (slot[k] == null) begin
          if (word !== '0)
            error(cycle, $sformatf("inactive slot %0d carries %h", k, word));
          continue;
        end
        message = slot[k].observe(word, resync_ok, drift_ok, current[k], resolved[k]);
        if (message != "")
          error(cycle, {slot[k].name, ": ", message});
        if (resolved[k].known) begin
          previous[k] = resolved[k];
          note_start(k, previous_cycle);
          if (k == first_active())
            note_fill(previous_cycle, 1);
        end
        if (current[k].known && current[k].word == 0) begin
          note_start(k, cycle);
          if (k == first_active())
            note_fill(cycle, 0);
        end
      end

      compare(previous, previous_cycle);
      previous       = current;
      previous_cycle = cycle;
    endfunction

    // SKP adjustments made by every active lane of the port at the same SKP blocks
    function int paired_adjustments();
      int reference;
      reference = first_active();
      if (reference < 0)
        return 0;
      foreach (slot[k])
        if (slot[k] != null && slot[k].adjusted.size() != slot[reference].adjusted.size())
          return 0;
      return slot[reference].adjusted.size();
    endfunction

    function void check_adjustments();
      int reference;
      int count;
      reference = first_active();
      if (reference < 0)
        return;
      foreach (slot[k])
        if (slot[k] != null && k != reference) begin
          count = slot[k].adjusted.size() < slot[reference].adjusted.size() ? slot[k].adjusted.size() :
                                                                              slot[reference].adjusted.size();
          for (int j = 0; j < count; j++)
            if (slot[k].adjusted[j] != slot[reference].adjusted[j]) begin
              error(previous_cycle, $sformatf("SKP adjustment %0d after block %0d on slot %0d but block %0d on slot %0d",
                                              j, slot[k].adjusted[j], k, slot[reference].adjusted[j], reference));
              break;
            end
          if (slot[k].adjusted.size() != slot[reference].adjusted.size())
            error(previous_cycle, $sformatf("%0d SKP adjustments on slot %0d but %0d on slot %0d",
                                            slot[k].adjusted.size(), k, slot[reference].adjusted.size(), reference));
        end
    endfunction

    function void finish();
      compare(previous, previous_cycle);
      check_adjustments();
    endfunction
  endclass

endpackage
