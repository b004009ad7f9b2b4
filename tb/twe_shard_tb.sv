`timescale 1ns/1ps

module twe_shard_tb;
  import twe_shard_tb_pkg::*;

  // A request is admitted within 254 cycles of the shard's input register,
  // and a pop or delete holds its expiry credit from admission, so its
  // record follows within 256 cycles in which the merge returns credits.
  localparam int ADMISSION_CYCLES = 260;
  localparam int RECORD_CYCLES = 256;

  // A due slot of k flows drains within 40 + 6k cycles of its tick, and a
  // cascade of m flows ahead of it adds 6m. Every live flow of the shard may
  // stand in one slot, so we allow 8 cycles for each.
  localparam int LATE_BASE = ADMISSION_CYCLES + RECORD_CYCLES + 256;
  localparam int LATE_PER_FLOW = 8;

  // Rates of the specification, one command per four cycles alongside
  // expiry and two admission slots in three for commands while both wait
  localparam real SHARD_RATE_MIN = 0.25;
  localparam real SHARE_MIN = 1.8;
  localparam real SHARE_MAX = 2.2;

  // Pin timing, in edges of clk. A request sampled at edge E leaves an idle
  // queue in the cycle after E and its credit pulse is sampled at E + 3. The
  // command register holds a request for at least one cycle, so credits are
  // at least two cycles apart. Every output is low from the second edge
  // after an edge that samples rst_n low, and init_done is sampled high from
  // the 259th edge after the last such edge.
  localparam int CREDIT_EDGES = 3;
  localparam int CREDIT_SPACING = 2;
  localparam int INIT_EDGES = 259;

  localparam int QUEUE_DEPTH = 8;
  localparam int EXP_CREDITS = 4;
  localparam int PLAN_CYCLES = 300;
  localparam int PLAN_SIZE = 1024;
  localparam int IDLE_CYCLES = 300;
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_CYCLES_MAX = 20000;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tick = 1'b0;
  logic        req_valid = 1'b0;
  logic [59:0] req_data = '0;
  logic        req_credit;
  logic        exp_valid;
  logic [44:0] exp_data;
  logic        exp_credit = 1'b0;
  logic        init_done;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  twe_shard dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_credit (exp_credit),
    .init_done  (init_done),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  real    period_ns = 1.111;
  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_cycles = 400000;

  flow_model   model = new();
  bench_random random = new(1);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Errors and verdict
  int errors = 0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void give_up(input string text);
    $display("ERROR %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  // Cycle state of the checks. cycle counts rising edges; the monitor reads
  // the outputs as the shard drove them before the edge.
  longint cycle = 0;
  longint ready_cycles = 0;
  int     low_edges = 0;
  longint since_low = 1000000;
  bit     low_history[4];
  bit     reset_acted = 1'b0;
  bit     shard_open = 1'b0;
  int     resets_seen = 0;
  logic [44:0] last_data = '0;

  // Ticks: a plan decided PLAN_CYCLES ahead, so that the ticks that can
  // reach the shard before a request is admitted are known when it is sent
  bit     tick_plan[PLAN_SIZE];
  longint plan_horizon = 0;
  longint last_planned = 0;
  int     next_gap = 0;
  int     tick_min = 0;
  int     tick_max = 0;
  longint ticks_sent = 0;
  longint lower_ticks = 0;
  longint ticks_before[4];
  bit     lower_counting = 1'b1;
  longint recovery_until = 0;
  longint hold_run = 0;
  bit     tick_window[256];
  int     recent_ticks = 0;

  // Tick generation: tick_min = 0 stops the generator, and directed ticks
  // can be planned beyond the horizon
  function automatic void extend_plan();
    while (plan_horizon < cycle + longint'(PLAN_CYCLES)) begin
      plan_horizon++;
      tick_plan[plan_horizon % PLAN_SIZE] = 1'b0;
      if (tick_min > 0 && plan_horizon - last_planned >= longint'(next_gap)) begin
        tick_plan[plan_horizon % PLAN_SIZE] = 1'b1;
        last_planned = plan_horizon;
        next_gap = random.range(tick_min, tick_max);
      end
    end
  endfunction

  function automatic void set_ticks(input int low, input int high);
    tick_min = low;
    tick_max = high;
    next_gap = (low > 0) ? random.range(low, high) : 0;
    if (plan_horizon - last_planned > longint'(next_gap)) last_planned = plan_horizon - longint'(next_gap);
  endfunction

  // Stopping the ticks at once only removes planned ticks, which keeps every
  // bound taken from the plan
  function automatic void stop_ticks();
    tick_min = 0;
    tick_max = 0;
    for (longint at = cycle + 1; at <= plan_horizon; at++) tick_plan[at % PLAN_SIZE] = 1'b0;
  endfunction

  function automatic void plan_tick(input longint at);
    if (at <= plan_horizon || at >= cycle + longint'(PLAN_SIZE))
      report_error($sformatf("bench: a tick planned for cycle %0d outside the plan, horizon %0d", at, plan_horizon));
    while (plan_horizon < at) begin
      plan_horizon++;
      tick_plan[plan_horizon % PLAN_SIZE] = 1'b0;
    end
    tick_plan[at % PLAN_SIZE] = 1'b1;
    last_planned = at;
  endfunction

  function automatic longint planned_ticks(input longint from, input longint to);
    longint count;
    count = 0;
    for (longint at = from; at <= to && at <= plan_horizon; at++) begin
      if (at > cycle && tick_plan[at % PLAN_SIZE]) count++;
    end
    return count;
  endfunction

  function automatic stamp_t now_stamp();
    stamp_t stamp;
    stamp.cycle = cycle;
    stamp.ticks = ticks_sent;
    stamp.lower = lower_ticks;
    stamp.ready = ready_cycles;
    return stamp;
  endfunction

  // Request source: directed requests first, then scheduled ones, then the generator
  typedef struct {
    longint   at;
    request_t request;
  } timed_request_t;

  request_t       directed[$];
  request_t       after_reset[$];
  timed_request_t schedule[$];
  request_t       current = '0;
  bit             current_valid = 1'b0;
  bit             current_directed = 1'b0;
  int             directed_open = 0;

  int  traffic_percent = 0;
  int  insert_percent = 45;
  int  refresh_percent = 35;
  int  timeout_min = 1;
  int  timeout_max = 400;
  int  pool[$];
  bit  reserved[NODES];
  bit  no_deletes = 1'b0;

  // Request credits and the front end: each request waits for its credit
  // pulse, which must come no sooner than CREDIT_EDGES after its sampling
  // edge and CREDIT_SPACING after the one before. Where the command register
  // is known to be free, the pulse must come exactly then.
  typedef struct {
    longint   sampled;
    logic [1:0] op;
    bit       known_free;
  } sent_t;

  int     request_credits = QUEUE_DEPTH;
  sent_t  in_flight[$];
  longint last_credit = -1000;
  longint last_sent = -1000;
  logic [1:0] last_sent_op = REQ_INSERT;
  bit     front_idle = 1'b1;
  longint exact_credits = 0;
  longint sent_count = 0;
  longint credit_count = 0;

  // Merge model: a four-entry record buffer that forwards its entries and
  // returns one expiry credit for each. Modes: 0 forwards every entry two
  // cycles after it arrives, 1 adds random delays as the other shards would,
  // 2 holds every entry, 3 follows the twin pattern, 4 forwards merge_pulse
  // entries and then holds.
  int     merge_mode = 0;
  int     merge_pulse = 0;
  int     merge_chance = 100;
  int     merge_latency_max = 2;
  longint merge_ready[$];
  int     shard_credits = EXP_CREDITS;
  longint last_hold = -1000;
  int     stall_left = 0;

  // Counters
  longint records = 0;
  longint pops = 0;
  longint deletes_seen = 0;
  bit     burst_measure = 1'b0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_count = 0;
  longint stall_run = 0;
  int     marker_index = -1;
  longint marker_cycle = -1;

  // Twin capture: every output per cycle from the episode start
  localparam int TWIN_WINDOW = 2600;
  bit          twin_capture = 1'b0;
  longint      twin_start = 0;
  bit          twin_open[TWIN_WINDOW];
  logic [46:0] twin_trace[$];

  // Episode capture for the tracker comparisons: every output per cycle
  // from the episode's start
  bit          episode_capture = 1'b0;
  longint      episode_start = 0;
  logic [46:0] episode_trace[$];

  // Indices that a run follows: their requests with the ticks that can
  // still come before admission, and their records with the ticks that the
  // shard can have counted
  typedef struct {
    logic [9:0]  index;
    bit          is_record;
    logic [1:0]  op;
    bit          reason;
    logic [33:0] record;
    stamp_t      stamp;
    longint      ahead;
    longint      counted;
  } follow_t;

  bit      followed[NODES];
  follow_t follow_log[$];

  function automatic void note_follow(input logic [9:0] index, input bit is_record, input logic [1:0] op,
                                      input bit reason, input logic [33:0] record, input stamp_t stamp,
                                      input longint ticks);
    follow_t entry;
    entry.index = index;
    entry.is_record = is_record;
    entry.op = op;
    entry.reason = reason;
    entry.record = record;
    entry.stamp = stamp;
    entry.ahead = is_record ? 0 : ticks;
    entry.counted = is_record ? ticks : 0;
    follow_log.push_back(entry);
  endfunction

  // With credit_bound set, every request's credit comes within
  // ADMISSION_CYCLES + CREDIT_EDGES of the edge that sampled the request
  // ahead of it, since that one leaves the command register within the
  // admission bound and the queue head then follows. credit_ahead is the
  // sampling edge of the request whose credit came last.
  bit     credit_bound = 1'b0;
  longint credit_ahead = -1000;
  longint credit_late = -1;

  function automatic request_t make_request(input logic [1:0] op, input int index, input int timeout,
                                            input logic [33:0] record);
    request_t request;
    request.op = op;
    request.index = index[9:0];
    request.timeout = timeout[13:0];
    request.record = record;
    return request;
  endfunction

  function automatic logic [33:0] random_record();
    logic [63:0] value;
    value = random.next();
    return value[33:0];
  endfunction

  function automatic request_t generate_request();
    int index;
    int pick;
    logic [1:0] op;
    index = pool[random.below(pool.size())];
    pick = random.below(100);
    if (pick < insert_percent) op = REQ_INSERT;
    else if (pick < insert_percent + refresh_percent) op = REQ_REFRESH;
    else if (!no_deletes) op = REQ_DELETE;
    else op = REQ_REFRESH;
    return make_request(op, index, random.range(timeout_min, timeout_max), random_record());
  endfunction

  function automatic void schedule_request(input longint at, input request_t request);
    timed_request_t entry;
    int place;
    entry.at = at;
    entry.request = request;
    place = schedule.size();
    while (place > 0 && schedule[place - 1].at > at) place--;
    schedule.insert(place, entry);
    directed_open++;
  endfunction

  // Reset of the bench's side of every port, as the top's distributed reset
  // does to the ingress counter and the merge buffer
  function automatic void clear_ports();
    request_credits = QUEUE_DEPTH;
    in_flight.delete();
    merge_ready.delete();
    shard_credits = EXP_CREDITS;
    model.clear();
    directed.delete();
    schedule.delete();
    directed_open = current_directed ? 1 : 0;
    front_idle = 1'b1;
    last_credit = -1000;
    credit_ahead = -1000;
  endfunction

  // Monitor and driver. Outputs are read before inputs are driven, since a
  // request sent at an edge cannot have caused an output at the same edge.
  always @(posedge clk) begin
    logic credit_seen;
    logic valid_seen;
    logic [44:0] data_seen;
    logic init_seen;
    string problem;
    stamp_t stamp;
    bit send;

    cycle = cycle + 1;
    credit_seen = req_credit;
    valid_seen = exp_valid;
    data_seen = exp_data;
    init_seen = init_done;
    ticks_before[cycle % 4] = ticks_sent;

    if (cycle > watchdog_cycles) give_up($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));

    // Reset: the shard registers rst_n at its pin, so every output is low
    // from the second edge after one that samples rst_n low, until
    // init_done rises at a fixed edge after the last such edge.
    low_history[cycle % 4] = !rst_n;
    if (!rst_n) begin
      low_edges = low_edges + 1;
      since_low = 0;
      if (low_edges == 1) begin
        clear_ports();
        shard_open = 1'b0;
        resets_seen++;
      end
    end else begin
      low_edges = 0;
      since_low = since_low + 1;
    end
    if (low_history[(cycle + 2) % 4]) reset_acted = 1'b1;
    if (reset_acted && (low_history[(cycle + 2) % 4] || (since_low >= 2 && since_low < longint'(INIT_EDGES)))) begin
      if (credit_seen !== 1'b0) report_error($sformatf("req_credit is %b %0d edges after rst_n was low", credit_seen, since_low));
      if (valid_seen !== 1'b0) report_error($sformatf("exp_valid is %b %0d edges after rst_n was low", valid_seen, since_low));
      if (init_seen !== 1'b0) report_error($sformatf("init_done is %b %0d edges after rst_n was low", init_seen, since_low));
    end
    if (reset_acted && since_low == longint'(INIT_EDGES)) begin
      if (init_seen !== 1'b1) report_error($sformatf("init_done is %b %0d edges after rst_n was low", init_seen, since_low));
      shard_open = 1'b1;
      front_idle = 1'b1;
      while (after_reset.size() > 0) begin
        directed.push_front(after_reset.pop_back());
        directed_open++;
      end
    end

    if (shard_open && rst_n) begin
      if (init_seen !== 1'b1) report_error($sformatf("init_done fell to %b outside reset", init_seen));
      if (credit_seen !== 1'b0 && credit_seen !== 1'b1) report_error($sformatf("req_credit is %b", credit_seen));
      if (valid_seen !== 1'b0 && valid_seen !== 1'b1) report_error($sformatf("exp_valid is %b", valid_seen));
      if (valid_seen === 1'b1 && $isunknown(data_seen)) report_error($sformatf("exp_data is %h while valid", data_seen));
    end

    // exp_data changes only with exp_valid, except where the reset acts
    if (reset_acted && !low_history[(cycle + 2) % 4] && valid_seen === 1'b0 && data_seen !== last_data)
      report_error($sformatf("exp_data changed from %h to %h with exp_valid low", last_data, data_seen));
    last_data = data_seen;

    if (!merge_holds()) ready_cycles = ready_cycles + 1;

    // Request credits
    if (shard_open && rst_n && credit_seen === 1'b1) begin
      credit_count++;
      if (in_flight.size() == 0) begin
        report_error("req_credit with no request outstanding");
      end else begin
        sent_t first;
        longint earliest;
        first = in_flight.pop_front();
        earliest = first.sampled + longint'(CREDIT_EDGES);
        if (last_credit + longint'(CREDIT_SPACING) > earliest) earliest = last_credit + longint'(CREDIT_SPACING);
        if (cycle < earliest)
          report_error($sformatf("req_credit at cycle %0d, before cycle %0d, for a request sampled at %0d", cycle, earliest, first.sampled));
        else if (first.known_free && cycle != earliest)
          report_error($sformatf("req_credit at cycle %0d, not %0d, for a request sampled at %0d with the command register free",
                                 cycle, earliest, first.sampled));
        if (first.known_free) exact_credits++;
        last_credit = cycle;
        credit_ahead = first.sampled;
        if (request_credits >= QUEUE_DEPTH) report_error("req_credit returns more credits than were sent");
        else request_credits++;
      end
    end
    if (credit_bound && shard_open && rst_n && in_flight.size() > 0 && in_flight[0].sampled != credit_late) begin
      longint latest;
      latest = in_flight[0].sampled;
      if (credit_ahead + longint'(ADMISSION_CYCLES) > latest) latest = credit_ahead + longint'(ADMISSION_CYCLES);
      latest = latest + longint'(CREDIT_EDGES);
      if (cycle > latest) begin
        report_error($sformatf("no req_credit by cycle %0d for the request sampled at %0d, so the request sampled at %0d was not admitted in time",
                               cycle, in_flight[0].sampled, credit_ahead));
        credit_late = in_flight[0].sampled;
      end
    end

    // Records
    if (shard_open && rst_n && valid_seen === 1'b1) begin
      bit reason;
      int index;
      logic [33:0] record;
      reason = data_seen[44];
      index = int'(data_seen[43:34]);
      record = data_seen[33:0];
      records++;
      if (shard_credits <= 0) report_error($sformatf("exp_valid at cycle %0d without an expiry credit", cycle));
      else shard_credits--;
      merge_ready.push_back(cycle + longint'(random.range(2, merge_latency_max)));
      if (!reason) pops++;
      else deletes_seen++;
      if (index == marker_index) marker_cycle = cycle;
      if (followed[index]) note_follow(index[9:0], 1'b1, 2'd0, reason, record, now_stamp(), ticks_before[(cycle + 3) % 4]);
      problem = model.deliver(reason, index[9:0], record, now_stamp(), ticks_before[(cycle + 3) % 4]);
      if (problem != "") report_error(problem);
      if (burst_measure) begin
        if (burst_first < 0) burst_first = cycle;
        burst_last = cycle;
        burst_count++;
      end
    end
    if (twin_capture && cycle >= twin_start && cycle < twin_start + longint'(TWIN_WINDOW))
      twin_trace.push_back({credit_seen, valid_seen, valid_seen ? data_seen : 45'd0});
    if (episode_capture && cycle >= episode_start)
      episode_trace.push_back({credit_seen, valid_seen, valid_seen ? data_seen : 45'd0});

    // Lost records
    if (shard_open && (cycle % longint'(SWEEP_CYCLES)) == 0) begin
      problem = model.sweep(now_stamp());
      if (problem != "") report_error(problem);
    end

    // Ticks, and the lower bound's pause while the wheel may drop them,
    // after the merge was held or while ticks come faster than one in three
    // cycles
    extend_plan();
    if (merge_holds()) hold_run++;
    else begin
      if (hold_run > 64) recovery_until = cycle + longint'(LATE_BASE + LATE_PER_FLOW * NODES);
      hold_run = 0;
    end
    if (recent_ticks > 85) recovery_until = cycle + longint'(LATE_BASE + LATE_PER_FLOW * NODES);
    lower_counting = (merge_mode != 2) && (merge_mode != 4) && (cycle >= recovery_until);
    recent_ticks -= int'(tick_window[cycle % 256]);
    tick_window[cycle % 256] = 1'b0;
    if (tick_plan[cycle % PLAN_SIZE] && cycle <= plan_horizon) begin
      tick_plan[cycle % PLAN_SIZE] = 1'b0;
      tick_window[cycle % 256] = 1'b1;
      recent_ticks++;
      ticks_sent++;
      if (lower_counting) lower_ticks++;
      tick <= 1'b1;
    end else begin
      tick <= 1'b0;
    end

    // Next request. The front end is idle once every credit is back and
    // nothing was sent for a while with the merge returning credits, since
    // every request is then admitted or dropped.
    if (request_credits == QUEUE_DEPTH && cycle - last_sent >= longint'(IDLE_CYCLES)
        && cycle - last_hold >= longint'(IDLE_CYCLES)) front_idle = 1'b1;
    while (schedule.size() > 0 && schedule[0].at <= cycle) begin
      directed.push_back(schedule[0].request);
      void'(schedule.pop_front());
    end
    if (!current_valid) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        current_valid = 1'b1;
        current_directed = 1'b1;
      end else if (traffic_percent > 0 && pool.size() > 0 && random.below(100) < traffic_percent) begin
        current = generate_request();
        current_valid = 1'b1;
      end
    end
    send = current_valid && shard_open && rst_n && request_credits > 0;
    if (send) begin
      sent_t entry;
      request_credits--;
      sent_count++;
      entry.sampled = cycle + 1;
      entry.op = current.op;
      entry.known_free = (in_flight.size() == 0 && (front_idle || last_sent_op == REQ_DROP))
                      || (in_flight.size() > 0 && in_flight[$].op == REQ_DROP);
      in_flight.push_back(entry);
      front_idle = 1'b0;
      last_sent = cycle;
      last_sent_op = current.op;
      stamp = now_stamp();
      if (followed[current.index] && current.op != REQ_DROP)
        note_follow(current.index, 1'b0, current.op, 1'b0, current.record, stamp,
                    planned_ticks(cycle + 1, cycle + longint'(ADMISSION_CYCLES)));
      problem = model.request(current, stamp, planned_ticks(cycle + 1, cycle + longint'(ADMISSION_CYCLES)));
      if (problem != "") report_error(problem);
      current_valid = 1'b0;
      if (current_directed) directed_open--;
      current_directed = 1'b0;
      stall_run = 0;
      req_valid <= 1'b1;
      req_data <= current;
    end else begin
      if (current_valid) begin
        stall_run++;
        if (stall_run > longint'(STALL_CYCLES_MAX)) give_up($sformatf("no request credit for %0d cycles", STALL_CYCLES_MAX));
      end
      req_valid <= 1'b0;
      req_data <= {random.next(), random.next()};
    end

    // Expiry credits from the merge model
    if (merge_holds()) last_hold = cycle;
    if (merge_mode == 1 && stall_left == 0 && random.below(64) == 0) stall_left = random.range(1, 12);
    if (rst_n && merge_ready.size() > 0 && merge_ready[0] <= cycle && merge_allows()) begin
      void'(merge_ready.pop_front());
      if (merge_mode == 4) merge_pulse--;
      shard_credits++;
      exp_credit <= 1'b1;
    end else begin
      exp_credit <= 1'b0;
    end
    if (stall_left > 0) stall_left--;

  end

  function automatic bit twin_open_now();
    if (cycle < twin_start) return 1'b0;
    if (cycle >= twin_start + longint'(TWIN_WINDOW)) return 1'b1;
    return twin_open[cycle - twin_start];
  endfunction

  function automatic bit merge_allows();
    case (merge_mode)
      0: return 1'b1;
      1: return stall_left == 0 && random.below(100) < merge_chance;
      2: return 1'b0;
      4: return merge_pulse > 0;
      default: return twin_open_now();
    endcase
  endfunction

  function automatic bit merge_holds();
    return (merge_mode == 2) || (merge_mode == 4) || (merge_mode == 3 && !twin_open_now());
  endfunction

  // Helpers for the runs
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    @(posedge clk);
    while (!shard_open) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_EDGES + 64) give_up("init_done did not rise after reset");
    end
  endtask

  task automatic send(input request_t request);
    directed.push_back(request);
    directed_open++;
  endtask

  task automatic flush();
    int waited;
    waited = 0;
    while (directed_open > 0 || schedule.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_CYCLES_MAX * 4) give_up("directed requests were not sent");
    end
  endtask

  // Wait until the front end is idle: every credit back and no request
  // for IDLE_CYCLES
  task automatic settle();
    int waited;
    flush();
    waited = 0;
    while (!front_idle) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_CYCLES_MAX) give_up("the shard did not settle");
    end
  endtask

  task automatic wait_ticks(input longint count);
    longint start;
    int waited;
    start = ticks_sent;
    waited = 0;
    while (ticks_sent - start < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000000) give_up("ticks stopped");
    end
  endtask

  // Directed ticks, spacing cycles apart, planned as the horizon allows
  task automatic give_ticks(input longint count, input int spacing);
    longint planned;
    planned = 0;
    while (planned < count) begin
      while (planned < count && plan_horizon + longint'(spacing) < cycle + longint'(PLAN_SIZE) - 16) begin
        plan_tick(plan_horizon + longint'(spacing));
        planned++;
      end
      @(posedge clk);
    end
    while (planned_ticks(cycle + 1, plan_horizon) > 0) @(posedge clk);
  endtask

  // Stop the traffic, let the merge return credits and wait until every
  // flow has gone. A shard that has fallen behind may still owe every tick
  // of the run before its last flow is due.
  task automatic drain(input string phase);
    longint start;
    longint limit;
    int open;
    traffic_percent = 0;
    flush();
    while (current_valid) @(posedge clk);
    merge_mode = 0;
    if (tick_min == 0) set_ticks(4, 6);
    start = cycle;
    limit = longint'(timeout_max + 300) * longint'(tick_max) * 2 + longint'(LATE_BASE + LATE_PER_FLOW * NODES);
    open = model.unsettled();
    while (open > 0) begin
      wait_cycles(SWEEP_CYCLES);
      open = model.unsettled();
      if (cycle - start > limit) begin
        report_error($sformatf("%s: %0d indices still open %0d cycles into the drain", phase, open, cycle - start));
        report_open(8);
        model.clear();
        open = 0;
      end
    end
    $display("NOTE %s drained in %0d cycles, worst lateness %0d cycles after a flow was surely due",
             phase, cycle - start, model.worst_lateness);
  endtask

  task automatic report_open(input int count);
    int shown;
    shown = 0;
    for (int node = 0; node < NODES && shown < count; node++) begin
      if (!model.surely_free(node)) begin
        $display("ERROR   index %0d: %s", node, model.states[node][0].describe());
        shown++;
      end
    end
  endtask

  function automatic void set_pool_all();
    pool.delete();
    for (int node = 0; node < NODES; node++) begin
      if (!reserved[node]) pool.push_back(node);
    end
  endfunction

  function automatic void set_pool_bank(input int bank);
    pool.delete();
    for (int node = 0; node < NODES; node++) begin
      if (!reserved[node] && (node % 4) == bank) pool.push_back(node);
    end
  endfunction

  function automatic int free_index(input int bank);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int node;
      node = random.below(NODES);
      if (reserved[node]) continue;
      if (bank >= 0 && (node % 4) != bank) continue;
      if (model.surely_free(node)) return node;
    end
    give_up("no free index left");
    return 0;
  endfunction

  function automatic int take_index(input int bank);
    int node;
    node = free_index(bank);
    reserved[node] = 1'b1;
    return node;
  endfunction

  function automatic int live_index();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int node;
      node = random.below(NODES);
      if (!reserved[node] && model.surely_live(node)) return node;
    end
    return free_index(-1);
  endfunction

  function automatic void release_all();
    foreach (reserved[node]) reserved[node] = 1'b0;
  endfunction

  // Reset from time zero, so that the start state does not matter
  task automatic start_up(input int low, input int high);
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    wait_open();
    set_ticks(low, high);
  endtask

  // A core reset of the given length in edges, in mid-traffic
  task automatic core_reset(input int length, input bit access = 1'b1);
    rst_n <= 1'b0;
    wait_cycles(length);
    if (access) first_access();
    rst_n <= 1'b1;
    wait_open();
    flush();
  endtask

  // Sustained workload: a request offered whenever a credit is free, on
  // random local indices, with ticks running and the merge returning
  // credits as it would with the other shards busy
  task automatic run_workload();
    longint window_start;
    longint sent_start;
    real    rate;
    watchdog_cycles = 40000;
    start_up(5, 9);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    timeout_min = 1;
    timeout_max = 200;
    merge_mode = 1;
    merge_chance = 60;
    merge_latency_max = 10;
    model.late_check = 1'b0;
    traffic_percent = 100;
    wait_cycles(1500);
    window_start = cycle;
    sent_start = sent_count;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(8000);
    rate = real'(sent_count - sent_start) / real'(cycle - window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE shard_commands_per_cycle %0.4f", rate);
    $display("NOTE %0d pops and %0d delete records in the run", pops, deletes_seen);
    if (rate < SHARD_RATE_MIN) report_error($sformatf("%0.4f requests per cycle, below one per four", rate));
    drain("workload");
  endtask

  // Commands and pops both waiting. With the ticks stopped, a due slot of
  // COUNT flows goes in, then requests stream in at full rate and the ticks
  // resume. Between the first and the last records of the slot, commands
  // must take two admission slots in three and at least one in four cycles.
  task automatic run_shard();
    localparam int COUNT = 120;
    longint first;
    longint pops_start;
    longint sent_start;
    real    command_rate;
    real    pop_rate;
    real    share;
    int     due[$];
    watchdog_cycles = 40000;
    start_up(0, 0);
    merge_mode = 0;
    for (int round = 0; round < 2; round++) begin
      due.delete();
      for (int i = 0; i < COUNT; i++) begin
        due.push_back(take_index(-1));
        send(make_request(REQ_INSERT, due[i], 3, random_record()));
      end
      settle();
      set_pool_all();
      insert_percent = 40;
      refresh_percent = 60;
      no_deletes = 1'b1;
      timeout_min = 200;
      timeout_max = 400;
      model.late_check = 1'b0;
      traffic_percent = 100;
      wait_cycles(50);
      plan_tick(plan_horizon + 1);
      plan_tick(plan_horizon + 5);
      plan_tick(plan_horizon + 9);
      pops_start = pops;
      while (pops == pops_start) @(posedge clk);
      first = cycle;
      pops_start = pops;
      sent_start = sent_count;
      while (pops - pops_start < longint'(COUNT - 20)) @(posedge clk);
      command_rate = real'(sent_count - sent_start) / real'(cycle - first);
      pop_rate = real'(pops - pops_start) / real'(cycle - first);
      share = command_rate / pop_rate;
      $display("NOTE round %0d with pops waiting: %0.4f requests and %0.4f pops per cycle, %0.3f requests a pop",
               round, command_rate, pop_rate, share);
      if (round == 0) $display("FIGURE shard_commands_per_cycle %0.4f", command_rate);
      if (command_rate < SHARD_RATE_MIN)
        report_error($sformatf("%0.4f requests per cycle alongside expiry, below one per four", command_rate));
      if (share < SHARE_MIN || share > SHARE_MAX)
        report_error($sformatf("%0.3f requests a pop while both wait, not two", share));
      traffic_percent = 0;
      release_all();
      drain("shard");
      stop_ticks();
      model.late_check = 1'b1;
      no_deletes = 1'b0;
    end
  endtask

  // Bursts with the merge forwarding at once. With the ticks stopped, K
  // flows go to one fine slot, and in a second burst M more to a coarse slot
  // that cascades ahead of the drain. Every record must leave within
  // 40 + 6k cycles of the tick that made the slot due, plus 6m for the
  // cascade, counted from the edge that samples that tick.
  task automatic burst(input int fine_flows, input int cascade_flows, input int base, input int cascaded,
                       input int bank = -1);
    longint due_cycle;
    longint bound;
    int flows[$];
    for (int i = 0; i < fine_flows; i++) begin
      flows.push_back(take_index(bank));
      send(make_request(REQ_INSERT, flows[$], base, random_record()));
    end
    for (int i = 0; i < cascade_flows; i++) begin
      flows.push_back(take_index(bank));
      send(make_request(REQ_INSERT, flows[$], base + 40, random_record()));
    end
    settle();
    for (int t = 1; t < base; t++) plan_tick(plan_horizon + 6);
    due_cycle = plan_horizon + 6;
    plan_tick(due_cycle);
    burst_measure = 1'b1;
    burst_first = -1;
    burst_count = 0;
    bound = longint'(40 + 6 * fine_flows + 6 * cascaded);
    while (burst_count < longint'(fine_flows)) begin
      @(posedge clk);
      if (cycle - (due_cycle + 1) > bound) begin
        report_error($sformatf("burst: %0d of %0d records %0d cycles after the due tick", burst_count, fine_flows, cycle - due_cycle - 1));
        break;
      end
    end
    $display("NOTE burst of %0d flows (%0d more cascaded): records from %0d to %0d cycles after the due tick",
             fine_flows, cascade_flows, burst_first - due_cycle - 1, burst_last - due_cycle - 1);
    if (cascade_flows == 0)
      $display("FIGURE shard_pops_per_cycle %0.4f", real'(burst_count) / real'(burst_last - burst_first + 1));
    burst_measure = 1'b0;
    release_all();
  endtask

  task automatic run_burst();
    watchdog_cycles = 30000;
    start_up(0, 0);
    merge_mode = 0;
    burst(256, 0, 4, 0);
    settle();

    // At T = 254 every flow of the second burst goes to coarse slot 1, which
    // cascades at T = 256 into fine slots 4 and 44
    give_ticks(250, 3);
    settle();
    burst(48, 160, 6, 208);
    settle();

    // The same at T = 510 with every flow in bank 2, so that every cascade
    // move and pop reads and writes one node bank
    give_ticks(250, 3);
    settle();
    burst(48, 160, 6, 208, 2);
    drain("burst");
  endtask

  // The merge held across many ticks: pending ticks saturate, and flows
  // refreshed meanwhile must still count their timeouts from real time.
  task automatic run_backpressure();
    int long_flows[$];
    watchdog_cycles = 40000;
    start_up(3, 5);
    set_pool_all();
    insert_percent = 100;
    refresh_percent = 0;
    timeout_min = 100;
    timeout_max = 600;
    traffic_percent = 50;
    merge_mode = 0;
    wait_cycles(1500);

    no_deletes = 1'b1;
    insert_percent = 30;
    refresh_percent = 70;
    timeout_min = 200;
    timeout_max = 400;
    traffic_percent = 20;
    merge_mode = 2;
    wait_cycles(600);
    repeat (24) begin
      int node;
      node = take_index(-1);
      long_flows.push_back(node);
      send(make_request(REQ_INSERT, node, random.range(MAX_TIMEOUT - 255, MAX_TIMEOUT), random_record()));
    end
    wait_cycles(1800);

    // By now p has saturated, so T[7:0] + p passes 256 and the longest
    // timeouts meet the clamp outside a cascade
    repeat (24) begin
      int node;
      node = take_index(-1);
      long_flows.push_back(node);
      send(make_request(REQ_INSERT, node, random.range(MAX_TIMEOUT - 16, MAX_TIMEOUT), random_record()));
    end
    wait_cycles(600);

    merge_mode = 1;
    merge_chance = 70;
    merge_latency_max = 6;
    no_deletes = 1'b0;
    insert_percent = 45;
    refresh_percent = 35;
    timeout_min = 50;
    timeout_max = 300;
    wait_cycles(1500);

    // The long timeouts would take 16,000 ticks: delete them instead
    foreach (long_flows[i]) send(make_request(REQ_DELETE, long_flows[i], 1, '0));
    release_all();
    drain("backpressure");

    // The sign-off set has no room for a thirteenth run, so the credits run
    // follows here after a core reset
    start_up(0, 0);
    credit_sections();
  endtask

  // Resets in mid-traffic, of several lengths, at every offset from a
  // request, a credit pulse, a record and a returned credit. After each,
  // the first request goes in the first cycle after init_done and must get
  // its credit at the idle latency.
  task automatic traffic_on();
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    timeout_min = 1;
    timeout_max = 60;
    traffic_percent = 60;
  endtask

  // The request that goes in the first cycle after init_done rises
  function automatic void first_access();
    after_reset.push_back(make_request(random.below(2) == 0 ? REQ_INSERT : REQ_DROP, random.below(NODES),
                                       random.range(1, 40), random_record()));
  endfunction

  task automatic run_resets();
    int lengths[6];
    watchdog_cycles = 60000;
    lengths = '{1, 2, 3, 4, 9, 14};
    start_up(4, 7);
    merge_mode = 1;
    merge_chance = 70;
    merge_latency_max = 6;
    traffic_on();
    wait_cycles(800);

    foreach (lengths[i]) begin
      core_reset(lengths[i]);
      traffic_on();
      wait_cycles(random.range(200, 400));
    end
    $display("NOTE resets of every length done at cycle %0d", cycle);

    // At each offset from a request sent, a credit pulse, a record and a
    // returned expiry credit
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        int waited;
        waited = 0;
        while (!((kind == 0 && req_valid) || (kind == 1 && req_credit) || (kind == 2 && exp_valid)
                 || (kind == 3 && exp_credit))) begin
          @(posedge clk);
          waited++;
          if (waited > 5000) give_up($sformatf("resets: no event of kind %0d", kind));
        end
        wait_cycles(offset);
        core_reset(random.range(1, 4));
        traffic_on();
        wait_cycles(random.range(150, 300));
      end
    end
    $display("NOTE resets at transfer offsets done at cycle %0d", cycle);

    // A long reset with ticks running through it and through initialization
    set_ticks(1, 3);
    core_reset(400);
    set_ticks(4, 7);
    traffic_on();
    wait_cycles(600);
    traffic_percent = 0;
    drain("resets");
  endtask

  // Hazards at the tracker and in the lists
  function automatic void pick_group(input int bank, output int group[6]);
    for (int i = 0; i < 6; i++) begin
      bit fresh;
      do begin
        group[i] = free_index(bank);
        fresh = 1'b1;
        for (int k = 0; k < i; k++) begin
          if (group[k] == group[i]) fresh = 1'b0;
        end
      end while (!fresh);
    end
  endfunction

  task automatic run_hazards();
    watchdog_cycles = 80000;
    start_up(5, 7);
    merge_mode = 1;
    merge_chance = 70;
    merge_latency_max = 5;
    set_pool_all();
    traffic_percent = 0;

    // Same-index bursts, back to back
    repeat (50) begin
      int node;
      node = pool[random.below(pool.size())];
      repeat (random.range(4, 10)) begin
        int pick;
        logic [1:0] op;
        pick = random.below(100);
        op = (pick < 40) ? REQ_INSERT : (pick < 75) ? REQ_REFRESH : REQ_DELETE;
        send(make_request(op, node, random.range(20, 120), random_record()));
      end
      wait_cycles(random.range(0, 10));
    end
    flush();
    $display("NOTE same-index bursts done at cycle %0d", cycle);

    // Neighbours: flows of one list, unlinked and relinked back to back
    repeat (20) begin
      int group[6];
      int timeout;
      timeout = random.range(60, 100);
      pick_group(-1, group);
      foreach (group[i]) send(make_request(REQ_INSERT, group[i], timeout, random_record()));
      for (int i = 5; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = group[i];
        group[i] = group[j];
        group[j] = swap;
      end
      foreach (group[i]) begin
        if (random.chance(70)) send(make_request(REQ_REFRESH, group[i], timeout + random.range(0, 1) * 20, '0));
        else send(make_request(REQ_DELETE, group[i], 1, '0));
      end
      wait_cycles(random.range(0, 20));
    end
    flush();
    $display("NOTE neighbour hazards done at cycle %0d", cycle);

    // Refreshes onto the list the flow is already on, alone, second and head.
    // The ticks stop, so that every refresh lands on the same slot.
    stop_ticks();
    wait_cycles(PLAN_CYCLES);
    repeat (20) begin
      int group[6];
      pick_group(-1, group);
      send(make_request(REQ_INSERT, group[0], 150, random_record()));
      repeat (4) send(make_request(REQ_REFRESH, group[0], 150, '0));
      send(make_request(REQ_INSERT, group[1], 160, random_record()));
      send(make_request(REQ_INSERT, group[2], 160, random_record()));
      repeat (3) send(make_request(REQ_REFRESH, group[1], 160, '0));
      repeat (2) send(make_request(REQ_REFRESH, group[2], 160, '0));
      wait_cycles(random.range(0, 20));
    end
    flush();
    set_ticks(5, 7);
    $display("NOTE same-list refreshes done at cycle %0d", cycle);

    pop_races();
    $display("NOTE pop races done at cycle %0d", cycle);

    // Insert right after a delete on the same index
    repeat (30) begin
      int node;
      node = free_index(-1);
      send(make_request(REQ_INSERT, node, random.range(30, 100), random_record()));
      flush();
      wait_cycles(random.range(5, 20));
      send(make_request(REQ_DELETE, node, 1, '0));
      send(make_request(REQ_INSERT, node, random.range(30, 100), random_record()));
    end
    flush();

    // Every node of the operation in one bank
    repeat (12) begin
      int first[6];
      int second[6];
      int bank;
      bank = random.below(4);
      pick_group(bank, first);
      pick_group(bank, second);
      for (int i = 0; i < 4; i++) send(make_request(REQ_INSERT, first[i], 100, random_record()));
      for (int i = 0; i < 4; i++) send(make_request(REQ_INSERT, second[i], 130, random_record()));
      send(make_request(REQ_REFRESH, first[1], 130, '0));
      send(make_request(REQ_REFRESH, second[2], 100, '0));
      send(make_request(REQ_REFRESH, first[2], 130, '0));
      send(make_request(REQ_REFRESH, second[1], 100, '0));
      send(make_request(REQ_DELETE, first[3], 1, '0));
      send(make_request(REQ_REFRESH, second[0], 100, '0));
      wait_cycles(random.range(0, 20));
    end
    flush();
    $display("NOTE one-bank refreshes done at cycle %0d", cycle);

    // Dropped requests (op 3) on live indices, refreshes and deletes on free
    // indices, and runs of dropped requests, whose credits come back exactly
    // every other cycle
    repeat (30) begin
      int node;
      node = live_index();
      send(make_request(REQ_INSERT, node, 100, random_record()));
      send(make_request(REQ_DROP, node, random.range(1, 300), random_record()));
    end
    repeat (30) begin
      int node;
      node = free_index(-1);
      send(make_request(REQ_REFRESH, node, random.range(1, 300), '0));
      send(make_request(REQ_DELETE, node, 1, '0));
    end
    settle();
    repeat (6) begin
      longint exact_start;
      exact_start = exact_credits;
      repeat (random.range(3, 12)) send(make_request(REQ_DROP, random.below(NODES), random.range(1, 300), random_record()));
      settle();
      if (exact_credits == exact_start) report_error("no credit of a run of dropped requests was timed exactly");
    end
    $display("NOTE dropped requests done at cycle %0d, %0d credits timed exactly", cycle, exact_credits);
    drain("hazards");
    cascade_races();
  endtask

  // Refreshes, deletes and inserts racing the pops of slot heads. Each flow
  // is due on the second tick, and its second request is sent at every
  // offset around that tick's edge.
  task automatic pop_races();
    stop_ticks();
    wait_cycles(PLAN_CYCLES);
    for (int round = 0; round < 24; round++) begin
      int group[6];
      longint tick_cycle;
      pick_group(-1, group);
      foreach (group[i]) send(make_request(REQ_INSERT, group[i], 2, random_record()));
      settle();
      plan_tick(plan_horizon + 1);
      tick_cycle = plan_horizon + 20;
      plan_tick(tick_cycle);
      foreach (group[i]) begin
        int pick;
        request_t request;
        pick = random.below(100);
        if (pick < 50) request = make_request(REQ_REFRESH, group[i], random.range(1, 3), '0);
        else if (pick < 75) request = make_request(REQ_DELETE, group[i], 1, '0);
        else request = make_request(REQ_INSERT, group[i], 2, random_record());
        schedule_request(tick_cycle - 12 + longint'(round % 12) + longint'(i * 2), request);
      end
      flush();
      plan_tick(plan_horizon + 10);
      plan_tick(plan_horizon + 10);
      plan_tick(plan_horizon + 10);
      wait_cycles(PLAN_CYCLES + 40);
    end
    set_ticks(5, 7);
  endtask

  // A command on the head of the fine slot that a cascade move joins, in the
  // cycle after the move is admitted, must wait until the move has written
  // that head. Sixteen flows of one residual cascade into fine slot 100 at
  // an epoch boundary while pairs of refreshes move a flow onto slot 100 as
  // its head and away again. The ticks are planned exactly, so no tick is
  // pending during the cascade.
  task automatic cascade_races();
    localparam int SLOT = 100;
    int moved[16];
    int heads[6];
    int filler;
    longint boundary_cycle;
    int pair;
    int head;
    watchdog_cycles = cycle + 40000;
    core_reset(4);
    merge_mode = 0;
    stop_ticks();
    for (int i = 0; i < 16; i++) begin
      moved[i] = take_index(-1);
      send(make_request(REQ_INSERT, moved[i], 256 + SLOT, random_record()));
    end
    for (int i = 0; i < 6; i++) begin
      heads[i] = take_index(-1);
      send(make_request(REQ_INSERT, heads[i], 9000, random_record()));
    end
    filler = take_index(-1);
    send(make_request(REQ_INSERT, filler, 9000, random_record()));
    settle();

    // Ticks up to the boundary, fast, then the boundary tick alone
    give_ticks(255, 4);
    wait_cycles(100);
    boundary_cycle = plan_horizon + 1;
    plan_tick(boundary_cycle);
    while (cycle < boundary_cycle - 40) @(posedge clk);
    pair = 0;
    head = 0;
    while (cycle < boundary_cycle + 200) begin
      send(make_request(REQ_REFRESH, heads[head], SLOT, '0));
      send(make_request(REQ_REFRESH, heads[head], 5000, '0));
      head = (head + 1) % 6;
      pair++;
      if (pair % 4 == 0) send(make_request(REQ_REFRESH, filler, 50, '0));
      while (directed.size() > 4) @(posedge clk);
    end
    flush();
    foreach (heads[i]) send(make_request(REQ_DELETE, heads[i], 1, '0));
    send(make_request(REQ_DELETE, filler, 1, '0));
    release_all();
    timeout_max = SLOT;
    drain("cascade races");
  endtask

  // Long timeouts at wheel positions, with ticks planned exactly: the
  // specification's placement rows, the timeouts from 16,128 to 16,383 at
  // T[7:0] of 1 and 255, and long timeouts set while a coarse slot
  // cascades. The ticks then run a full turn of the coarse wheel, and every
  // flow must expire on its tick.
  task automatic advance_to(input longint target, input int spacing);
    give_ticks(target - ticks_sent - planned_ticks(cycle + 1, plan_horizon), spacing);
    wait_cycles(60);
  endtask

  task automatic run_wheel();
    int long_flows[$];
    watchdog_cycles = 160000;
    start_up(0, 0);
    merge_mode = 0;
    model.late_base = 600;
    model.late_per_flow = 0;

    // At T = 1 and T = 255 with nothing pending, timeouts across the
    // boundary of the reach
    advance_to(1, 4);
    for (int t = MAX_TIMEOUT - 255; t <= MAX_TIMEOUT; t += 15) send(make_request(REQ_INSERT, take_index(-1), t, random_record()));
    send(make_request(REQ_INSERT, take_index(-1), MAX_TIMEOUT, random_record()));
    settle();
    advance_to(255, 4);
    for (int t = MAX_TIMEOUT - 255; t <= MAX_TIMEOUT; t += 15) send(make_request(REQ_INSERT, take_index(-1), t, random_record()));
    send(make_request(REQ_INSERT, take_index(-1), 1, random_record()));
    send(make_request(REQ_INSERT, take_index(-1), 256, random_record()));
    settle();

    // Coarse slot 2 filled, so that the cascade at tick 512 takes a while,
    // and long and short timeouts sent while it cascades with ticks pending,
    // which clamps the longest ones to the reach of the cascade
    for (int i = 0; i < 40; i++) send(make_request(REQ_INSERT, take_index(-1), 530 - 255, random_record()));
    settle();
    advance_to(511, 4);
    begin
      longint boundary;
      boundary = plan_horizon + 1;
      plan_tick(boundary);
      plan_tick(boundary + 30);
      plan_tick(boundary + 60);
      for (int i = 0; i < 40; i++) begin
        schedule_request(boundary - 4 + longint'(i * 8), make_request(REQ_INSERT, take_index(-1),
                         random.chance(50) ? MAX_TIMEOUT : random.range(16000, MAX_TIMEOUT), random_record()));
        schedule_request(boundary - 2 + longint'(i * 8), make_request(REQ_INSERT, take_index(-1), random.range(1, 5), random_record()));
      end
    end
    flush();
    $display("NOTE cascade window done by tick %0d", ticks_sent);

    // Light traffic, then a full turn
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    timeout_min = 1;
    timeout_max = 200;
    traffic_percent = 2;
    set_ticks(4, 5);
    wait_ticks(600);
    traffic_percent = 0;
    wait_ticks(longint'(MAX_TIMEOUT) + 300 - ticks_sent);
    release_all();
    timeout_max = 600;
    drain("wheel");
  endtask

  // Deletes that find no expiry credit, with the merge holding every record.
  // Ticks come every 57 or 58 cycles, as at the top with register 0 at 9.
  localparam int CREDIT_GAP = 58;
  localparam int CREDIT_SHORT = 20;
  localparam int CREDIT_REFRESH = 3000;
  localparam int CREDIT_LONG = 5000;
  localparam int CREDIT_INSERT = 30;
  localparam int CREDIT_HOLD = 300;
  localparam int CREDIT_WAIT = 600;

  // A refreshed flow's record may come after its deadline by the ticks of
  // the admission window and of the pop, which at a tick every five or six
  // cycles stay well below this
  localparam int CREDIT_LATE_TICKS = 32;

  follow_t     follow_found[$];
  int          race_flow[$];
  logic [33:0] race_record[$];
  follow_t     race_refresh[$];
  string       race_name[$];

  function automatic int follow_records(input int index);
    follow_found.delete();
    foreach (follow_log[i]) begin
      if (follow_log[i].is_record && follow_log[i].index == index[9:0]) follow_found.push_back(follow_log[i]);
    end
    return follow_found.size();
  endfunction

  // The last request with this op on the index, sent at stamp.cycle
  function automatic follow_t follow_sent(input int index, input logic [1:0] op);
    follow_t found;
    found.stamp.cycle = -1;
    foreach (follow_log[i]) begin
      if (!follow_log[i].is_record && follow_log[i].index == index[9:0] && follow_log[i].op == op)
        found = follow_log[i];
    end
    return found;
  endfunction

  function automatic int follow_index();
    int index;
    index = take_index(-1);
    followed[index] = 1'b1;
    return index;
  endfunction

  // Every deleted flow gives exactly one record, with reason 1 and the
  // record that its insert stored
  function automatic int check_deleted(input string name, input int flows[$], input logic [33:0] records[$]);
    int right;
    right = 0;
    foreach (flows[i]) begin
      void'(follow_records(flows[i]));
      if (follow_found.size() != 1)
        report_error($sformatf("%s: deleted flow %0d gave %0d records, not one", name, flows[i], follow_found.size()));
      else if (follow_found[0].reason != 1'b1 || follow_found[0].record != records[i])
        report_error($sformatf("%s: deleted flow %0d gave reason %0d record %h, not reason 1 record %h",
                               name, flows[i], follow_found[0].reason, follow_found[0].record, records[i]));
      else
        right++;
    end
    return right;
  endfunction

  // A refresh against the pop of its flow X, with deletes of live flows ahead
  // of it. While the merge holds, EXP_CREDITS deletes use up the credits, and
  // more deletes follow that find none. Counting from the request of X's
  // insert (timeout 20), exp_credit stops at cycle 20, the deletes come one a
  // cycle from cycle 21, and the refresh (timeout 3,000) right after them,
  // over 1,000 cycles before X's due tick. The merge holds until CREDIT_HOLD
  // cycles after that tick. The refresh must win.
  task automatic credit_race(input string name, input int more);
    int flows[$];
    logic [33:0] records[$];
    int x;
    logic [33:0] record_a;
    longint base;
    follow_t inserted;
    follow_t refreshed;
    longint released;
    int deletes;
    int right;

    deletes = EXP_CREDITS + more;
    repeat (deletes) begin
      logic [33:0] record;
      record = random_record();
      flows.push_back(follow_index());
      records.push_back(record);
      send(make_request(REQ_INSERT, flows[$], CREDIT_LONG, record));
    end
    x = follow_index();
    record_a = random_record();
    settle();

    base = cycle + 8;
    schedule_request(base, make_request(REQ_INSERT, x, CREDIT_SHORT, record_a));
    foreach (flows[i]) schedule_request(base + 21 + longint'(i), make_request(REQ_DELETE, flows[i], 1, '0));
    schedule_request(base + 21 + longint'(deletes), make_request(REQ_REFRESH, x, CREDIT_REFRESH, '0));
    while (cycle < base + 20) @(posedge clk);
    merge_mode = 2;
    inserted = follow_sent(x, REQ_INSERT);
    if (inserted.stamp.cycle < 0) give_up($sformatf("%s: the insert of X was not sent by cycle 20", name));

    // The 21st tick after the insert's request is X's due tick or later
    while (ticks_sent - inserted.stamp.ticks < longint'(CREDIT_SHORT + 1)) @(posedge clk);
    wait_cycles(CREDIT_HOLD);
    merge_mode = 0;
    released = cycle;
    flush();
    refreshed = follow_sent(x, REQ_REFRESH);
    if (refreshed.stamp.ticks - inserted.stamp.ticks + refreshed.ahead >= longint'(CREDIT_SHORT))
      report_error($sformatf("%s: the refresh of X reached the pins at cycle %0d, too late to be sure to win",
                             name, refreshed.stamp.cycle - base));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    right = check_deleted(name, flows, records);
    if (follow_records(x) != 0)
      report_error($sformatf("%s: X (%0d) gave a record with reason %0d record %h at cycle %0d, although its refresh reached the pins at cycle %0d",
                             name, x, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - base, refreshed.stamp.cycle - base));
    race_flow.push_back(x);
    race_record.push_back(record_a);
    race_refresh.push_back(refreshed);
    race_name.push_back(name);
    $display("NOTE %s: %0d deletes, X refreshed at cycle %0d, exp_credit again from cycle %0d, %0d of %0d delete records right, %0d records of X",
             name, deletes, refreshed.stamp.cycle - base, released - base, right, deletes, follow_records(x));
  endtask

  // A flow sent with timeout t is due at the t-th tick after its admission,
  // and at most ahead ticks reach the shard before that admission. Its
  // record leaves within 40 + 6k cycles of the due tick, which with the few
  // flows of these slots comes before the next tick, or right after the
  // merge opens if that is later.
  function automatic void check_due(input string name, input string what, input follow_t sent, input int timeout,
                                    input follow_t seen, input longint released_ticks);
    longint latest;
    latest = sent.stamp.ticks + longint'(timeout) + sent.ahead;
    if (released_ticks > latest) latest = released_ticks;
    latest++;
    if (seen.stamp.ticks > latest)
      report_error($sformatf("%s: %s expired %0d ticks after its request, later than %0d, so its deadline did not count from its admission",
                             name, what, seen.stamp.ticks - sent.stamp.ticks, latest - sent.stamp.ticks));
    else
      $display("NOTE %s: %s expired %0d ticks after its request, at most %0d allowed",
               name, what, seen.stamp.ticks - sent.stamp.ticks, latest - sent.stamp.ticks);
  endfunction

  // An insert of an index Z whose deleted flow still waits for its record.
  // The insert is admitted at once and waits in the shard for that record,
  // and the insert of a fresh index W behind it does not wait, so both
  // deadlines count from their admission. A second delete and a refresh of Z
  // come between the delete and the insert and must be dropped, the refresh
  // last, so that a refresh that revived the flow would leave no delete
  // record. The merge holds for CREDIT_WAIT cycles after the insert, past
  // the admission bound.
  task automatic credit_insert(input string name);
    int flows[$];
    logic [33:0] records[$];
    int z;
    int w;
    logic [33:0] record_old;
    logic [33:0] record_new;
    logic [33:0] record_w;
    follow_t inserted;
    longint released;
    longint released_ticks;
    longint limit;
    int right;

    repeat (EXP_CREDITS) begin
      logic [33:0] record;
      record = random_record();
      flows.push_back(follow_index());
      records.push_back(record);
      send(make_request(REQ_INSERT, flows[$], CREDIT_LONG, record));
    end
    z = follow_index();
    w = follow_index();
    record_old = random_record();
    record_new = random_record();
    record_w = random_record();
    send(make_request(REQ_INSERT, z, CREDIT_LONG, record_old));
    settle();

    // The credits are gone before Z's delete arrives
    merge_mode = 2;
    wait_cycles(4);
    foreach (flows[i]) send(make_request(REQ_DELETE, flows[i], 1, '0));
    flush();
    wait_cycles(64);
    send(make_request(REQ_DELETE, z, 1, '0));
    send(make_request(REQ_DELETE, z, 1, '0));
    send(make_request(REQ_REFRESH, z, CREDIT_INSERT, '0));
    send(make_request(REQ_INSERT, z, CREDIT_INSERT, record_new));
    send(make_request(REQ_INSERT, w, CREDIT_INSERT, record_w));
    flush();
    inserted = follow_sent(z, REQ_INSERT);
    while (cycle < inserted.stamp.cycle + longint'(CREDIT_WAIT)) @(posedge clk);
    merge_mode = 0;
    released = cycle;
    released_ticks = ticks_sent;

    limit = released + longint'(ADMISSION_CYCLES + RECORD_CYCLES) + longint'((CREDIT_INSERT + 2) * CREDIT_GAP);
    while (cycle <= limit && (follow_records(z) < 2 || follow_records(w) < 1)) @(posedge clk);
    wait_cycles(64);

    right = check_deleted(name, flows, records);
    void'(follow_records(z));
    if (follow_found.size() != 2) begin
      report_error($sformatf("%s: Z (%0d) gave %0d records by cycle %0d after the merge was released, not two",
                             name, z, follow_found.size(), limit - released));
    end else begin
      if (follow_found[0].reason != 1'b1 || follow_found[0].record != record_old)
        report_error($sformatf("%s: Z's first record is reason %0d record %h, not reason 1 and the old record %h",
                               name, follow_found[0].reason, follow_found[0].record, record_old));
      if (follow_found[1].reason != 1'b0 || follow_found[1].record != record_new)
        report_error($sformatf("%s: Z's second record is reason %0d record %h, not reason 0 and the new record %h",
                               name, follow_found[1].reason, follow_found[1].record, record_new));
      else
        check_due(name, "Z", inserted, CREDIT_INSERT, follow_found[1], released_ticks);
    end
    void'(follow_records(w));
    if (follow_found.size() != 1 || follow_found[0].reason != 1'b0 || follow_found[0].record != record_w)
      report_error($sformatf("%s: W (%0d), sent behind Z's insert, gave %0d records by cycle %0d after the merge was released, not one timeout with record %h",
                             name, w, follow_found.size(), limit - released, record_w));
    else
      check_due(name, "W, sent behind Z's insert,", follow_sent(w, REQ_INSERT), CREDIT_INSERT, follow_found[0], released_ticks);
    $display("NOTE %s: merge held from the deletes to %0d cycles after Z's insert, %0d of %0d delete records right, Z gave %0d records and W %0d",
             name, CREDIT_WAIT, right, EXP_CREDITS, follow_records(z), follow_records(w));
  endtask

  // Fillers whose deletes use up the expiry credits, and other flows with a
  // long timeout
  task automatic insert_long(input int count, ref int flows[$], ref logic [33:0] records[$]);
    repeat (count) begin
      flows.push_back(follow_index());
      records.push_back(random_record());
      send(make_request(REQ_INSERT, flows[$], CREDIT_LONG, records[$]));
    end
  endtask

  task automatic note_race(input string name, input int flow, input logic [33:0] record, input follow_t refreshed);
    race_flow.push_back(flow);
    race_record.push_back(record);
    race_refresh.push_back(refreshed);
    race_name.push_back(name);
  endtask

  // The records of a followed index, in order, as reason and record pairs
  function automatic void check_records(input string name, input string what, input int flow,
                                        input bit reasons[$], input logic [33:0] records[$]);
    void'(follow_records(flow));
    if (follow_found.size() != reasons.size()) begin
      report_error($sformatf("%s: %s (%0d) gave %0d records, not %0d", name, what, flow, follow_found.size(), reasons.size()));
      return;
    end
    foreach (reasons[i]) begin
      if (follow_found[i].reason != reasons[i] || follow_found[i].record != records[i])
        report_error($sformatf("%s: record %0d of %s is reason %0d record %h, not reason %0d record %h",
                               name, i, what, follow_found[i].reason, follow_found[i].record, reasons[i], records[i]));
    end
  endfunction

  task automatic delete_all(input int flows[$]);
    foreach (flows[i]) send(make_request(REQ_DELETE, flows[i], 1, '0));
    flush();
    wait_cycles(ADMISSION_CYCLES + 64);
  endtask

  // A refresh behind a reinsert of a parked index. A tick reaches the shard
  // two cycles before Y's insert (timeout 1), and Y's due tick comes 576
  // cycles after it, as with register 0 at 99. With the merge held from
  // cycle 5, deletes of F1 to F4 use up the credits, the delete of D parks
  // it and D is inserted again at cycle 11. Refreshes of B1 to B7 and then
  // of Y (timeout 3,000) follow, and the merge opens CREDIT_HOLD cycles
  // after Y's due tick. The refresh must win, and D must come back live
  // with its new record.
  localparam int REINSERT_SPACING = 576;
  localparam int REINSERT_BEHIND = 7;

  task automatic reinsert_own(input string name);
    int          fillers[$];
    logic [33:0] records[$];
    int          behind[$];
    logic [33:0] behind_records[$];
    int          d;
    int          y;
    logic [33:0] d_old;
    logic [33:0] d_new;
    logic [33:0] record_y;
    longint      base;
    longint      due_tick;
    follow_t     inserted;
    follow_t     refreshed;
    int          right;

    insert_long(EXP_CREDITS, fillers, records);
    insert_long(REINSERT_BEHIND, behind, behind_records);
    d = follow_index();
    d_old = random_record();
    d_new = random_record();
    send(make_request(REQ_INSERT, d, CREDIT_LONG, d_old));
    y = follow_index();
    record_y = random_record();
    settle();

    stop_ticks();
    base = plan_horizon + 12;
    plan_tick(base - 2);
    due_tick = base - 2 + longint'(REINSERT_SPACING);
    plan_tick(due_tick);
    schedule_request(base, make_request(REQ_INSERT, y, 1, record_y));
    foreach (fillers[i]) schedule_request(base + 6 + longint'(i), make_request(REQ_DELETE, fillers[i], 1, '0));
    schedule_request(base + 10, make_request(REQ_DELETE, d, 1, '0));
    schedule_request(base + 11, make_request(REQ_INSERT, d, CREDIT_LONG, d_new));
    foreach (behind[i]) schedule_request(base + 12 + longint'(i), make_request(REQ_REFRESH, behind[i], CREDIT_LONG, '0));
    schedule_request(base + 19, make_request(REQ_REFRESH, y, CREDIT_REFRESH, '0));
    while (cycle < base + 5) @(posedge clk);
    merge_mode = 2;
    while (cycle < due_tick + longint'(CREDIT_HOLD)) @(posedge clk);
    merge_mode = 0;
    set_ticks(CREDIT_GAP - 1, CREDIT_GAP);
    flush();
    inserted = follow_sent(y, REQ_INSERT);
    refreshed = follow_sent(y, REQ_REFRESH);
    if (refreshed.stamp.ticks - inserted.stamp.ticks + refreshed.ahead >= 1)
      report_error($sformatf("%s: the refresh of Y reached the pins at cycle %0d, too late to be sure to win",
                             name, refreshed.stamp.cycle - base));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    right = check_deleted(name, fillers, records);
    if (follow_records(y) != 0)
      report_error($sformatf("%s: Y (%0d) gave a record with reason %0d record %h at cycle %0d, although its refresh reached the pins at cycle %0d",
                             name, y, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - base, refreshed.stamp.cycle - base));
    note_race(name, y, record_y, refreshed);

    // D and B1 to B7 hold the records of their last inserts
    behind.push_back(d);
    behind_records.push_back(d_new);
    delete_all(behind);
    check_records(name, "D", d, '{1'b1, 1'b1}, '{d_old, d_new});
    void'(behind.pop_back());
    void'(behind_records.pop_back());
    right += check_deleted({name, ", behind"}, behind, behind_records);
    $display("NOTE %s: Y refreshed at cycle %0d, due tick at cycle %0d, exp_credit again from cycle %0d, %0d records of Y",
             name, refreshed.stamp.cycle - base, due_tick - base, due_tick + CREDIT_HOLD - base, follow_records(y));
  endtask

  // Three parked flows Z1 to Z3, inserted again. Z1 and Z2 wait, and the
  // later insert of Z3 is held in the command register, with refreshes of
  // B1 to B7 and then of R (timeout 3,000) behind it. As for Y above, R is
  // inserted with timeout 1 two cycles after a tick and is due at the next
  // one, one step past the parked flows' slot. Once the merge opens and the
  // hold ends, the wheel must not advance to R's slot before R's refresh,
  // the ninth request from there, is admitted. Z3's insert comes once both
  // entries are surely taken, since an insert admitted while the one ahead
  // is still taking its entry takes the third entry instead of waiting. The
  // deletes ahead of it take about four cycles each at admission.
  localparam int THIRD_GAP = 48;
  localparam int THIRD_BEHIND = 7;

  task automatic third_insert(input string name);
    int          fillers[$];
    logic [33:0] records[$];
    int          behind[$];
    logic [33:0] behind_records[$];
    int          parked[$];
    logic [33:0] parked_old[$];
    logic [33:0] parked_new[$];
    int          r;
    logic [33:0] record_r;
    longint      base;
    longint      at;
    longint      due_tick;
    follow_t     inserted;
    follow_t     refreshed;
    int          right;

    insert_long(EXP_CREDITS, fillers, records);
    insert_long(3, parked, parked_old);
    insert_long(THIRD_BEHIND, behind, behind_records);
    foreach (parked[i]) parked_new.push_back(random_record());
    r = follow_index();
    record_r = random_record();
    settle();

    stop_ticks();
    base = plan_horizon + 12;
    plan_tick(base - 2);
    due_tick = base - 2 + longint'(REINSERT_SPACING);
    plan_tick(due_tick);
    schedule_request(base, make_request(REQ_INSERT, r, 1, record_r));
    at = base + 6;
    foreach (fillers[i]) schedule_request(at + longint'(i), make_request(REQ_DELETE, fillers[i], 1, '0));
    at += longint'(fillers.size());
    foreach (parked[i]) schedule_request(at + longint'(i), make_request(REQ_DELETE, parked[i], 1, '0));
    at += longint'(parked.size());
    foreach (parked[i]) schedule_request(at + longint'(i) + ((i == 2) ? longint'(THIRD_GAP) : 0), make_request(REQ_INSERT, parked[i], CREDIT_LONG, parked_new[i]));
    at += longint'(parked.size() + THIRD_GAP);
    foreach (behind[i]) schedule_request(at + longint'(i), make_request(REQ_REFRESH, behind[i], CREDIT_LONG, '0));
    at += longint'(behind.size());
    schedule_request(at, make_request(REQ_REFRESH, r, CREDIT_REFRESH, '0));
    while (cycle < base + 5) @(posedge clk);
    merge_mode = 2;
    while (cycle < due_tick + longint'(CREDIT_HOLD)) @(posedge clk);
    merge_mode = 0;
    set_ticks(CREDIT_GAP - 1, CREDIT_GAP);
    flush();
    inserted = follow_sent(r, REQ_INSERT);
    refreshed = follow_sent(r, REQ_REFRESH);
    if (refreshed.stamp.ticks - inserted.stamp.ticks + refreshed.ahead >= 1)
      report_error($sformatf("%s: the refresh of R reached the pins at cycle %0d, too late to be sure to win",
                             name, refreshed.stamp.cycle - base));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    right = check_deleted(name, fillers, records);
    if (follow_records(r) != 0)
      report_error($sformatf("%s: R (%0d) gave a record with reason %0d record %h at cycle %0d, although its refresh reached the pins at cycle %0d",
                             name, r, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - base, refreshed.stamp.cycle - base));
    note_race(name, r, record_r, refreshed);
    delete_all(parked);
    foreach (parked[i])
      check_records(name, $sformatf("Z%0d", i + 1), parked[i], '{1'b1, 1'b1}, '{parked_old[i], parked_new[i]});
    delete_all(behind);
    right += check_deleted({name, ", behind"}, behind, behind_records);
    $display("NOTE %s: R refreshed at cycle %0d, due tick at cycle %0d, %0d records of R", name,
             refreshed.stamp.cycle - base, due_tick - base, follow_records(r));
  endtask

  // A refresh and an insert of a waiting index. Z1 is inserted again with
  // timeout WAIT_LONG and then refreshed with WAIT_SHORT, so it must expire
  // by the refresh's deadline. Z2 is inserted again with WAIT_SHORT and then
  // with WAIT_LONG and a new record, which gives no record and must keep Z2
  // until the second insert's deadline. Each gives one delete record with
  // its old record first.
  localparam int WAIT_SHORT = 12;
  localparam int WAIT_LONG = 200;

  task automatic waiting_updates(input string name);
    int          fillers[$];
    logic [33:0] records[$];
    int          z[$];
    logic [33:0] z_old[$];
    logic [33:0] z1_new;
    logic [33:0] z2_first;
    logic [33:0] z2_new;
    longint      released_ticks;
    follow_t     refreshed;
    longint      limit;
    int          right;

    insert_long(EXP_CREDITS, fillers, records);
    insert_long(2, z, z_old);
    z1_new = random_record();
    z2_first = random_record();
    z2_new = random_record();
    settle();

    merge_mode = 2;
    wait_cycles(4);
    foreach (fillers[i]) send(make_request(REQ_DELETE, fillers[i], 1, '0));
    flush();
    wait_cycles(64);
    send(make_request(REQ_DELETE, z[0], 1, '0));
    send(make_request(REQ_DELETE, z[1], 1, '0));
    send(make_request(REQ_INSERT, z[0], WAIT_LONG, z1_new));
    send(make_request(REQ_REFRESH, z[0], WAIT_SHORT, '0));
    send(make_request(REQ_INSERT, z[1], WAIT_SHORT, z2_first));
    send(make_request(REQ_INSERT, z[1], WAIT_LONG, z2_new));
    flush();
    wait_cycles(CREDIT_WAIT);
    merge_mode = 0;
    released_ticks = ticks_sent;

    refreshed = follow_sent(z[0], REQ_REFRESH);
    limit = cycle + longint'(ADMISSION_CYCLES + RECORD_CYCLES + (WAIT_SHORT + 2) * CREDIT_GAP);
    while (cycle <= limit && follow_records(z[0]) < 2) @(posedge clk);
    wait_cycles(64);
    right = check_deleted(name, fillers, records);
    check_records(name, "Z1, refreshed while its insert waited", z[0], '{1'b1, 1'b0}, '{z_old[0], z1_new});
    if (follow_records(z[0]) == 2)
      check_due(name, "Z1, refreshed while its insert waited,", refreshed, WAIT_SHORT, follow_found[1], released_ticks);
    check_records(name, "Z2, inserted twice while it waited", z[1], '{1'b1}, '{z_old[1]});
    delete_all('{z[1]});
    check_records(name, "Z2, inserted twice while it waited", z[1], '{1'b1, 1'b1}, '{z_old[1], z2_new});
    $display("NOTE %s: Z1 gave %0d records and Z2 %0d", name, follow_records(z[0]), follow_records(z[1]));
  endtask

  // Deletes of waiting indices. Z1 and Z2 are parked, Z2 at the head of the
  // draining slot, and both are inserted again. A delete of Z2 is held until
  // Z2's pop, and the merge then returns one credit: the pop sends Z2's old
  // record, and the delete finds no credit and parks Z2 again with its new
  // record. An insert of Z2 behind it must wait again and count its deadline
  // (WAIT_SHORT) from its own admission. A delete of Z1 last is held until
  // the merge opens and Z1's pop, and then deletes the live flow with its new
  // record.
  task automatic waiting_delete(input string name);
    int          fillers[$];
    logic [33:0] records[$];
    int          z[$];
    logic [33:0] z_old[$];
    logic [33:0] z_new[$];
    logic [33:0] z2_last;
    longint      released_ticks;
    follow_t     inserted;
    longint      limit;
    int          right;

    insert_long(EXP_CREDITS, fillers, records);
    insert_long(2, z, z_old);
    z_new.push_back(random_record());
    z_new.push_back(random_record());
    z2_last = random_record();
    settle();

    merge_mode = 2;
    wait_cycles(4);
    foreach (fillers[i]) send(make_request(REQ_DELETE, fillers[i], 1, '0));
    flush();
    wait_cycles(64);
    send(make_request(REQ_DELETE, z[0], 1, '0));
    send(make_request(REQ_DELETE, z[1], 1, '0));
    send(make_request(REQ_INSERT, z[0], CREDIT_LONG, z_new[0]));
    send(make_request(REQ_INSERT, z[1], CREDIT_LONG, z_new[1]));
    send(make_request(REQ_DELETE, z[1], 1, '0));
    send(make_request(REQ_INSERT, z[1], WAIT_SHORT, z2_last));
    send(make_request(REQ_DELETE, z[0], 1, '0));
    flush();
    wait_cycles(64);
    merge_pulse = 1;
    merge_mode = 4;
    wait_cycles(CREDIT_WAIT);
    merge_mode = 0;
    released_ticks = ticks_sent;

    inserted = follow_sent(z[1], REQ_INSERT);
    limit = cycle + longint'(ADMISSION_CYCLES + RECORD_CYCLES + (WAIT_SHORT + 2) * CREDIT_GAP);
    while (cycle <= limit && (follow_records(z[1]) < 3 || follow_records(z[0]) < 2)) @(posedge clk);
    wait_cycles(64);
    right = check_deleted(name, fillers, records);
    check_records(name, "Z1, deleted while its insert waited", z[0], '{1'b1, 1'b1}, '{z_old[0], z_new[0]});
    check_records(name, "Z2, deleted with no credit after its pop, then inserted again", z[1],
                  '{1'b1, 1'b1, 1'b0}, '{z_old[1], z_new[1], z2_last});
    if (follow_records(z[1]) == 3)
      check_due(name, "Z2, inserted again after its delete parked it again,", inserted, WAIT_SHORT, follow_found[2],
                released_ticks);
    $display("NOTE %s: Z1 gave %0d records and Z2 %0d", name, follow_records(z[0]), follow_records(z[1]));
  endtask

  // Requests while a deleted flow waits on the draining slot. Ticks come
  // every 22 to 24 cycles, as at the top with register 0 at 3. With the
  // ticks stopped, 300 flows (timeout 3) and D go in, so they fall due
  // together three ticks after the ticks resume. From the first of their
  // records the merge holds for 60 cycles, so that the pops use up the
  // credits, and D is deleted. With parked set, the merge holds 10 more
  // cycles, so that the delete finds no credit and parks D. Then 200 inserts
  // of free indices are offered in every cycle, and from the 20th to the
  // 200th sent they must reach the pins at one in four cycles.
  localparam int RATE_GAP = 23;
  localparam int RATE_DUE = 300;
  localparam int RATE_INSERTS = 200;
  localparam int RATE_SKIP = 20;

  task automatic parked_rate(input bit parked);
    int          due[$];
    int          fresh[$];
    int          d;
    longint      records_start;
    longint      sent_start;
    longint      first;
    real         rate;
    string       label;

    label = parked ? "parked" : "deleted with a credit";
    stop_ticks();
    repeat (RATE_DUE) begin
      due.push_back(take_index(-1));
      send(make_request(REQ_INSERT, due[$], 3, random_record()));
    end
    d = follow_index();
    send(make_request(REQ_INSERT, d, CREDIT_LONG, random_record()));
    settle();
    records_start = records;
    set_ticks(RATE_GAP - 1, RATE_GAP + 1);
    while (records == records_start) @(posedge clk);

    if (parked) merge_mode = 2;
    wait_cycles(60);
    send(make_request(REQ_DELETE, d, 1, '0));
    flush();
    wait_cycles(10);
    merge_mode = 0;

    sent_start = sent_count;
    repeat (RATE_INSERTS) begin
      fresh.push_back(take_index(-1));
      send(make_request(REQ_INSERT, fresh[$], random.range(40, 60), random_record()));
    end
    while (sent_count - sent_start <= longint'(RATE_SKIP)) @(posedge clk);
    first = cycle;
    while (sent_count - sent_start < longint'(RATE_INSERTS)) @(posedge clk);
    rate = real'(RATE_INSERTS - 1 - RATE_SKIP) / real'(cycle - first);
    $display("NOTE rate with D %s: %0.4f requests per cycle from request %0d to %0d, %0d records by then",
             label, rate, RATE_SKIP, RATE_INSERTS - 1, records - records_start);
    if (parked) $display("FIGURE parked_commands_per_cycle %0.4f", rate);
    if (rate < SHARD_RATE_MIN)
      report_error($sformatf("rate with D %s: %0.4f requests per cycle alongside expiry, below one per four", label, rate));
    drain({"rate with D ", label});
    foreach (due[i]) reserved[due[i]] = 1'b0;
    foreach (fresh[i]) reserved[fresh[i]] = 1'b0;
    set_ticks(CREDIT_GAP - 1, CREDIT_GAP);
  endtask

  // The refreshed flows keep the refresh's deadline: the ticks speed up to
  // one every five or six cycles so that 3,000 pass within the run
  task automatic credit_deadlines();
    longint limit;
    set_ticks(5, 6);
    limit = cycle + longint'((CREDIT_REFRESH + CREDIT_LATE_TICKS) * 6) + longint'(ADMISSION_CYCLES + RECORD_CYCLES);
    foreach (race_flow[i]) begin
      while (cycle <= limit && follow_records(race_flow[i]) == 0) @(posedge clk);
    end
    wait_cycles(64);
    foreach (race_flow[i]) begin
      string name;
      longint counted;
      name = {race_name[i], ", deadline"};
      void'(follow_records(race_flow[i]));
      if (follow_found.size() != 1) begin
        report_error($sformatf("%s: X (%0d) gave %0d records, not one", name, race_flow[i], follow_found.size()));
      end else if (follow_found[0].reason != 1'b0 || follow_found[0].record != race_record[i]) begin
        report_error($sformatf("%s: X gave reason %0d record %h, not reason 0 record %h",
                               name, follow_found[0].reason, follow_found[0].record, race_record[i]));
      end else begin
        counted = follow_found[0].counted - race_refresh[i].stamp.ticks;
        if (counted < longint'(CREDIT_REFRESH))
          report_error($sformatf("%s: X expired %0d ticks after its refresh, before its timeout of %0d",
                                 name, counted, CREDIT_REFRESH));
        if (follow_found[0].stamp.ticks - race_refresh[i].stamp.ticks
            > longint'(CREDIT_REFRESH + CREDIT_LATE_TICKS) + race_refresh[i].ahead)
          report_error($sformatf("%s: X expired %0d ticks after its refresh, late for its timeout of %0d",
                                 name, follow_found[0].stamp.ticks - race_refresh[i].stamp.ticks, CREDIT_REFRESH));
        $display("NOTE %s: X expired %0d ticks after its refresh", name, counted);
      end
    end
  endtask

  task automatic credit_sections();
    watchdog_cycles = cycle + 120000;
    merge_mode = 0;
    merge_latency_max = 2;
    set_ticks(CREDIT_GAP - 1, CREDIT_GAP);
    credit_bound = 1'b1;
    credit_race("own shard", 2);
    credit_race("full queue", 16);
    reinsert_own("reinsert");
    credit_insert("insert after delete");
    waiting_updates("refresh and insert while waiting");

    // Held requests: credits may wait while a hold lasts
    credit_bound = 1'b0;
    third_insert("third reinsert");
    waiting_delete("delete while waiting");
    credit_deadlines();
    drain("credits");
    parked_rate(1'b1);
    parked_rate(1'b0);
  endtask

  task automatic run_credits();
    start_up(0, 0);
    credit_sections();
  endtask

  // Tick patterns and reset timing: back-to-back ticks, ticks in the
  // admission cycle of a request, pending ticks saturating at 255, ticks
  // through reset and initialization, and resets at each edge around a tick.
  // A request on an idle shard is admitted in the cycle after the edge that
  // samples it, so a tick driven up to the request's own edge reaches p
  // before admission, and one driven at the next edge or later counts for
  // the flow. The flow then leaves within 40 + 6 cycles of that tick.
  task automatic tick_against_request(input int offset);
    longint send_cycle;
    longint tick_cycle;
    int node;
    node = take_index(-1);
    marker_index = node;
    marker_cycle = -1;
    send_cycle = plan_horizon + 4;
    tick_cycle = send_cycle + longint'(offset);
    schedule_request(send_cycle, make_request(REQ_INSERT, node, 1, random_record()));
    plan_tick(tick_cycle);
    flush();
    while (cycle < tick_cycle + 120) @(posedge clk);
    if (offset >= 1 && (marker_cycle < 0 || marker_cycle > tick_cycle + 1 + 46))
      report_error($sformatf("a tick sampled %0d edges after a request on an idle shard did not make its flow due", offset));
    if (offset <= 0 && marker_cycle >= 0)
      report_error($sformatf("a tick sampled %0d edges after a request counted for its flow", offset));
    plan_tick(plan_horizon + 1);
    wait_cycles(PLAN_CYCLES);
    marker_index = -1;
  endtask

  task automatic run_config();
    watchdog_cycles = 60000;
    start_up(0, 0);
    merge_mode = 0;

    // A tick sampled at the edge before, at and after the request's
    // admission: one that reaches the shard before admission does not count
    for (int offset = -2; offset <= 3; offset++) tick_against_request(offset);
    release_all();
    settle();
    $display("NOTE ticks against requests done at cycle %0d", cycle);

    // Back-to-back ticks and bursts that saturate the pending count
    merge_mode = 1;
    merge_chance = 80;
    merge_latency_max = 4;
    traffic_on();
    traffic_percent = 40;
    set_ticks(1, 1);
    wait_cycles(1200);
    set_ticks(1, 3);
    wait_cycles(1200);
    stop_ticks();
    give_ticks(400, 1);
    wait_cycles(300);
    set_ticks(8, 40);
    wait_cycles(1500);
    set_ticks(5, 6);
    wait_cycles(800);

    // Resets with a tick at every edge around their release
    for (int offset = -3; offset <= 3; offset++) begin
      longint release_cycle;
      stop_ticks();
      rst_n <= 1'b0;
      wait_cycles(2);
      release_cycle = plan_horizon + 5;
      plan_tick(release_cycle + longint'(offset));
      while (cycle < release_cycle) @(posedge clk);
      first_access();
      rst_n <= 1'b1;
      wait_open();
      flush();
      set_ticks(5, 6);
      traffic_on();
      wait_cycles(300);
    end
    traffic_percent = 0;
    drain("config");
  endtask

  // Every request on the 256 nodes of one bank while they expire. Every
  // node that an operation reads or writes, its neighbours and the old head
  // of its new list included, then lives in one node macro. The shard's
  // rate of one request in four cycles holds for any local indices, so it
  // holds here too.
  task automatic run_bank();
    longint window_start;
    longint sent_start;
    real    rate;
    watchdog_cycles = 40000;
    start_up(5, 7);
    for (int bank = 0; bank < 4; bank += 3) begin
      set_pool_bank(bank);
      insert_percent = 40;
      refresh_percent = 40;
      timeout_min = 1;
      timeout_max = 150;
      merge_mode = 1;
      merge_chance = 80;
      merge_latency_max = 6;
      model.late_check = 1'b0;
      traffic_percent = 100;
      wait_cycles(1000);
      window_start = cycle;
      sent_start = sent_count;
      wait_cycles(4000);
      rate = real'(sent_count - sent_start) / real'(cycle - window_start);
      if (bank == 0) $display("FIGURE one_bank_commands_per_cycle %0.4f", rate);
      else $display("NOTE bank %0d: %0.4f requests per cycle", bank, rate);
      if (rate < SHARD_RATE_MIN) report_error($sformatf("%0.4f requests per cycle in bank %0d, below one per four", rate, bank));
      drain("bank");
    end
  endtask

  // Tracker words spread over five entries (the top's tracker run, at the
  // shard's pins). With no tick pending, two refreshes follow each other.
  // The first (Z) moves a flow from the middle of a list onto another list,
  // with all four of its nodes in bank K, so three of its words wait and
  // retire one a cycle. The second (A) moves x from between p and n onto a
  // list headed by h, and reads two of its neighbours in one bank L one
  // after the other, so its write stage comes while a word of Z still waits.
  task automatic tracker_spill(input int bank_l, input bit crowded);
    int bank_k;
    int bank_m;
    int bank_j;
    int z_prev;
    int z;
    int z_next;
    int z_head;
    int p;
    int x;
    int n;
    int h;
    int all[8];
    bank_k = (bank_l + 1) % 4;
    bank_m = (bank_l + 2) % 4;
    bank_j = (bank_l + 3) % 4;
    z_prev = take_index(bank_k);
    z = take_index(bank_k);
    z_next = take_index(bank_k);
    z_head = take_index(bank_k);
    if (crowded) begin
      p = take_index(bank_l);
      x = take_index(bank_l);
      n = take_index(bank_m);
    end else begin
      p = take_index(bank_m);
      x = take_index(bank_j);
      n = take_index(bank_l);
    end
    h = take_index(bank_l);
    all = '{z_prev, z, z_next, z_head, p, x, n, h};
    send(make_request(REQ_INSERT, z_next, 256, random_record()));
    send(make_request(REQ_INSERT, z, 256, random_record()));
    send(make_request(REQ_INSERT, z_prev, 256, random_record()));
    send(make_request(REQ_INSERT, z_head, 512, random_record()));
    send(make_request(REQ_INSERT, n, 768, random_record()));
    send(make_request(REQ_INSERT, x, 768, random_record()));
    send(make_request(REQ_INSERT, p, 768, random_record()));
    send(make_request(REQ_INSERT, h, 1024, random_record()));
    flush();
    wait_cycles(40);
    send(make_request(REQ_REFRESH, z, 512, '0));
    send(make_request(REQ_REFRESH, x, 1024, '0));
    flush();
    wait_cycles(40);
    foreach (all[i]) begin
      send(make_request(REQ_DELETE, all[i], 1, '0));
      reserved[all[i]] = 1'b0;
    end
    flush();
    wait_cycles(40);
  endtask

  // Head writes back to back: flows alone on slots of one level, each
  // refresh moving a random flow onto a random empty slot, so that every
  // request writes two heads and the head write buffer fills
  task automatic head_moves(input int base, input int step, input int slots, input int moves);
    int flows[$];
    int slot_of[$];
    bit taken[$];
    for (int k = 0; k <= slots; k++) taken.push_back(1'b0);
    for (int i = 0; i < slots - 2; i++) begin
      flows.push_back(take_index(-1));
      slot_of.push_back(i + 1);
      taken[i + 1] = 1'b1;
      send(make_request(REQ_INSERT, flows[i], base + step * (i + 1), random_record()));
    end
    flush();
    repeat (moves) begin
      int flow;
      int target;
      flow = random.below(slots - 2);
      do target = random.range(1, slots); while (taken[target]);
      taken[slot_of[flow]] = 1'b0;
      taken[target] = 1'b1;
      slot_of[flow] = target;
      send(make_request(REQ_REFRESH, flows[flow], base + step * target, '0));
    end
    flush();
    wait_cycles(40);
  endtask

  // A list head read from the tracker keeps its links
  task automatic head_from_tracker();
    int a_prev;
    int a;
    int a_next;
    int b;
    int c;
    int m;
    int d;
    a_prev = take_index(-1);
    a = take_index(-1);
    a_next = take_index(-1);
    b = take_index(-1);
    do c = free_index(-1); while (c < 960);
    reserved[c] = 1'b1;
    m = take_index(-1);
    d = take_index(-1);
    send(make_request(REQ_INSERT, c, 70, random_record()));
    send(make_request(REQ_INSERT, b, 70, random_record()));
    send(make_request(REQ_INSERT, a_next, 60, random_record()));
    send(make_request(REQ_INSERT, a, 60, random_record()));
    send(make_request(REQ_INSERT, a_prev, 60, random_record()));
    send(make_request(REQ_INSERT, m, 80, random_record()));
    send(make_request(REQ_INSERT, d, 90, random_record()));
    flush();
    wait_cycles(40);
    send(make_request(REQ_REFRESH, a, 70, '0));
    send(make_request(REQ_REFRESH, a, 80, '0));
    send(make_request(REQ_REFRESH, d, 70, '0));
    flush();
    wait_cycles(40);
  endtask

  // A timed sequence: each step is sent at its cycle offset from the start,
  // so that a sequence derived for the tracker can be played as it stands
  typedef struct {
    int       offset;
    request_t request;
  } step_t;

  task automatic play(input step_t steps[$]);
    longint start;
    start = cycle + 2;
    foreach (steps[i]) schedule_request(start + longint'(steps[i].offset), steps[i].request);
    flush();
    wait_cycles(60);
  endtask

  // One-bank pressure on the tracker: random refreshes and deletes of a
  // small set of flows whose nodes share one bank, sent back to back, so
  // that words wait in the tracker behind each other's retirement
  task automatic bank_pressure(input int bank, input int rounds);
    int flows[12];
    step_t steps[$];
    foreach (flows[i]) begin
      flows[i] = take_index(bank);
      send(make_request(REQ_INSERT, flows[i], 256 * random.range(1, 3) + random.range(0, 3), random_record()));
    end
    flush();
    wait_cycles(40);
    repeat (rounds) begin
      int offset;
      steps.delete();
      offset = 0;
      repeat (6) begin
        step_t step;
        int flow;
        flow = flows[random.below(12)];
        step.offset = offset;
        if (random.chance(85)) step.request = make_request(REQ_REFRESH, flow, 256 * random.range(1, 3) + random.range(0, 3), '0);
        else step.request = make_request(REQ_INSERT, flow, 256 * random.range(1, 3) + random.range(0, 3), random_record());
        steps.push_back(step);
        offset += random.range(0, 3);
      end
      play(steps);
    end
    foreach (flows[i]) begin
      send(make_request(REQ_DELETE, flows[i], 1, '0));
      reserved[flows[i]] = 1'b0;
    end
    flush();
    wait_cycles(40);
  endtask

  // A clean entry next in rotation while A writes a missing word, and a
  // refresh B of that entry's flow z sent delay cycles after A. From a core
  // reset, a takes entry 0, 23 fillers the rest, z (the next filler) entry 0
  // and 23 more fillers entries 1 to 23, so the rotation is back at entry 0
  // and a is out of the tracker. A refreshes a onto an empty slot and writes
  // only a. At one delay B waits in the read stage with its hit on entry 0,
  // so a must skip to entry 1. At two, B is admitted in A's write cycle and
  // a takes entry 0 while B hits it, so B must keep the word it captured and
  // write z to a new entry.
  task automatic rotation_hold(input int delay, input int bank);
    int a;
    int z;
    step_t steps[$];
    step_t step;
    core_reset(2, 1'b0);
    a = take_index(bank);
    send_alone(make_request(REQ_INSERT, a, 40, random_record()));
    fill(24);
    z = fillers[23];
    fill(23);

    step.offset = 0;
    step.request = make_request(REQ_REFRESH, a, 30, '0);
    steps.push_back(step);
    step.offset = delay;
    step.request = make_request(REQ_REFRESH, z, 50, '0);
    steps.push_back(step);
    play(steps);
    settle();

    delete_fillers();
    give_ticks(60, 3);
    settle();
    expect_expired('{a, z}, "rotation hold");
    reserved[a] = 1'b0;
  endtask

  // Random pressure on the tracker: a few lists of flows whose nodes lie in
  // one or two banks, refreshed, reinserted and deleted with gaps of zero to
  // two cycles, so that operations overlap and their words wait behind each
  // other's retirement. With ticks, the popper's operations join them.
  task automatic tracker_stress(input int count, input int banks, input bit with_ticks);
    int flows[$];
    int slots[4];
    step_t steps[$];
    int offset;
    foreach (slots[i]) slots[i] = (i < 2) ? random.range(30, 200) : 256 * random.range(1, 4) + random.range(0, 200);
    for (int i = 0; i < 20; i++) begin
      flows.push_back(take_index(random.below(banks) * (4 / banks)));
      send(make_request(REQ_INSERT, flows[i], slots[random.below(4)], random_record()));
    end
    flush();
    if (with_ticks) set_ticks(6, 20);
    offset = 0;
    for (int i = 0; i < count; i++) begin
      step_t step;
      int flow;
      int pick;
      flow = flows[random.below(flows.size())];
      pick = random.below(100);
      step.offset = offset;
      if (pick < 70) step.request = make_request(REQ_REFRESH, flow, slots[random.below(4)] + random.range(0, 1), '0);
      else if (pick < 88) step.request = make_request(REQ_INSERT, flow, slots[random.below(4)] + random.range(0, 1), random_record());
      else if (pick < 96) step.request = make_request(REQ_DELETE, flow, 1, '0);
      else step.request = make_request(REQ_DROP, flow, 1, random_record());
      steps.push_back(step);
      offset += random.range(0, 2);
    end
    play(steps);
    stop_ticks();
    foreach (flows[i]) send(make_request(REQ_DELETE, flows[i], 1, '0));
    settle();
    foreach (flows[i]) reserved[flows[i]] = 1'b0;
  endtask

  // Pops and requests in one bank: a due slot of flows whose nodes share a
  // bank drains while requests on other flows of that bank stream in, so
  // that pops take every third admission slot between one-bank commands
  task automatic bank_drain(input int bank, input int count);
    int due[$];
    int others[$];
    stop_ticks();
    for (int i = 0; i < count; i++) begin
      due.push_back(take_index(bank));
      send(make_request(REQ_INSERT, due[i], 3, random_record()));
    end
    for (int i = 0; i < 24; i++) begin
      others.push_back(take_index(bank));
      send(make_request(REQ_INSERT, others[i], 256 + random.range(0, 3), random_record()));
    end
    settle();
    pool = others;
    insert_percent = 20;
    refresh_percent = 80;
    no_deletes = 1'b1;
    timeout_min = 256;
    timeout_max = 259;
    traffic_percent = 100;
    give_ticks(3, 4);
    wait_cycles(8 * count);
    traffic_percent = 0;
    no_deletes = 1'b0;
    flush();
    foreach (others[i]) send(make_request(REQ_DELETE, others[i], 1, '0));
    settle();
    foreach (due[i]) reserved[due[i]] = 1'b0;
    foreach (others[i]) reserved[others[i]] = 1'b0;
  endtask

  // Tracker and head buffer corner cases. No tick comes until the end, so
  // T and p stay 0 and every timeout t places its flow on fine slot t (below
  // 256) or coarse slot t / 256. The nodes of local indices 0 to 3 are kept
  // live as list heads with a follower, since a word that retires to a wrong
  // place most likely lands at address 0.
  localparam int MOVE_SLOTS = 6;
  int stress_rounds = 8;

  task automatic run_tracker();
    watchdog_cycles = 80000 + 4000 * stress_rounds;
    start_up(0, 0);
    merge_mode = 0;
    for (int node = 0; node < 4; node++) begin
      int follower;
      reserved[node] = 1'b1;
      follower = take_index(random.below(4));
      send(make_request(REQ_INSERT, follower, 40 + node, random_record()));
      send(make_request(REQ_INSERT, node, 40 + node, random_record()));
    end
    flush();
    head_moves(20, 1, MOVE_SLOTS, 200);
    for (int bank = 0; bank < 4; bank++) begin
      tracker_spill(bank, 1'b0);
      tracker_spill(bank, 1'b1);
    end
    head_from_tracker();
    for (int bank = 0; bank < 4; bank++) bank_pressure(bank, 40);
    for (int delay = 1; delay <= 4; delay++) rotation_hold(delay, delay % 4);
    for (int bank = 0; bank < 4; bank++) bank_drain(bank, 120);
    for (int round = 0; round < stress_rounds; round++) tracker_stress(400, 1 + round % 2, round % 3 == 2);
    head_moves(0, 256, MOVE_SLOTS, 200);
    release_all();
    set_ticks(3, 4);
    timeout_max = 256 * MOVE_SLOTS;
    drain("tracker");
  endtask

  // Fillers: fresh flows inserted one after another onto an empty coarse
  // slot of their own. Each one's word misses and the head it joins is the
  // filler just written, so each takes exactly one new tracker entry in
  // rotation, and the rotation pointer is known after a core reset.
  int filler_slot = 0;
  int fillers[$];

  task automatic fill(input int count);
    int timeout;
    timeout = 256 * (8 + filler_slot % 40) + 17;
    filler_slot++;
    repeat (count) begin
      fillers.push_back(take_index(-1));
      send(make_request(REQ_INSERT, fillers[$], timeout, random_record()));
    end
    settle();
  endtask

  task automatic delete_fillers();
    foreach (fillers[i]) begin
      send(make_request(REQ_DELETE, fillers[i], 1, '0));
      reserved[fillers[i]] = 1'b0;
    end
    fillers.delete();
    settle();
  endtask

  // The next round starts with a core reset, which clears the model, so a
  // flow still open well after its deadline is reported here. Its record
  // leaves within 40 + 6k cycles of its tick, and k is small in these rounds.
  task automatic expect_expired(input int indices[$], input string phase);
    wait_cycles(SWEEP_CYCLES);
    foreach (indices[i]) begin
      if (!model.surely_free(indices[i]))
        report_error($sformatf("%s: index %0d still open at cycle %0d, well past its deadline: %s",
                               phase, indices[i], cycle, model.states[indices[i]][0].describe()));
    end
  endtask

  task automatic send_alone(input request_t request);
    send(request);
    flush();
    wait_cycles(24);
  endtask

  // The commit bound behind a follower. A moves x from between p and n onto
  // the list of h, all four in one bank and all pushed out of the tracker by
  // fillers, so it reads them from the bank one a cycle. B, an insert of a
  // free y in the same bank, is sent delay cycles after A and waits in the
  // read stage for that bank until A's write cycle. x must go to the bank
  // ahead of B's read, so that p, n and h have retired by cycle 11, which the
  // shard's commit assertion checks.
  task automatic commit_follower(input int bank, input int delay);
    int p;
    int x;
    int n;
    int h;
    int y;
    int all[5];
    step_t steps[$];
    step_t step;
    p = take_index(bank);
    x = take_index(bank);
    n = take_index(bank);
    h = take_index(bank);
    y = take_index(bank);
    all = '{p, x, n, h, y};
    send(make_request(REQ_INSERT, n, 300, random_record()));
    send(make_request(REQ_INSERT, x, 300, random_record()));
    send(make_request(REQ_INSERT, p, 300, random_record()));
    send(make_request(REQ_INSERT, h, 600, random_record()));
    settle();
    fill(24);

    step.offset = 0;
    step.request = make_request(REQ_REFRESH, x, 600, '0);
    steps.push_back(step);
    step.offset = delay;
    step.request = make_request(REQ_INSERT, y, 900, random_record());
    steps.push_back(step);
    play(steps);
    settle();

    foreach (all[i]) begin
      send(make_request(REQ_DELETE, all[i], 1, '0));
      reserved[all[i]] = 1'b0;
    end
    delete_fillers();
  endtask

  task automatic commit_rounds();
    for (int round = 0; round < 8; round++) begin
      commit_follower(round % 4, 1 + 2 * (round / 4));
    end
    $display("NOTE commit rounds done at cycle %0d", cycle);
  endtask

  task automatic run_commit();
    watchdog_cycles = 40000;
    start_up(0, 0);
    merge_mode = 0;
    commit_rounds();
    release_all();
    drain("commit");
  endtask

  // The tracker's derived worst case: 20 dirty words in one bank when the
  // room rule lets an operation write four more, which gives 23 entries in
  // use and then 22 dirty. In the second pattern the X lookup of the next
  // refresh holds the oldest dirty entry, which retires before the write and
  // is counted again as held, so all 24 entries are in use for a cycle.
  // From a core reset, 24 due flows take every entry
  // once, and then 24 flows of one bank are inserted one at a time onto four
  // lists, so that flow k holds entry k. FULL_LIST gives each flow's list,
  // with the later flows of a list nearer its head. Then FULL_MOVES
  // refreshes follow back to back, each moving FULL_X from the middle of its
  // list to the head of list FULL_TO. Every read hits a clean copy and every
  // word waits behind the bank's retirement, so dirty words gain about two
  // for each refresh until the room rule holds the next one. The order was
  // chosen so that each refresh touches flows written long enough ago to
  // have retired. The due flows, in the other banks, fall due as the
  // tracker fills, so pops run while it is full.
  localparam int FULL_FLOWS = 24;
  localparam int FULL_MOVES = 64;
  localparam int FULL_SLOT = 60;
  localparam int FULL_LEAD = 28;
  localparam int FULL_PATTERNS = 2;
  localparam int FULL_LIST[FULL_PATTERNS][FULL_FLOWS] = '{
    '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4, 4},
    '{0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4}};
  localparam int FULL_X[FULL_PATTERNS][FULL_MOVES] = '{
    '{5, 2, 16, 11, 19, 8, 1, 15, 23, 12, 20, 13, 6, 9, 3, 2, 17, 5, 23, 19,
      21, 13, 8, 1, 4, 17, 2, 16, 18, 23, 20, 17, 13, 9, 3, 12, 6, 15, 2, 1,
      21, 5, 17, 13, 11, 2, 4, 19, 6, 8, 23, 16, 12, 3, 9, 13, 4, 18, 19, 20,
      8, 5, 1, 21},
    '{21, 14, 11, 3, 18, 8, 13, 22, 10, 1, 4, 19, 7, 16, 13, 23, 10, 12, 21, 16,
      18, 20, 14, 8, 23, 11, 5, 3, 21, 10, 19, 1, 22, 15, 4, 23, 11, 13, 12, 3,
      5, 14, 16, 7, 20, 22, 8, 13, 21, 18, 10, 1, 16, 15, 23, 4, 8, 19, 3, 21,
      10, 1, 13, 22}};
  localparam int FULL_TO[FULL_PATTERNS][FULL_MOVES] = '{
    '{4, 1, 4, 3, 2, 0, 1, 4, 3, 0, 2, 3, 2, 3, 1, 4, 2, 2, 0, 0,
      0, 4, 4, 3, 1, 0, 1, 0, 1, 3, 0, 1, 0, 0, 2, 1, 1, 1, 2, 0,
      2, 4, 2, 3, 0, 1, 2, 4, 2, 1, 0, 4, 4, 3, 4, 4, 1, 3, 2, 3,
      0, 3, 2, 0},
    '{0, 2, 4, 0, 1, 3, 4, 2, 0, 4, 0, 1, 3, 4, 1, 2, 3, 4, 4, 0,
      3, 2, 4, 0, 1, 2, 2, 3, 1, 1, 3, 2, 4, 0, 2, 4, 4, 3, 3, 1,
      1, 2, 2, 0, 0, 2, 4, 0, 2, 2, 4, 1, 3, 1, 3, 0, 3, 1, 4, 1,
      1, 0, 1, 1}};

  task automatic full_tracker(input int bank, input int pattern, input bit first_due);
    int flows[FULL_FLOWS];
    int due[$];
    longint due_tick;
    longint sent_start;
    longint first;
    real    rate;
    int base;
    base = first_due ? 1 : FULL_SLOT;
    core_reset(2, 1'b0);
    stop_ticks();
    for (int i = 0; i < FULL_FLOWS; i++) begin
      due.push_back(take_index((bank + 1 + i % 3) % 4));
      send(make_request(REQ_INSERT, due[i], 1, random_record()));
    end
    settle();
    for (int k = 0; k < FULL_FLOWS; k++) begin
      flows[k] = take_index(bank);
      send_alone(make_request(REQ_INSERT, flows[k], base + FULL_LIST[pattern][k], random_record()));
    end
    settle();

    // The due flows' tick comes as the tracker fills. With first_due, the
    // first list shares slot 1 with them, so that pops of its flows, which
    // hit clean copies in bank B, run while the tracker is full. The tick
    // moves every list one slot nearer, which the timeouts of the later
    // refreshes make up for.
    due_tick = plan_horizon + 1;
    plan_tick(due_tick);
    for (int m = 0; m < FULL_MOVES; m++) begin
      schedule_request(due_tick - FULL_LEAD + longint'(m),
                       make_request(REQ_REFRESH, flows[FULL_X[pattern][m]],
                                    base + FULL_TO[pattern][m] - ((m >= FULL_LEAD + 2) ? 1 : 0), '0));
    end
    sent_start = sent_count;
    while (sent_count == sent_start) @(posedge clk);
    first = cycle;
    flush();
    rate = real'(FULL_MOVES - 1) / real'(cycle - first);
    settle();
    $display("NOTE full tracker pattern %0d in bank %0d done at cycle %0d, %0.4f requests per cycle",
             pattern, bank, cycle, rate);
`ifdef TRACKER_WATCH
    $display("NOTE tracker peaks so far: %0d entries in use, %0d dirty", twe_tb_pkg::tracker_peak_in_use[0],
             twe_tb_pkg::tracker_peak_dirty[0]);
`endif

    // Fillers push the flows' clean copies out, so that their expiry reads
    // what reached the bank
    fill(30);
    delete_fillers();
  endtask

  // Dirty words of one bank whose age order runs against their entry order,
  // across the rotation's wrap. From a core reset, the flows are inserted
  // and pushed out of the tracker by fillers, g (bank B, alone on its list)
  // is inserted last into entry start - 1, and the rotation stands at start.
  // A moves x (another bank) from between p and n onto the list of h, all
  // three in bank B, so its words take entries start to start + 3 and x goes
  // to its bank. C refreshes c (bank B, alone on its list) onto the list of
  // g right behind A. Its read of c waits for A's neighbour reads and wants
  // bank B in A's write cycle, so p, n and h all wait there. C then writes c
  // into the next entry and g into entry start - 1, and both wait behind the
  // last word of A, which sits at a higher entry than g (and than c across
  // the wrap). A pick that ignored that older word would retire two words at
  // once and lose both.
  task automatic wrap_pair(input int bank, input int start);
    int p;
    int x;
    int n;
    int h;
    int c;
    int g;
    int all[6];
    step_t steps[$];
    step_t step;
    core_reset(2, 1'b0);
    p = take_index(bank);
    x = take_index((bank + 1) % 4);
    n = take_index(bank);
    h = take_index(bank);
    c = take_index(bank);
    g = take_index(bank);
    all = '{p, x, n, h, c, g};

    // Lists [p, x, n], [h] and [c] take entries 0 to 4, and [g] entry start - 1
    send_alone(make_request(REQ_INSERT, n, 40, random_record()));
    send_alone(make_request(REQ_INSERT, x, 40, random_record()));
    send_alone(make_request(REQ_INSERT, p, 40, random_record()));
    send_alone(make_request(REQ_INSERT, h, 50, random_record()));
    send_alone(make_request(REQ_INSERT, c, 60, random_record()));
    fill(18 + start);
    send_alone(make_request(REQ_INSERT, g, 70, random_record()));
    settle();

    step.offset = 0;
    step.request = make_request(REQ_REFRESH, x, 50, '0);
    steps.push_back(step);
    step.offset = 1;
    step.request = make_request(REQ_REFRESH, c, 70, '0);
    steps.push_back(step);
    play(steps);
    settle();

    // With every copy pushed out by the fillers' deletes, the deletes of h
    // and g unlink them by the prev links that the lost words would have
    // carried, and a lost word leaves x or c on no list
    delete_fillers();
    send(make_request(REQ_DELETE, h, 1, '0));
    send(make_request(REQ_DELETE, g, 1, '0));
    settle();
    give_ticks(80, 3);
    settle();
    expect_expired('{p, x, n, h, c, g}, "wrap pair");
    foreach (all[i]) reserved[all[i]] = 1'b0;
  endtask


  // Entry 22 as the last free entry in rotation, taken by a word that cannot
  // go to its bank. From a core reset, x (bank B + 1, between p and n) and
  // h (bank B + 1, alone on its list) are inserted and pushed out by the
  // fillers, and the flows of pattern 1 are inserted from entry 23 on, so
  // the rotation stands at 23. The first LAST_MOVES moves of the pattern
  // pile dirty words up in bank B. W then refreshes x onto the list of h,
  // four missing words in the other banks, and waits for room. The refresh
  // behind it holds flow LAST_HOLD, whose word is the oldest dirty one when
  // 20 are left, so W's room check sees exactly four free entries, with
  // entry 22 last. x goes to its bank, and h's word waits in entry 22.
  // Deleting h later unlinks it by that word, which leaves x on no list if
  // the word was lost.
  localparam int LAST_PATTERN = 1;
  localparam int LAST_MOVES = 25;
  localparam int LAST_HOLD = 10;

  task automatic last_entry(input int bank);
    int flows[FULL_FLOWS];
    int p;
    int x;
    int n;
    int h;
    int all[$];
    step_t steps[$];
    step_t step;
    core_reset(2, 1'b0);
    stop_ticks();
    p = take_index((bank + 2) % 4);
    x = take_index((bank + 1) % 4);
    n = take_index((bank + 3) % 4);
    h = take_index((bank + 1) % 4);

    // Lists [p, x, n] and [h] in entries 0 to 3, fillers in 4 to 22
    send_alone(make_request(REQ_INSERT, n, 40, random_record()));
    send_alone(make_request(REQ_INSERT, x, 40, random_record()));
    send_alone(make_request(REQ_INSERT, p, 40, random_record()));
    send_alone(make_request(REQ_INSERT, h, 45, random_record()));
    fill(19);
    for (int k = 0; k < FULL_FLOWS; k++) begin
      flows[k] = take_index(bank);
      send_alone(make_request(REQ_INSERT, flows[k], FULL_SLOT + FULL_LIST[LAST_PATTERN][k], random_record()));
    end
    settle();

    // Moves, W and the holding refresh, back to back
    for (int m = 0; m < LAST_MOVES; m++) begin
      step.offset = m;
      step.request = make_request(REQ_REFRESH, flows[FULL_X[LAST_PATTERN][m]],
                                  FULL_SLOT + FULL_TO[LAST_PATTERN][m], '0);
      steps.push_back(step);
    end
    step.offset = LAST_MOVES;
    step.request = make_request(REQ_REFRESH, x, 45, '0);
    steps.push_back(step);
    step.offset = LAST_MOVES + 1;
    step.request = make_request(REQ_REFRESH, flows[LAST_HOLD], FULL_SLOT + 4, '0);
    steps.push_back(step);
    play(steps);
    settle();

    // The fillers' deletes push every copy out, so h's delete reads its bank
    delete_fillers();
    send(make_request(REQ_DELETE, h, 1, '0));
    settle();
    give_ticks(80, 3);
    settle();
    all = '{p, x, n};
    foreach (flows[k]) all.push_back(flows[k]);
    expect_expired(all, "last entry");
    release_all();
    $display("NOTE last entry done at cycle %0d", cycle);
  endtask

  task automatic run_occupancy();
    watchdog_cycles = 100000;
    start_up(0, 0);
    merge_mode = 0;
    for (int round = 0; round < 3; round++) begin
      full_tracker(round, round % FULL_PATTERNS, round == 2);
      release_all();
      set_ticks(3, 4);
      timeout_max = FULL_SLOT + 100;
      drain("full tracker");
    end

    stop_ticks();
    last_entry(0);
    for (int round = 0; round < 8; round++) wrap_pair(3 * (round % 2), 19 + round / 2);
    $display("NOTE wrap pairs done at cycle %0d", cycle);
    commit_rounds();
    release_all();
    set_ticks(3, 4);
    drain("occupancy");
  endtask

  // Identical shards: the same episode after two core resets, the second
  // from a busy shard, must give the same outputs at every cycle. The
  // episode lets a due slot of 300 flows stop on its credits with the ticks
  // stopped, then opens the merge for 40 cycles in each of 19 trials, with a
  // refresh sent from 14 cycles before the opening to 4 after, one offset a
  // trial, so that a returning credit meets every cycle of the refresh's
  // passage through the shard.
  localparam int TWIN_DUE = 300;
  localparam int TWIN_TARGETS = 24;
  localparam int TWIN_TRIALS = 19;
  localparam int TWIN_FIRST_OFFSET = -14;
  localparam int TWIN_SPACING = 100;
  localparam int TWIN_OPEN = 40;

  task automatic twin_episode(input int indices[$], input bench_random chooser);
    longint start;
    stop_ticks();
    merge_mode = 0;
    start = cycle + 2;
    for (int i = 0; i < indices.size(); i++) begin
      logic [63:0] value;
      value = chooser.next();
      schedule_request(start + longint'(i), make_request(REQ_INSERT, indices[i], (i < TWIN_DUE) ? 2 : 150, value[33:0]));
    end
    flush();
    while (cycle < start + 1800) @(posedge clk);

    // The slot falls due with the merge held, so the shard stops on its credits
    merge_mode = 2;
    plan_tick(start + 1802 + PLAN_CYCLES);
    plan_tick(start + 1812 + PLAN_CYCLES);
    while (cycle < start + 2200 + PLAN_CYCLES) @(posedge clk);

    twin_start = start + 2210 + PLAN_CYCLES;
    foreach (twin_open[i]) twin_open[i] = 1'b0;
    for (int trial = 0; trial < TWIN_TRIALS; trial++) begin
      int opening;
      opening = TWIN_SPACING * (trial + 1);
      for (int k = 0; k < TWIN_OPEN; k++) twin_open[opening + k] = 1'b1;
      schedule_request(twin_start + longint'(opening + TWIN_FIRST_OFFSET + trial),
                       make_request(REQ_REFRESH, indices[TWIN_DUE + trial % TWIN_TARGETS], 100 + trial, '0));
    end
    twin_trace.delete();
    twin_capture = 1'b1;
    merge_mode = 3;
    while (cycle < twin_start + longint'(TWIN_WINDOW) + 2) @(posedge clk);
    twin_capture = 1'b0;
    merge_mode = 0;
    foreach (indices[i]) send(make_request(REQ_DELETE, indices[i], 1, '0));
    flush();
    wait_cycles(800);
  endtask

  task automatic run_twins();
    int          indices[$];
    bit          used[NODES];
    logic [46:0] reference[$];
    int          mismatches;
    bench_random chooser;
    watchdog_cycles = 200000;
    chooser = new(99);
    foreach (used[i]) used[i] = 1'b0;
    while (indices.size() < TWIN_DUE + TWIN_TARGETS) begin
      int node;
      node = chooser.below(NODES);
      if (!used[node]) begin
        used[node] = 1'b1;
        indices.push_back(node);
      end
    end

    for (int episode = 0; episode < 2; episode++) begin
      chooser = new(7);
      if (episode == 0) begin
        start_up(0, 0);
      end else begin
        // A busy shard first: traffic, ticks and a held merge up to the reset
        set_ticks(3, 5);
        traffic_on();
        traffic_percent = 100;
        no_deletes = 1'b1;
        merge_mode = 2;
        wait_cycles(900);
        stop_ticks();
        traffic_percent = 0;
        core_reset(3, 1'b0);
        no_deletes = 1'b0;
      end
      twin_episode(indices, chooser);
      if (twin_trace.size() != TWIN_WINDOW) report_error($sformatf("twins: episode %0d captured %0d cycles", episode, twin_trace.size()));
      if (episode == 0) begin
        int count;
        reference = twin_trace;
        count = 0;
        foreach (reference[i]) if (reference[i][45]) count++;
        $display("NOTE twins: episode 0 sent %0d records in the window", count);
        if (count < TWIN_TRIALS * 10) report_error($sformatf("twins: only %0d records in the window", count));
      end else begin
        mismatches = 0;
        foreach (reference[i]) begin
          if (i < twin_trace.size() && twin_trace[i] !== reference[i]) begin
            if (mismatches < 4)
              report_error($sformatf("twins: cycle %0d of the episode gives credit %b valid %b data %h, the first episode %b %b %h",
                                     i, twin_trace[i][46], twin_trace[i][45], twin_trace[i][44:0],
                                     reference[i][46], reference[i][45], reference[i][44:0]));
            mismatches++;
          end
        end
        $display("NOTE twins: episode %0d differs from the first in %0d cycles", episode, mismatches);
      end
    end
    drain("twins");

    // Tracker entries are interchangeable, and a hit leaves its bank to others
    chooser = new(5);
    rotation_overwrite(1, chooser);
    rotation_pointer(2, chooser);
    rotation_fourth(0, chooser);
    for (int offset = 21; offset <= 23; offset++) hit_exchange(2, 0, offset, chooser);
    core_reset(2, 1'b0);
    release_all();
    drain("tracker rules");
  endtask

  // Tracker rules at the pins: an episode is a list of timed requests and
  // ticks, played from a cycle far enough ahead for its ticks to be planned,
  // and its outputs are captured from that cycle on
  task automatic play_episode(input step_t steps[$], input int ticks[$], input int length);
    longint start;
    int next_tick;
    start = plan_horizon + 8;
    foreach (steps[i]) schedule_request(start + longint'(steps[i].offset), steps[i].request);
    episode_trace.delete();
    episode_start = start;
    episode_capture = 1'b1;
    next_tick = 0;
    while (cycle < start + longint'(length)) begin
      while (next_tick < ticks.size() && start + longint'(ticks[next_tick]) < cycle + longint'(PLAN_SIZE) - 16) begin
        plan_tick(start + longint'(ticks[next_tick]));
        next_tick++;
      end
      @(posedge clk);
    end
    episode_capture = 1'b0;
    if (directed_open > 0) report_error($sformatf("episode: %0d requests still unsent after %0d cycles", directed_open, length));
  endtask

  // The episode's outputs against the reference, to the cycle. A record of
  // index from is read as one of index to.
  function automatic void compare_pins(input string label, input logic [46:0] reference[$],
                                       input int from = -1, input int to = -1);
    int mismatches;
    int records;
    mismatches = 0;
    records = 0;
    foreach (reference[i]) if (reference[i][45]) records++;
    if (records == 0) report_error($sformatf("%s: no record in the reference, so nothing was compared", label));
    if (episode_trace.size() != reference.size())
      report_error($sformatf("%s: %0d cycles captured, the reference has %0d", label, episode_trace.size(), reference.size()));
    foreach (reference[i]) begin
      logic [46:0] seen;
      if (i >= episode_trace.size()) break;
      seen = episode_trace[i];
      if (seen[45] && int'(seen[43:34]) == from) seen[43:34] = 10'(to);
      if (seen !== reference[i]) begin
        if (mismatches < 2)
          report_error($sformatf("%s: cycle %0d gives credit %b valid %b data %h, the reference %b %b %h",
                                 label, i, seen[46], seen[45], seen[44:0],
                                 reference[i][46], reference[i][45], reference[i][44:0]));
        mismatches++;
      end
    end
    $display("NOTE %s: %0d cycles differ", label, mismatches);
  endfunction

  function automatic int episode_node(input bench_random chooser, input int bank);
    int node;
    do node = 4 * chooser.below(NODES / 4) + bank; while (reserved[node]);
    reserved[node] = 1'b1;
    return node;
  endfunction

  function automatic void add_step(ref step_t steps[$], input int offset, input request_t request);
    step_t step;
    step.offset = offset;
    step.request = request;
    steps.push_back(step);
  endfunction

  // One episode from several rotation starts. After a core reset each setup
  // request writes one missing word, and fillers then push every copy of the
  // episode's nodes out and bring the rotation pointer to the start. No
  // write of the episodes below leaves waiting words of one bank on both
  // sides of entry 0 from any of their starts, since such words retire
  // lowest entry first and may then differ in the room rule's count.
  task automatic rotation_twins(input string label, input request_t setup[$], input step_t steps[$],
                                input int ticks[$], input int length, input int starts[$]);
    logic [46:0] reference[$];
    foreach (starts[s]) begin
      core_reset(2, 1'b0);
      stop_ticks();
      merge_mode = 0;
      foreach (setup[i]) send_alone(setup[i]);
      fill(24 + (starts[s] + 24 - setup.size() % 24) % 24);
      play_episode(steps, ticks, length);
      if (s == 0) reference = episode_trace;
      else compare_pins($sformatf("%s from entry %0d", label, starts[s]), reference);
      foreach (fillers[i]) reserved[fillers[i]] = 1'b0;
      fillers.delete();
    end
  endtask

  // A clean copy taken over while a request hits it. The episode inserts z
  // and 23 more flows, so the rotation is back at z's entry. A refreshes x
  // from between p and n onto the list of h, four missing words in bank B,
  // so x takes z's entry and goes to its bank while the other three wait.
  // B, a delete of z, is admitted in A's write cycle. Its hit is lost with
  // the entry, and the word it captured must serve it, since a read of its
  // bank would wait behind A's three words.
  task automatic rotation_overwrite(input int bank, input bench_random chooser);
    int p, x, n, h, z;
    int layer[23];
    int starts[$];
    request_t setup[$];
    step_t steps[$];
    int ticks[$];
    p = episode_node(chooser, bank);
    x = episode_node(chooser, bank);
    n = episode_node(chooser, bank);
    h = episode_node(chooser, bank);
    z = episode_node(chooser, bank);
    foreach (layer[i]) layer[i] = episode_node(chooser, (bank + 1 + i % 3) % 4);
    setup.push_back(make_request(REQ_INSERT, n, 40, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, x, 40, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, p, 40, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, h, 50, chooser.next()));
    add_step(steps, 0, make_request(REQ_INSERT, z, 60, chooser.next()));
    foreach (layer[i]) add_step(steps, 1 + i, make_request(REQ_INSERT, layer[i], 70, chooser.next()));
    add_step(steps, 200, make_request(REQ_REFRESH, x, 50, '0));
    add_step(steps, 205, make_request(REQ_DELETE, z, 1, '0));
    starts = '{0, 3, 5};
    rotation_twins("rotation, copy taken while hit", setup, steps, ticks, 300, starts);
  endtask

  // The pointer after a write of two missing words. From the start entry k,
  // n, x, p and h (bank B) take entries k to k + 3. A inserts y (bank B)
  // onto the list of g, which the fillers pushed out, so y and g take
  // entries k + 4 and k + 5, and C's single missing word must take entry
  // k + 6. Z then refreshes x onto the list of h, four hits in bank B, so x
  // goes to its bank and the other three wait, and D, a delete of y, follows.
  // y's copy must still serve D, whose read of bank B would wait.
  task automatic rotation_pointer(input int bank, input bench_random chooser);
    int p, x, n, h, g, y, c;
    int starts[$];
    request_t setup[$];
    step_t steps[$];
    int ticks[$];
    p = episode_node(chooser, bank);
    x = episode_node(chooser, bank);
    n = episode_node(chooser, bank);
    h = episode_node(chooser, bank);
    g = episode_node(chooser, (bank + 1) % 4);
    y = episode_node(chooser, bank);
    c = episode_node(chooser, (bank + 2) % 4);
    setup.push_back(make_request(REQ_INSERT, g, 80, chooser.next()));
    add_step(steps, 0, make_request(REQ_INSERT, n, 30, chooser.next()));
    add_step(steps, 30, make_request(REQ_INSERT, x, 30, chooser.next()));
    add_step(steps, 60, make_request(REQ_INSERT, p, 30, chooser.next()));
    add_step(steps, 90, make_request(REQ_INSERT, h, 35, chooser.next()));
    add_step(steps, 120, make_request(REQ_INSERT, y, 80, chooser.next()));
    add_step(steps, 150, make_request(REQ_INSERT, c, 90, chooser.next()));
    add_step(steps, 180, make_request(REQ_REFRESH, x, 35, '0));
    add_step(steps, 182, make_request(REQ_DELETE, y, 1, '0));
    starts = '{0, 1, 6};
    rotation_twins("rotation, pointer after two missing words", setup, steps, ticks, 260, starts);
  endtask

  // The fourth entry of a write among waiting words. The episode inserts
  // flows f0 to f23 one at a time, so that flow k sits k entries past the
  // start and the rotation returns there. M0 refreshes f11 from between f12
  // and f10 onto the list of f13, all in bank B, so that the bank still
  // retires when M1 refreshes f1 from between f2 and f0 onto the list of f4,
  // and all four words of M1 wait. W then refreshes w from between wp and wn
  // onto the list of wh, four words that miss in the other banks, while F, a
  // delete of f8, holds f8's entry. W's words must take the entries of f3,
  // f5, f6 and f7, and no more, so that f9's copy serves G, a delete of f9
  // that follows while bank B retires.
  task automatic rotation_fourth(input int bank, input bench_random chooser);
    int flows[24];
    int slot[24];
    int wp, w, wn, wh;
    int starts[$];
    request_t setup[$];
    step_t steps[$];
    int ticks[$];
    wp = episode_node(chooser, (bank + 1) % 4);
    w = episode_node(chooser, (bank + 2) % 4);
    wn = episode_node(chooser, (bank + 3) % 4);
    wh = episode_node(chooser, (bank + 2) % 4);
    foreach (flows[k]) flows[k] = episode_node(chooser, (k <= 13) ? bank : (bank + 1 + k % 3) % 4);
    slot = '{30, 30, 30, 36, 31, 36, 36, 36, 37, 34, 32, 32, 32, 33, 38, 38, 38, 38, 38, 38, 38, 38, 38, 38};
    setup.push_back(make_request(REQ_INSERT, wn, 45, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, w, 45, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, wp, 45, chooser.next()));
    setup.push_back(make_request(REQ_INSERT, wh, 47, chooser.next()));
    foreach (flows[k]) add_step(steps, 30 * k, make_request(REQ_INSERT, flows[k], slot[k], chooser.next()));
    add_step(steps, 760, make_request(REQ_REFRESH, flows[11], 33, '0));
    add_step(steps, 761, make_request(REQ_REFRESH, flows[1], 31, '0));
    add_step(steps, 762, make_request(REQ_REFRESH, w, 47, '0));
    add_step(steps, 763, make_request(REQ_DELETE, flows[8], 1, '0));
    add_step(steps, 764, make_request(REQ_DELETE, flows[9], 1, '0));
    starts = '{0, 14, 3};
    rotation_twins("rotation, fourth entry", setup, steps, ticks, 900, starts);
  endtask

  // Rule of the hit: one episode twice, with node h in bank B and then in
  // bank D, which nothing else uses. Coarse slot 1 holds [h, x], both due at
  // residual 40, so at the epoch boundary the cascade moves h to fine slot
  // 40 and then x onto it, and that second move finds h's word in the
  // tracker. P, admitted between the two moves, refreshes q from between qp
  // and qn onto the list of g, four hits in bank B, so q goes to its bank
  // first and the other three wait while the second move reads its head. E,
  // a delete behind them, shows when the move has written. Every read of h
  // finds it in the tracker, and its writes find bank B free.
  task automatic hit_exchange(input int bank, input int other, input int offset, input bench_random chooser);
    int x, h, moved, q, qp, qn, g, e;
    step_t steps[$];
    int ticks[$];
    logic [46:0] reference[$];
    x = episode_node(chooser, (bank + 1) % 4);
    h = episode_node(chooser, bank);
    moved = episode_node(chooser, other);
    q = episode_node(chooser, bank);
    qp = episode_node(chooser, bank);
    qn = episode_node(chooser, bank);
    g = episode_node(chooser, bank);
    e = episode_node(chooser, (bank + 1) % 4);
    for (int i = 0; i < 256; i++) ticks.push_back(100 + 4 * i);
    add_step(steps, 0, make_request(REQ_INSERT, x, 256 + 40, chooser.next()));
    add_step(steps, 30, make_request(REQ_INSERT, h, 256 + 40, chooser.next()));
    add_step(steps, 960, make_request(REQ_INSERT, qn, 700, chooser.next()));
    add_step(steps, 990, make_request(REQ_INSERT, q, 700, chooser.next()));
    add_step(steps, 1020, make_request(REQ_INSERT, qp, 700, chooser.next()));
    add_step(steps, 1050, make_request(REQ_INSERT, g, 900, chooser.next()));
    add_step(steps, 1080, make_request(REQ_INSERT, e, 700, chooser.next()));
    add_step(steps, 1116 + offset, make_request(REQ_REFRESH, q, 900, '0));
    add_step(steps, 1119 + offset, make_request(REQ_DELETE, e, 1, '0));
    for (int variant = 0; variant < 2; variant++) begin
      core_reset(2, 1'b0);
      stop_ticks();
      merge_mode = 0;
      fill(24);

      // h's insert
      if (variant == 1) steps[1].request.index = moved[9:0];
      play_episode(steps, ticks, 1300);
      if (variant == 0) reference = episode_trace;
      else compare_pins($sformatf("hit, node %0d in bank %0d for %0d in bank %0d, refresh at %0d", moved, other, h, bank, offset),
                        reference, moved, h);
      foreach (fillers[i]) reserved[fillers[i]] = 1'b0;
      fillers.delete();
    end
  endtask

  // Tracker figures. Our own builds bind a watch into the tracker and define
  // TRACKER_WATCH; sign-off builds the bench without it.
  task automatic report_tracker();
`ifdef TRACKER_WATCH
    if (twe_tb_pkg::tracker_entries == 0) begin
      $display("NOTE no tracker watch in this build, so the tracker figures are not measured");
      return;
    end
    $display("FIGURE tracker_entries %0d", twe_tb_pkg::tracker_entries);
    $display("FIGURE tracker_peak_entries %0d", twe_tb_pkg::tracker_peak_in_use[0]);
    $display("FIGURE tracker_peak_dirty %0d", twe_tb_pkg::tracker_peak_dirty[0]);
    $display("FIGURE tracker_highest_entry %0d", twe_tb_pkg::tracker_highest[0]);
    $display("FIGURE tracker_distinct_entries %0d", twe_tb_pkg::tracker_distinct[0]);
    $display("FIGURE tracker_read_share %0.4f", twe_tb_pkg::tracker_read_share());
    if (twe_tb_pkg::tracker_over_bound[0] > 0)
      report_error($sformatf("tracker: more than %0d entries in use or %0d dirty in %0d cycles",
                             twe_tb_pkg::tracker_bound, twe_tb_pkg::tracker_dirty_bound,
                             twe_tb_pkg::tracker_over_bound[0]));
`else
    $display("NOTE no tracker watch in this build, so the tracker figures are not measured");
`endif
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stress=%d", stress_rounds));
    random = new(longint'(seed) * 7919 + longint'(test_name.len()));
    foreach (reserved[node]) reserved[node] = 1'b0;
    foreach (followed[node]) followed[node] = 1'b0;
    foreach (tick_plan[i]) tick_plan[i] = 1'b0;
    foreach (tick_window[i]) tick_window[i] = 1'b0;
    foreach (low_history[i]) low_history[i] = 1'b0;
    foreach (ticks_before[i]) ticks_before[i] = 0;
    foreach (twin_open[i]) twin_open[i] = 1'b0;
    model.admission_cycles = ADMISSION_CYCLES;
    model.record_cycles = RECORD_CYCLES;
    model.late_base = LATE_BASE;
    model.late_per_flow = LATE_PER_FLOW;
`ifdef TRACKER_WATCH
    twe_tb_pkg::clear_occupancy();
`endif
    $display("NOTE run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     run_workload();
      "shard":        run_shard();
      "burst":        run_burst();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "hazards":      run_hazards();
      "wheel":        run_wheel();
      "config":       run_config();
      "bank":         run_bank();
      "tracker":      run_tracker();
      "twins":        run_twins();
      "occupancy":    run_occupancy();
      "commit":       run_commit();
      "credits":      run_credits();
      default:        give_up($sformatf("unknown run %s", test_name));
    endcase

    report_tracker();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE %0d cycles, %0d requests sent, %0d credits returned, %0d timed exactly, %0d records checked, %0d resets, worst lateness %0d cycles",
             cycle, sent_count, credit_count, exact_credits, records, resets_seen, model.worst_lateness);
    if (errors == 0 && model.unsettled() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d indices unsettled", errors, model.unsettled());
    end
    $finish;
  end

endmodule
