`timescale 1ns/1ps

// Reference model and scoreboard of the shard testbench
package twe_shard_tb_pkg;

  localparam int NODES = 1024;
  localparam int MAX_TIMEOUT = 16383;
  localparam int MAX_STATES = 64;

  // Request ops, req_data[59:58]
  localparam logic [1:0] REQ_INSERT = 2'd0;
  localparam logic [1:0] REQ_REFRESH = 2'd1;
  localparam logic [1:0] REQ_DELETE = 2'd2;
  localparam logic [1:0] REQ_DROP = 2'd3;

  typedef struct packed {
    logic [1:0]  op;
    logic [9:0]  index;
    logic [13:0] timeout;
    logic [33:0] record;
  } request_t;

  // Time of an event: the cycle, the ticks driven so far, the ticks counted
  // by the lower bound, and the cycles in which the merge model was free to
  // return credits
  typedef struct {
    longint cycle;
    longint ticks;
    longint lower;
    longint ready;
  } stamp_t;

  // A record that a possible state still owes
  typedef struct {
    bit          reason;
    logic [33:0] record;
    longint      due;
    bit          timed;
    stamp_t      since;
    int          timeout;
  } owed_t;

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

  // One possible state of a local index. The bench cannot see the order in
  // which a request and a pop meet at the tracker, so an index keeps every
  // state that the records seen so far allow.
  class flow_state;
    bit          live;
    logic [33:0] record;
    stamp_t      since;
    int          timeout;
    longint      window;
    longint      overdue_by;
    longint      overdue_at;
    owed_t       owed[$];

    function new();
      live = 0;
      record = '0;
      timeout = 0;
      window = 0;
      overdue_by = 0;
      overdue_at = 0;
      since = '{cycle: 0, ticks: 0, lower: 0, ready: 0};
    endfunction

    function flow_state copy();
      flow_state other;
      other = new();
      other.live = live;
      other.record = record;
      other.since = since;
      other.timeout = timeout;
      other.window = window;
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
                              || owed[i].since.ticks != other.owed[i].since.ticks)) return 0;
      end
      if (!live) return 1;
      return (record == other.record) && (timeout == other.timeout) && (since.ticks == other.since.ticks);
    endfunction

    function string describe();
      string text;
      if (live) text = $sformatf("live record %h timeout %0d sent at cycle %0d", record, timeout, since.cycle);
      else text = "free";
      foreach (owed[i]) text = {text, $sformatf(", owes reason %0d record %h", owed[i].reason, owed[i].record)};
      return text;
    endfunction
  endclass

  class flow_model;
    flow_state states[NODES][$];

    // Bounds in cycles in which the merge returns credits (see the bench)
    int admission_cycles;
    int record_cycles;
    int late_base;
    int late_per_flow;

    // Without a lateness bound (commands waiting) only owed records are timed
    bit late_check;
    longint worst_lateness;

    int     live_count;
    longint records_checked;
    longint requests_applied;

    function new();
      admission_cycles = 260;
      record_cycles = 256;
      late_base = 1024;
      late_per_flow = 8;
      late_check = 1;
      worst_lateness = 0;
      records_checked = 0;
      requests_applied = 0;
      clear();
    endfunction

    function void clear();
      flow_state fresh;
      for (int index = 0; index < NODES; index++) begin
        states[index].delete();
        fresh = new();
        states[index].push_back(fresh);
      end
      live_count = 0;
    endfunction

    // Ticks that may have counted for a flow, from the ticks driven after its
    // request up to the given count
    function automatic bit may_expire(input stamp_t since, input int timeout, input longint ticks);
      return (ticks - since.ticks) >= longint'(timeout) - longint'(allowed_shortening(timeout));
    endfunction

    function void apply(input flow_state state, input request_t request, input stamp_t now, input longint ahead);
      if (request.op == REQ_INSERT) begin
        state.live = 1;
        state.record = request.record;
        state.since = now;
        state.window = ahead;
        state.timeout = int'(request.timeout);
        state.overdue_by = 0;
        state.overdue_at = 0;
      end else if (request.op == REQ_REFRESH) begin
        if (state.live) begin
          state.since = now;
          state.window = ahead;
          state.timeout = int'(request.timeout);
          state.overdue_by = 0;
          state.overdue_at = 0;
        end
      end else if (request.op == REQ_DELETE) begin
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

    // A request sent to the shard. ahead is the number of ticks that may
    // still reach the shard before the request is admitted.
    function string request(input request_t sent, input stamp_t now, input longint ahead);
      int index;
      flow_state next[$];
      flow_state popped;
      index = int'(sent.index);
      requests_applied++;
      if (sent.op == REQ_DROP) return "";
      for (int i = 0; i < states[index].size(); i++) begin
        flow_state state;
        state = states[index][i];
        if (state.live && may_expire(state.since, state.timeout, now.ticks + ahead)) begin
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
          apply(popped, sent, now, ahead);
          add_state(next, popped);
        end
        apply(state, sent, now, ahead);
        add_state(next, state);
      end
      states[index] = next;
      if (next.size() > MAX_STATES)
        return $sformatf("model: index %0d has %0d possible states", index, next.size());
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

    // A record seen at the pins. ticks counts the ticks that the shard can
    // have taken into account before it sent the record.
    function string deliver(input bit reason, input logic [9:0] index, input logic [33:0] record,
                            input stamp_t now, input longint ticks);
      flow_state next[$];
      string why;
      int node;
      node = int'(index);
      records_checked++;
      why = "";
      for (int i = 0; i < states[node].size(); i++) begin
        flow_state state;
        state = states[node][i];
        if (state.owed.size() > 0) begin
          if (state.owed[0].reason != reason || state.owed[0].record != record) begin
            why = {why, " [expected reason ", $sformatf("%0d", state.owed[0].reason),
                   " record ", $sformatf("%h", state.owed[0].record), "]"};
          end else if (state.owed[0].due < now.ready) begin
            why = {why, " [too late for a record owed since cycle ",
                   $sformatf("%0d", state.owed[0].since.cycle), "]"};
          end else if (state.owed[0].timed
                       && !may_expire(state.owed[0].since, state.owed[0].timeout, ticks)) begin
            why = {why, " [early]"};
          end else begin
            void'(state.owed.pop_front());
            add_state(next, state);
          end
        end else if (!state.live) begin
          why = {why, " [index free]"};
        end else if (reason != 0) begin
          why = {why, " [no delete pending]"};
        end else if (state.record != record) begin
          why = {why, $sformatf(" [stored record %h]", state.record)};
        end else if (!may_expire(state.since, state.timeout, ticks)) begin
          why = {why, $sformatf(" [early: timeout %0d sent at cycle %0d, %0d ticks since]",
                                state.timeout, state.since.cycle, ticks - state.since.ticks)};
        end else begin
          if (state.overdue_at != 0 && now.ready - state.overdue_at > worst_lateness)
            worst_lateness = now.ready - state.overdue_at;
          state.live = 0;
          add_state(next, state);
        end
      end
      if (next.size() == 0)
        return $sformatf("record reason %0d index %0d record %h at cycle %0d matches no state:%s",
                         reason, index, record, now.cycle, why);
      states[node] = next;
      return "";
    endfunction

    // Lost records: a state dies when a record it owes or its overdue flow
    // has waited past its bound. An index with no state left is an error.
    // A flow is surely due once the ticks counted by the lower bound after
    // its admission window have reached its timeout.
    function string sweep(input stamp_t now);
      string errors;
      int count;
      errors = "";
      count = 0;
      for (int node = 0; node < NODES; node++) begin
        flow_state next[$];
        string last;
        bit any_live;
        any_live = 0;
        last = "";
        for (int i = 0; i < states[node].size(); i++) begin
          flow_state state;
          bit alive;
          state = states[node][i];
          alive = 1;
          foreach (state.owed[k]) begin
            if (state.owed[k].due < now.ready) alive = 0;
          end
          if (alive && state.live && late_check) begin
            if (state.overdue_by == 0 && now.lower - state.since.lower - state.window >= longint'(state.timeout)) begin
              state.overdue_by = now.ready + longint'(late_base) + longint'(late_per_flow * live_count);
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
          errors = {errors, $sformatf("lost: index %0d at cycle %0d, expected %s\n", node, now.cycle, last)};
          next.push_back(states[node][0]);
          next[0].owed.delete();
          next[0].live = 0;
        end
        states[node] = next;
        if (any_live) count++;
      end
      live_count = count;
      return errors;
    endfunction

    function int unsettled();
      int count;
      count = 0;
      for (int node = 0; node < NODES; node++) begin
        bit open;
        open = 0;
        for (int i = 0; i < states[node].size(); i++) begin
          if (states[node][i].live || states[node][i].owed.size() > 0) open = 1;
        end
        if (open) count++;
      end
      return count;
    endfunction

    function bit surely_free(input int node);
      for (int i = 0; i < states[node].size(); i++) begin
        if (states[node][i].live || states[node][i].owed.size() > 0) return 0;
      end
      return 1;
    endfunction

    function bit surely_live(input int node);
      for (int i = 0; i < states[node].size(); i++) begin
        if (!states[node][i].live) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
