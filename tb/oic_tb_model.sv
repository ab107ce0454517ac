package oic_tb_model;

  localparam int MAX_BRANCHES = 4;
  localparam int POWERS = 11;
  localparam int RING = 64;
  localparam int ROWS = 256;

  typedef struct {
    bit judged;
    bit valid;
    int code[8];
    int count[8];
    int state[8][MAX_BRANCHES];
  } block_result;

  typedef struct {
    int count;
    bit [63:0] word;
    int sample;
  } lms_write;

  // arithmetic
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint rnd12(longint pole, longint value);
    return (pole * value + 2048) >>> 12;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int field(bit [63:0] word, int lsb);
    bit [11:0] raw;
    raw = word[lsb +: 12];
    return int'($signed(raw));
  endfunction

  function automatic bit [63:0] with_field(bit [63:0] word, int lsb, int value);
    bit [63:0] result;
    bit [31:0] bits;
    result = word;
    bits = value;
    result[lsb +: 12] = bits[11:0];
    return result;
  endfunction

  // correction code (offset binary) for one coefficient word and the lane's full states
  function automatic int correction(bit [63:0] word, int branches, int state[MAX_BRANCHES]);
    longint accumulator;
    accumulator = longint'(field(word, 0)) * 16384;
    for (int b = 0; b < branches; b++) begin
      accumulator += longint'(field(word, 12 * b + 12)) * state[b];
    end
    return int'(saturate((accumulator + 131072) >>> 18, 8)) + 128;
  endfunction

  // y before it is limited to 8 bits
  function automatic longint correction_unsaturated(bit [63:0] word, int branches, int state[MAX_BRANCHES]);
    longint accumulator;
    accumulator = longint'(field(word, 0)) * 16384;
    for (int b = 0; b < branches; b++) begin
      accumulator += longint'(field(word, 12 * b + 12)) * state[b];
    end
    return (accumulator + 131072) >>> 18;
  endfunction

  // correction before rounding, in 1/16 of a correction LSB
  function automatic int required_sixteenths(bit [63:0] word, int branches, int state[MAX_BRANCHES]);
    longint accumulator;
    accumulator = longint'(field(word, 0)) * 16384;
    for (int b = 0; b < branches; b++) begin
      accumulator += longint'(field(word, 12 * b + 12)) * state[b];
    end
    return int'(accumulator >>> 14);
  endfunction

  // one candidate history of the datapath, from the sample input to the DAC output
  class datapath;
    int branches;
    int pole[MAX_BRANCHES][POWERS];
    int held_code;
    int held_count;
    int chain_history[MAX_BRANCHES][3];
    int state_history[MAX_BRANCHES][4];
    bit in_reset;
    bit awaiting_switch;
    bit switch_now;
    int switch_block;
    int previous_switch_block;
    int exit_block;
    block_result ring[RING];
    int snap_chain[MAX_BRANCHES][3];
    int snap_state[MAX_BRANCHES][4];
    int snap_count;
    int saturated_block_states;
    int saturated_full_states;

    function new(int branches_in);
      branches = branches_in;
      in_reset = 0;
      awaiting_switch = 0;
      switch_now = 0;
      switch_block = -1;
      previous_switch_block = -1;
      exit_block = -1;
      saturated_block_states = 0;
      saturated_full_states = 0;
      snap_count = 0;
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        for (int j = 0; j < 3; j++) snap_chain[b][j] = 0;
        for (int j = 0; j < 4; j++) snap_state[b][j] = 0;
      end
      for (int index = 0; index < RING; index++) begin
        ring[index].judged = 0;
        ring[index].valid = 0;
        for (int i = 0; i < 8; i++) begin
          ring[index].code[i] = 0;
          ring[index].count[i] = 0;
          for (int b = 0; b < MAX_BRANCHES; b++) ring[index].state[i][b] = 0;
        end
      end
      core_reset();
    endfunction

    // state after a core reset
    function void core_reset();
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        for (int j = 0; j < POWERS; j++) pole[b][j] = 0;
      end
      held_code = 'h8000;
      held_count = 32;
      restart();
    endfunction

    function void restart();
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        for (int j = 0; j < 3; j++) chain_history[b][j] = 0;
        for (int j = 0; j < 4; j++) state_history[b][j] = 0;
      end
    endfunction

    function datapath clone();
      datapath copy;
      copy = new(branches);
      copy.pole = pole;
      copy.held_code = held_code;
      copy.held_count = held_count;
      copy.chain_history = chain_history;
      copy.state_history = state_history;
      copy.in_reset = in_reset;
      copy.awaiting_switch = awaiting_switch;
      copy.switch_now = switch_now;
      copy.switch_block = switch_block;
      copy.previous_switch_block = previous_switch_block;
      copy.exit_block = exit_block;
      copy.ring = ring;
      copy.snap_chain = snap_chain;
      copy.snap_state = snap_state;
      copy.snap_count = snap_count;
      copy.saturated_block_states = saturated_block_states;
      copy.saturated_full_states = saturated_full_states;
      return copy;
    endfunction

    // same state and same outputs still to come
    function bit same_as(datapath other, int first_block, int last_block);
      if (held_code != other.held_code || held_count != other.held_count) return 0;
      if (in_reset != other.in_reset || awaiting_switch != other.awaiting_switch) return 0;
      if (pole != other.pole) return 0;
      if (chain_history != other.chain_history || state_history != other.state_history) return 0;
      for (int block = first_block; block <= last_block; block++) begin
        if (ring[block % RING] != other.ring[block % RING]) return 0;
      end
      return 1;
    endfunction

    // steps 1 to 4 for the block whose input register loads at edge block_edge
    function void step(int block_edge, bit valid, bit [127:0] codes, int new_pole[MAX_BRANCHES][POWERS]);
      block_result result;
      int change[8];
      int chain[8];
      int previous;
      longint look_ahead;
      longint block_state;

      result.judged = 0;
      result.valid = 0;
      for (int i = 0; i < 8; i++) begin
        result.code[i] = 0;
        result.count[i] = 0;
        for (int b = 0; b < MAX_BRANCHES; b++) result.state[i][b] = 0;
      end
      if (in_reset) begin
        switch_now = 0;
        ring[block_edge % RING] = result;
        return;
      end

      if (switch_now) begin
        pole = new_pole;
        restart();
        switch_now = 0;
      end

      // held sample and changes
      result.judged = 1;
      result.valid = valid;
      for (int i = 0; i < 8; i++) begin
        result.code[i] = valid ? int'(codes[16 * i +: 16]) : held_code;
      end
      held_code = result.code[7];
      previous = held_count;
      for (int i = 0; i < 8; i++) begin
        result.count[i] = result.code[i] >> 10;
        change[i] = result.count[i] - previous;
        previous = result.count[i];
      end

      snap_chain = chain_history;
      snap_state = state_history;
      snap_count = held_count;
      held_count = result.count[7];

      for (int b = 0; b < branches; b++) begin
        longint partial;
        longint full;

        // chain
        partial = 0;
        for (int i = 0; i < 8; i++) begin
          partial = rnd12(pole[b][0], partial) + 64 * change[i];
          chain[i] = int'(partial);
        end

        // look-ahead input and block state
        look_ahead = chain[7] + rnd12(pole[b][7], chain_history[b][0])
                   + rnd12(pole[b][8], chain_history[b][1])
                   + rnd12(pole[b][9], chain_history[b][2]);
        block_state = rnd12(pole[b][10], state_history[b][3]) + look_ahead;
        if (block_state != saturate(block_state, 16)) saturated_block_states++;
        block_state = saturate(block_state, 16);

        // full states
        for (int i = 0; i < 8; i++) begin
          full = chain[i] + rnd12(pole[b][i], state_history[b][0]);
          if (full != saturate(full, 16)) saturated_full_states++;
          result.state[i][b] = int'(saturate(full, 16));
        end

        chain_history[b][2] = chain_history[b][1];
        chain_history[b][1] = chain_history[b][0];
        chain_history[b][0] = chain[7];
        state_history[b][3] = state_history[b][2];
        state_history[b][2] = state_history[b][1];
        state_history[b][1] = state_history[b][0];
        state_history[b][0] = int'(block_state);
      end
      ring[block_edge % RING] = result;
    endfunction
  endclass

  // every word a coefficient copy may hold, oldest first
  class coef_version;
    bit known;
    bit [63:0] word;
    longint not_before;
    longint written_by;
  endclass

  class coef_store;
    coef_version versions[64][$];
    int first[64];

    function new();
      for (int n = 0; n < 64; n++) begin
        coef_version unknown;
        unknown = new;
        unknown.known = 0;
        unknown.word = 0;
        unknown.not_before = 0;
        unknown.written_by = 0;
        versions[n].push_back(unknown);
        first[n] = 0;
      end
    endfunction

    // a word that reaches the copies at an edge after not_before and no later than written_by
    function void add(int n, bit [63:0] word, longint not_before, longint written_by);
      void'(add_version(n, word, not_before, written_by));
    endfunction

    function coef_version add_version(int n, bit [63:0] word, longint not_before, longint written_by);
      coef_version version;
      version = new;
      version.known = 1;
      version.word = word;
      version.not_before = not_before;
      version.written_by = written_by;
      versions[n].push_back(version);
      return version;
    endfunction

    function void settle(int n, longint read_edge);
      while (first[n] + 1 < versions[n].size() && versions[n][first[n] + 1].written_by < read_edge) begin
        first[n]++;
      end
      while (first[n] > 0) begin
        void'(versions[n].pop_front());
        first[n]--;
      end
    endfunction

    // a correction read at read_edge may come from any version still possible then
    function bit check(int n, int branches, int state[MAX_BRANCHES], longint read_edge, int actual,
                       output int index);
      settle(n, read_edge);
      index = first[n];
      for (int i = first[n]; i < versions[n].size(); i++) begin
        if (i > first[n] && versions[n][i].not_before > read_edge) break;
        if (!versions[n][i].known) begin
          index = first[n];
          return 1;
        end
        if (correction(versions[n][i].word, branches, state) == actual) begin
          index = i;
          return 1;
        end
      end
      return 0;
    endfunction

    // a word never written since the start may read as anything, unknown bits included
    function bit may_be_unknown(int n, longint read_edge);
      settle(n, read_edge);
      for (int i = first[n]; i < versions[n].size(); i++) begin
        if (i > first[n] && versions[n][i].not_before > read_edge) break;
        if (!versions[n][i].known) return 1;
      end
      return 0;
    endfunction

    function string describe(int n, int branches, int state[MAX_BRANCHES], longint read_edge);
      string text;
      text = "";
      for (int i = first[n]; i < versions[n].size(); i++) begin
        if (i > first[n] && versions[n][i].not_before > read_edge) break;
        text = {text, $sformatf(" %h->%h", versions[n][i].word, correction(versions[n][i].word, branches, state))};
      end
      return text;
    endfunction

    function void advance(int n, int index);
      if (index > first[n]) first[n] = index;
    endfunction

    // a word that may be anything for a while, until its versions are known
    function void add_unknown(int n, longint not_before);
      coef_version version;
      version = add_version(n, 0, not_before, 64'h7fff_ffff_ffff_ffff);
      version.known = 0;
    endfunction

    function void drop_unknown(int n);
      for (int i = versions[n].size() - 1; i > first[n]; i--) begin
        if (!versions[n][i].known) versions[n].delete(i);
      end
    endfunction

    function bit [63:0] latest(int n);
      for (int i = versions[n].size() - 1; i > 0; i--) begin
        if (versions[n][i].known) return versions[n][i].word;
      end
      return versions[n][0].word;
    endfunction

    function bit any_version_low(int n, bit [31:0] low);
      for (int i = 0; i < versions[n].size(); i++) begin
        if (!versions[n][i].known || versions[n][i].word[31:0] == low) return 1;
      end
      return 0;
    endfunction

    // every version written no later than edge
    function void written_by_edge(longint edge_limit);
      for (int n = 0; n < 64; n++) begin
        for (int i = 0; i < versions[n].size(); i++) begin
          if (versions[n][i].written_by > edge_limit) versions[n][i].written_by = edge_limit;
        end
      end
    endfunction
  endclass

  // window replay of the coefficient update
  class lms_model;
    int branches;
    int pole[MAX_BRANCHES][POWERS];
    int step_size;
    int code_rows[ROWS][8];
    int obs_rows[ROWS][8];
    bit obs_valid[ROWS];
    int snap_chain[MAX_BRANCHES][3];
    int snap_state[MAX_BRANCHES][4];
    int snap_count;
    bit [63:0] master[64];
    lms_write writes[$];

    function new();
      branches = 0;
      step_size = 0;
      snap_count = 0;
      for (int b = 0; b < MAX_BRANCHES; b++) begin
        for (int j = 0; j < POWERS; j++) pole[b][j] = 0;
        for (int j = 0; j < 3; j++) snap_chain[b][j] = 0;
        for (int j = 0; j < 4; j++) snap_state[b][j] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        obs_valid[r] = 0;
        for (int l = 0; l < 8; l++) begin
          code_rows[r][l] = 0;
          obs_rows[r][l] = 0;
        end
      end
      for (int n = 0; n < 64; n++) master[n] = 0;
    endfunction

    function void replay();
      int chain_history[MAX_BRANCHES][3];
      int state_history[MAX_BRANCHES][4];
      int partial[MAX_BRANCHES];
      int last_chain[MAX_BRANCHES];
      int state[MAX_BRANCHES];
      int previous;

      chain_history = snap_chain;
      state_history = snap_state;
      previous = snap_count;
      writes.delete();
      for (int r = 0; r < ROWS; r++) begin
        for (int b = 0; b < MAX_BRANCHES; b++) partial[b] = 0;
        for (int l = 0; l < 8; l++) begin
          int count;
          int change;
          count = code_rows[r][l] >> 10;
          change = count - previous;
          previous = count;
          for (int b = 0; b < MAX_BRANCHES; b++) begin
            state[b] = 0;
            if (b < branches) begin
              partial[b] = int'(rnd12(pole[b][0], partial[b]) + 64 * change);
              state[b] = int'(saturate(partial[b] + rnd12(pole[b][l], state_history[b][0]), 16));
            end
          end
          if (obs_valid[r]) begin
            bit [63:0] word;
            lms_write write;
            int error;
            error = obs_rows[r][l];
            word = master[count];
            word = with_field(word, 0, int'(saturate(field(word, 0) + round_shift(error, step_size), 12)));
            for (int b = 0; b < branches; b++) begin
              longint product;
              product = longint'(error) * state[b];
              word = with_field(word, 12 * b + 12,
                                int'(saturate(field(word, 12 * b + 12) + round_shift(product, step_size + 8), 12)));
            end
            master[count] = word;
            write.count = count;
            write.word = word;
            write.sample = 8 * r + l;
            writes.push_back(write);
          end
        end

        // end of row: look-ahead input and block state
        for (int b = 0; b < branches; b++) begin
          longint look_ahead;
          longint block_state;
          last_chain[b] = partial[b];
          look_ahead = last_chain[b] + rnd12(pole[b][7], chain_history[b][0])
                     + rnd12(pole[b][8], chain_history[b][1])
                     + rnd12(pole[b][9], chain_history[b][2]);
          block_state = saturate(rnd12(pole[b][10], state_history[b][3]) + look_ahead, 16);
          chain_history[b][2] = chain_history[b][1];
          chain_history[b][1] = chain_history[b][0];
          chain_history[b][0] = last_chain[b];
          state_history[b][3] = state_history[b][2];
          state_history[b][2] = state_history[b][1];
          state_history[b][1] = state_history[b][0];
          state_history[b][0] = int'(block_state);
        end
      end
    endfunction
  endclass

  // limit monitor
  localparam int LIMIT_EVENTS_ADDRESS = 'h0003;
  localparam int LIMIT_COUNT_ADDRESS = 'h000a;
  localparam bit [31:0] LIMIT_EVENTS_RESET = 32'h8000_0000;
  localparam int LIMIT_HISTORY = 512;

  // lanes of one sent block at 0x00 or 0xFF, and lanes whose valid or correction is unknown
  typedef struct packed {
    bit [7:0] lanes;
    bit [7:0] unknown;
  } limit_block;

  // both registers as a read finds them in one cycle
  typedef struct packed {
    bit in_reset;
    bit count_unknown;
    bit [15:0] count;
    bit [7:0] events_unknown;
    bit [7:0] events;
  } limit_state;

  function automatic limit_block limit_hits(logic valid, logic [63:0] corr);
    limit_block block;
    block = '0;
    if (valid === 1'b0) return block;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] code;
      code = corr[8 * i +: 8];
      if (valid !== 1'b1 || $isunknown(code)) begin
        block.unknown[i] = 1;
      end else if (code == 8'h00 || code == 8'hff) begin
        block.lanes[i] = 1;
      end
    end
    return block;
  endfunction

  function automatic bit [31:0] limit_value(limit_state state, int address);
    if (address == LIMIT_EVENTS_ADDRESS) return LIMIT_EVENTS_RESET | 32'(state.events);
    return 32'(state.count);
  endfunction

  function automatic bit [31:0] limit_known(limit_state state, int address);
    if (address == LIMIT_EVENTS_ADDRESS) return ~32'(state.events_unknown);
    return state.count_unknown ? 32'hffff_0000 : 32'hffff_ffff;
  endfunction

  // one candidate history of LIMIT_EVENTS and LIMIT_COUNT, cycle by cycle
  class limit_monitor;
    limit_state now;
    limit_state history[LIMIT_HISTORY];
    bit write_pending;
    int write_edge;
    int write_address;
    bit [31:0] write_data;
    int saturated_blocks;

    function new();
      now = '0;
      now.in_reset = 1;
      foreach (history[e]) history[e] = now;
      write_pending = 0;
      write_edge = -1;
      write_address = 0;
      write_data = 0;
      saturated_blocks = 0;
    endfunction

    function limit_monitor clone();
      limit_monitor copy;
      copy = new;
      copy.now = now;
      copy.history = history;
      copy.write_pending = write_pending;
      copy.write_edge = write_edge;
      copy.write_address = write_address;
      copy.write_data = write_data;
      copy.saturated_blocks = saturated_blocks;
      return copy;
    endfunction

    // the cycle that begins at edge cycle: blocks sent two edges before reach the registers, and so
    // does a write performed in the cycle before
    function void step(int cycle, limit_block sent, bit reset_now);
      limit_state next;
      bit performed;
      next = '0;
      performed = write_edge == cycle - 1;
      if (!now.in_reset) begin
        next.events = now.events;
        next.events_unknown = now.events_unknown;
        if (performed && write_address == LIMIT_EVENTS_ADDRESS) begin
          next.events &= ~write_data[7:0];
          next.events_unknown &= ~write_data[7:0];
        end
        next.events |= sent.lanes;
        next.events_unknown = (next.events_unknown | sent.unknown) & ~next.events;

        next.count = now.count;
        next.count_unknown = now.count_unknown;
        if (performed && write_address == LIMIT_COUNT_ADDRESS) begin
          next.count = write_data[15:0];
          next.count_unknown = 0;
        end else if (sent.lanes != 0) begin
          if (now.count == 16'hffff) saturated_blocks++;
          else next.count = now.count + 1;
        end else if (sent.unknown != 0) begin
          next.count_unknown = 1;
        end
      end
      next.in_reset = reset_now;
      now = next;
      history[cycle % LIMIT_HISTORY] = now;
    endfunction

    // a read performed in one of the cycles from first to last
    function bit reads(int address, bit [31:0] data, int first, int last);
      for (int cycle = first; cycle <= last; cycle++) begin
        limit_state state;
        bit [31:0] known;
        state = history[cycle % LIMIT_HISTORY];
        known = limit_known(state, address);
        if (!state.in_reset && ((data ^ limit_value(state, address)) & known) == 0) return 1;
      end
      return 0;
    endfunction

    function bit same_as(limit_monitor other);
      return now == other.now && write_pending == other.write_pending;
    endfunction
  endclass

endpackage
