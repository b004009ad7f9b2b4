`timescale 1ns/1ps

// Reference model and scoreboard of the Haar-TWE testbench
package twe_tb_pkg;

  localparam int HANDLES = 8192;
  localparam int SHARDS = 8;
  localparam int MAX_TIMEOUT = 16383;
  localparam int MAX_STATES = 64;

  // Command opcodes and configuration registers
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_REFRESH = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;
  localparam logic [4:0] REG_DIVIDER = 5'd0;
  localparam logic [4:0] REG_ENABLE = 5'd1;
  localparam int DIVIDER_AT_RESET = 156249;

  typedef struct packed {
    logic [2:0]  op;
    logic [12:0] handle;
    logic [13:0] timeout;
    logic [33:0] record;
  } command_t;

  // Time of an event as the testbench knows it: bounds on the wheel ticks
  // delivered so far, the slack that divider and reset changes add, and the
  // clk cycles counted while del_ready was high.
  typedef struct {
    real    upper;
    real    lower;
    int     slack;
    longint ready;
    longint cycle;
  } stamp_t;

  // A delete record that a possible state still owes
  typedef struct {
    bit          reason;
    logic [33:0] record;
    longint      due;
    bit          timed;
    stamp_t      since;
    int          timeout;
  } owed_t;

  // Tracker occupancy as seen by the watch bound into every tracker
  // (twe_tracker_watch.sv). The entry count comes from the design, and stays
  // 0 in a build without the watch or without a tracker module.
  int tracker_entries = 0;
  int tracker_peak_valid[SHARDS];
  int tracker_peak_dirty[SHARDS];
  int tracker_highest[SHARDS];

  // Entries in use in one cycle (dirty, written by the write stage or held by
  // the read stage's lookup) and dirty entries, against the bounds that the
  // plan derives from the room rule: ENTRIES and ENTRIES - 2 (or
  // +tracker_bound=N and +tracker_dirty_bound=N). The watch counts the cycles
  // above either bound.
  int tracker_peak_in_use[SHARDS];
  int tracker_over_bound[SHARDS];
  int tracker_bound = 0;
  int tracker_dirty_bound = 0;

  // Entries written at least once, and node reads (X, P, N, H) served by the
  // tracker or by a bank
  int tracker_distinct[SHARDS];
  longint tracker_reads_served[SHARDS];
  longint tracker_reads_bank[SHARDS];

  function automatic void clear_occupancy();
    foreach (tracker_peak_valid[s]) begin
      tracker_peak_valid[s] = 0;
      tracker_peak_dirty[s] = 0;
      tracker_highest[s] = -1;
      tracker_distinct[s] = 0;
      tracker_reads_served[s] = 0;
      tracker_reads_bank[s] = 0;
    end
  endfunction

  // Share of node reads served by the tracker, over every shard
  function automatic real tracker_read_share();
    longint served;
    longint total;
    served = 0;
    total = 0;
    foreach (tracker_reads_served[s]) begin
      served += tracker_reads_served[s];
      total += tracker_reads_served[s] + tracker_reads_bank[s];
    end
    return (total == 0) ? 0.0 : real'(served) / real'(total);
  endfunction

  // Permuting hash: xor-shift right 7, rotate left 5, xor-shift left 4
  function automatic logic [12:0] spec_hash(input logic [12:0] handle);
    logic [12:0] mixed;
    logic [12:0] turned;
    mixed = handle ^ (handle >> 7);
    turned = {mixed[7:0], mixed[12:8]};
    return turned ^ (turned << 4);
  endfunction

  // Inverse: xor-shift left 4 undone, rotate right 5, xor-shift right 7 undone
  function automatic logic [12:0] spec_unhash(input logic [12:0] hashed);
    logic [12:0] turned;
    logic [12:0] mixed;
    turned = hashed ^ (hashed << 4) ^ (hashed << 8) ^ (hashed << 12);
    mixed = {turned[4:0], turned[12:5]};
    return mixed ^ (mixed >> 7);
  endfunction

  function automatic int shard_of(input logic [12:0] handle);
    logic [12:0] hashed;
    hashed = spec_hash(handle);
    return int'(hashed[12:10]);
  endfunction

  function automatic int local_index(input logic [12:0] handle);
    logic [12:0] hashed;
    hashed = spec_hash(handle);
    return int'(hashed[9:0]);
  endfunction

  function automatic int effective_timeout(input int timeout);
    return (timeout == 0) ? 1 : timeout;
  endfunction

  // The clamp to the wheel's reach shortens a timeout by at most the pending
  // ticks (255), and only where pending ticks and timeout together pass the
  // shortest reach of 16,383 ticks.
  function automatic int allowed_shortening(input int timeout);
    int excess;
    excess = timeout - (MAX_TIMEOUT - 255);
    if (excess < 0) return 0;
    if (excess > 255) return 255;
    return excess;
  endfunction

  // A tick reaches the shards up to 10 clk cycles after its timebase step,
  // and the divider's phase is unknown, so up to two ticks more than the
  // counted steps give can fall between two events, and three fewer.
  function automatic longint ticks_at_most(input stamp_t from, input stamp_t to);
    return longint'($floor(to.upper - from.upper)) + 2 + longint'(to.slack) - longint'(from.slack);
  endfunction

  function automatic longint ticks_at_least(input stamp_t from, input stamp_t to);
    return longint'($floor(to.lower - from.lower)) - 3 - longint'(to.slack) + longint'(from.slack);
  endfunction

  function automatic bit may_expire(input stamp_t since, input int timeout, input stamp_t now,
                                    input longint ahead);
    return (ticks_at_most(since, now) + ahead) >= longint'(timeout) - longint'(allowed_shortening(timeout));
  endfunction

  // xorshift64*, so that runs repeat whatever the simulator does to $urandom
  class bench_random;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'h9e3779b97f4a7c15 ^ seed;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(input int bound);
      logic [63:0] value;
      value = next();
      return int'({1'b0, value[62:32]} % bound);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One possible state of a handle. The bench cannot see the order in which
  // a command and a pop meet at the tracker, so a handle keeps every state
  // that the records seen so far allow.
  class flow_state;
    bit          live;
    logic [33:0] record;
    stamp_t      since;
    int          timeout;
    longint      overdue_by;
    longint      overdue_at;
    owed_t       owed[$];

    function new();
      live = 0;
      record = '0;
      timeout = 0;
      overdue_by = 0;
      overdue_at = 0;
      since.upper = 0.0;
      since.lower = 0.0;
      since.slack = 0;
      since.ready = 0;
      since.cycle = 0;
    endfunction

    function flow_state copy();
      flow_state other;
      other = new();
      other.live = live;
      other.record = record;
      other.since = since;
      other.timeout = timeout;
      other.overdue_by = overdue_by;
      other.overdue_at = overdue_at;
      other.owed = owed;
      return other;
    endfunction

    function bit same(input flow_state other);
      if (live != other.live) return 0;
      if (owed.size() != other.owed.size()) return 0;
      foreach (owed[i]) begin
        if (owed[i].reason != other.owed[i].reason) return 0;
        if (owed[i].record != other.owed[i].record) return 0;
        if (owed[i].timed != other.owed[i].timed) return 0;
        if (owed[i].timed && (owed[i].timeout != other.owed[i].timeout
                              || owed[i].since.upper != other.owed[i].since.upper
                              || owed[i].since.slack != other.owed[i].since.slack)) return 0;
      end
      if (!live) return 1;
      return (record == other.record) && (timeout == other.timeout)
          && (since.upper == other.since.upper) && (since.slack == other.since.slack);
    endfunction

    function string describe();
      string text;
      if (live) text = $sformatf("live record %h timeout %0d accepted at cycle %0d", record, timeout, since.cycle);
      else text = "free";
      foreach (owed[i]) text = {text, $sformatf(", owes reason %0d record %h", owed[i].reason, owed[i].record)};
      return text;
    endfunction
  endclass

  class flow_model;
    flow_state states[HANDLES][$];

    // Bounds, in clk cycles with del_ready high (see the bench for their derivation)
    int admission_cycles;
    int record_cycles;
    int late_base;
    int late_per_flow;

    // Without a lateness bound (a saturated shard) only owed records are timed
    bit late_check;
    longint worst_lateness;

    int live_in_shard[SHARDS];
    longint records_checked;
    longint commands_applied;

    function new();
      admission_cycles = 512;
      record_cycles = 512;
      late_base = 2048;
      late_per_flow = 16;
      records_checked = 0;
      commands_applied = 0;
      late_check = 1;
      worst_lateness = 0;
      clear();
    endfunction

    function void clear();
      flow_state fresh;
      for (int handle = 0; handle < HANDLES; handle++) begin
        states[handle].delete();
        fresh = new();
        states[handle].push_back(fresh);
      end
      foreach (live_in_shard[s]) live_in_shard[s] = 0;
    endfunction

    function void apply(input flow_state state, input command_t command, input stamp_t now);
      if (command.op == OP_INSERT) begin
        state.live = 1;
        state.record = command.record;
        state.since = now;
        state.timeout = effective_timeout(int'(command.timeout));
        state.overdue_by = 0;
        state.overdue_at = 0;
      end else if (command.op == OP_REFRESH) begin
        if (state.live) begin
          state.since = now;
          state.timeout = effective_timeout(int'(command.timeout));
          state.overdue_by = 0;
          state.overdue_at = 0;
        end
      end else if (command.op == OP_DELETE) begin
        if (state.live) begin
          owed_t record;
          record.reason = 1;
          record.record = state.record;
          record.due = now.ready + longint'(admission_cycles) + longint'(record_cycles);
          record.timed = 0;
          record.since = now;
          record.timeout = 0;
          state.owed.push_back(record);
          state.live = 0;
        end
      end
    endfunction

    // A flow command accepted at the port. ahead bounds the ticks that can
    // arrive before the command is admitted in its shard.
    function string command(input command_t request, input stamp_t now, input longint ahead);
      int handle;
      flow_state next[$];
      flow_state popped;
      handle = int'(request.handle);
      commands_applied++;
      for (int i = 0; i < states[handle].size(); i++) begin
        flow_state state;
        state = states[handle][i];
        if (state.live && may_expire(state.since, state.timeout, now, ahead)) begin
          owed_t record;
          popped = state.copy();
          record.reason = 0;
          record.record = popped.record;
          record.due = now.ready + longint'(admission_cycles) + longint'(record_cycles);
          record.timed = 1;
          record.since = popped.since;
          record.timeout = popped.timeout;
          popped.owed.push_back(record);
          popped.live = 0;
          apply(popped, request, now);
          add_state(next, popped);
        end
        apply(state, request, now);
        add_state(next, state);
      end
      states[handle] = next;
      if (next.size() > MAX_STATES)
        return $sformatf("model: handle %h has %0d possible states", request.handle, next.size());
      return "";
    endfunction

    // States that differ only in when their owed records fall due are one
    // state, which keeps the later bound of the two.
    function void add_state(ref flow_state list[$], input flow_state state);
      foreach (list[i]) begin
        if (list[i].same(state)) begin
          foreach (state.owed[k]) begin
            if (state.owed[k].due > list[i].owed[k].due) list[i].owed[k].due = state.owed[k].due;
          end
          return;
        end
      end
      list.push_back(state);
    endfunction

    // A delete record seen on the port
    function string deliver(input bit reason, input logic [12:0] handle, input logic [33:0] record,
                            input stamp_t now);
      flow_state next[$];
      string why;
      int index;
      index = int'(handle);
      records_checked++;
      why = "";
      for (int i = 0; i < states[index].size(); i++) begin
        flow_state state;
        state = states[index][i];
        if (state.owed.size() > 0) begin
          if (state.owed[0].reason != reason || state.owed[0].record != record) begin
            why = {why, " [expected reason ", $sformatf("%0d", state.owed[0].reason),
                   " record ", $sformatf("%h", state.owed[0].record), "]"};
          end else if (state.owed[0].due < now.ready) begin
            why = {why, " [too late for a record owed since cycle ",
                   $sformatf("%0d", state.owed[0].since.cycle), "]"};
          end else if (state.owed[0].timed
                       && !may_expire(state.owed[0].since, state.owed[0].timeout, now, 0)) begin
            why = {why, " [early]"};
          end else begin
            void'(state.owed.pop_front());
            add_state(next, state);
          end
        end else if (!state.live) begin
          why = {why, " [handle free]"};
        end else if (reason != 0) begin
          why = {why, " [no delete command pending]"};
        end else if (state.record != record) begin
          why = {why, $sformatf(" [stored record %h]", state.record)};
        end else if (!may_expire(state.since, state.timeout, now, 0)) begin
          why = {why, $sformatf(" [early: timeout %0d accepted at cycle %0d, at most %0d ticks since]",
                                state.timeout, state.since.cycle, ticks_at_most(state.since, now))};
        end else begin
          if (state.overdue_at != 0 && now.ready - state.overdue_at > worst_lateness)
            worst_lateness = now.ready - state.overdue_at;
          state.live = 0;
          add_state(next, state);
        end
      end
      if (next.size() == 0)
        return $sformatf("record reason %0d handle %h record %h at cycle %0d matches no state:%s",
                         reason, handle, record, now.cycle, why);
      states[index] = next;
      return "";
    endfunction

    // Lost records: a state dies when a record it owes or its overdue flow
    // has waited past its bound. A handle with no state left is an error.
    function string sweep(input stamp_t now);
      string errors;
      int counts[SHARDS];
      errors = "";
      foreach (counts[s]) counts[s] = 0;
      for (int handle = 0; handle < HANDLES; handle++) begin
        flow_state next[$];
        string last;
        bit any_live;
        int shard;
        shard = shard_of(handle[12:0]);
        any_live = 0;
        last = "";
        for (int i = 0; i < states[handle].size(); i++) begin
          flow_state state;
          bit alive;
          state = states[handle][i];
          alive = 1;
          foreach (state.owed[k]) begin
            if (state.owed[k].due < now.ready) alive = 0;
          end
          if (alive && state.live && late_check) begin
            if (state.overdue_by == 0 && ticks_at_least(state.since, now) >= longint'(state.timeout)) begin
              state.overdue_by = now.ready + longint'(late_base) + longint'(late_per_flow * live_in_shard[shard]);
              state.overdue_at = now.ready;
            end
            if (state.overdue_by != 0 && now.ready > state.overdue_by) alive = 0;
          end
          if (alive) begin
            next.push_back(state);
            if (state.live) any_live = 1;
          end else begin
            last = state.describe();
          end
        end
        if (next.size() == 0) begin
          errors = {errors, $sformatf("lost: handle %h at cycle %0d, expected %s\n", handle[12:0], now.cycle, last)};
          next.push_back(states[handle][0]);
          next[0].owed.delete();
          next[0].live = 0;
        end
        states[handle] = next;
        if (any_live) counts[shard]++;
      end
      live_in_shard = counts;
      return errors;
    endfunction

    function int unsettled();
      int count;
      count = 0;
      for (int handle = 0; handle < HANDLES; handle++) begin
        bit open;
        open = 0;
        for (int i = 0; i < states[handle].size(); i++) begin
          if (states[handle][i].live || states[handle][i].owed.size() > 0) open = 1;
        end
        if (open) count++;
      end
      return count;
    endfunction

    // A handle is surely free when every state says so
    function bit surely_free(input logic [12:0] handle);
      for (int i = 0; i < states[int'(handle)].size(); i++) begin
        if (states[int'(handle)][i].live || states[int'(handle)][i].owed.size() > 0) return 0;
      end
      return 1;
    endfunction

    function bit surely_live(input logic [12:0] handle);
      for (int i = 0; i < states[int'(handle)].size(); i++) begin
        if (!states[int'(handle)][i].live) return 0;
      end
      return 1;
    endfunction

    function int total_live();
      int count;
      count = 0;
      foreach (live_in_shard[s]) count += live_in_shard[s];
      return count;
    endfunction
  endclass

endpackage
