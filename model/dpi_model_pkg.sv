// ----------------------------------------------------------------------
// dpi_model_pkg.sv
// Reference model of the signature classifier
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package dpi_model_pkg;

  // ====================================================================
  // Sizes and codes
  // ====================================================================

  localparam int SLICES        = 4;
  localparam int SLICE_RULES   = 256;
  localparam int RULE_COUNT    = SLICES * SLICE_RULES;
  localparam int LANE_MACROS   = 16;
  localparam int TABLE_DEPTH   = 256;
  localparam int CONTEXT_COUNT = 256;
  localparam int DEFAULT_KEY   = RULE_COUNT;
  localparam int CANDIDATE_LIMIT  = 64;
  localparam int DEFAULT_MARGIN   = 12;

  localparam logic [1:0] STATUS_MATCHED  = 2'b01;
  localparam logic [1:0] STATUS_NO_MATCH = 2'b10;
  localparam logic [1:0] STATUS_EVICTED  = 2'b11;

  typedef logic [127:0]          entry_t;
  typedef logic [RULE_COUNT-1:0] vector_t;

  // ====================================================================
  // Rule in value and mask form
  // ====================================================================

  class dpi_rule;
    int         index;
    string      name;
    logic [7:0] value [2][32];
    logic [7:0] mask  [2][32];

    function new(int index, string name);
      this.index = index;
      this.name  = name;
      for (int d = 0; d < 2; d++) begin
        for (int p = 0; p < 32; p++) begin
          value[d][p] = 8'h00;
          mask[d][p]  = 8'h00;
        end
      end
    endfunction

    // Bytes of text at a payload offset, fully masked
    function void match_text(int dir, int offset, string text);
      for (int i = 0; i < text.len(); i++) begin
        value[dir][offset + i] = text[i];
        mask[dir][offset + i]  = 8'hFF;
      end
    endfunction

    function void match_byte(int dir, int offset, logic [7:0] byte_value, logic [7:0] byte_mask);
      value[dir][offset] = byte_value & byte_mask;
      mask[dir][offset]  = byte_mask;
    endfunction

    function bit accepts_nibble(int dir, int word, int lane, logic [3:0] nibble);
      logic [7:0] byte_value;
      logic [7:0] byte_mask;
      logic [3:0] nibble_value;
      logic [3:0] nibble_mask;
      byte_value = value[dir][4 * word + lane / 2];
      byte_mask  = mask[dir][4 * word + lane / 2];
      nibble_value = (lane % 2 == 1) ? byte_value[7:4] : byte_value[3:0];
      nibble_mask  = (lane % 2 == 1) ? byte_mask[7:4] : byte_mask[3:0];
      return ((nibble ^ nibble_value) & nibble_mask) == 4'h0;
    endfunction

    function bit constrains(int dir, int word, int lane);
      logic [7:0] byte_mask;
      byte_mask = mask[dir][4 * word + lane / 2];
      return (lane % 2 == 1) ? (byte_mask[7:4] != 4'h0) : (byte_mask[3:0] != 4'h0);
    endfunction
  endclass

  // ====================================================================
  // Table address helpers
  // ====================================================================

  function automatic int table_address(bit dir, int word, logic [3:0] nibble);
    return (int'(dir) << 7) | (word << 4) | int'(nibble);
  endfunction

  function automatic int lane_select(int lane, bit high);
    return lane * 2 + int'(high);
  endfunction

  function automatic logic [7:0] flow_slot(logic [19:0] flow);
    return flow[7:0] ^ flow[15:8] ^ {4'b0000, flow[19:16]};
  endfunction

  // ====================================================================
  // Write records kept while their effect is uncertain
  // ====================================================================

  class table_write;
    logic [3:0]  slices;
    logic [15:0] selects;
    int          address;
    entry_t      new_value;
    entry_t      old_value [SLICES][LANE_MACROS];
    longint      start_cycle;
    longint      end_cycle;
    bit          open;
  endclass

  class action_write;
    int          key;
    logic [31:0] old_value;
    bit          old_known;
    logic [31:0] new_value;
    bit          new_known;
    longint      start_cycle;
    longint      end_cycle;
    bit          open;
  endclass

  // ====================================================================
  // Expected record
  // ====================================================================

  class expected_record;
    logic [1:0]  status [$];
    int          rule [$];
    logic [19:0] flow;
    longint      accept_cycle;
    int          window;

    function string describe();
      string text;
      text = $sformatf("flow %05h window %0d accepted at cycle %0d:", flow, window, accept_cycle);
      foreach (status[i]) begin
        text = {text, $sformatf(" (status %0b rule %0d)", status[i], rule[i])};
      end
      return text;
    endfunction
  endclass

  // ====================================================================
  // Flow context
  // ====================================================================

  typedef struct {
    bit          valid;
    bit          done;
    bit [1:0]    seen;
    logic [19:0] flow;
  } context_t;

  class vector_set;
    vector_t members [$];

    function void add(vector_t value);
      foreach (members[i]) begin
        if (members[i] == value) return;
      end
      members.push_back(value);
    endfunction
  endclass

  // ====================================================================
  // Model
  // ====================================================================

  class dpi_model;

    // tables
    entry_t      lane_table [SLICES][LANE_MACROS][TABLE_DEPTH];
    bit          table_known [SLICES][LANE_MACROS];
    table_write  table_writes [$];

    // actions
    logic [31:0] actions [RULE_COUNT + 1];
    bit          action_known [RULE_COUNT + 1];
    action_write action_writes [$];

    // contexts and stored vectors
    context_t    contexts [CONTEXT_COUNT];
    vector_set   stored [CONTEXT_COUNT];

    // framing
    int          word_index;
    bit          discarding;
    logic [31:0] window_words [8];
    longint      window_cycles [8];
    logic [20:0] window_user;
    int          window_count;

    // counters
    int unsigned windows;
    int unsigned malformed;
    int unsigned repeated;
    int unsigned records;
    int unsigned evictions;

    // registers
    bit          enable;
    int          rules_per_slice;

    // predictions
    expected_record expected [$];
    longint      window_ends [$];
    int          errors;

    function new();
      for (int k = 0; k < SLICES; k++) begin
        for (int s = 0; s < LANE_MACROS; s++) begin
          table_known[k][s] = 0;
        end
      end
      for (int r = 0; r <= RULE_COUNT; r++) begin
        actions[r]      = 32'h0;
        action_known[r] = 0;
      end
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        stored[c] = new();
      end
      window_count    = 0;
      errors          = 0;
      rules_per_slice = SLICE_RULES;
      reset_core();
    endfunction

    function void error(string text);
      errors++;
      $display("MODEL ERROR: %s", text);
    endfunction

    // ------------------------------------------------------------------
    // Core reset, flush and MBIST
    // ------------------------------------------------------------------

    function void clear_contexts();
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        contexts[c].valid = 0;
        contexts[c].done  = 0;
        contexts[c].seen  = 2'b00;
        contexts[c].flow  = 20'h0;
        stored[c].members.delete();
      end
    endfunction

    function void reset_core();
      clear_contexts();
      word_index = 0;
      discarding = 0;
      windows    = 0;
      malformed  = 0;
      repeated   = 0;
      records    = 0;
      evictions  = 0;
      enable     = 0;
      actions[DEFAULT_KEY]      = 32'h0;
      action_known[DEFAULT_KEY] = 1;
      drop_uncertain_default();
      expected.delete();
    endfunction

    function void drop_uncertain_default();
      action_write kept [$];
      foreach (action_writes[i]) begin
        if (action_writes[i].key != DEFAULT_KEY) kept.push_back(action_writes[i]);
      end
      action_writes = kept;
    endfunction

    function void flush();
      clear_contexts();
    endfunction

    // A run overwrites every macro of the selected controllers: select[0] top, select[1 + k] slice k.
    // Records formed before the run keep the actions they read.
    function void mbist_run(logic [4:0] select, longint cycle);
      for (int k = 0; k < SLICES; k++) begin
        if (select[1 + k]) begin
          for (int s = 0; s < LANE_MACROS; s++) begin
            table_known[k][s] = 0;
          end
        end
      end
      if (select[0]) begin
        for (int r = 0; r < RULE_COUNT; r++) begin
          action_write write;
          write = new();
          write.key         = r;
          write.old_value   = actions[r];
          write.old_known   = action_known[r];
          write.new_value   = 32'h0;
          write.new_known   = 0;
          write.start_cycle = cycle;
          write.end_cycle   = cycle;
          write.open        = 0;
          action_writes.push_back(write);
          action_known[r] = 0;
        end
      end
      table_writes.delete();
      clear_contexts();
    endfunction

    // ------------------------------------------------------------------
    // Rule to lane entries
    // ------------------------------------------------------------------

    // Sets the rule's bit in every entry of its half of the slice
    function void load_rule(dpi_rule rule);
      int slice;
      int local_rule;
      bit high;
      int bit_index;
      slice      = rule.index / SLICE_RULES;
      local_rule = rule.index % SLICE_RULES;
      high       = local_rule >= 128;
      bit_index  = local_rule % 128;
      for (int lane = 0; lane < 8; lane++) begin
        for (int dir = 0; dir < 2; dir++) begin
          for (int word = 0; word < 8; word++) begin
            for (int nibble = 0; nibble < 16; nibble++) begin
              lane_table[slice][lane_select(lane, high)][table_address(dir, word, nibble)][bit_index] =
                rule.accepts_nibble(dir, word, lane, nibble);
            end
          end
        end
      end
    endfunction

    // A rule that no nibble satisfies at one position never survives
    function void kill_rule(int index, bit dir, int word, int lane);
      int slice;
      int local_rule;
      bit high;
      slice      = index / SLICE_RULES;
      local_rule = index % SLICE_RULES;
      high       = local_rule >= 128;
      for (int nibble = 0; nibble < 16; nibble++) begin
        lane_table[slice][lane_select(lane, high)][table_address(dir, word, nibble)][local_rule % 128] = 1'b0;
      end
    endfunction

    function void set_all_tables(entry_t value);
      for (int k = 0; k < SLICES; k++) begin
        for (int s = 0; s < LANE_MACROS; s++) begin
          for (int a = 0; a < TABLE_DEPTH; a++) begin
            lane_table[k][s][a] = value;
          end
          table_known[k][s] = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Register writes seen from the AHB side
    // ------------------------------------------------------------------

    static function logic [3:0] slice_set(int slice, bit all_slices);
      return all_slices ? 4'hF : (4'h1 << slice);
    endfunction

    static function logic [15:0] select_set(int select, bit all_lanes);
      return all_lanes ? 16'hFFFF : (16'h0001 << select);
    endfunction

    // A fill runs with the stream idle, so it takes effect at once
    function void table_fill(logic [3:0] slices, logic [15:0] selects, entry_t value);
      for (int k = 0; k < SLICES; k++) begin
        for (int s = 0; s < LANE_MACROS; s++) begin
          if (slices[k] && selects[s]) begin
            for (int a = 0; a < TABLE_DEPTH; a++) begin
              lane_table[k][s][a] = value;
            end
            table_known[k][s] = 1;
          end
        end
      end
    endfunction

    function table_write table_commit_start(logic [3:0] slices, logic [15:0] selects, int address,
                                            entry_t value, longint cycle);
      table_write write;
      write = new();
      write.slices      = slices;
      write.selects     = selects;
      write.address     = address;
      write.new_value   = value;
      write.start_cycle = cycle;
      write.end_cycle   = 0;
      write.open        = 1;
      for (int k = 0; k < SLICES; k++) begin
        for (int s = 0; s < LANE_MACROS; s++) begin
          write.old_value[k][s] = lane_table[k][s][address];
          if (slices[k] && selects[s]) begin
            lane_table[k][s][address] = value;
          end
        end
      end
      close_superseded_table(write);
      table_writes.push_back(write);
      return write;
    endfunction

    function void table_commit_end(table_write write, longint cycle);
      write.end_cycle = cycle;
      write.open      = 0;
    endfunction

    // Settles a write whose outcome was left open
    function void table_commit_settle(table_write write, bit taken, longint cycle);
      table_write kept [$];
      if (taken) begin
        write.open      = 0;
        write.end_cycle = cycle;
        return;
      end
      for (int k = 0; k < SLICES; k++) begin
        for (int s = 0; s < LANE_MACROS; s++) begin
          if (write.slices[k] && write.selects[s]) begin
            lane_table[k][s][write.address] = write.old_value[k][s];
          end
        end
      end
      foreach (table_writes[i]) begin
        if (table_writes[i] != write) kept.push_back(table_writes[i]);
      end
      table_writes = kept;
    endfunction

    // A write whose outcome stays uncertain is closed by the next write of the same entry
    function void close_superseded_table(table_write write);
      foreach (table_writes[i]) begin
        if (table_writes[i].open && table_writes[i].address == write.address &&
            (table_writes[i].slices & write.slices) == table_writes[i].slices &&
            (table_writes[i].selects & write.selects) == table_writes[i].selects) begin
          table_writes[i].open      = 0;
          table_writes[i].end_cycle = write.start_cycle;
        end
      end
    endfunction

    function action_write action_commit_start(int key, logic [31:0] value, longint cycle);
      action_write write;
      write = new();
      write.key         = key;
      write.old_value   = actions[key];
      write.old_known   = action_known[key];
      write.new_value   = value;
      write.new_known   = 1;
      write.start_cycle = cycle;
      write.open        = 1;
      foreach (action_writes[i]) begin
        if (action_writes[i].open && action_writes[i].key == key) begin
          action_writes[i].open      = 0;
          action_writes[i].end_cycle = cycle;
        end
      end
      actions[key]      = value;
      action_known[key] = 1;
      action_writes.push_back(write);
      return write;
    endfunction

    // DEFAULT_ACTION is read when the record is formed, after the word 7 edge, so a word 7 edge
    // less than DEFAULT_MARGIN cycles before the address phase may already see the new value
    function action_write default_action_start(logic [31:0] value, longint address_cycle);
      action_write write;
      write = action_commit_start(DEFAULT_KEY, value, address_cycle);
      write.start_cycle = address_cycle - DEFAULT_MARGIN + 1;
      return write;
    endfunction

    function void action_commit_end(action_write write, longint cycle);
      write.end_cycle = cycle;
      write.open      = 0;
    endfunction

    function void action_commit_settle(action_write write, bit taken, longint cycle);
      action_write kept [$];
      if (taken) begin
        write.open      = 0;
        write.end_cycle = cycle;
        return;
      end
      actions[write.key]      = write.old_value;
      action_known[write.key] = write.old_known;
      foreach (action_writes[i]) begin
        if (action_writes[i] != write) kept.push_back(action_writes[i]);
      end
      action_writes = kept;
    endfunction

    // Drops history that no pending window or record can reach
    function void prune(longint now);
      longint horizon;
      table_write  kept_tables [$];
      action_write kept_actions [$];
      horizon = now - 64;
      if (word_index > 0 && window_cycles[0] < horizon) horizon = window_cycles[0];
      foreach (expected[i]) begin
        if (expected[i].accept_cycle < horizon) horizon = expected[i].accept_cycle;
      end
      horizon = horizon - 16;
      foreach (table_writes[i]) begin
        if (table_writes[i].open || table_writes[i].end_cycle >= horizon) kept_tables.push_back(table_writes[i]);
      end
      table_writes = kept_tables;
      foreach (action_writes[i]) begin
        if (action_writes[i].open || action_writes[i].end_cycle >= horizon) kept_actions.push_back(action_writes[i]);
      end
      action_writes = kept_actions;
    endfunction

    // ------------------------------------------------------------------
    // Stream words and framing
    // ------------------------------------------------------------------

    function void stream_word(logic [31:0] data, bit last, logic [20:0] user, longint cycle);
      if (discarding) begin
        if (last) discarding = 0;
        return;
      end
      if (word_index == 0) window_user = user;
      window_words[word_index]  = data;
      window_cycles[word_index] = cycle;
      if (word_index == 7) begin
        word_index = 0;
        if (last) begin
          window_end();
        end else begin
          malformed++;
          discarding = 1;
        end
      end else if (last) begin
        malformed++;
        word_index = 0;
      end else begin
        word_index++;
      end
    endfunction

    // Partial window lost to a core reset
    function void drop_partial_window();
      word_index = 0;
      discarding = 0;
    endfunction

    // ------------------------------------------------------------------
    // Window vector with uncertain table writes
    // ------------------------------------------------------------------

    function bit write_touches(table_write write, bit dir, int slice, int select, int address);
      return write.slices[slice] && write.selects[select] && write.address == address;
    endfunction

    function vector_t window_vector(bit dir, table_write writes [$], int bounds [$]);
      vector_t result;
      result = '1;
      for (int word = 0; word < 8; word++) begin
        for (int lane = 0; lane < 8; lane++) begin
          logic [3:0] nibble;
          int address;
          nibble  = window_words[word][4 * lane +: 4];
          address = table_address(dir, word, nibble);
          for (int slice = 0; slice < SLICES; slice++) begin
            for (int high = 0; high < 2; high++) begin
              int select;
              entry_t value;
              select = lane_select(lane, high);
              if (!table_known[slice][select]) begin
                error($sformatf("window reads slice %0d macro %0d, whose contents are unknown", slice, select));
              end
              value = lane_table[slice][select][address];
              for (int i = writes.size() - 1; i >= 0; i--) begin
                if (word < bounds[i] && write_touches(writes[i], dir, slice, select, address)) begin
                  value = writes[i].old_value[slice][select];
                end
              end
              result[slice * SLICE_RULES + high * 128 +: 128] &= value;
            end
          end
        end
      end
      return result;
    endfunction

    function bit window_uses(table_write write, bit dir);
      for (int word = 0; word < 8; word++) begin
        for (int lane = 0; lane < 8; lane++) begin
          int address;
          address = table_address(dir, word, window_words[word][4 * lane +: 4]);
          if (write.address == address && (write.selects[lane_select(lane, 0)] || write.selects[lane_select(lane, 1)])) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Every split of the window's words into old and new reads of each uncertain write
    function void window_vectors(bit dir, vector_set result);
      table_write relevant [$];
      int low [$];
      int high [$];
      int bounds [$];
      foreach (table_writes[i]) begin
        table_write write;
        int first;
        int last;
        write = table_writes[i];
        if (write.start_cycle > window_cycles[7]) continue;
        if (!write.open && write.end_cycle < window_cycles[0]) continue;
        if (!window_uses(write, dir)) continue;
        first = 8;
        for (int word = 7; word >= 0; word--) begin
          if (window_cycles[word] >= write.start_cycle) first = word;
        end
        last = 0;
        for (int word = 0; word < 8; word++) begin
          if (write.open || window_cycles[word] <= write.end_cycle) last = word + 1;
        end
        if (last < first) last = first;
        relevant.push_back(write);
        low.push_back(first);
        high.push_back(last);
      end
      bounds = low;
      forever begin
        bit ordered;
        ordered = 1;
        for (int i = 1; i < bounds.size(); i++) begin
          if (bounds[i] < bounds[i - 1]) ordered = 0;
        end
        if (ordered) result.add(window_vector(dir, relevant, bounds));
        if (result.members.size() > CANDIDATE_LIMIT) begin
          error("too many uncertain table states for one window");
          return;
        end
        begin
          int position;
          position = 0;
          while (position < bounds.size() && bounds[position] == high[position]) begin
            bounds[position] = low[position];
            position++;
          end
          if (position == bounds.size()) break;
          bounds[position]++;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Context decision
    // ------------------------------------------------------------------

    function void window_end();
      logic [19:0] flow;
      bit          dir;
      logic [7:0]  slot;
      context_t    entry;
      vector_set   current;
      flow  = window_user[19:0];
      dir   = window_user[20];
      slot  = flow_slot(flow);
      entry = contexts[slot];
      window_count++;
      windows++;
      window_ends.push_back(window_cycles[7]);
      if (!entry.valid || (entry.done && entry.flow != flow)) begin
        start_flow(slot, flow, dir);
      end else if (!entry.done && entry.flow != flow) begin
        expected_record record;
        record = new();
        record.status.push_back(STATUS_EVICTED);
        record.rule.push_back(0);
        record.flow         = entry.flow;
        record.accept_cycle = window_cycles[7];
        record.window       = window_count;
        expected.push_back(record);
        records++;
        evictions++;
        start_flow(slot, flow, dir);
      end else if (entry.done || entry.seen[dir]) begin
        repeated++;
      end else begin
        expected_record record;
        vector_set finals;
        current = new();
        finals  = new();
        window_vectors(dir, current);
        foreach (stored[slot].members[i]) begin
          foreach (current.members[j]) begin
            finals.add(stored[slot].members[i] & current.members[j]);
          end
        end
        record = new();
        record.flow         = flow;
        record.accept_cycle = window_cycles[7];
        record.window       = window_count;
        foreach (finals.members[i]) begin
          add_outcome(record, finals.members[i]);
        end
        expected.push_back(record);
        records++;
        contexts[slot].done = 1;
        contexts[slot].seen = 2'b11;
        stored[slot].members.delete();
      end
    endfunction

    function void start_flow(logic [7:0] slot, logic [19:0] flow, bit dir);
      vector_set current;
      current = new();
      window_vectors(dir, current);
      contexts[slot].valid = 1;
      contexts[slot].done  = 0;
      contexts[slot].seen  = dir ? 2'b10 : 2'b01;
      contexts[slot].flow  = flow;
      stored[slot] = current;
    endfunction

    function void add_outcome(expected_record record, vector_t final_vector);
      logic [1:0] status;
      int rule;
      status = STATUS_NO_MATCH;
      rule   = 0;
      for (int r = 0; r < RULE_COUNT; r++) begin
        if (final_vector[r] && (r % SLICE_RULES) < rules_per_slice) begin
          status = STATUS_MATCHED;
          rule   = r;
          break;
        end
      end
      foreach (record.status[i]) begin
        if (record.status[i] == status && record.rule[i] == rule) return;
      end
      record.status.push_back(status);
      record.rule.push_back(rule);
    endfunction

    // ------------------------------------------------------------------
    // Record check
    // ------------------------------------------------------------------

    // Values an action read in [first, last] can return
    function void action_candidates(int key, longint first, longint last, ref logic [31:0] values [$], ref bit known);
      logic [31:0] value;
      bit          value_known;
      bit          found;
      known       = 1;
      value       = actions[key];
      value_known = action_known[key];
      found       = 0;
      foreach (action_writes[i]) begin
        if (action_writes[i].key != key) continue;
        if (!action_writes[i].open && action_writes[i].end_cycle < first) begin
          value       = action_writes[i].new_value;
          value_known = action_writes[i].new_known;
          found       = 1;
        end
      end
      if (!found) begin
        foreach (action_writes[i]) begin
          if (action_writes[i].key == key) begin
            value       = action_writes[i].old_value;
            value_known = action_writes[i].old_known;
            break;
          end
        end
      end
      values.delete();
      values.push_back(value);
      if (!value_known) known = 0;
      foreach (action_writes[i]) begin
        if (action_writes[i].key != key) continue;
        if (action_writes[i].start_cycle <= last && (action_writes[i].open || action_writes[i].end_cycle >= first)) begin
          values.push_back(action_writes[i].new_value);
          if (!action_writes[i].new_known) known = 0;
        end
      end
    endfunction

    function string write_history(int key);
      string text;
      text = "";
      foreach (action_writes[i]) begin
        if (action_writes[i].key == key) begin
          text = {text, $sformatf("; write %08h cycles %0d to %0d", action_writes[i].new_value,
                                  action_writes[i].start_cycle, action_writes[i].end_cycle)};
          if (action_writes[i].open) text = {text, " (open)"};
        end
      end
      return text;
    endfunction

    // Compares one record taken from m_res_data with the next prediction
    function bit check_record(logic [63:0] data, ref string report);
      expected_record record;
      logic [1:0]  status;
      logic [9:0]  rule;
      logic [19:0] flow;
      logic [31:0] action;
      status = data[63:62];
      rule   = data[61:52];
      flow   = data[51:32];
      action = data[31:0];
      if (expected.size() == 0) begin
        report = $sformatf("record %016h with no window that predicts it", data);
        return 0;
      end
      record = expected.pop_front();
      if (flow !== record.flow) begin
        report = $sformatf("record %016h has the wrong flow, expected %s", data, record.describe());
        return 0;
      end
      foreach (record.status[i]) begin
        if (status === record.status[i] && rule === record.rule[i][9:0]) begin
          logic [31:0] values [$];
          bit known;
          int key;
          key = (status == STATUS_MATCHED) ? record.rule[i] : DEFAULT_KEY;
          action_candidates(key, record.accept_cycle, record.accept_cycle, values, known);
          if (!known) begin
            report = $sformatf("record %016h takes action %0d, which was never written since MBIST", data, key);
            return 0;
          end
          foreach (values[j]) begin
            if (action === values[j]) begin
              report = "";
              return 1;
            end
          end
          report = $sformatf("record %016h has action %08h, expected one of %p for %s%s", data, action, values, record.describe(),
                             write_history(key));
          return 0;
        end
      end
      report = $sformatf("record %016h has the wrong status or rule, expected %s", data, record.describe());
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // Helpers for tests
    // ------------------------------------------------------------------

    function int pending_records();
      return expected.size();
    endfunction

    function bit slot_valid(logic [7:0] slot);
      return contexts[slot].valid;
    endfunction

  endclass

  // ====================================================================
  // MBIST with injected cell faults
  // ====================================================================

  localparam int MBIST_MACROS = 5 + SLICES * 18;

  // One faulty bit column of a macro: a stuck cell, and a word whose
  // writes also land on a second word (address decoder fault).
  typedef struct {
    bit active;
    int data_bit;
    int stuck_address;
    bit stuck_value;
    int aggressor;
    int victim;
  } cell_fault;

  typedef struct {
    bit fail;
    int first_address;
    int last_address;
  } march_result;

  // Result order of the MBIST_RESULT scan: ctx, act0..3, then slice k macro m at 5 + 18k + m
  function automatic int macro_width(int macro);
    if (macro == 0) return 64;
    if (macro < 5) return 32;
    return 128;
  endfunction

  // Fault windows of the macro models, in ns of simulation time
  localparam real FAULT_START_NS  = 70000.0;
  localparam real FAULT_WINDOW_NS = 30000.0;

  function automatic string macro_name(int macro);
    int slice;
    int member;
    if (macro == 0) return "u_ctx/u_ram";
    if (macro < 5) return $sformatf("u_act%0d/u_ram", macro - 1);
    slice  = (macro - 5) / 18;
    member = (macro - 5) % 18;
    if (member == 16) return $sformatf("u_slice%0d/u_vec_lo/u_ram", slice);
    if (member == 17) return $sformatf("u_slice%0d/u_vec_hi/u_ram", slice);
    return $sformatf("u_slice%0d/u_lane%0d_%s/u_ram", slice, member / 2, (member % 2) ? "hi" : "lo");
  endfunction

  // The two functions below are the same text as in the macro models.
  // Canonical macro name from an instance path, or "" for no macro. The
  // tokens are searched anywhere, so separators and escaped names of a
  // flattened netlist give the same result as the RTL hierarchy.
  function automatic string mbist_fault_name(input string path);
    string slice;
    string macro;
    string rest;
    slice = "";
    macro = "";
    for (int i = 0; i < path.len(); i++) begin
      rest = path.substr(i, path.len() - 1);
      if (rest.len() >= 8 && rest.substr(0, 6) == "u_slice" && rest[7] >= "0" && rest[7] <= "9") begin
        slice = rest.substr(0, 7);
      end else if (rest.len() >= 10 && rest.substr(0, 5) == "u_lane" && rest[6] >= "0" && rest[6] <= "9" &&
                   (rest.substr(7, 9) == "_lo" || rest.substr(7, 9) == "_hi")) begin
        macro = rest.substr(0, 9);
      end else if (rest.len() >= 8 && (rest.substr(0, 7) == "u_vec_lo" || rest.substr(0, 7) == "u_vec_hi")) begin
        macro = rest.substr(0, 7);
      end else if (rest.len() >= 5 && rest.substr(0, 4) == "u_ctx") begin
        macro = "u_ctx";
      end else if (rest.len() >= 6 && rest.substr(0, 4) == "u_act" && rest[5] >= "0" && rest[5] <= "3") begin
        macro = rest.substr(0, 5);
      end
    end
    if (macro == "") return "";
    if ((slice == "") != (macro == "u_ctx" || macro.substr(0, 4) == "u_act")) return "";
    if (slice == "") return {macro, "/u_ram"};
    return {slice, "/", macro, "/u_ram"};
  endfunction

  // Fault site of a macro in fault set 1 or 2, packed as {active, stuck
  // value, stuck address, victim, aggressor, data bit}. A write to the
  // aggressor word also lands on the victim, and the stuck cell sits far
  // above both, so that the first failing address is never the last one.
  // Set 2 leaves slices 1 and 3 clean and picks about a third of the rest.
  function automatic logic [33:0] mbist_fault_code(input string name, input int fault_set, input int width);
    logic [31:0] hash;
    logic [31:0] mixed;
    int          victim;
    int          aggressor;
    int          stuck_address;
    logic        stuck_value;
    logic        active;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
    end
    hash  = (hash ^ 32'(fault_set)) * 32'h0100_0193;
    mixed = (hash ^ (hash >> 15)) * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    victim = 20 + int'(hash[15:0] % 77);
    if (mixed[0] == 1'b0) begin
      aggressor     = victim - 1 - int'(mixed[11:4] % 13);
      stuck_address = victim + 100 + int'(mixed[23:12] % 50);
      stuck_value   = 1'b1;
    end else begin
      aggressor     = victim + 3 + int'(mixed[11:4] % 11);
      stuck_address = victim + 120 + int'(mixed[23:12] % 40);
      stuck_value   = 1'b0;
    end
    case (fault_set)
      1:       active = (name != "");
      2:       active = (name != "") && name.substr(0, 7) != "u_slice1" && name.substr(0, 7) != "u_slice3" &&
                        (mixed[31:24] % 3 == 0);
      default: active = 1'b0;
    endcase
    return {active, stuck_value, 8'(stuck_address), 8'(victim), 8'(aggressor), 8'(int'(hash[31:16]) % width)};
  endfunction

  // The site that the macro model derives from its own name
  function automatic cell_fault fault_site(int macro, int fault_set);
    cell_fault   fault;
    logic [33:0] code;
    code = mbist_fault_code(mbist_fault_name(macro_name(macro)), fault_set, macro_width(macro));
    fault.active        = code[33];
    fault.stuck_value   = code[32];
    fault.stuck_address = int'(code[31:24]);
    fault.victim        = int'(code[23:16]);
    fault.aggressor     = int'(code[15:8]);
    fault.data_bit      = int'(code[7:0]);
    return fault;
  endfunction

  // March C- on the faulty column, in test order
  function automatic march_result march_c_minus(cell_fault fault);
    march_result result;
    bit          column [TABLE_DEPTH];
    bit          descending [6] = '{0, 0, 0, 1, 1, 1};
    int          read_value [6] = '{-1, 0, 1, 0, 1, 0};
    int          write_value [6] = '{0, 1, 0, 1, 0, -1};
    result.fail          = 0;
    result.first_address = 0;
    result.last_address  = 0;
    if (!fault.active) return result;
    foreach (column[a]) column[a] = 1'b0;
    column[fault.stuck_address] = fault.stuck_value;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < TABLE_DEPTH; step++) begin
        int address;
        address = descending[element] ? TABLE_DEPTH - 1 - step : step;
        if (read_value[element] >= 0 && column[address] != read_value[element][0]) begin
          if (!result.fail) result.first_address = address;
          result.fail         = 1;
          result.last_address = address;
        end
        if (write_value[element] >= 0) begin
          column[address] = write_value[element][0];
          if (address == fault.aggressor) column[fault.victim] = write_value[element][0];
          column[fault.stuck_address] = fault.stuck_value;
        end
      end
    end
    return result;
  endfunction

  // ====================================================================
  // Read data in test mode
  // ====================================================================

  // With test_mode = 1 each wrapper reads a fold of its macro's input pins
  function automatic entry_t sram_fold(entry_t write_data, logic [7:0] address, bit write_enable, bit chip_enable);
    entry_t folded;
    folded       = write_data;
    folded[7:0]  = write_data[7:0] ^ address;
    folded[8]    = write_data[8] ^ write_enable;
    folded[9]    = write_data[9] ^ chip_enable;
    return folded;
  endfunction

  // AND of the eight lanes of one half for a request as it stands at the lane macro pins
  function automatic entry_t lane_fold(entry_t table_data, bit dir, logic [2:0] word, logic [31:0] data, bit valid);
    entry_t result;
    result = '1;
    for (int lane = 0; lane < 8; lane++) begin
      result &= sram_fold(table_data, {dir, word, data[4 * lane +: 4]}, 1'b0, valid);
    end
    return result;
  endfunction

  function automatic int lowest_set(entry_t value);
    for (int i = 0; i < 128; i++) if (value[i]) return i;
    return -1;
  endfunction

  // A well-framed window as the stream ports showed it. Word w is accepted
  // at edge accept_edge[w]; next_* hold what the stream register loads one
  // edge later, accepted or not.
  class fold_window;
    logic [19:0] flow;
    bit          dir;
    longint      accept_edge [8];
    logic [31:0] next_data [8];
    bit          next_valid [8];
    bit          next_dir [8];
    logic [7:0]  slot;
  endclass

  // Outcome of windows run with test_mode = 1 from before the core reset,
  // with D of each slice, ACT_DATA and DEFAULT_ACTION held while they run
  class fold_model;
    entry_t      table_data [SLICES];
    logic [31:0] action_data;
    logic [31:0] default_action;
    int unsigned windows;
    int unsigned repeated;
    int unsigned records;
    int unsigned evictions;

    function new();
      windows   = 0;
      repeated  = 0;
      records   = 0;
      evictions = 0;
    endfunction

    // The context write data still carry the window's own flow and direction,
    // and no completion, from the edge after word 7
    function logic [63:0] context_entry(fold_window window);
      entry_t write_data;
      write_data        = '0;
      write_data[23:4]  = window.flow;
      write_data[3]     = window.dir;
      write_data[2]     = !window.dir;
      write_data[1]     = 1'b0;
      write_data[0]     = 1'b1;
      return 64'(sram_fold(write_data, window.slot, 1'b0, 1'b0));
    endfunction

    // Vector of one slice half: every word's lanes, and the stored vector
    // folded from the accumulator as it stands three edges after word 7
    function entry_t slice_vector(int slice, fold_window window);
      entry_t words;
      entry_t partial;
      entry_t lanes;
      words   = '1;
      partial = '1;
      for (int w = 0; w < 8; w++) begin
        lanes = lane_fold(table_data[slice], window.next_dir[w], 3'(w + 1), window.next_data[w], window.next_valid[w]);
        words &= lanes;
        if (window.accept_edge[w] <= window.accept_edge[7] - 3) partial &= lanes;
      end
      return words & sram_fold(partial, window.slot, 1'b0, 1'b0);
    endfunction

    // Returns 1 with the record that the window gives, 0 for none
    function bit predict(fold_window window, output logic [63:0] record, output string outcome);
      logic [63:0] entry;
      bit          valid;
      bit          done;
      bit          seen;
      bit          match;
      windows++;
      record  = '0;
      entry   = context_entry(window);
      valid   = entry[0];
      done    = entry[1];
      seen    = entry[2 + window.dir];
      match   = entry[23:4] == window.flow;
      if (!valid || (done && !match)) begin
        outcome = "new";
        return 0;
      end
      if (!match) begin
        outcome = "evict";
        records++;
        evictions++;
        record = {STATUS_EVICTED, 10'd0, entry[23:4], default_action};
        return 1;
      end
      if (done || seen) begin
        outcome = "repeat";
        repeated++;
        return 0;
      end
      outcome = "complete";
      records++;
      record  = {STATUS_NO_MATCH, 10'd0, window.flow, default_action};
      for (int k = 0; k < SLICES; k++) begin
        int rule;
        rule = lowest_set(slice_vector(k, window));
        if (rule >= 0) begin
          record = {STATUS_MATCHED, 10'(k * SLICE_RULES + rule), window.flow,
                    32'(sram_fold(entry_t'(action_data), 8'(rule), 1'b0, 1'b0))};
          break;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
