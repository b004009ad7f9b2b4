`timescale 1ns/1ps

module haar_twe_tb;
  import twe_tb_pkg::*;

  // Bounds used by the checks, in clk cycles with del_ready high. A command
  // is admitted within 256 cycles of its acceptance. A pop or delete holds
  // an expiry credit from admission, and at most nine records leave ahead of
  // it once it heads its merge buffer, so 256 more cycles cover its record.
  localparam int ADMISSION_CYCLES = 256;
  localparam int RECORD_CYCLES = 256;

  // A due slot of k flows drains within 40 + 6k cycles of its tick, and a
  // cascade of m flows ahead of it adds 6m. We allow 8 cycles a flow for
  // every live flow of the shard, since the merge gives each of eight busy
  // shards one record in eight cycles, and count from acceptance.
  localparam int LATE_BASE = ADMISSION_CYCLES + RECORD_CYCLES + 512;
  localparam int LATE_PER_FLOW = 8;

  // Rates of the specification. The port and delete figures allow 1% for
  // the edges of the measuring window.
  localparam real PORT_RATE_MIN = 0.99;
  localparam real SHARD_RATE_MIN = 0.25;
  localparam real DELETE_RATE_MIN = 0.99;

  // While commands and pops both wait in a shard, commands take two
  // admission slots in three, so two commands pass for every pop. The
  // window edges move the measured ratio by a few percent.
  localparam real SHARE_MIN = 1.8;
  localparam real SHARE_MAX = 2.2;

  // cmd_ready rises at most 320 cycles after rst_n rises. The shards leave
  // reset two edges after the distributed reset, which is released at the
  // twelfth edge that samples rst_n high, and then clear their tables for
  // 256 cycles, so cmd_ready cannot rise before that edge 270.
  localparam int INIT_CYCLES_MIN = 270;
  localparam int INIT_CYCLES_MAX = 320;
  localparam int STALL_CYCLES_MAX = 20000;
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_ERRORS = 20;
  localparam real TB_PERIOD_NS = 6.4;

  // Ports
  logic        clk = 1'b0;
  logic        tb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tb_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic        cmd_ready;
  logic        del_valid;
  logic        del_ready = 1'b0;
  logic [47:0] del_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  haar_twe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tb_clk    (tb_clk),
    .tb_rst_n  (tb_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .del_valid (del_valid),
    .del_ready (del_ready),
    .del_data  (del_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  real    period_ns = 1.111;
  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_cycles = 400000;

  flow_model   model = new();
  bench_random random = new(1);

  // Clocks: tb_clk starts at an odd offset, so that its edges walk across clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(TB_PERIOD_NS / 2.0) tb_clk = ~tb_clk;
  end

  // Errors and verdict
  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  task automatic give_up(input string text);
    $display("ERROR %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  // Wheel tick bounds. Every timebase step that the timebase may count adds
  // 1/(divider+1) to the upper sum, and every step that it surely counts
  // adds to the lower sum. A change of divider or enable, and either reset,
  // adds one tick of slack, since the divider's phase is then unknown.
  real    upper_ticks = 0.0;
  real    ticks_at_start = 0.0;
  real    lower_ticks = 0.0;
  int     slack = 0;
  int     divider_fast = DIVIDER_AT_RESET;
  int     divider_slow = DIVIDER_AT_RESET;
  bit     enable_fast = 1'b1;
  bit     enable_slow = 1'b1;
  int     divider_set = DIVIDER_AT_RESET;
  bit     enable_set = 1'b1;
  longint settle_cycle = -1;

  // A configure command that waits in the ingress behind a held command takes
  // effect only once it leaves, so a run that sends one sets the cycle by
  // which that has surely happened.
  longint config_settle_at = 0;
  int     tb_low_edges = 0;
  int     tb_high_edges = 0;
  bit     lower_counting = 1'b0;
  longint recovery_until = 0;

  longint tb_edges = 0;

  always @(posedge tb_clk) begin
    bit may_step;
    bit must_step;
    tb_edges = tb_edges + 1;
    if (!tb_rst_n) begin
      tb_low_edges = tb_low_edges + 1;
      tb_high_edges = 0;
    end else begin
      tb_high_edges = tb_high_edges + 1;
      tb_low_edges = 0;
    end

    // The two-stage synchronizer stops the counter within three edges of
    // tb_rst_n falling and starts it no sooner than the first edge after release.
    may_step = tb_rst_n || (tb_low_edges <= 3);
    must_step = tb_rst_n && (tb_high_edges >= 4);
    if (may_step && enable_fast) upper_ticks = upper_ticks + 1.0 / real'(divider_fast + 1);
    if (must_step && enable_slow && lower_counting) lower_ticks = lower_ticks + 1.0 / real'(divider_slow + 1);
  end

  // Clock-domain state of the checks
  longint cycle = 0;
  longint ready_cycles = 0;
  int     low_edges = 0;
  int     high_edges = 0;
  bit     core_window = 1'b1;
  bit     first_reset_done = 1'b0;
  bit     ports_closed = 1'b1;
  int     last_init_cycles = 0;
  int     resets_seen = 0;

  function automatic stamp_t now_stamp();
    stamp_t stamp;
    stamp.upper = upper_ticks;
    stamp.lower = lower_ticks;
    stamp.slack = slack;
    stamp.ready = ready_cycles;
    stamp.cycle = cycle;
    return stamp;
  endfunction

  // Ticks that can still arrive before a command just accepted is admitted
  function automatic longint ticks_ahead();
    real cycles_per_tick;
    if (!enable_fast) return 1;
    cycles_per_tick = TB_PERIOD_NS * real'(divider_fast + 1) / period_ns;
    return longint'($ceil(real'(ADMISSION_CYCLES) / cycles_per_tick)) + 1;
  endfunction

  function automatic real cycles_per_tick_now();
    return TB_PERIOD_NS * real'(divider_set + 1) / period_ns;
  endfunction

  // Command source: directed commands first, then scheduled ones, then the generator
  typedef struct {
    longint   at;
    command_t command;
  } timed_command_t;

  command_t       directed[$];
  timed_command_t schedule[$];
  command_t       current = '0;
  bit             current_valid = 1'b0;
  bit             current_directed = 1'b0;
  int             directed_open = 0;

  int  traffic_percent = 0;
  int  insert_percent = 45;
  int  refresh_percent = 35;
  int  delete_percent = 20;
  int  timeout_min = 1;
  int  timeout_max = 400;
  logic [12:0] pool[$];
  bit  reserved[HANDLES];
  bit  sent_before[HANDLES];
  bit  no_deletes = 1'b0;

  // del_ready: 0 always high, 1 mostly high with short low pulses, 2 held low,
  // 3 from the twin pattern, 4 high for ready_pulse cycles and then low
  int  ready_mode = 0;
  int  ready_pulse = 0;
  int  ready_low_left = 0;
  int  ready_low_run = 0;

  // Strict checks: handles inserted while ticks are stopped must not time out
  bit  frozen[HANDLES];
  bit  freeze_active = 1'b0;

  // Counters
  longint accepted = 0;
  longint records = 0;
  longint stall_run = 0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_count = 0;
  bit     burst_measure = 1'b0;
  longint tb_reset_accepts = 0;
  longint sweep_count = 0;
  longint shard_pops[SHARDS];
  longint shard_commands[SHARDS];
  int     marker_handle = -1;
  longint marker_cycle = -1;

  // While no shard holds a command in its command register, every command
  // is admitted within ADMISSION_CYCLES of its acceptance, however long
  // del_ready stays low. The command at the head of the ingress was accepted
  // before cmd_ready fell and leaves for its shard before it is admitted, so
  // cmd_ready is never low for longer.
  bit     admission_bound = 1'b0;
  longint cmd_low_run = 0;
  longint worst_cmd_low = 0;

  // Twin runs: records of one shard's episode, as cycle from its start, reason, shard and local index
  localparam int TWIN_WINDOW = 2100;
  bit             twin_capture = 1'b0;
  longint         twin_start = 0;
  bit             twin_ready[TWIN_WINDOW];
  logic [45:0]    twin_seen[$];

  // Records held on the port
  bit          held_valid = 1'b0;
  logic [47:0] held_data = '0;

  // Handles that a run follows: their accepted commands and their records
  typedef struct {
    logic [12:0] handle;
    bit          is_record;
    logic [2:0]  op;
    bit          reason;
    logic [33:0] record;
    stamp_t      stamp;
  } follow_t;

  bit      followed[HANDLES];
  follow_t follow_log[$];

  function automatic void note_follow(input logic [12:0] handle, input bit is_record, input logic [2:0] op,
                                      input bit reason, input logic [33:0] record, input stamp_t stamp);
    follow_t entry;
    entry.handle = handle;
    entry.is_record = is_record;
    entry.op = op;
    entry.reason = reason;
    entry.record = record;
    entry.stamp = stamp;
    follow_log.push_back(entry);
  endfunction

  function automatic command_t make_command(input logic [2:0] op, input logic [12:0] handle,
                                            input int timeout, input logic [33:0] record);
    command_t command;
    command.op = op;
    command.handle = handle;
    command.timeout = timeout[13:0];
    command.record = record;
    return command;
  endfunction

  function automatic command_t make_config(input logic [4:0] register, input logic [31:0] value);
    command_t command;
    command = '0;
    command.op = OP_CONFIG;
    command.handle = {8'd0, register};
    command.record = {2'b00, value};
    return command;
  endfunction

  function automatic logic [33:0] random_record();
    logic [63:0] value;
    value = random.next();
    return value[33:0];
  endfunction

  function automatic command_t generate_command();
    logic [12:0] handle;
    int pick;
    int timeout;
    logic [2:0] op;
    handle = pool[random.below(pool.size())];
    pick = random.below(100);
    if (pick < insert_percent) op = OP_INSERT;
    else if (pick < insert_percent + refresh_percent) op = OP_REFRESH;
    else if (!no_deletes) op = OP_DELETE;
    else op = OP_REFRESH;
    timeout = random.range(timeout_min, timeout_max);
    return make_command(op, handle, timeout, random_record());
  endfunction

  function automatic void schedule_command(input longint at, input command_t command);
    timed_command_t entry;
    int place;
    entry.at = at;
    entry.command = command;
    place = schedule.size();
    while (place > 0 && schedule[place - 1].at > at) place--;
    schedule.insert(place, entry);
    directed_open++;
  endfunction

  // Configuration as the bounds see it: the faster and slower of the old
  // and new settings apply until the change has surely reached the timebase.
  function automatic void note_config(input command_t command);
    logic [4:0] register;
    logic [31:0] value;
    register = command.handle[4:0];
    value = command.record[31:0];
    if (register == REG_DIVIDER) begin
      divider_set = int'(value[23:0]);
      if (divider_set < divider_fast) divider_fast = divider_set;
      if (divider_set > divider_slow) divider_slow = divider_set;
      slack++;
      settle_cycle = cycle + 16;
    end else if (register == REG_ENABLE) begin
      enable_set = value[0];
      if (enable_set) enable_fast = 1'b1;
      else enable_slow = 1'b0;
      if (enable_set) freeze_active = 1'b0;
      slack++;
      settle_cycle = cycle + 16;
    end
    if (config_settle_at > settle_cycle) settle_cycle = config_settle_at;
  endfunction

  function automatic void reset_config();
    divider_set = DIVIDER_AT_RESET;
    divider_fast = DIVIDER_AT_RESET;
    divider_slow = DIVIDER_AT_RESET;
    enable_set = 1'b1;
    enable_fast = 1'b1;
    enable_slow = 1'b1;
    settle_cycle = -1;
    slack++;
  endfunction

  // Port monitor and driver. Records are taken before commands, since a
  // command accepted at an edge cannot have caused a record at the same edge.
  always @(posedge clk) begin
    logic ready_seen;
    logic valid_seen;
    logic [47:0] data_seen;
    string problem;
    stamp_t stamp;

    cycle = cycle + 1;
    ready_seen = cmd_ready;
    valid_seen = del_valid;
    data_seen = del_data;

    if (cycle > watchdog_cycles) give_up($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));

    if (settle_cycle >= 0 && cycle >= settle_cycle) begin
      divider_fast = divider_set;
      divider_slow = divider_set;
      enable_fast = enable_set;
      enable_slow = enable_set;
      settle_cycle = -1;
    end

    // Core reset: both ports close within three edges, and cmd_ready opens
    // only after the shards have cleared their tables.
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges == 1) core_window = 1'b1;
      if (low_edges >= 4) begin
        if (ready_seen !== 1'b0) report_error($sformatf("cmd_ready is %b %0d edges after rst_n fell", ready_seen, low_edges - 1));
        if (valid_seen !== 1'b0) report_error($sformatf("del_valid is %b %0d edges after rst_n fell", valid_seen, low_edges - 1));
      end
      if (low_edges == 4) begin
        ports_closed = 1'b1;
        model.clear();
        reset_config();
        directed.delete();
        schedule.delete();
        directed_open = current_directed ? 1 : 0;
        foreach (frozen[h]) frozen[h] = 1'b0;
        freeze_active = 1'b0;
        resets_seen++;
      end
    end else begin
      low_edges = 0;
      if (core_window) begin
        high_edges = high_edges + 1;
        if (valid_seen !== 1'b0) report_error($sformatf("del_valid is %b %0d cycles after rst_n rose", valid_seen, high_edges));
        if (ready_seen === 1'b1) begin
          if (high_edges - 1 < INIT_CYCLES_MIN) report_error($sformatf("cmd_ready rose %0d cycles after rst_n, before the tables can be clear", high_edges - 1));
          last_init_cycles = high_edges - 1;
          core_window = 1'b0;
          ports_closed = 1'b0;
          first_reset_done = 1'b1;
        end else if (ready_seen !== 1'b0) begin
          report_error($sformatf("cmd_ready is %b during initialization", ready_seen));
        end
        if (high_edges - 1 > INIT_CYCLES_MAX) give_up($sformatf("cmd_ready did not rise within %0d cycles of rst_n", INIT_CYCLES_MAX));
      end
    end

    if (first_reset_done && !ports_closed) begin
      if (ready_seen !== 1'b0 && ready_seen !== 1'b1) report_error($sformatf("cmd_ready is %b", ready_seen));
      if (valid_seen !== 1'b0 && valid_seen !== 1'b1) report_error($sformatf("del_valid is %b", valid_seen));
      if (valid_seen === 1'b1 && $isunknown(data_seen)) report_error($sformatf("del_data is %h while valid", data_seen));
    end

    if (del_ready && !ports_closed) ready_cycles = ready_cycles + 1;

    // A record offered and not taken must stay, unchanged, until taken
    if (held_valid && rst_n && !core_window) begin
      if (valid_seen !== 1'b1) report_error($sformatf("del_valid fell before del_ready took record %h", held_data));
      else if (data_seen !== held_data) report_error($sformatf("del_data changed from %h to %h while stalled", held_data, data_seen));
    end
    held_valid = first_reset_done && !ports_closed && (valid_seen === 1'b1) && !del_ready;
    held_data = data_seen;

    // Records
    if (valid_seen === 1'b1 && del_ready && !ports_closed) begin
      bit reason;
      logic [12:0] handle;
      logic [33:0] record;
      reason = data_seen[47];
      handle = data_seen[46:34];
      record = data_seen[33:0];
      records++;
      if (!reason) shard_pops[shard_of(handle)]++;
      if (int'(handle) == marker_handle) marker_cycle = cycle;
      if (followed[handle]) note_follow(handle, 1'b1, 3'd0, reason, record, now_stamp());
      if (twin_capture) twin_seen.push_back({32'(cycle - twin_start), reason, 3'(shard_of(handle)), 10'(local_index(handle))});
      if (freeze_active && frozen[handle] && !reason)
        report_error($sformatf("handle %h timed out while ticks were stopped", handle));
      problem = model.deliver(reason, handle, record, now_stamp());
      if (problem != "") report_error(problem);
      if (burst_measure) begin
        if (burst_first < 0) burst_first = cycle;
        burst_last = cycle;
        burst_count++;
      end
    end

    // Commands
    if (!ports_closed && rst_n && ready_seen !== 1'b1) begin
      cmd_low_run++;
      if (admission_bound) begin
        if (cmd_low_run > worst_cmd_low) worst_cmd_low = cmd_low_run;
        if (cmd_low_run == longint'(ADMISSION_CYCLES) + 1)
          report_error($sformatf("cmd_ready low for more than %0d cycles with no command held in a shard", ADMISSION_CYCLES));
      end
    end else begin
      cmd_low_run = 0;
    end
    if (cmd_valid && ready_seen === 1'b1 && !ports_closed) begin
      accepted++;
      if (current.op == OP_INSERT || current.op == OP_REFRESH || current.op == OP_DELETE)
        shard_commands[shard_of(current.handle)]++;
      stall_run = 0;
      if (!tb_rst_n) tb_reset_accepts++;
      stamp = now_stamp();
      if (current.op == OP_INSERT || current.op == OP_REFRESH || current.op == OP_DELETE) begin
        if (followed[current.handle]) note_follow(current.handle, 1'b0, current.op, 1'b0, current.record, stamp);
        problem = model.command(current, stamp, ticks_ahead());
        if (problem != "") report_error(problem);
      end else if (current.op == OP_CONFIG) begin
        note_config(current);
      end
      current_valid = 1'b0;
      if (current_directed) directed_open--;
      current_directed = 1'b0;
    end else if (cmd_valid && !ports_closed) begin
      stall_run++;
      if (stall_run > longint'(STALL_CYCLES_MAX)) give_up($sformatf("cmd_ready low for %0d cycles", STALL_CYCLES_MAX));
    end

    // Lost records
    if (!ports_closed && (cycle % longint'(SWEEP_CYCLES)) == 0) begin
      problem = model.sweep(now_stamp());
      sweep_count++;
      if (problem != "") report_error(problem);
    end

    // Next command
    while (schedule.size() > 0 && schedule[0].at <= cycle) begin
      directed.push_back(schedule[0].command);
      void'(schedule.pop_front());
    end
    if (!current_valid) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        current_valid = 1'b1;
        current_directed = 1'b1;
      end else if (traffic_percent > 0 && pool.size() > 0 && random.below(100) < traffic_percent) begin
        current = generate_command();
        current_valid = 1'b1;
      end
    end
    cmd_valid <= current_valid;
    cmd_data <= current;

    // del_ready
    if (ready_mode == 0) begin
      del_ready <= 1'b1;
    end else if (ready_mode == 2) begin
      del_ready <= 1'b0;
    end else if (ready_mode == 3) begin
      del_ready <= (cycle - twin_start >= 0 && cycle - twin_start < longint'(TWIN_WINDOW))
                 ? twin_ready[cycle - twin_start] : 1'b1;
    end else if (ready_mode == 4) begin
      del_ready <= ready_pulse > 0;
      if (ready_pulse > 0) ready_pulse--;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      del_ready <= 1'b0;
    end else if (random.below(32) == 0) begin
      ready_low_left = random.range(0, 2);
      del_ready <= 1'b0;
    end else begin
      del_ready <= 1'b1;
    end

    // The lower tick bound pauses while del_ready is low, and for a while
    // after a long stall, because a saturated wheel drops ticks.
    if (!del_ready) ready_low_run++;
    else begin
      if (ready_low_run > 64) recovery_until = cycle + longint'(LATE_BASE + LATE_PER_FLOW * 1024);
      ready_low_run = 0;
    end
    lower_counting = del_ready && (cycle >= recovery_until) && !ports_closed;
  end

  // Scan off in functional runs: scan_en low in every cycle, and test_mode
  // low whenever rst_n is high (the resets run raises it only inside a held
  // core reset). The functional-mode false path on the scan chain links
  // rests on this.
  always @(posedge clk) begin : functional_scan_off
    if (scan_en !== 1'b0 || (rst_n === 1'b1 && test_mode !== 1'b0))
      $error("scan_en is %b and test_mode %b with rst_n %b in a functional run", scan_en, test_mode, rst_n);
  end

  // Helpers for the runs
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (ports_closed || rst_n !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_CYCLES_MAX + 64) give_up("ports did not open after reset");
    end
  endtask

  task automatic send(input command_t command);
    sent_before[command.handle] = 1'b1;
    directed.push_back(command);
    directed_open++;
  endtask

  task automatic flush();
    int waited;
    waited = 0;
    while (directed_open > 0 || schedule.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_CYCLES_MAX * 4) give_up("directed commands were not accepted");
    end
  endtask

  task automatic configure(input logic [4:0] register, input logic [31:0] value);
    send(make_config(register, value));
    flush();
  endtask

  task automatic wait_ticks(input real count);
    real start;
    int waited;
    start = lower_ticks;
    waited = 0;
    while (lower_ticks - start < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000000) give_up("ticks stopped");
    end
  endtask

  // Stop the traffic, open del_ready and wait until every flow has gone.
  // Once commands stop, a shard that has fallen behind may still owe every
  // tick of the run (all lost at p = 255) before its last flow is due, so
  // the bound is the run's ticks and the longest timeout, plus the drain of
  // a full shard.
  task automatic drain(input string phase);
    longint start;
    longint limit;
    int open;
    traffic_percent = 0;
    flush();
    while (current_valid) @(posedge clk);
    ready_mode = 0;
    start = cycle;
    limit = longint'((upper_ticks - ticks_at_start + real'(timeout_max) + 8.0) * cycles_per_tick_now())
          + longint'(LATE_BASE + LATE_PER_FLOW * 1024);
    open = model.unsettled();
    while (open > 0) begin
      wait_cycles(SWEEP_CYCLES);
      open = model.unsettled();
      if (cycle - start > limit) begin
        report_error($sformatf("%s: %0d handles still open %0d cycles into the drain", phase, open, cycle - start));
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
    for (int handle = 0; handle < HANDLES && shown < count; handle++) begin
      if (!model.surely_free(handle[12:0])) begin
        $display("ERROR   handle %h: %s", handle[12:0], model.states[handle][0].describe());
        shown++;
      end
    end
  endtask

  function automatic void set_pool_all();
    pool.delete();
    for (int handle = 0; handle < HANDLES; handle++) begin
      if (!reserved[handle]) pool.push_back(handle[12:0]);
    end
  endfunction

  function automatic void set_pool_shard(input int shard);
    pool.delete();
    for (int handle = 0; handle < HANDLES; handle++) begin
      if (!reserved[handle] && shard_of(handle[12:0]) == shard) pool.push_back(handle[12:0]);
    end
  endfunction

  function automatic void set_pool_bank(input int shard, input int bank);
    pool.delete();
    for (int handle = 0; handle < HANDLES; handle++) begin
      if (!reserved[handle] && shard_of(handle[12:0]) == shard && (local_index(handle[12:0]) % 4) == bank)
        pool.push_back(handle[12:0]);
    end
  endfunction

  function automatic logic [12:0] free_handle_in(input int shard, input int bank);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [12:0] handle;
      handle = 13'(random.below(HANDLES));
      if (reserved[handle]) continue;
      if (shard >= 0 && shard_of(handle) != shard) continue;
      if (bank >= 0 && (local_index(handle) % 4) != bank) continue;
      if (model.surely_free(handle)) return handle;
    end
    return '1;
  endfunction

  function automatic logic [12:0] live_handle();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [12:0] handle;
      handle = 13'(random.below(HANDLES));
      if (!reserved[handle] && model.surely_live(handle)) return handle;
    end
    return free_handle_in(-1, -1);
  endfunction

  function automatic void reserve_handles(input int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      int handle;
      handle = 13'(random.below(HANDLES));
      if (!reserved[handle]) begin
        reserved[handle] = 1'b1;
        taken++;
      end
    end
  endfunction

  task automatic start_up(input int divider);
    // Both resets are low from time zero, so the start state does not matter
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    repeat (6) @(posedge tb_clk);
    #0.9 tb_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_open();
    $display("NOTE ports opened %0d cycles after rst_n rose", last_init_cycles);
    configure(REG_DIVIDER, divider);
    configure(REG_ENABLE, 1);
    ticks_at_start = upper_ticks;
  endtask

  // The hash against its worked values and the shared package
  task automatic check_hash();
    int counts[SHARDS];
    logic [12:0] handles[9];
    logic [12:0] hashes[9];
    handles = '{13'h0000, 13'h0001, 13'h0002, 13'h007f, 13'h0080, 13'h0123, 13'h0abc, 13'h1000, 13'h1fff};
    hashes = '{13'h0000, 13'h0220, 13'h0440, 13'h11e0, 13'h1220, 13'h0631, 13'h078a, 13'h0510, 13'h19ef};
    foreach (handles[i]) begin
      if (spec_hash(handles[i]) !== hashes[i]) report_error($sformatf("hash of %h is %h, not %h", handles[i], spec_hash(handles[i]), hashes[i]));
    end
    foreach (counts[s]) counts[s] = 0;
    for (int handle = 0; handle < HANDLES; handle++) begin
      logic [12:0] hashed;
      hashed = spec_hash(handle[12:0]);
      if (hashed !== twe_pkg::twe_hash(handle[12:0])) report_error($sformatf("hash of %h differs from the package", handle));
      if (twe_pkg::twe_unhash(hashed) !== handle[12:0]) report_error($sformatf("unhash of %h is not the inverse", hashed));
      if (spec_unhash(hashed) !== handle[12:0]) report_error($sformatf("bench unhash of %h is not the inverse", hashed));
      counts[hashed[12:10]]++;
    end
    foreach (counts[s]) begin
      if (counts[s] != 1024) report_error($sformatf("shard %0d gets %0d handles", s, counts[s]));
    end
  endtask

  // Sustained workload: one command offered every cycle on hashed handles
  task automatic run_workload();
    longint window_start;
    longint accepted_start;
    real    rate;
    watchdog_cycles = 30000;
    start_up(1);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 200;
    ready_mode = 1;
    traffic_percent = 100;
    wait_cycles(1500);
    window_start = cycle;
    accepted_start = accepted;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(6000);
    rate = real'(accepted - accepted_start) / real'(cycle - window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE commands_per_cycle %0.4f", rate);
    if (rate < PORT_RATE_MIN) report_error($sformatf("%0.4f commands per cycle at the port, below one per cycle", rate));
    drain("workload");
  endtask

  // Every command to shard 0 while its flows expire. The specification
  // bounds expiry lateness only with no commands waiting, so lateness is
  // judged in the drain alone.
  task automatic run_shard();
    longint window_start;
    longint accepted_start;
    real    rate;
    watchdog_cycles = 30000;
    start_up(1);
    set_pool_shard(0);
    insert_percent = 40;
    refresh_percent = 40;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 150;
    ready_mode = 0;
    model.late_check = 1'b0;
    traffic_percent = 100;
    wait_cycles(1000);
    window_start = cycle;
    accepted_start = accepted;
    wait_cycles(4000);
    rate = real'(accepted - accepted_start) / real'(cycle - window_start);
    $display("FIGURE shard_commands_per_cycle %0.4f", rate);
    if (rate < SHARD_RATE_MIN) report_error($sformatf("%0.4f commands per cycle in one shard, below one per four", rate));
    drain("shard");
    shard_windows();
  endtask

  // Every command to the 256 nodes of bank 0 in shard 0 while they expire.
  // Each node that an operation reads or writes, its neighbours and the old
  // head of its new list included, then lives in one node macro.
  task automatic run_bank();
    longint window_start;
    longint accepted_start;
    real    rate;
    watchdog_cycles = 30000;
    start_up(1);
    set_pool_bank(0, 0);
    insert_percent = 40;
    refresh_percent = 40;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 150;
    ready_mode = 0;
    model.late_check = 1'b0;
    traffic_percent = 100;
    wait_cycles(1000);
    window_start = cycle;
    accepted_start = accepted;
    wait_cycles(4000);
    rate = real'(accepted - accepted_start) / real'(cycle - window_start);
    $display("NOTE %0d pops from shard 0 in the run", shard_pops[0]);
    $display("FIGURE one_bank_commands_per_cycle %0.4f", rate);
    drain("bank");
  endtask

  // Head writes back to back. With no tick pending, flows of one shard sit
  // alone on slots of one level (timeout base + step * k, k = 1 to slots),
  // two slots more than there are flows, and each refresh moves a random
  // flow onto a random empty slot. Every command then writes two heads of that
  // level, its old list and its new one, and reads the head macro while it
  // waits, so the four-entry head write buffer fills and admission must wait
  // for it. The last positions must expire on time, which a lost head write
  // would prevent.
  task automatic head_moves(input int shard, input int base, input int step, input int slots, input int moves);
    logic [12:0] flows[$];
    int          slot_of[$];
    bit          taken[$];
    for (int k = 0; k <= slots; k++) taken.push_back(1'b0);
    for (int i = 0; i < slots - 2; i++) begin
      flows.push_back(spill_handle(shard, -1));
      slot_of.push_back(i + 1);
      taken[i + 1] = 1'b1;
      send(make_command(OP_INSERT, flows[i], base + step * (i + 1), random_record()));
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
      send(make_command(OP_REFRESH, flows[flow], base + step * target, '0));
    end
    flush();
    wait_cycles(40);
  endtask

  // Tracker words spread over five entries. With no tick pending, two
  // refreshes follow each other in one shard. The first (Z) moves a flow
  // from the middle of a list onto another list, with all four of its nodes
  // in bank K, so three of its words wait in the tracker and retire one a
  // cycle. The second (A) moves a flow x from between p and n onto a list
  // whose head is h. A reads two of its neighbours in one bank L, one after
  // the other, so its write stage comes while one word of Z still waits, and
  // h, its second word for bank L, waits in entry 4. In the first layout x
  // is in bank J and p in bank M. In the second x and p are in bank L too,
  // so that p waits in entry 1 beside h. Every shard gets each bank as L.
  // Lists are built by inserts, each at the head of its list, on coarse
  // slots one to four epochs ahead.
  task automatic tracker_spill(input int shard, input int bank_l, input bit crowded);
    int          bank_k;
    int          bank_m;
    int          bank_j;
    logic [12:0] z_prev;
    logic [12:0] z;
    logic [12:0] z_next;
    logic [12:0] z_head;
    logic [12:0] p;
    logic [12:0] x;
    logic [12:0] n;
    logic [12:0] h;
    logic [12:0] all[8];
    bank_k = (bank_l + 1) % 4;
    bank_m = (bank_l + 2) % 4;
    bank_j = (bank_l + 3) % 4;
    z_prev = spill_handle(shard, bank_k);
    z = spill_handle(shard, bank_k);
    z_next = spill_handle(shard, bank_k);
    z_head = spill_handle(shard, bank_k);
    if (crowded) begin
      p = spill_handle(shard, bank_l);
      x = spill_handle(shard, bank_l);
      n = spill_handle(shard, bank_m);
    end else begin
      p = spill_handle(shard, bank_m);
      x = spill_handle(shard, bank_j);
      n = spill_handle(shard, bank_l);
    end
    h = spill_handle(shard, bank_l);
    all = '{z_prev, z, z_next, z_head, p, x, n, h};

    // Lists [z_prev, z, z_next], [z_head], [p, x, n] and [h]
    send(make_command(OP_INSERT, z_next, 256, random_record()));
    send(make_command(OP_INSERT, z, 256, random_record()));
    send(make_command(OP_INSERT, z_prev, 256, random_record()));
    send(make_command(OP_INSERT, z_head, 512, random_record()));
    send(make_command(OP_INSERT, n, 768, random_record()));
    send(make_command(OP_INSERT, x, 768, random_record()));
    send(make_command(OP_INSERT, p, 768, random_record()));
    send(make_command(OP_INSERT, h, 1024, random_record()));
    flush();
    wait_cycles(40);

    // Z and A back to back
    send(make_command(OP_REFRESH, z, 512, '0));
    send(make_command(OP_REFRESH, x, 1024, '0));
    flush();
    wait_cycles(40);
    foreach (all[i]) begin
      send(make_command(OP_DELETE, all[i], 0, '0));
      reserved[all[i]] = 1'b0;
    end
    flush();
    wait_cycles(40);
  endtask

  // A list head read from the tracker keeps its links. The first refresh
  // moves a (between two others) onto the list [b, c], which puts b's word
  // in the fourth entry that the write stage takes. The second moves a on,
  // so b heads its list again, and the third joins d to that list, reading
  // b from the tracker. c has a high local index, so that every upper bit of
  // b's next link is one. The lists are on fine slots 60 to 90.
  task automatic head_from_tracker(input int shard);
    logic [12:0] a_prev;
    logic [12:0] a;
    logic [12:0] a_next;
    logic [12:0] b;
    logic [12:0] c;
    logic [12:0] m;
    logic [12:0] d;
    a_prev = spill_handle(shard, -1);
    a = spill_handle(shard, -1);
    a_next = spill_handle(shard, -1);
    b = spill_handle(shard, -1);
    do c = free_handle_in(shard, -1); while (reserved[c] || local_index(c) < 960);
    reserved[c] = 1'b1;
    m = spill_handle(shard, -1);
    d = spill_handle(shard, -1);
    send(make_command(OP_INSERT, c, 70, random_record()));
    send(make_command(OP_INSERT, b, 70, random_record()));
    send(make_command(OP_INSERT, a_next, 60, random_record()));
    send(make_command(OP_INSERT, a, 60, random_record()));
    send(make_command(OP_INSERT, a_prev, 60, random_record()));
    send(make_command(OP_INSERT, m, 80, random_record()));
    send(make_command(OP_INSERT, d, 90, random_record()));
    flush();
    wait_cycles(40);
    send(make_command(OP_REFRESH, a, 70, '0));
    send(make_command(OP_REFRESH, a, 80, '0));
    send(make_command(OP_REFRESH, d, 70, '0));
    flush();
    wait_cycles(40);
  endtask

  function automatic logic [12:0] spill_handle(input int shard, input int bank);
    logic [12:0] handle;
    do handle = free_handle_in(shard, bank); while (reserved[handle]);
    reserved[handle] = 1'b1;
    return handle;
  endfunction

  // A handle that no command of this run has named, so that no tracker
  // entry holds a copy of its node
  function automatic logic [12:0] fresh_handle(input int shard, input int bank);
    logic [12:0] handle;
    do handle = spill_handle(shard, bank); while (sent_before[handle]);
    return handle;
  endfunction

  // Handles of a tracker episode. The first shard picks fresh ones, and the
  // others take the same local indices, as the twin rule asks.
  int episode_first = 0;
  int episode_indices[$];
  int episode_next = 0;

  function automatic logic [12:0] episode_handle(input int shard, input int bank);
    logic [12:0] handle;
    if (shard == episode_first) begin
      handle = fresh_handle(shard, bank);
      episode_indices.push_back(local_index(handle));
    end else begin
      handle = spec_unhash({3'(shard), 10'(episode_indices[episode_next])});
      episode_next++;
      reserved[handle] = 1'b1;
    end
    return handle;
  endfunction

  task automatic send_alone(input command_t command);
    send(command);
    flush();
    wait_cycles(24);
  endtask

  // A one-bank refresh with a follower right behind. A moves x_a from
  // between p_a and n_a onto the list of h_a, all in bank 0. B moves x_b
  // (bank 0) from between p_b and n_b (banks 1 and 2) onto the list of q
  // (bank 3). The inserts that built the lists leave copies of all ten
  // nodes in the tracker, so A and B read nothing from the banks: x_a goes
  // to bank 0, and A's other three words retire one a cycle while B writes.
  // one_bank_commits, which rotates the copies out first, plays the commit
  // bound with B's read in A's bank. q heads [q, second, third], which it
  // hands back.
  task automatic seven_entries(input int shard, input int slot, output logic [12:0] q,
                               output logic [12:0] second, output logic [12:0] third);
    logic [12:0] p_a;
    logic [12:0] x_a;
    logic [12:0] n_a;
    logic [12:0] h_a;
    logic [12:0] p_b;
    logic [12:0] x_b;
    logic [12:0] n_b;
    p_a = fresh_handle(shard, 0);
    x_a = fresh_handle(shard, 0);
    n_a = fresh_handle(shard, 0);
    h_a = fresh_handle(shard, 0);
    p_b = fresh_handle(shard, 1);
    x_b = fresh_handle(shard, 0);
    n_b = fresh_handle(shard, 2);
    q = fresh_handle(shard, 3);
    second = fresh_handle(shard, 3);
    third = fresh_handle(shard, 3);

    // Lists [q, second, third], [p_b, x_b, n_b], [p_a, x_a, n_a] and [h_a]
    send_alone(make_command(OP_INSERT, third, slot, random_record()));
    send_alone(make_command(OP_INSERT, second, slot, random_record()));
    send_alone(make_command(OP_INSERT, q, slot, random_record()));
    send_alone(make_command(OP_INSERT, n_b, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, x_b, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, p_b, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, n_a, slot + 2, random_record()));
    send_alone(make_command(OP_INSERT, x_a, slot + 2, random_record()));
    send_alone(make_command(OP_INSERT, p_a, slot + 2, random_record()));
    send_alone(make_command(OP_INSERT, h_a, slot + 3, random_record()));

    // A and B back to back
    send(make_command(OP_REFRESH, x_a, slot + 3, '0));
    send(make_command(OP_REFRESH, x_b, slot, '0));
    flush();
    wait_cycles(40);
  endtask

  // A one-bank refresh A in bank 1, then B, which moves x (bank 1, alone on
  // its list) onto the list of r (bank 3), alone on a coarse slot. B writes
  // only x and r, while A's words retire. A refresh of a free handle goes
  // ahead of A, so that A meets a command in the pipe.
  task automatic fifth_entry(input int shard, input int slot, input int coarse_timeout,
                             output logic [12:0] r);
    logic [12:0] p_a;
    logic [12:0] x_a;
    logic [12:0] n_a;
    logic [12:0] h_a;
    logic [12:0] x;
    p_a = fresh_handle(shard, 1);
    x_a = fresh_handle(shard, 1);
    n_a = fresh_handle(shard, 1);
    h_a = fresh_handle(shard, 1);
    x = fresh_handle(shard, 1);
    r = fresh_handle(shard, 3);

    send_alone(make_command(OP_INSERT, r, coarse_timeout, random_record()));
    send_alone(make_command(OP_INSERT, x, slot, random_record()));
    send_alone(make_command(OP_INSERT, n_a, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, x_a, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, p_a, slot + 1, random_record()));
    send_alone(make_command(OP_INSERT, h_a, slot + 2, random_record()));

    send(make_command(OP_REFRESH, fresh_handle(shard, 2), slot, '0));
    send(make_command(OP_REFRESH, x_a, slot + 2, '0));
    send(make_command(OP_REFRESH, x, coarse_timeout + 10, '0));
    flush();
    wait_cycles(40);
  endtask

  // Two writes that leave words of bank 3 waiting together. B moves second
  // (bank 3) from between q and third onto the list of h (bank 3), so that
  // q, third and h wait behind the one word that goes direct. C, a refresh
  // of r onto its own coarse list with a new residual, writes r two cycles
  // after B, while B's words still wait. A lost word of q or r shows at
  // expiry: second would leave with q's slot and third never, and r would
  // expire by its old residual.
  task automatic older_sixth(input int shard, input int slot, input logic [12:0] second,
                             input logic [12:0] r, input int r_timeout);
    logic [12:0] h;
    h = fresh_handle(shard, 3);
    send_alone(make_command(OP_INSERT, h, slot, random_record()));
    send(make_command(OP_REFRESH, second, slot, '0));
    send(make_command(OP_REFRESH, r, r_timeout, '0));
    flush();
    wait_cycles(40);
  endtask

  // One-bank refreshes with followers, and words of one bank that wait
  // together from two writes
  task automatic tracker_full(input int shard);
    logic [12:0] q;
    logic [12:0] second;
    logic [12:0] third;
    logic [12:0] r;
    logic [12:0] later[3];
    seven_entries(shard, 100, q, second, third);
    fifth_entry(shard, 104, 1290, r);
    older_sixth(shard, 140, second, r, 1480);
    seven_entries(shard, 110, later[0], later[1], later[2]);
  endtask

  // The tracker's derived worst case in one shard: 23 entries in use and 22
  // dirty. The 24 nodes lie in bank 0, and lists of them are built one
  // insert at a time from a reset, so that node i takes entry i and stays
  // there as a clean copy. Eleven moves then follow back to back. Every
  // node that a move reads hits the tracker, so no move waits for bank 0,
  // which retires one word a cycle while each move dirties four. Each
  // move's nodes have retired by its write, so the moves gain two dirty
  // words in every two cycles until the room rule holds the last one for a
  // cycle at 21 dirty. A refresh of a free handle in bank 1 waits behind
  // it, so that no lookup holds a clean entry when the room check passes
  // at 20 dirty. Lists and moves come from a search over the oldest-first
  // retirement, in which the words of one write retire by entry index.
  localparam int PEAK_LISTS = 7;
  localparam int PEAK_MOVES = 11;
  localparam int PEAK_NODES = 24;

  task automatic peak_lists(input int shard, input int slot, output logic [12:0] node[PEAK_NODES]);
    int length[PEAK_LISTS];
    int first;
    length = '{4, 3, 3, 7, 1, 4, 2};
    foreach (node[i]) node[i] = episode_handle(shard, 0);

    // Lists on fine slots slot to slot + 6, each inserted from its tail
    first = 0;
    foreach (length[list]) begin
      for (int i = first; i < first + length[list]; i++)
        send_alone(make_command(OP_INSERT, node[i], slot + list, random_record()));
      first += length[list];
    end
    wait_cycles(40);
  endtask

  task automatic peak_moves(input int shard, input int slot, input int ticks, input logic [12:0] node[PEAK_NODES]);
    int move_node[PEAK_MOVES];
    int move_list[PEAK_MOVES];
    move_node = '{12, 15, 19, 1, 11, 23, 20, 5, 8, 2, 13};
    move_list = '{5, 6, 0, 2, 5, 4, 3, 2, 0, 5, 6};
    foreach (move_node[k]) send(make_command(OP_REFRESH, node[move_node[k]], slot + move_list[k] - ticks, '0));
    send(make_command(OP_REFRESH, episode_handle(shard, 1), slot, '0));
  endtask

  // Two dirty words of one bank on either side of the rotation's wrap, the
  // older in entry 23. With the rotation at entry 0, twenty fillers, each
  // alone on its list, and the four nodes of A take entries 0 to 23 in
  // turn, h_a last. A moves x_a (bank 0) from between p_a and n_a (bank 2)
  // onto the list of h_a (bank 2), each node a clean copy. B, an insert of
  // a fresh node y of bank 2, reads y in A's write cycle, so A's three
  // words of bank 2 wait, and y waits behind them in entry 0, after the
  // wrap. h_a is the last of A's words to retire, in the cycle that y has
  // become dirty, so the pick must take entry 23 first. A pick of both at
  // once would write a mix of two words to the bank and drop both.
  localparam int WRAP_FILLERS = 20;
  localparam int FILLER_SLOT = 230;

  task automatic tracker_wrap(input int shard, input int slot, output logic [12:0] filler[WRAP_FILLERS],
                              output logic [12:0] wrapped[5]);
    foreach (filler[i]) begin
      filler[i] = episode_handle(shard, (i % 2 == 0) ? 1 : 3);
      send_alone(make_command(OP_INSERT, filler[i], FILLER_SLOT + i, random_record()));
    end

    // p_a, x_a, n_a, h_a and y
    wrapped[0] = episode_handle(shard, 2);
    wrapped[1] = episode_handle(shard, 0);
    wrapped[2] = episode_handle(shard, 2);
    wrapped[3] = episode_handle(shard, 2);
    wrapped[4] = episode_handle(shard, 2);
    send_alone(make_command(OP_INSERT, wrapped[2], slot, random_record()));
    send_alone(make_command(OP_INSERT, wrapped[1], slot, random_record()));
    send_alone(make_command(OP_INSERT, wrapped[0], slot, random_record()));
    send_alone(make_command(OP_INSERT, wrapped[3], slot + 1, random_record()));

    send(make_command(OP_REFRESH, wrapped[1], slot + 1, '0));
    send(make_command(OP_INSERT, wrapped[4], slot + 2, random_record()));
    flush();
    wait_cycles(40);
  endtask

  // Clean copies taken by a write while a lookup holds or hits them. After
  // tracker_wrap the rotation stands at entry 1, and filler k sits in entry
  // k. In each trial C inserts a fresh node onto an empty list, and D, a
  // refresh of the filler at the rotation onto its own list, is due at the
  // port 0, 3 or 4 cycles after C. D's lookup then holds that entry in C's
  // write cycle, so that C's word skips it, or hits it in that cycle, so
  // that C's word takes it and D keeps the word of its lookup, or misses.
  // Each trial moves the rotation on by two entries, whichever case it
  // meets, so it ends at entry 7.
  task automatic tracker_take(input int shard, input int slot, input logic [12:0] filler[WRAP_FILLERS]);
    int delay[3];
    delay = '{0, 3, 4};
    foreach (delay[trial]) begin
      longint at;
      at = cycle + 2;
      schedule_command(at, make_command(OP_INSERT, episode_handle(shard, 2 * (trial % 2) + 1), slot + trial, random_record()));
      schedule_command(at + longint'(delay[trial]),
                       make_command(OP_REFRESH, filler[1 + 2 * trial], FILLER_SLOT + 1 + 2 * trial, '0));
      flush();
      wait_cycles(40);
    end
  endtask

  // A missing word and a hit on the entry at the rotation in one write. An
  // insert of a fresh node onto the list of filler k writes the new node,
  // which misses, and filler k, which hits entry k, so the new node must
  // take the next entry. With one plain insert between, the hits fall on
  // entries 7, 10 and 12.
  task automatic tracker_taken(input int shard, input int slot, input logic [12:0] filler[WRAP_FILLERS],
                               output logic [12:0] joined[4]);
    joined[0] = episode_handle(shard, 1);
    send_alone(make_command(OP_INSERT, joined[0], FILLER_SLOT + 7, random_record()));
    joined[1] = episode_handle(shard, 3);
    send_alone(make_command(OP_INSERT, joined[1], slot, random_record()));
    joined[2] = episode_handle(shard, 3);
    send_alone(make_command(OP_INSERT, joined[2], FILLER_SLOT + 10, random_record()));
    joined[3] = episode_handle(shard, 1);
    send_alone(make_command(OP_INSERT, joined[3], FILLER_SLOT + 12, random_record()));
  endtask

  // The tracker states above, played in one shard from a reset. Deletes
  // follow the peak's moves and the later steps, so that their records
  // leave as the room rule and the banks let them write. The shard's
  // records are kept for the twin comparison.
  task automatic tracker_episode(input int shard);
    logic [12:0] node[PEAK_NODES];
    logic [12:0] filler[WRAP_FILLERS];
    logic [12:0] wrapped[5];
    logic [12:0] joined[4];
    int          doomed[6];
    twin_seen.delete();
    twin_start = cycle;
    twin_capture = 1'b1;

    peak_lists(shard, 200, node);
    peak_moves(shard, 200, 0, node);
    doomed = '{13, 2, 8, 5, 20, 23};
    foreach (doomed[i]) send(make_command(OP_DELETE, node[doomed[i]], 0, '0));
    flush();
    wait_cycles(80);

    tracker_wrap(shard, 210, filler, wrapped);
    tracker_take(shard, 214, filler);
    tracker_taken(shard, 219, filler, joined);
    foreach (wrapped[i]) send(make_command(OP_DELETE, wrapped[i], 0, '0));
    foreach (joined[i]) send(make_command(OP_DELETE, joined[i], 0, '0));
    for (int i = 0; i < 14; i++) send(make_command(OP_DELETE, filler[i], 0, '0));
    flush();
    wait_cycles(200);
    twin_capture = 1'b0;
  endtask

  // Every shard in turn plays the episode from the state of the reset, and
  // its records must match shard 0's to the cycle
  task automatic tracker_twins();
    logic [45:0] reference[$];
    episode_first = 0;
    episode_indices.delete();
    for (int shard = 0; shard < SHARDS; shard++) begin
      episode_next = 0;
      tracker_episode(shard);
      if (shard == 0) begin
        reference = twin_seen;
        if (reference.size() < 20) report_error($sformatf("tracker twins: shard 0 sent only %0d records", reference.size()));
      end else begin
        int count;
        count = (twin_seen.size() < reference.size()) ? twin_seen.size() : reference.size();
        for (int i = 0; i < count; i++) begin
          if ({twin_seen[i][45:13], twin_seen[i][9:0]} != {reference[i][45:13], reference[i][9:0]}) begin
            report_error($sformatf("tracker twins: record %0d of shard %0d is reason %0d index %0d at cycle %0d, shard 0 sent reason %0d index %0d at cycle %0d",
                                   i, shard, twin_seen[i][13], twin_seen[i][9:0], twin_seen[i][45:14],
                                   reference[i][13], reference[i][9:0], reference[i][45:14]));
            break;
          end
        end
        if (twin_seen.size() != reference.size())
          report_error($sformatf("tracker twins: shard %0d sent %0d records, shard 0 sent %0d", shard, twin_seen.size(), reference.size()));
      end
    end
  endtask

  // Banks 1 to 3 in turn, so that an insert onto the list of the one before
  // writes its two words to two banks
  function automatic int filler_bank(input int number);
    return 1 + number % 3;
  endfunction

  // 24 missing words in every shard. Each round sends one insert to every
  // shard, so a shard gets one about every eight cycles and finds its banks
  // free. Each insert's fresh node misses and takes the next entry in
  // rotation, while its list head, the node of the insert before, is found
  // in the tracker, so every earlier copy leaves the tracker.
  task automatic evict_trackers(input int slot);
    for (int round = 0; round < 24; round++) begin
      for (int shard = 0; shard < SHARDS; shard++)
        send(make_command(OP_INSERT, fresh_handle(shard, filler_bank(round)), slot, random_record()));
    end
    flush();
    wait_cycles(24);
  endtask

  // The commit bound with a follower right behind, in every shard. A moves
  // x_a from between p_a and n_a onto the list of h_a, all in bank 0, and B
  // moves x_b (bank 0) from between p_b and n_b (banks 1 and 2) onto the list
  // of q (bank 3). Once the lists stand, the trackers are rotated clear, so
  // that A reads its four nodes from bank 0 (X at 4 cycles after acceptance,
  // P, N and H at 5 to 7) and B's read of x_b wants bank 0 in A's write
  // cycle (8). A is a lone refresh: it finds its shard's queue, pipe and
  // tracker empty, so the shard's commit assertion watches it, and the
  // specification bounds it with B sent in the next cycle. Since A's four
  // words share one bank, x_a must go to the bank ahead of B's read and the
  // other three retire in cycles 9 to 11. If all four wait, the last retires
  // in cycle 12.
  task automatic one_bank_commits(input int slot);
    logic [12:0] nodes[SHARDS][8];
    int          banks[8];
    int          slots[8];
    longint      start;
    banks = '{3, 2, 0, 1, 0, 0, 0, 0};
    slots = '{0, 1, 1, 1, 2, 2, 2, 3};

    // [q], [p_b, x_b, n_b], [p_a, x_a, n_a] and [h_a], one insert a round:
    // q, n_b, x_b, p_b, n_a, x_a, p_a, h_a
    for (int shard = 0; shard < SHARDS; shard++) begin
      foreach (banks[k]) nodes[shard][k] = fresh_handle(shard, banks[k]);
    end
    foreach (banks[k]) begin
      for (int shard = 0; shard < SHARDS; shard++)
        send(make_command(OP_INSERT, nodes[shard][k], slot + slots[k], random_record()));
    end
    flush();
    wait_cycles(24);
    evict_trackers(slot + 4);

    // A and B back to back, 48 cycles apart from shard to shard
    start = cycle + 4;
    for (int shard = 0; shard < SHARDS; shard++) begin
      schedule_command(start + 48 * shard, make_command(OP_REFRESH, nodes[shard][5], slot + 3, '0));
      schedule_command(start + 48 * shard + 1, make_command(OP_REFRESH, nodes[shard][2], slot, '0));
    end
    flush();
    wait_cycles(48);
  endtask

  // Tracker and head buffer corner cases in every shard. The reset divider
  // gives no tick for a millisecond, so T and p stay 0 and every timeout t
  // places its flow on fine slot t (below 256) or coarse slot t / 256, until
  // the divider goes to 0 at the end and every flow expires. A word that
  // retires to a wrong place in a node bank most likely lands at address 0,
  // so the nodes of local indices 0 to 3 are kept live as list heads with a
  // follower, which is lost if the head's links are overwritten.
  localparam int MOVE_SLOTS = 6;

  task automatic run_tracker();
    watchdog_cycles = 66000;
    start_up(DIVIDER_AT_RESET);
    ready_mode = 0;

    // Every rotation starts at entry 0 after the reset
    tracker_twins();

    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int index = 0; index < 4; index++) begin
        logic [12:0] head;
        logic [12:0] follower;
        head = handle_at(shard, index);
        reserved[head] = 1'b1;
        follower = spill_handle(shard, random.below(4));
        send(make_command(OP_INSERT, follower, 40 + index, random_record()));
        send(make_command(OP_INSERT, head, 40 + index, random_record()));
      end
    end
    flush();

    one_bank_commits(120);

    // Fine slots 21 to 26 first, coarse slots 1 to 6 last, once the spills
    // have deleted their flows from coarse slots 1 to 4
    for (int shard = 0; shard < SHARDS; shard++) head_moves(shard, 20, 1, MOVE_SLOTS, 150);
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int bank = 0; bank < 4; bank++) begin
        tracker_spill(shard, bank, 1'b0);
        tracker_spill(shard, bank, 1'b1);
      end
      head_from_tracker(shard);
    end
    for (int shard = 0; shard < SHARDS; shard++) head_moves(shard, 0, 256, MOVE_SLOTS, 150);
    for (int shard = 0; shard < SHARDS; shard++) tracker_full(shard);
    configure(REG_DIVIDER, 0);
    foreach (reserved[h]) reserved[h] = 1'b0;
    timeout_max = 256 * MOVE_SLOTS;
    drain("tracker");

    // Rotation from a new reset, in every shard at once
    start_up(DIVIDER_AT_RESET);
    rotation_moves();
    configure(REG_DIVIDER, 0);
    timeout_max = ROTATION_SLOT_MAX;
    drain("rotation");
  endtask

  // Rotation states from a reset. Every insert below writes one missing
  // word, so insert k takes entry k mod 24, and the second pass of the
  // rotation evicts the nodes of entries 0 to 9. Move 1 then refreshes x1
  // from between p1, a clean copy in entry 10 at the pointer, and n1 onto
  // the list of h1. Its three missing words must pass over entry 10, which
  // p1's word merges into, and take entries 11 to 13. Move 2 refreshes x2
  // from between p2 and n2 onto the list of h2, four missing words at
  // entries 14 to 17. Its words of banks 0 and 2 wait behind x2 and p2, and
  // h2's bank read returns a cycle ahead of n2's, which queues behind p2's.
  // Deleting h2 later, with x2 ahead of it on its list, unlinks by h2's
  // word, so a lost word of either move shows in the records.
  //
  // The pointer also decides which clean copies live on, which shows only
  // in timing. f (bank 3) sits in entry 18, just past move 2. Refresh A
  // moves xa onto the list of ha, four hits in bank 3, and the delete of f
  // follows it at once, so f's read meets A's three retiring words unless
  // the tracker serves it. Each shard plays this pair alone, and its record
  // must come at the same offset as shard 0's.
  localparam int ROTATION_NODES = 34;
  localparam int ROTATION_SLOT_MAX = 40;
  localparam int ROTATION_H1 = 0;
  localparam int ROTATION_X1 = 2;
  localparam int ROTATION_H2 = 3;
  localparam int ROTATION_X2 = 5;
  localparam int ROTATION_F = 18;
  localparam int ROTATION_XA = 31;

  function automatic logic [12:0] rotation_node(input int shard, input int node, input int bank);
    return spec_unhash({3'(shard), 10'(4 * (200 + node) + bank)});
  endfunction

  task automatic rotation_moves();
    int     bank[ROTATION_NODES];
    int     slot[ROTATION_NODES];
    longint latency[SHARDS];

    // Lists [p1, x1, n1], [h1], [p2, x2, n2], [h2], [pa, xa, na], [ha] and [f], and the fillers on slot 30
    bank = '{3, 2, 1, 0, 2, 0, 2, 3, 0, 1, 1, 3, 0, 1, 2, 3, 0, 1, 3, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
             3, 3, 3, 3};
    slot = '{20, 10, 10, 22, 12, 12, 12, 30, 30, 30, 10, 30, 30, 30, 30, 30, 30, 30, ROTATION_SLOT_MAX,
             30, 30, 30, 30, 30, 30, 30, 30, 30, 30, 30, 14, 14, 14, 24};
    foreach (bank[node]) begin
      for (int shard = 0; shard < SHARDS; shard++)
        send(make_command(OP_INSERT, rotation_node(shard, node, bank[node]), slot[node], random_record()));
      flush();
      wait_cycles(12);
    end

    // Moves 1 and 2
    for (int shard = 0; shard < SHARDS; shard++)
      send(make_command(OP_REFRESH, rotation_node(shard, ROTATION_X1, bank[ROTATION_X1]), slot[ROTATION_H1], '0));
    flush();
    wait_cycles(20);
    for (int shard = 0; shard < SHARDS; shard++)
      send(make_command(OP_REFRESH, rotation_node(shard, ROTATION_X2, bank[ROTATION_X2]), slot[ROTATION_H2], '0));
    flush();
    wait_cycles(20);

    // A and the delete of f, one shard at a time
    for (int shard = 0; shard < SHARDS; shard++) begin
      longint at;
      marker_handle = int'(rotation_node(shard, ROTATION_F, bank[ROTATION_F]));
      marker_cycle = -1;
      at = cycle + 2;
      schedule_command(at, make_command(OP_REFRESH, rotation_node(shard, ROTATION_XA, bank[ROTATION_XA]),
                                        slot[ROTATION_NODES - 1], '0));
      schedule_command(at + 1, make_command(OP_DELETE, rotation_node(shard, ROTATION_F, bank[ROTATION_F]), 0, '0));
      flush();
      while (marker_cycle < 0 && cycle < at + 200) @(posedge clk);
      latency[shard] = marker_cycle - at;
      if (marker_cycle < 0)
        report_error($sformatf("rotation: no record of the delete in shard %0d", shard));
      else if (shard > 0 && latency[shard] != latency[0])
        report_error($sformatf("rotation: the delete's record of shard %0d came %0d cycles after its refresh, shard 0's after %0d",
                               shard, latency[shard], latency[0]));
      wait_cycles(20);
    end
    marker_handle = -1;
    $display("NOTE rotation: delete records %0d cycles after the one-bank refresh", latency[0]);

    for (int shard = 0; shard < SHARDS; shard++)
      send(make_command(OP_DELETE, rotation_node(shard, ROTATION_H2, bank[ROTATION_H2]), 0, '0));
    flush();
  endtask

  // The commit pairs alone
  task automatic run_commit();
    watchdog_cycles = 20000;
    start_up(DIVIDER_AT_RESET);
    ready_mode = 0;
    one_bank_commits(120);
    configure(REG_DIVIDER, 0);
    foreach (reserved[h]) reserved[h] = 1'b0;
    timeout_max = 256;
    drain("commit");
  endtask

  function automatic logic [12:0] handle_at(input int shard, input int index);
    for (int handle = 0; handle < HANDLES; handle++) begin
      if (shard_of(handle[12:0]) == shard && local_index(handle[12:0]) == index) return handle[12:0];
    end
    return '0;
  endfunction

  // 256 flows in each shard expire in one slot, with del_ready held high.
  // Shard 3 also plays the tracker's worst case, timed so that its moves
  // end just before the tick that makes the slot due, and its pops then
  // meet a full tracker. Ticks 1 to 3 have come by then, so the moves'
  // timeouts are three ticks short. Its rotation reaches entry 0 again after
  // the 256 inserts and 8 more, one entry each. The nodes of the worst case
  // and those 8 are deleted after the burst.
  localparam int BURST_SHARD = 3;
  localparam int BURST_DIVIDER = 15;

  task automatic run_burst();
    logic [12:0] order[$];
    logic [12:0] extra[8];
    logic [12:0] node[PEAK_NODES];
    int taken[SHARDS];
    longint edges;
    real rate;
    watchdog_cycles = 20000;
    start_up(3);
    configure(REG_ENABLE, 0);
    wait_cycles(64);
    foreach (taken[s]) taken[s] = 0;
    while (order.size() < 256 * SHARDS) begin
      logic [12:0] handle;
      handle = 13'(random.below(HANDLES));
      if (taken[shard_of(handle)] < 256 && model.surely_free(handle) && !reserved[handle]) begin
        reserved[handle] = 1'b1;
        taken[shard_of(handle)]++;
        order.push_back(handle);
      end
    end
    foreach (order[i]) send(make_command(OP_INSERT, order[i], 4, random_record()));
    flush();
    foreach (extra[i]) begin
      extra[i] = fresh_handle(BURST_SHARD, -1);
      send_alone(make_command(OP_INSERT, extra[i], 150, random_record()));
    end
    episode_first = BURST_SHARD;
    peak_lists(BURST_SHARD, 200, node);
    configure(REG_DIVIDER, BURST_DIVIDER);
    wait_cycles(300);

    // The slot falls due 4 * 16 counted steps after the enable takes effect
    burst_measure = 1'b1;
    configure(REG_ENABLE, 1);
    edges = tb_edges;
    while (tb_edges - edges < 4 * (BURST_DIVIDER + 1) - 6) @(posedge clk);
    peak_moves(BURST_SHARD, 200, 3, node);
    flush();
    while (burst_count < longint'(order.size())) @(posedge clk);
    wait_cycles(100);
    burst_measure = 1'b0;
    foreach (node[i]) send(make_command(OP_DELETE, node[i], 0, '0));
    foreach (extra[i]) send(make_command(OP_DELETE, extra[i], 0, '0));
    drain("burst");
    if (burst_count != longint'(order.size()))
      report_error($sformatf("burst gave %0d records for %0d flows", burst_count, order.size()));
    rate = real'(burst_count) / real'(burst_last - burst_first + 1);
    $display("NOTE burst of %0d records from cycle %0d to %0d", burst_count, burst_first, burst_last);
    $display("FIGURE deletes_per_cycle %0.4f", rate);
    if (rate < DELETE_RATE_MIN) report_error($sformatf("%0.4f records per cycle with del_ready high, below one per cycle", rate));
  endtask

  // del_ready low across many ticks: pending ticks saturate, and flows
  // refreshed meanwhile must still count their timeouts from real time.
  task automatic run_backpressure();
    logic [12:0] long_flows[$];
    watchdog_cycles = 30000;
    start_up(0);
    set_pool_all();
    insert_percent = 100;
    refresh_percent = 0;
    delete_percent = 0;
    timeout_min = 100;
    timeout_max = 600;
    traffic_percent = 50;
    admission_bound = 1'b1;
    wait_cycles(1500);

    no_deletes = 1'b1;
    insert_percent = 30;
    refresh_percent = 70;
    timeout_min = 200;
    timeout_max = 400;
    traffic_percent = 20;
    ready_mode = 2;
    wait_cycles(600);
    repeat (24) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      reserved[handle] = 1'b1;
      long_flows.push_back(handle);
      send(make_command(OP_INSERT, handle, random.range(MAX_TIMEOUT - 255, MAX_TIMEOUT), random_record()));
    end
    wait_cycles(1800);

    // By now p has saturated, so T[7:0] + p passes 256 and the longest
    // timeouts meet the clamp outside a cascade
    repeat (24) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      reserved[handle] = 1'b1;
      long_flows.push_back(handle);
      send(make_command(OP_INSERT, handle, random.range(MAX_TIMEOUT - 16, MAX_TIMEOUT), random_record()));
    end
    wait_cycles(600);
    admission_bound = 1'b0;
    $display("NOTE del_ready released after %0d ticks, cmd_ready low for at most %0d cycles at a time",
             int'(cycle_ticks(3000)), worst_cmd_low);

    ready_mode = 0;
    no_deletes = 1'b0;
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 50;
    timeout_max = 300;
    wait_cycles(1000);

    // The long timeouts would take 16,000 ticks: delete them instead
    foreach (long_flows[i]) send(make_command(OP_DELETE, long_flows[i], 0, '0));
    drain("backpressure");
  endtask

  function automatic real cycle_ticks(input int cycles);
    return real'(cycles) / cycles_per_tick_now();
  endfunction

  // Resets start in each clk cycle of one timebase step
  task automatic align_to_timebase(input int phase);
    @(posedge tb_clk);
    repeat (phase) @(posedge clk);
    #0.3;
  endtask

  task automatic core_reset(input int phase, input int divider);
    align_to_timebase(phase);
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
    wait_open();
    configure(REG_DIVIDER, divider);
  endtask

  // A timebase reset alone leaves the command port running: with a command
  // offered every cycle, at least a quarter of the cycles in reset transfer.
  task automatic timebase_reset(input int phase);
    longint during;
    longint after;
    longint start;
    int waited;
    align_to_timebase(phase);
    during = tb_reset_accepts;
    start = cycle;
    tb_rst_n = 1'b0;
    slack++;
    #(4.0 * TB_PERIOD_NS);
    tb_rst_n = 1'b1;
    slack++;
    if ((tb_reset_accepts - during) * 4 < cycle - start)
      report_error($sformatf("%0d commands accepted in %0d cycles of timebase reset", tb_reset_accepts - during, cycle - start));

    // A command is offered in the first clk cycle after the release
    after = accepted;
    waited = 0;
    while (accepted == after) begin
      @(posedge clk);
      waited++;
      if (waited > 256) begin
        report_error("command port stopped after a timebase reset");
        break;
      end
    end
  endtask

  task automatic both_resets(input int phase, input int divider);
    align_to_timebase(phase);
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    slack++;
    #(4.0 * period_ns);
    rst_n = 1'b1;
    #(4.0 * TB_PERIOD_NS - 4.0 * period_ns);
    tb_rst_n = 1'b1;
    slack++;
    wait_open();
    configure(REG_DIVIDER, divider);
  endtask

  // A long timebase reset: flows inserted once the counter has surely
  // stopped must not time out before the release.
  task automatic held_timebase_reset(input int length);
    int handles;
    align_to_timebase(2);
    tb_rst_n = 1'b0;
    slack++;
    repeat (4) @(posedge tb_clk);
    repeat (16) @(posedge clk);
    freeze_active = 1'b1;
    handles = 0;
    for (int handle = 0; handle < HANDLES && handles < 32; handle++) begin
      if (reserved[handle] && model.surely_free(handle[12:0])) begin
        frozen[handle] = 1'b1;
        send(make_command(OP_INSERT, handle[12:0], 1, random_record()));
        handles++;
      end
    end
    repeat (length) @(posedge tb_clk);
    if (directed_open > 0) report_error($sformatf("%0d commands still waiting after %0d timebase cycles in reset", directed_open, length));
    freeze_active = 1'b0;
    #0.3;
    tb_rst_n = 1'b1;
    slack++;
    foreach (frozen[h]) frozen[h] = 1'b0;
  endtask

  task automatic run_resets();
    watchdog_cycles = 30000;
    start_up(0);
    reserve_handles(64);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 100;
    ready_mode = 1;
    traffic_percent = 100;
    wait_cycles(1000);

    for (int phase = 0; phase < 6; phase++) begin
      core_reset(phase, 0);
      wait_cycles(300);
    end
    $display("NOTE core resets done at cycle %0d", cycle);
    for (int phase = 0; phase < 6; phase++) begin
      timebase_reset(phase);
      wait_cycles(200);
    end
    $display("NOTE timebase resets done at cycle %0d", cycle);
    for (int phase = 0; phase < 6; phase++) begin
      both_resets(phase, 0);
      wait_cycles(300);
    end
    $display("NOTE joint resets done at cycle %0d", cycle);
    held_timebase_reset(100);
    wait_cycles(300);
    $display("NOTE held timebase reset done at cycle %0d", cycle);

    // A core reset held long, with the timebase running through it. For a
    // while in the middle test_mode is high, which hands both resets to
    // their pins, and the ports must still open as after any core reset.
    align_to_timebase(3);
    rst_n = 1'b0;
    wait_cycles(20);
    #0.3 test_mode = 1'b1;
    wait_cycles(200);
    #0.3 test_mode = 1'b0;
    wait_cycles(80);
    #0.3 rst_n = 1'b1;
    wait_open();
    configure(REG_DIVIDER, 0);
    wait_cycles(500);
    drain("resets");
  endtask

  // Hazards at the tracker and in the lists
  task automatic run_hazards();
    real per_tick;
    watchdog_cycles = 30000;
    start_up(0);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 50;
    timeout_max = 200;
    ready_mode = 1;
    traffic_percent = 10;
    per_tick = cycles_per_tick_now();

    // Same-handle bursts, back to back
    repeat (60) begin
      logic [12:0] handle;
      handle = pool[random.below(pool.size())];
      repeat (random.range(4, 10)) begin
        int pick;
        logic [2:0] op;
        pick = random.below(100);
        op = (pick < 40) ? OP_INSERT : (pick < 75) ? OP_REFRESH : OP_DELETE;
        send(make_command(op, handle, random.range(40, 200), random_record()));
      end
      wait_cycles(random.range(0, 10));
    end
    flush();
    $display("NOTE same-handle bursts done at cycle %0d", cycle);

    // Neighbours: flows of one list, unlinked and relinked back to back
    repeat (20) begin
      logic [12:0] group[6];
      int shard;
      int timeout;
      shard = random.below(SHARDS);
      timeout = random.range(100, 150);
      pick_group(shard, -1, group);
      foreach (group[i]) send(make_command(OP_INSERT, group[i], timeout, random_record()));
      for (int i = 5; i > 0; i--) begin
        int j;
        logic [12:0] swap;
        j = random.below(i + 1);
        swap = group[i];
        group[i] = group[j];
        group[j] = swap;
      end
      foreach (group[i]) begin
        if (random.chance(70)) send(make_command(OP_REFRESH, group[i], timeout + random.range(0, 1) * 30, '0));
        else send(make_command(OP_DELETE, group[i], 0, '0));
      end
      wait_cycles(random.range(0, 20));
    end
    flush();
    $display("NOTE neighbour hazards done at cycle %0d", cycle);

    // Refreshes onto the list the flow is already on, alone, second and head
    repeat (20) begin
      logic [12:0] group[6];
      pick_group(random.below(SHARDS), -1, group);
      send(make_command(OP_INSERT, group[0], 150, random_record()));
      repeat (4) send(make_command(OP_REFRESH, group[0], 150, '0));
      send(make_command(OP_INSERT, group[1], 160, random_record()));
      send(make_command(OP_INSERT, group[2], 160, random_record()));
      repeat (3) send(make_command(OP_REFRESH, group[1], 160, '0));
      repeat (2) send(make_command(OP_REFRESH, group[2], 160, '0));
      wait_cycles(random.range(0, 20));
    end
    flush();
    $display("NOTE same-list refreshes done at cycle %0d", cycle);

    // Refreshes, deletes and inserts racing the pops of slot heads
    for (int round = 0; round < 3; round++) begin
      logic [12:0] group[64];
      longint base;
      for (int shard = 0; shard < SHARDS; shard++) begin
        logic [12:0] part[6];
        pick_group(shard, -1, part);
        for (int i = 0; i < 6; i++) group[shard * 8 + i] = part[i];
        group[shard * 8 + 6] = free_handle_in(shard, -1);
        group[shard * 8 + 7] = free_handle_in(shard, -1);
      end
      base = cycle + 4;
      foreach (group[i]) begin
        longint at;
        longint race;
        int pick;
        command_t command;
        at = base + longint'(i);
        schedule_command(at, make_command(OP_INSERT, group[i], 2, random_record()));
        race = at + longint'(per_tick * (2.0 + real'(random.range(-10, 10)) / 10.0));
        pick = random.below(100);
        if (pick < 50) command = make_command(OP_REFRESH, group[i], random.range(1, 3), '0);
        else if (pick < 75) command = make_command(OP_DELETE, group[i], 0, '0);
        else command = make_command(OP_INSERT, group[i], 2, random_record());
        schedule_command(race, command);
        race = race + longint'(per_tick * (2.0 + real'(random.range(-10, 10)) / 10.0));
        schedule_command(race, make_command(OP_REFRESH, group[i], 2, '0));
      end
      flush();
      wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES + 64);
    end
    $display("NOTE pop races done at cycle %0d", cycle);

    // Insert right after a delete, and right at a pop, on the same handle
    repeat (30) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      send(make_command(OP_INSERT, handle, random.range(50, 200), random_record()));
      flush();
      wait_cycles(random.range(5, 20));
      send(make_command(OP_DELETE, handle, 0, '0));
      send(make_command(OP_INSERT, handle, random.range(50, 200), random_record()));
    end
    repeat (20) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      send(make_command(OP_INSERT, handle, 2, random_record()));
      schedule_command(cycle + longint'(per_tick * (2.0 + real'(random.range(-10, 10)) / 10.0)),
                       make_command(OP_INSERT, handle, 100, random_record()));
      wait_cycles(random.range(2, 10));
    end
    flush();
    $display("NOTE insert after delete and pop done at cycle %0d", cycle);

    // Every node of the operation in one bank: local indices share bits [1:0]
    repeat (12) begin
      logic [12:0] first[6];
      logic [12:0] second[6];
      int shard;
      int bank;
      shard = random.below(SHARDS);
      bank = random.below(4);
      pick_group(shard, bank, first);
      pick_group(shard, bank, second);
      for (int i = 0; i < 4; i++) send(make_command(OP_INSERT, first[i], 100, random_record()));
      for (int i = 0; i < 4; i++) send(make_command(OP_INSERT, second[i], 130, random_record()));
      send(make_command(OP_REFRESH, first[1], 130, '0));
      send(make_command(OP_REFRESH, second[2], 100, '0));
      send(make_command(OP_REFRESH, first[2], 130, '0));
      send(make_command(OP_REFRESH, second[1], 100, '0));
      send(make_command(OP_DELETE, first[3], 0, '0));
      send(make_command(OP_REFRESH, second[0], 100, '0));
      wait_cycles(random.range(0, 20));
    end
    flush();
    $display("NOTE one-bank refreshes done at cycle %0d", cycle);

    // Dropped opcodes on live handles, unknown registers, and commands on free handles
    repeat (30) begin
      logic [2:0] codes[4];
      logic [12:0] handle;
      codes = '{3'd0, 3'd5, 3'd6, 3'd7};
      handle = live_handle();
      send(make_command(OP_INSERT, handle, 200, random_record()));
      send(make_command(codes[random.below(4)], handle, random.range(1, 300), random_record()));
    end
    repeat (10) begin
      logic [33:0] value;
      value = random_record();
      send(make_config(5'(random.range(2, 31)), value[31:0]));
    end
    repeat (30) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      send(make_command(OP_REFRESH, handle, random.range(1, 300), '0));
      send(make_command(OP_DELETE, handle, 0, '0));
    end
    flush();
    drain("hazards");
    cascade_races();
  endtask

  // Distinct handles of one shard (and bank, if given) that are free now
  function automatic void pick_group(input int shard, input int bank, output logic [12:0] group[6]);
    for (int i = 0; i < 6; i++) begin
      bit fresh;
      do begin
        group[i] = free_handle_in(shard, bank);
        fresh = 1'b1;
        for (int k = 0; k < i; k++) begin
          if (group[k] == group[i]) fresh = 1'b0;
        end
      end while (!fresh);
    end
  endfunction

  // Long timeouts from every fine position of the first epochs
  task automatic set_long_timeouts(input real until_tick, inout logic [12:0] long_flows[$]);
    int count;
    count = 0;
    while (lower_ticks - ticks_at_start < until_tick) begin
      logic [12:0] handle;
      int timeout;
      handle = free_handle_in(-1, -1);
      if (count % 16 == 0) timeout = MAX_TIMEOUT;
      else if (count % 16 == 1) timeout = MAX_TIMEOUT - 255;
      else timeout = random.range(MAX_TIMEOUT - 255, MAX_TIMEOUT);
      reserved[handle] = 1'b1;
      long_flows.push_back(handle);
      send(make_command(OP_INSERT, handle, timeout, random_record()));
      count++;
      wait_cycles(3);
    end
    flush();
    $display("NOTE %0d long timeouts set by tick %0d", count, int'(lower_ticks - ticks_at_start));
  endtask

  // The wheel: long timeouts at every wheel position, a cascade at an epoch
  // boundary with long timeouts set during it. A long timeout that lands in
  // a drained fine slot (R1) or on the list under cascade (C1) expires
  // within one epoch, so every long flow is watched for more than 256 ticks
  // and then deleted, which also checks its stored record.
  task automatic run_wheel();
    logic [12:0] long_flows[$];
    watchdog_cycles = 20000;
    start_up(0);
    set_pool_all();
    ready_mode = 0;
    set_long_timeouts(300.0, long_flows);

    // Fill coarse slot 2, so that the cascade at tick 512 takes a while
    repeat (400) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      send(make_command(OP_INSERT, handle, 530 - int'(lower_ticks - ticks_at_start), random_record()));
      @(posedge clk);
    end
    flush();
    wait_ticks(500.0 - (lower_ticks - ticks_at_start));

    // Long and short timeouts set while that slot cascades
    while (lower_ticks - ticks_at_start < 570.0) begin
      logic [12:0] handle;
      handle = free_handle_in(-1, -1);
      reserved[handle] = 1'b1;
      long_flows.push_back(handle);
      send(make_command(OP_INSERT, handle, random.chance(50) ? MAX_TIMEOUT : random.range(16000, MAX_TIMEOUT), random_record()));
      handle = free_handle_in(-1, -1);
      send(make_command(OP_INSERT, handle, random.range(1, 5), random_record()));
      wait_cycles(2);
    end
    flush();
    $display("NOTE cascade window done by tick %0d", int'(lower_ticks - ticks_at_start));

    // Light traffic for one more epoch, then the long flows are deleted
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 200;
    traffic_percent = 4;
    wait_ticks(840.0 - (lower_ticks - ticks_at_start));
    traffic_percent = 0;
    foreach (long_flows[i]) send(make_command(OP_DELETE, long_flows[i], 0, '0));
    drain("wheel");
  endtask

  // A full turn of the coarse wheel: long timeouts expire on time
  task automatic run_turn();
    logic [12:0] long_flows[$];
    watchdog_cycles = 110000;
    start_up(0);
    set_pool_all();
    ready_mode = 0;
    set_long_timeouts(300.0, long_flows);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 400;
    traffic_percent = 2;
    wait_ticks(real'(MAX_TIMEOUT) - (lower_ticks - ticks_at_start));
    traffic_percent = 0;
    wait_ticks(300.0 + real'(MAX_TIMEOUT) + 64.0 - (lower_ticks - ticks_at_start));
    drain("turn");
  endtask

  // Commands and pops both waiting in one shard at a time, from a new reset.
  // A slot of every shard falls due while every command goes to that shard,
  // and the window from its first to its last records gives the shard's
  // command rate and the share of admission slots between commands and pops.
  task automatic shard_windows();
    logic [12:0] due[SHARDS][$];
    longint pops_before[SHARDS];
    int count;
    int spacing;
    watchdog_cycles = cycle + 30000;
    count = 100;
    spacing = 30;
    start_up(3);
    configure(REG_ENABLE, 0);
    wait_cycles(64);
    admission_bound = 1'b1;

    // One due slot per shard, spacing ticks apart, inserted while the ticks stand
    for (int shard = 0; shard < SHARDS; shard++) begin
      while (due[shard].size() < count) begin
        logic [12:0] handle;
        handle = free_handle_in(shard, -1);
        if (!reserved[handle]) begin
          reserved[handle] = 1'b1;
          due[shard].push_back(handle);
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        send(make_command(OP_INSERT, due[shard][i], 5 + spacing * shard, random_record()));
      end
    end
    flush();
    pops_before = shard_pops;

    // Inserts and refreshes that fall due after the window
    insert_percent = 40;
    refresh_percent = 60;
    delete_percent = 0;
    no_deletes = 1'b1;
    timeout_min = 60;
    timeout_max = 150;
    ready_mode = 0;
    model.late_check = 1'b0;
    set_pool_shard(0);
    traffic_percent = 100;
    wait_cycles(50);
    configure(REG_ENABLE, 1);

    for (int shard = 0; shard < SHARDS; shard++) begin
      longint first;
      longint pops_start;
      longint commands_start;
      real    command_rate;
      real    pop_rate;
      real    share;
      if (shard_pops[shard] != pops_before[shard])
        report_error($sformatf("shard windows: the slot of shard %0d fell due before its window", shard));
      set_pool_shard(shard);
      pops_start = shard_pops[shard];
      while (shard_pops[shard] == pops_start) @(posedge clk);
      first = cycle;
      pops_start = shard_pops[shard];
      commands_start = shard_commands[shard];
      while (shard_pops[shard] - pops_start < longint'(count - 20)) @(posedge clk);
      command_rate = real'(shard_commands[shard] - commands_start) / real'(cycle - first);
      pop_rate = real'(shard_pops[shard] - pops_start) / real'(cycle - first);
      share = command_rate / pop_rate;
      $display("NOTE shard %0d with pops waiting: %0.4f commands and %0.4f pops per cycle, %0.3f commands a pop",
               shard, command_rate, pop_rate, share);
      if (command_rate < SHARD_RATE_MIN)
        report_error($sformatf("shard %0d: %0.4f commands per cycle alongside expiry, below one per four", shard, command_rate));
      if (share < SHARE_MIN || share > SHARE_MAX)
        report_error($sformatf("shard %0d: %0.3f commands a pop while both wait, not two", shard, share));
      while (shard_pops[shard] - pops_start < longint'(count - 5)) @(posedge clk);
    end
    traffic_percent = 0;
    drain("shard windows");
    admission_bound = 1'b0;
  endtask

  // A command on the head of the fine slot that a cascade move joins, in the
  // cycle after the move is admitted, must wait until the move has written
  // that head. From a new reset, every shard gets one epoch boundary, where
  // 16 flows of one residual cascade into fine slot 100 while every command
  // goes to that shard in pairs. The first of a pair moves a flow Z onto
  // slot 100, as its head, and the second moves Z away. The ticks are slowed
  // around the boundary so that no tick is pending during the cascade and Z
  // lands exactly on slot 100, and a marker flow due one tick earlier gives
  // the time of the boundary. A filler every four pairs shifts the pairs
  // against the admission slots. If the second command read Z before the
  // move wrote it, Z's unlink drops the moved flow from the list, and that
  // flow never expires.
  localparam int CASCADE_SLOT = 100;
  localparam int CASCADE_FLOWS = 16;
  localparam int CASCADE_DIVIDER = 24;
  localparam int MARKER_LATENCY = 25;

  task automatic cascade_races();
    logic [12:0] moved[SHARDS][$];
    logic [12:0] heads[SHARDS][$];
    logic [12:0] fillers[SHARDS];
    logic [12:0] markers[SHARDS];
    longint base_ticks;
    longint base_edges;
    longint slow_cycles;
    watchdog_cycles = cycle + 40000;
    slow_cycles = longint'(real'(CASCADE_DIVIDER + 1) * TB_PERIOD_NS / period_ns);

    // The reset divider gives no tick for a millisecond, so T and p are 0 while the flows go in
    start_up(DIVIDER_AT_RESET);
    ready_mode = 0;
    admission_bound = 1'b1;
    for (int shard = 0; shard < SHARDS; shard++) begin
      int boundary;
      boundary = 256 * (shard + 1);
      while (moved[shard].size() < CASCADE_FLOWS) begin
        logic [12:0] handle;
        handle = free_handle_in(shard, -1);
        if (!reserved[handle]) begin
          reserved[handle] = 1'b1;
          moved[shard].push_back(handle);
        end
      end
      while (heads[shard].size() < 6) begin
        logic [12:0] handle;
        handle = free_handle_in(shard, -1);
        if (!reserved[handle]) begin
          reserved[handle] = 1'b1;
          heads[shard].push_back(handle);
        end
      end
      do fillers[shard] = free_handle_in(shard, -1); while (reserved[fillers[shard]]);
      reserved[fillers[shard]] = 1'b1;
      do markers[shard] = free_handle_in(shard, -1); while (reserved[markers[shard]]);
      reserved[markers[shard]] = 1'b1;
      foreach (moved[shard][i]) send(make_command(OP_INSERT, moved[shard][i], boundary + CASCADE_SLOT, random_record()));
      foreach (heads[shard][i]) send(make_command(OP_INSERT, heads[shard][i], 9000, random_record()));
      send(make_command(OP_INSERT, markers[shard], boundary - 1, random_record()));
    end
    flush();
    wait_cycles(ADMISSION_CYCLES);

    // With divider 0 every timebase step is a tick
    configure(REG_DIVIDER, 0);
    base_ticks = 0;
    base_edges = tb_edges;
    for (int shard = 0; shard < SHARDS; shard++) begin
      int boundary;
      longint switch_cycle;
      longint tick_cycle;
      longint boundary_cycle;
      int pair;
      int head;
      boundary = 256 * (shard + 1);
      while (base_ticks + tb_edges - base_edges < longint'(boundary - 6)) @(posedge clk);
      configure(REG_DIVIDER, CASCADE_DIVIDER);
      switch_cycle = cycle;
      marker_handle = int'(markers[shard]);
      marker_cycle = -1;
      while (marker_cycle < 0) begin
        @(posedge clk);
        if (cycle - switch_cycle > 20 * slow_cycles) give_up($sformatf("cascade: no marker record from shard %0d", shard));
      end
      if (marker_cycle - switch_cycle < slow_cycles - longint'(MARKER_LATENCY))
        report_error($sformatf("cascade: the marker of shard %0d came before the ticks slowed", shard));
      tick_cycle = marker_cycle - longint'(MARKER_LATENCY);
      boundary_cycle = tick_cycle + slow_cycles;

      while (cycle < boundary_cycle - 60) @(posedge clk);
      pair = 0;
      head = 0;
      while (cycle < boundary_cycle + 240) begin
        send(make_command(OP_REFRESH, heads[shard][head], CASCADE_SLOT, '0));
        send(make_command(OP_REFRESH, heads[shard][head], 5000, '0));
        head = (head + 1) % heads[shard].size();
        pair++;
        if (pair % 4 == 0) send(make_command(OP_REFRESH, fillers[shard], 50, '0));
        while (directed.size() > 6) @(posedge clk);
      end
      flush();

      // Back to fast ticks half way between two slow ticks, where the count is known
      while ((cycle - tick_cycle) % slow_cycles != slow_cycles / 2) @(posedge clk);
      base_ticks = longint'(boundary - 1) + (cycle - tick_cycle) / slow_cycles;
      configure(REG_DIVIDER, 0);
      base_edges = tb_edges;
      $display("NOTE cascade of shard %0d: ticks slowed at cycle %0d, marker at %0d, fast again at tick %0d",
               shard, switch_cycle, marker_cycle, base_ticks);
    end
    foreach (heads[shard]) begin
      foreach (heads[shard][i]) send(make_command(OP_DELETE, heads[shard][i], 0, '0));
    end
    flush();
    admission_bound = 1'b0;
    timeout_max = CASCADE_SLOT;
    drain("cascade races");
  endtask

  // Twin episodes: identical shards given the same commands and credits at
  // the same offsets must send the same records at the same offsets. Each
  // shard in turn, on the same local indices, lets a due slot of 300 flows
  // stop on its credits with the ticks stopped. Each trial then opens
  // del_ready for 40 cycles and sends a refresh from 14 cycles before that
  // opening to 4 after, one offset a trial, so that the first returning
  // credit meets every cycle of the refresh's passage through the shard.
  localparam int TWIN_DUE = 300;
  localparam int TWIN_TARGETS = 24;
  localparam int TWIN_DIVIDER = 60;
  localparam int TWIN_TRIALS = 19;
  localparam int TWIN_FIRST_OFFSET = -14;
  localparam int TWIN_SPACING = 100;
  localparam int TWIN_OPEN = 40;

  task automatic run_twins();
    logic [12:0] handle_of[SHARDS][1024];
    int          indices[$];
    bit          used[1024];
    logic [45:0] reference[$];
    bench_random chooser;
    watchdog_cycles = 80000;
    for (int handle = 0; handle < HANDLES; handle++)
      handle_of[shard_of(handle[12:0])][local_index(handle[12:0])] = handle[12:0];
    chooser = new(99);
    foreach (used[i]) used[i] = 1'b0;
    while (indices.size() < TWIN_DUE + TWIN_TARGETS) begin
      int index;
      index = chooser.below(1024);
      if (!used[index]) begin
        used[index] = 1'b1;
        indices.push_back(index);
      end
    end

    // Ticks stop between episodes, so every idle shard keeps the same wheel time
    start_up(TWIN_DIVIDER);
    configure(REG_ENABLE, 0);
    for (int shard = 0; shard < SHARDS; shard++) begin
      twin_episode(shard, handle_of[shard], indices);
      if (twin_seen.size() < TWIN_TRIALS * 10)
        report_error($sformatf("twins: shard %0d sent only %0d records", shard, twin_seen.size()));
      foreach (twin_seen[i]) begin
        if (int'(twin_seen[i][12:10]) != shard)
          report_error($sformatf("twins: a record of shard %0d during the episode of shard %0d", twin_seen[i][12:10], shard));
      end
      if (shard == 0) begin
        reference = twin_seen;
      end else begin
        int count;
        count = (twin_seen.size() < reference.size()) ? twin_seen.size() : reference.size();
        for (int i = 0; i < count; i++) begin
          if ({twin_seen[i][45:13], twin_seen[i][9:0]} != {reference[i][45:13], reference[i][9:0]}) begin
            report_error($sformatf("twins: record %0d of shard %0d is reason %0d index %0d at cycle %0d, shard 0 sent reason %0d index %0d at cycle %0d",
                                   i, shard, twin_seen[i][13], twin_seen[i][9:0], twin_seen[i][45:14],
                                   reference[i][13], reference[i][9:0], reference[i][45:14]));
            break;
          end
        end
        if (twin_seen.size() != reference.size())
          report_error($sformatf("twins: shard %0d sent %0d records, shard 0 sent %0d", shard, twin_seen.size(), reference.size()));
      end
      $display("NOTE twins: shard %0d sent %0d records, episode done at cycle %0d", shard, twin_seen.size(), cycle);
    end
    drain("twins");
  endtask

  task automatic twin_episode(input int shard, input logic [12:0] handles[1024], input int indices[$]);
    int waited;

    // Due on the second tick, and targets well after the episode
    for (int i = 0; i < TWIN_DUE; i++) send(make_command(OP_INSERT, handles[indices[i]], 2, random_record()));
    for (int i = TWIN_DUE; i < indices.size(); i++) send(make_command(OP_INSERT, handles[indices[i]], 150, random_record()));
    flush();
    wait_cycles(100);

    // The slot falls due with del_ready low, so the shard stops once its
    // credits and the merge's buffer for it are used, and the ticks are
    // stopped long before the next one can come.
    ready_mode = 2;
    configure(REG_DIVIDER, TWIN_DIVIDER);
    configure(REG_ENABLE, 1);
    waited = 0;
    while (del_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) give_up($sformatf("twins: the due slot of shard %0d gave no record", shard));
    end
    configure(REG_ENABLE, 0);
    wait_cycles(300);

    // Trials
    twin_start = cycle + 20;
    foreach (twin_ready[i]) twin_ready[i] = 1'b0;
    for (int trial = 0; trial < TWIN_TRIALS; trial++) begin
      int opening;
      opening = TWIN_SPACING * (trial + 1);
      for (int k = 0; k < TWIN_OPEN; k++) twin_ready[opening + k] = 1'b1;
      schedule_command(twin_start + longint'(opening + TWIN_FIRST_OFFSET + trial),
                       make_command(OP_REFRESH, handles[indices[TWIN_DUE + trial % TWIN_TARGETS]], 100 + trial, '0));
    end
    twin_seen.delete();
    while (cycle < twin_start) @(posedge clk);
    twin_capture = 1'b1;
    ready_mode = 3;
    while (cycle < twin_start + longint'(TWIN_WINDOW)) @(posedge clk);

    // Every flow of the episode is deleted, and the records counted until the shard is idle
    ready_mode = 0;
    foreach (indices[i]) send(make_command(OP_DELETE, handles[indices[i]], 0, '0));
    flush();
    wait_cycles(300);
    twin_capture = 1'b0;
  endtask

  // Configuration in mid-traffic: divider changes, expiry off and on
  task automatic run_config();
    int handles;
    watchdog_cycles = 20000;
    start_up(2);
    reserve_handles(64);
    set_pool_all();
    insert_percent = 45;
    refresh_percent = 35;
    delete_percent = 20;
    timeout_min = 1;
    timeout_max = 150;
    ready_mode = 1;
    traffic_percent = 50;
    wait_cycles(1000);
    configure(REG_DIVIDER, 0);
    wait_cycles(1000);
    configure(REG_DIVIDER, 3);
    wait_cycles(1000);

    // Expiry off: flows inserted after it took effect must not time out
    configure(REG_ENABLE, 0);
    wait_cycles(64);
    freeze_active = 1'b1;
    handles = 0;
    for (int handle = 0; handle < HANDLES && handles < 32; handle++) begin
      if (reserved[handle]) begin
        frozen[handle] = 1'b1;
        send(make_command(OP_INSERT, handle[12:0], 1, random_record()));
        handles++;
      end
    end
    wait_cycles(1000);
    configure(REG_ENABLE, 1);
    foreach (frozen[h]) frozen[h] = 1'b0;
    wait_cycles(800);

    configure(REG_DIVIDER, 1);
    wait_cycles(500);
    configure(REG_ENABLE, 0);
    wait_cycles(300);
    configure(REG_ENABLE, 1);
    wait_cycles(800);
    drain("config");
  endtask

  // Deletes that find no expiry credit. Register 0 at 9 gives a tick every
  // 10 timebase steps, about 58 cycles. While del_ready is low, six records
  // of one shard fill the merge's two output entries and that shard's four
  // buffer entries, so the shard has no credit left.
  localparam int CREDIT_DIVIDER = 9;
  localparam int CREDIT_RECORDS = 6;
  localparam int CREDIT_SHORT = 20;
  localparam int CREDIT_REFRESH = 3000;
  localparam int CREDIT_LONG = 5000;
  localparam int CREDIT_INSERT = 30;
  localparam int CREDIT_HOLD = 300;
  localparam int CREDIT_WAIT = 600;

  // A refreshed flow's record may come after its deadline by the ticks of
  // the admission window and of the pop, which at one tick per timebase step
  // stay well below this
  localparam int CREDIT_LATE_TICKS = 32;

  // The general lower tick bound pauses after every long stall, which leaves
  // it far too low for a late check across this run. No tick is lost here,
  // since the backlog stays under 30 ticks and neither the timebase reset nor
  // the expiry enable is touched, so the ticks that reached the shards fall
  // short of the upper bound only by the divider's phase (five ticks) and by
  // the steps counted at the new rate while a divider change settles (three).
  function automatic longint credit_ticks_least(input stamp_t from, input stamp_t to);
    return ticks_at_most(from, to) - 8 - 2 * longint'(to.slack - from.slack);
  endfunction

  follow_t     follow_found[$];
  logic [12:0] race_flow[$];
  logic [33:0] race_record[$];
  stamp_t      race_refresh[$];
  string       race_name[$];

  function automatic int follow_records(input logic [12:0] handle);
    follow_found.delete();
    foreach (follow_log[i]) begin
      if (follow_log[i].is_record && follow_log[i].handle == handle) follow_found.push_back(follow_log[i]);
    end
    return follow_found.size();
  endfunction

  // The last acceptance of a command with this opcode on the handle
  function automatic stamp_t follow_accepted(input logic [12:0] handle, input logic [2:0] op);
    stamp_t stamp;
    stamp = now_stamp();
    stamp.cycle = -1;
    foreach (follow_log[i]) begin
      if (!follow_log[i].is_record && follow_log[i].handle == handle && follow_log[i].op == op)
        stamp = follow_log[i].stamp;
    end
    return stamp;
  endfunction

  function automatic logic [12:0] follow_handle(input int shard);
    logic [12:0] handle;
    handle = free_handle_in(shard, -1);
    reserved[handle] = 1'b1;
    followed[handle] = 1'b1;
    return handle;
  endfunction

  // Every deleted flow gives exactly one record, with reason 1 and the
  // record that its insert stored
  task automatic check_deleted(input string name, input logic [12:0] flows[$], input logic [33:0] records[$],
                               output int right);
    right = 0;
    foreach (flows[i]) begin
      void'(follow_records(flows[i]));
      if (follow_found.size() != 1)
        report_error($sformatf("%s: deleted flow %h gave %0d records, not one", name, flows[i], follow_found.size()));
      else if (follow_found[0].reason != 1'b1 || follow_found[0].record != records[i])
        report_error($sformatf("%s: deleted flow %h gave reason %0d record %h, not reason 1 record %h",
                               name, flows[i], follow_found[0].reason, follow_found[0].record, records[i]));
      else
        right++;
    end
  endtask

  // A refresh against the pop of its flow X, with deletes of live flows ahead
  // of it. While del_ready is low, CREDIT_RECORDS deletes in delete_shard use
  // up its credits, and more deletes follow that find none. Counting from the
  // acceptance of X's insert (timeout 20), del_ready falls at cycle 20, the
  // deletes come one a cycle from cycle 21, and the refresh (timeout 3,000)
  // right after them, over 1,000 cycles before X's due tick. del_ready rises
  // CREDIT_HOLD cycles after that tick. The refresh must win.
  task automatic credit_race(input string name, input int x_shard, input int delete_shard, input int more);
    logic [12:0] flows[$];
    logic [33:0] records[$];
    logic [12:0] x;
    logic [33:0] record_a;
    longint base;
    longint release_at;
    stamp_t inserted;
    stamp_t refreshed;
    int deletes;
    int right;

    deletes = CREDIT_RECORDS + more;
    repeat (deletes) begin
      logic [33:0] record;
      record = random_record();
      flows.push_back(follow_handle(delete_shard));
      records.push_back(record);
      send(make_command(OP_INSERT, flows[$], CREDIT_LONG, record));
    end
    x = follow_handle(x_shard);
    record_a = random_record();
    flush();
    wait_cycles(64);

    // A command scheduled at cycle c is accepted at c + 1, so cycle k of the
    // section is base + k
    base = cycle + 8;
    schedule_command(base - 1, make_command(OP_INSERT, x, CREDIT_SHORT, record_a));
    foreach (flows[i]) schedule_command(base + 20 + longint'(i), make_command(OP_DELETE, flows[i], 0, '0));
    schedule_command(base + 20 + longint'(deletes), make_command(OP_REFRESH, x, CREDIT_REFRESH, '0));
    while (cycle < base + 18) @(posedge clk);
    ready_mode = 2;
    inserted = follow_accepted(x, OP_INSERT);
    if (inserted.cycle < 0) give_up($sformatf("%s: the insert of X was not accepted by cycle 18", name));

    // X's due tick reaches the shards within 21 ticks and 16 cycles of its insert
    release_at = inserted.cycle + longint'($ceil(real'(CREDIT_SHORT + 1) * cycles_per_tick_now())) + 16 + CREDIT_HOLD;
    while (cycle < release_at) @(posedge clk);
    ready_mode = 0;
    flush();
    refreshed = follow_accepted(x, OP_REFRESH);
    if (ticks_at_most(inserted, refreshed) + ticks_ahead() >= longint'(CREDIT_SHORT))
      report_error($sformatf("%s: the refresh of X was accepted at cycle %0d, too late to be sure to win",
                             name, refreshed.cycle - inserted.cycle));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    check_deleted(name, flows, records, right);
    if (follow_records(x) != 0)
      report_error($sformatf("%s: X (%h) gave a record with reason %0d record %h at cycle %0d, although its refresh was accepted at cycle %0d",
                             name, x, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - inserted.cycle, refreshed.cycle - inserted.cycle));
    race_flow.push_back(x);
    race_record.push_back(record_a);
    race_refresh.push_back(refreshed);
    race_name.push_back(name);
    $display("NOTE %s: %0d deletes in shard %0d, X in shard %0d refreshed at cycle %0d, del_ready high again at cycle %0d, %0d of %0d delete records right, %0d records of X",
             name, deletes, delete_shard, x_shard, refreshed.cycle - inserted.cycle, release_at - inserted.cycle,
             right, deletes, follow_records(x));
  endtask

  // A flow inserted or refreshed with timeout t is admitted within
  // ADMISSION_CYCLES of its acceptance and is due at the t-th tick after
  // that, which reaches the shards at most TICK_DELAY cycles after its
  // timebase step. Its record then leaves within allowance cycles of that
  // tick, or of the rise of del_ready if that comes later.
  localparam int TICK_DELAY = 16;
  localparam int DUE_RECORD_CYCLES = 64;

  function automatic longint due_by(input stamp_t accepted, input int timeout);
    return accepted.cycle + longint'(ADMISSION_CYCLES + TICK_DELAY)
         + longint'($ceil(real'(timeout + 1) * cycles_per_tick_now()));
  endfunction

  task automatic check_due(input string name, input string what, input stamp_t accepted, input int timeout,
                           input stamp_t seen, input longint released, input int allowance);
    longint latest;
    latest = due_by(accepted, timeout);
    if (released > latest) latest = released;
    latest += longint'(allowance);
    if (seen.cycle > latest)
      report_error($sformatf("%s: %s expired %0d cycles after its acceptance, later than %0d, so its deadline did not count from its admission",
                             name, what, seen.cycle - accepted.cycle, latest - accepted.cycle));
    else
      $display("NOTE %s: %s expired %0d cycles after its acceptance, at most %0d allowed",
               name, what, seen.cycle - accepted.cycle, latest - accepted.cycle);
  endtask

  // An insert of a handle Z whose deleted flow still waits for its record.
  // The insert is admitted at once and waits in its shard for that record,
  // and the insert of a fresh handle W behind it does not wait, so both
  // deadlines count from their admission. A second delete and a refresh of
  // Z come between the delete and the insert and must be dropped, the
  // refresh last, so that a refresh that revived the flow would leave no
  // delete record. del_ready stays low for CREDIT_WAIT cycles after the
  // insert, past the admission bound.
  task automatic credit_insert(input string name, input int shard);
    logic [12:0] flows[$];
    logic [33:0] records[$];
    logic [12:0] z;
    logic [12:0] w;
    logic [33:0] record_old;
    logic [33:0] record_new;
    logic [33:0] record_w;
    stamp_t inserted;
    stamp_t released;
    longint limit;
    int right;

    repeat (CREDIT_RECORDS) begin
      logic [33:0] record;
      record = random_record();
      flows.push_back(follow_handle(shard));
      records.push_back(record);
      send(make_command(OP_INSERT, flows[$], CREDIT_LONG, record));
    end
    z = follow_handle(shard);
    w = follow_handle(shard);
    record_old = random_record();
    record_new = random_record();
    record_w = random_record();
    send(make_command(OP_INSERT, z, CREDIT_LONG, record_old));
    flush();
    wait_cycles(64);

    // The shard's credits are gone before Z's delete arrives
    ready_mode = 2;
    wait_cycles(4);
    foreach (flows[i]) send(make_command(OP_DELETE, flows[i], 0, '0));
    flush();
    wait_cycles(64);
    send(make_command(OP_DELETE, z, 0, '0));
    send(make_command(OP_DELETE, z, 0, '0));
    send(make_command(OP_REFRESH, z, CREDIT_INSERT, '0));
    send(make_command(OP_INSERT, z, CREDIT_INSERT, record_new));
    send(make_command(OP_INSERT, w, CREDIT_INSERT, record_w));
    flush();
    inserted = follow_accepted(z, OP_INSERT);
    while (cycle < inserted.cycle + longint'(CREDIT_WAIT)) @(posedge clk);
    ready_mode = 0;
    released = now_stamp();

    limit = released.cycle + longint'(ADMISSION_CYCLES + RECORD_CYCLES)
          + longint'($ceil(real'(CREDIT_INSERT + 3) * cycles_per_tick_now()));
    while (cycle <= limit && (follow_records(z) < 2 || follow_records(w) < 1)) @(posedge clk);
    wait_cycles(64);

    check_deleted(name, flows, records, right);
    void'(follow_records(z));
    if (follow_found.size() != 2) begin
      report_error($sformatf("%s: Z (%h) gave %0d records by cycle %0d after del_ready rose, not two",
                             name, z, follow_found.size(), limit - released.cycle));
    end else begin
      if (follow_found[0].reason != 1'b1 || follow_found[0].record != record_old)
        report_error($sformatf("%s: Z's first record is reason %0d record %h, not reason 1 and the old record %h",
                               name, follow_found[0].reason, follow_found[0].record, record_old));
      if (follow_found[1].reason != 1'b0 || follow_found[1].record != record_new)
        report_error($sformatf("%s: Z's second record is reason %0d record %h, not reason 0 and the new record %h",
                               name, follow_found[1].reason, follow_found[1].record, record_new));
      else
        check_due(name, "Z", inserted, CREDIT_INSERT, follow_found[1].stamp, released.cycle, DUE_RECORD_CYCLES);
    end
    void'(follow_records(w));
    if (follow_found.size() != 1 || follow_found[0].reason != 1'b0 || follow_found[0].record != record_w)
      report_error($sformatf("%s: W (%h), inserted behind Z, gave %0d records by cycle %0d after del_ready rose, not one timeout with record %h",
                             name, w, follow_found.size(), limit - released.cycle, record_w));
    else
      check_due(name, "W, inserted behind Z,", follow_accepted(w, OP_INSERT), CREDIT_INSERT, follow_found[0].stamp,
                released.cycle, DUE_RECORD_CYCLES);
    $display("NOTE %s: shard %0d, del_ready low from the last delete to %0d cycles after Z's insert, %0d of %0d delete records right, Z gave %0d records and W %0d",
             name, shard, CREDIT_WAIT, right, CREDIT_RECORDS, follow_records(z), follow_records(w));
  endtask

  // Parking in shard A: fillers whose deletes use up its credits, inserted
  // with a long timeout
  task automatic park_fillers(input int shard, ref logic [12:0] flows[$], ref logic [33:0] records[$]);
    repeat (CREDIT_RECORDS) begin
      flows.push_back(follow_handle(shard));
      records.push_back(random_record());
      send(make_command(OP_INSERT, flows[$], CREDIT_LONG, records[$]));
    end
  endtask

  task automatic insert_long(input int shard, input int count, ref logic [12:0] flows[$], ref logic [33:0] records[$]);
    repeat (count) begin
      flows.push_back(follow_handle(shard));
      records.push_back(random_record());
      send(make_command(OP_INSERT, flows[$], CREDIT_LONG, records[$]));
    end
  endtask

  task automatic note_race(input string name, input logic [12:0] flow, input logic [33:0] record, input stamp_t refreshed);
    race_flow.push_back(flow);
    race_record.push_back(record);
    race_refresh.push_back(refreshed);
    race_name.push_back(name);
  endtask

  // The records of a followed flow, in order, as reason and record pairs
  task automatic check_records(input string name, input string what, input logic [12:0] flow,
                               input bit reasons[$], input logic [33:0] records[$]);
    void'(follow_records(flow));
    if (follow_found.size() != reasons.size()) begin
      report_error($sformatf("%s: %s (%h) gave %0d records, not %0d", name, what, flow, follow_found.size(), reasons.size()));
      return;
    end
    foreach (reasons[i]) begin
      if (follow_found[i].reason != reasons[i] || follow_found[i].record != records[i])
        report_error($sformatf("%s: record %0d of %s is reason %0d record %h, not reason %0d record %h",
                               name, i, what, follow_found[i].reason, follow_found[i].record, reasons[i], records[i]));
    end
  endtask

  // Flows inserted with a long timeout are deleted, so that each gives one
  // record with the bucket record it holds
  task automatic delete_all(input logic [12:0] flows[$]);
    foreach (flows[i]) send(make_command(OP_DELETE, flows[i], 0, '0));
    flush();
    wait_cycles(ADMISSION_CYCLES + 64);
  endtask

  // Refreshes behind a reinsert of a parked handle, in its own shard A.
  // Register 0 at 99 gives a tick about every 576 cycles. A marker flow with
  // timeout 1 shows when a tick has reached the shards, and Y, inserted right
  // after with timeout 1, is due at the next tick. With del_ready low from
  // cycle 5, deletes of F1 to F6 use up A's credits, the delete of D parks it
  // and D is inserted again at cycle 13. Refreshes of B1 to B7 and then of Y
  // (timeout 3,000) follow, some 500 cycles before Y's due tick, and
  // del_ready rises CREDIT_HOLD cycles after that tick. The refresh must win,
  // and D must come back live with its new record.
  localparam int REINSERT_DIVIDER = 99;
  localparam int REINSERT_BEHIND = 7;

  // The marker's slot holds one flow, so its record leaves the shard within
  // 46 cycles of the tick and reaches the port three edges later
  localparam int MARKER_CYCLES = 49;

  // A marker flow with timeout 1 in the given shard, whose record comes
  // right after a tick has reached the shards
  task automatic tick_marker(input string name, input int shard);
    logic [12:0] marker;
    stamp_t      sent;
    marker = follow_handle(shard);
    marker_handle = int'(marker);
    marker_cycle = -1;
    send(make_command(OP_INSERT, marker, 1, random_record()));
    flush();
    sent = now_stamp();
    while (marker_cycle < 0) begin
      @(posedge clk);
      if (cycle - sent.cycle > longint'(3.0 * cycles_per_tick_now())) give_up($sformatf("%s: no record of the marker", name));
    end
    marker_handle = -1;
  endtask

  task automatic reinsert_own_shard(input int shard);
    string       name;
    logic [12:0] fillers[$];
    logic [33:0] records[$];
    logic [12:0] behind[$];
    logic [33:0] behind_records[$];
    logic [12:0] d;
    logic [12:0] y;
    logic [33:0] d_old;
    logic [33:0] d_new;
    logic [33:0] record_y;
    longint      base;
    longint      spacing;
    longint      due_first;
    longint      release_at;
    stamp_t      refreshed;
    int          right;

    name = "reinsert, own shard";
    configure(REG_DIVIDER, REINSERT_DIVIDER);
    spacing = longint'($floor(cycles_per_tick_now()));
    park_fillers(shard, fillers, records);
    insert_long(shard, REINSERT_BEHIND, behind, behind_records);
    d = follow_handle(shard);
    d_old = random_record();
    d_new = random_record();
    send(make_command(OP_INSERT, d, CREDIT_LONG, d_old));
    y = follow_handle(shard);
    record_y = random_record();
    flush();
    wait_cycles(64);

    // Cycle 0 comes right after the marker's record
    tick_marker(name, shard);
    base = cycle + 2;
    schedule_command(base - 1, make_command(OP_INSERT, y, 1, record_y));
    foreach (fillers[i]) schedule_command(base + 5 + longint'(i), make_command(OP_DELETE, fillers[i], 0, '0));
    schedule_command(base + 11, make_command(OP_DELETE, d, 0, '0));
    schedule_command(base + 12, make_command(OP_INSERT, d, CREDIT_LONG, d_new));
    foreach (behind[i]) schedule_command(base + 13 + longint'(i), make_command(OP_REFRESH, behind[i], CREDIT_LONG, '0));
    schedule_command(base + 20, make_command(OP_REFRESH, y, CREDIT_REFRESH, '0));
    while (cycle < base + 4) @(posedge clk);
    ready_mode = 2;

    // The marker's tick reached the shards within MARKER_CYCLES before its
    // record, and the next one comes a tick's steps later
    due_first = marker_cycle - longint'(MARKER_CYCLES) + spacing - longint'(TICK_DELAY);
    release_at = marker_cycle + spacing + longint'(TICK_DELAY + CREDIT_HOLD);
    while (cycle < release_at) @(posedge clk);
    ready_mode = 0;
    flush();
    refreshed = follow_accepted(y, OP_REFRESH);
    if (refreshed.cycle + longint'(ADMISSION_CYCLES) >= due_first)
      report_error($sformatf("%s: the refresh of Y was accepted at cycle %0d, too late to be sure to win against a due tick from cycle %0d",
                             name, refreshed.cycle - base, due_first - base));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    check_deleted(name, fillers, records, right);
    if (follow_records(y) != 0)
      report_error($sformatf("%s: Y (%h) gave a record with reason %0d record %h at cycle %0d, although its refresh was accepted at cycle %0d",
                             name, y, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - base, refreshed.cycle - base));
    note_race(name, y, record_y, refreshed);

    // D and B1 to B7 hold the records of their last inserts
    behind.push_back(d);
    behind_records.push_back(d_new);
    delete_all(behind);
    check_records(name, "D", d, '{1'b1, 1'b1}, '{d_old, d_new});
    void'(behind.pop_back());
    void'(behind_records.pop_back());
    check_deleted({name, ", behind"}, behind, behind_records, right);
    $display("NOTE %s: shard %0d, Y refreshed at cycle %0d, due tick from cycle %0d, del_ready high again at cycle %0d, %0d records of Y",
             name, shard, refreshed.cycle - base, due_first - base, release_at - base, follow_records(y));
    configure(REG_DIVIDER, CREDIT_DIVIDER);
  endtask

  // The same through the ingress, for a flow X of another shard S. With
  // del_ready low, deletes of F1 to F6 use up A's credits, D is parked and
  // inserted again, and refreshes of B1 to B9 fill A's queue and then the
  // ingress head. The refresh of X (timeout 3,000) comes behind them, over
  // 1,000 cycles before X's due tick, and must win. With held_delete, a
  // delete of D follows its insert and is held in A's command register until
  // D's pop, so that B9 waits at the ingress head and the refresh of X must
  // pass it. A write of expiry enable 0 then comes second in the ingress
  // and must wait behind B9, so that the ticks go on until the hold ends and
  // Q (shard S, timeout 10) falls due meanwhile.
  localparam int REINSERT_QUEUE = 9;
  localparam int QUIET_TIMEOUT = 10;

  task automatic reinsert_other_shard(input string name, input int shard, input int x_shard, input bit held_delete);
    logic [12:0] fillers[$];
    logic [33:0] records[$];
    logic [12:0] behind[$];
    logic [33:0] behind_records[$];
    logic [12:0] d;
    logic [12:0] x;
    logic [12:0] q;
    logic [33:0] d_old;
    logic [33:0] d_new;
    logic [33:0] record_x;
    logic [33:0] record_q;
    longint      base;
    longint      at;
    longint      release_at;
    stamp_t      inserted;
    stamp_t      refreshed;
    int          right;
    int          quiet_records;

    park_fillers(shard, fillers, records);
    insert_long(shard, REINSERT_QUEUE, behind, behind_records);
    d = follow_handle(shard);
    d_old = random_record();
    d_new = random_record();
    send(make_command(OP_INSERT, d, CREDIT_LONG, d_old));
    x = follow_handle(x_shard);
    q = follow_handle(x_shard);
    record_x = random_record();
    record_q = random_record();
    flush();
    wait_cycles(64);

    base = cycle + 8;
    schedule_command(base - 1, make_command(OP_INSERT, x, CREDIT_SHORT, record_x));
    if (held_delete) schedule_command(base, make_command(OP_INSERT, q, QUIET_TIMEOUT, record_q));
    at = base + 20;
    foreach (fillers[i]) begin
      schedule_command(at, make_command(OP_DELETE, fillers[i], 0, '0));
      at++;
    end
    schedule_command(at, make_command(OP_DELETE, d, 0, '0));
    at++;
    schedule_command(at, make_command(OP_INSERT, d, CREDIT_LONG, d_new));
    at++;
    if (held_delete) begin
      schedule_command(at, make_command(OP_DELETE, d, 0, '0));
      at++;
    end
    foreach (behind[i]) begin
      schedule_command(at, make_command(OP_REFRESH, behind[i], CREDIT_LONG, '0));
      at++;
    end
    schedule_command(at, make_command(OP_REFRESH, x, CREDIT_REFRESH, '0));
    at++;
    if (held_delete) begin
      schedule_command(at, make_config(REG_ENABLE, 0));
      at++;
    end
    while (cycle < base + 18) @(posedge clk);
    ready_mode = 2;
    inserted = follow_accepted(x, OP_INSERT);
    if (inserted.cycle < 0) give_up($sformatf("%s: the insert of X was not accepted by cycle 18", name));
    release_at = inserted.cycle + longint'($ceil(real'(CREDIT_SHORT + 1) * cycles_per_tick_now())) + 16 + CREDIT_HOLD;

    // The held configure takes effect within the admission bound of the
    // hold's end, once D's pop has a credit
    if (held_delete) config_settle_at = release_at + 2 * longint'(ADMISSION_CYCLES);
    while (cycle < release_at) @(posedge clk);
    ready_mode = 0;
    flush();
    config_settle_at = 0;
    refreshed = follow_accepted(x, OP_REFRESH);
    if (ticks_at_most(inserted, refreshed) + ticks_ahead() >= longint'(CREDIT_SHORT))
      report_error($sformatf("%s: the refresh of X was accepted at cycle %0d, too late to be sure to win",
                             name, refreshed.cycle - inserted.cycle));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    check_deleted(name, fillers, records, right);
    if (follow_records(x) != 0)
      report_error($sformatf("%s: X (%h) gave a record with reason %0d record %h at cycle %0d, although its refresh was accepted at cycle %0d",
                             name, x, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - inserted.cycle, refreshed.cycle - inserted.cycle));
    note_race(name, x, record_x, refreshed);

    // With the configure held, Q fell due while the ticks still ran
    quiet_records = 0;
    if (held_delete) begin
      quiet_records = follow_records(q);
      check_records(name, "Q, due while the write of expiry enable 0 waited behind B9", q, '{1'b0}, '{record_q});
      while (cycle < settle_cycle) @(posedge clk);
      configure(REG_ENABLE, 1);
      check_records(name, "D, deleted while its insert waited", d, '{1'b1, 1'b1}, '{d_old, d_new});
    end else begin
      behind.push_back(d);
      behind_records.push_back(d_new);
    end
    delete_all(behind);
    if (!held_delete) begin
      check_records(name, "D", d, '{1'b1, 1'b1}, '{d_old, d_new});
      void'(behind.pop_back());
      void'(behind_records.pop_back());
    end
    check_deleted({name, ", behind"}, behind, behind_records, right);
    $display("NOTE %s: D in shard %0d, X in shard %0d refreshed at cycle %0d, del_ready high again at cycle %0d, %0d records of X, %0d of Q",
             name, shard, x_shard, refreshed.cycle - inserted.cycle, release_at - inserted.cycle, follow_records(x), quiet_records);
  endtask

  // Three parked flows Z1 to Z3, inserted again. Z1 and Z2 wait, and the
  // later insert of Z3 is held in A's command register, with refreshes of
  // B1 to B8 and then of R (timeout 3,000) behind it. As for Y above, R is
  // inserted with timeout 1 right after a tick at register 0 = 99, so that R
  // is due at the next tick, one step past the parked flows' slot, and its
  // refresh comes some 500 cycles before that. Once del_ready rises and the
  // hold ends, the wheel must not advance to R's slot before R's refresh,
  // the tenth of A's commands from there, is admitted. Z3's insert comes
  // once both entries are surely taken, since an insert admitted while the
  // one ahead is still taking its entry takes the third entry instead of
  // waiting. The deletes ahead of it take about four cycles each at
  // admission.
  localparam int THIRD_GAP = 48;
  localparam int THIRD_BEHIND = 8;

  task automatic third_insert(input string name, input int shard);
    logic [12:0] fillers[$];
    logic [33:0] records[$];
    logic [12:0] behind[$];
    logic [33:0] behind_records[$];
    logic [12:0] parked[$];
    logic [33:0] parked_old[$];
    logic [33:0] parked_new[$];
    logic [12:0] r;
    logic [33:0] record_r;
    longint      base;
    longint      at;
    longint      spacing;
    longint      due_first;
    longint      release_at;
    stamp_t      refreshed;
    int          right;

    configure(REG_DIVIDER, REINSERT_DIVIDER);
    spacing = longint'($floor(cycles_per_tick_now()));
    park_fillers(shard, fillers, records);
    insert_long(shard, 3, parked, parked_old);
    insert_long(shard, THIRD_BEHIND, behind, behind_records);
    foreach (parked[i]) parked_new.push_back(random_record());
    r = follow_handle(shard);
    record_r = random_record();
    flush();
    wait_cycles(64);

    tick_marker(name, shard);
    base = cycle + 2;
    schedule_command(base - 1, make_command(OP_INSERT, r, 1, record_r));
    at = base + 5;
    foreach (fillers[i]) schedule_command(at + longint'(i), make_command(OP_DELETE, fillers[i], 0, '0));
    at += longint'(fillers.size());
    foreach (parked[i]) schedule_command(at + longint'(i), make_command(OP_DELETE, parked[i], 0, '0));
    at += longint'(parked.size());
    foreach (parked[i]) schedule_command(at + longint'(i) + ((i == 2) ? longint'(THIRD_GAP) : 0), make_command(OP_INSERT, parked[i], CREDIT_LONG, parked_new[i]));
    at += longint'(parked.size() + THIRD_GAP);
    foreach (behind[i]) schedule_command(at + longint'(i), make_command(OP_REFRESH, behind[i], CREDIT_LONG, '0));
    at += longint'(behind.size());
    schedule_command(at, make_command(OP_REFRESH, r, CREDIT_REFRESH, '0));
    while (cycle < base + 4) @(posedge clk);
    ready_mode = 2;

    due_first = marker_cycle - longint'(MARKER_CYCLES) + spacing - longint'(TICK_DELAY);
    release_at = marker_cycle + spacing + longint'(TICK_DELAY + CREDIT_HOLD);
    while (cycle < release_at) @(posedge clk);
    ready_mode = 0;
    flush();
    refreshed = follow_accepted(r, OP_REFRESH);
    if (refreshed.cycle + longint'(ADMISSION_CYCLES) >= due_first)
      report_error($sformatf("%s: the refresh of R was accepted at cycle %0d, too late to be sure to win against a due tick from cycle %0d",
                             name, refreshed.cycle - base, due_first - base));
    wait_cycles(ADMISSION_CYCLES + RECORD_CYCLES);

    check_deleted(name, fillers, records, right);
    if (follow_records(r) != 0)
      report_error($sformatf("%s: R (%h) gave a record with reason %0d record %h at cycle %0d, although its refresh was accepted at cycle %0d",
                             name, r, follow_found[0].reason, follow_found[0].record,
                             follow_found[0].stamp.cycle - base, refreshed.cycle - base));
    note_race(name, r, record_r, refreshed);
    delete_all(parked);
    foreach (parked[i])
      check_records(name, $sformatf("Z%0d", i + 1), parked[i], '{1'b1, 1'b1}, '{parked_old[i], parked_new[i]});
    delete_all(behind);
    check_deleted({name, ", behind"}, behind, behind_records, right);
    $display("NOTE %s: shard %0d, R refreshed at cycle %0d, due tick from cycle %0d, del_ready high again at cycle %0d, %0d records of R",
             name, shard, refreshed.cycle - base, due_first - base, release_at - base, follow_records(r));
    configure(REG_DIVIDER, CREDIT_DIVIDER);
  endtask

  // A refresh and an insert of a waiting handle. Z1 is inserted again with
  // timeout WAIT_LONG and then refreshed with WAIT_SHORT, so it must expire
  // by the refresh's deadline. Z2 is inserted again with WAIT_SHORT and then
  // with WAIT_LONG and a new record, which gives no record and must keep Z2
  // until the second insert's deadline. Each gives one delete record with its
  // old record first.
  localparam int WAIT_SHORT = 12;
  localparam int WAIT_LONG = 200;

  task automatic waiting_updates(input string name, input int shard);
    logic [12:0] fillers[$];
    logic [33:0] records[$];
    logic [12:0] z[$];
    logic [33:0] z_old[$];
    logic [33:0] z1_new;
    logic [33:0] z2_first;
    logic [33:0] z2_new;
    stamp_t      released;
    stamp_t      refreshed;
    longint      limit;
    int          right;

    park_fillers(shard, fillers, records);
    insert_long(shard, 2, z, z_old);
    z1_new = random_record();
    z2_first = random_record();
    z2_new = random_record();
    flush();
    wait_cycles(64);

    ready_mode = 2;
    wait_cycles(4);
    foreach (fillers[i]) send(make_command(OP_DELETE, fillers[i], 0, '0));
    flush();
    wait_cycles(64);
    send(make_command(OP_DELETE, z[0], 0, '0));
    send(make_command(OP_DELETE, z[1], 0, '0));
    send(make_command(OP_INSERT, z[0], WAIT_LONG, z1_new));
    send(make_command(OP_REFRESH, z[0], WAIT_SHORT, '0));
    send(make_command(OP_INSERT, z[1], WAIT_SHORT, z2_first));
    send(make_command(OP_INSERT, z[1], WAIT_LONG, z2_new));
    flush();
    wait_cycles(CREDIT_WAIT);
    ready_mode = 0;
    released = now_stamp();

    refreshed = follow_accepted(z[0], OP_REFRESH);
    limit = due_by(refreshed, WAIT_SHORT) + DUE_RECORD_CYCLES + 64;
    while (cycle <= limit && follow_records(z[0]) < 2) @(posedge clk);
    wait_cycles(64);
    check_deleted(name, fillers, records, right);
    check_records(name, "Z1, refreshed while its insert waited", z[0], '{1'b1, 1'b0}, '{z_old[0], z1_new});
    if (follow_records(z[0]) == 2)
      check_due(name, "Z1, refreshed while its insert waited,", refreshed, WAIT_SHORT, follow_found[1].stamp,
                released.cycle, DUE_RECORD_CYCLES);
    check_records(name, "Z2, inserted twice while it waited", z[1], '{1'b1}, '{z_old[1]});
    delete_all('{z[1]});
    check_records(name, "Z2, inserted twice while it waited", z[1], '{1'b1, 1'b1}, '{z_old[1], z2_new});
    $display("NOTE %s: shard %0d, Z1 gave %0d records and Z2 %0d", name, shard, follow_records(z[0]), follow_records(z[1]));
  endtask

  // Deletes of waiting handles. Z1 and Z2 are parked, Z2 at the head of the
  // draining slot, and both are inserted again. A delete of Z2 is held until
  // Z2's pop, and del_ready then gives one transfer, so one credit returns:
  // the pop sends Z2's old record, and the delete finds no credit and parks
  // Z2 again with its new record. An insert of Z2 behind it must wait again
  // and count its deadline (WAIT_SHORT) from its own admission. A delete of
  // Z1 last is held until del_ready rises and Z1's pop, and then deletes the
  // live flow with its new record.
  task automatic waiting_delete(input string name, input int shard);
    logic [12:0] fillers[$];
    logic [33:0] records[$];
    logic [12:0] z[$];
    logic [33:0] z_old[$];
    logic [33:0] z_new[$];
    logic [33:0] z2_last;
    stamp_t      released;
    stamp_t      inserted;
    longint      limit;
    int          right;

    park_fillers(shard, fillers, records);
    insert_long(shard, 2, z, z_old);
    z_new.push_back(random_record());
    z_new.push_back(random_record());
    z2_last = random_record();
    flush();
    wait_cycles(64);

    ready_mode = 2;
    wait_cycles(4);
    foreach (fillers[i]) send(make_command(OP_DELETE, fillers[i], 0, '0));
    flush();
    wait_cycles(64);
    send(make_command(OP_DELETE, z[0], 0, '0));
    send(make_command(OP_DELETE, z[1], 0, '0));
    send(make_command(OP_INSERT, z[0], CREDIT_LONG, z_new[0]));
    send(make_command(OP_INSERT, z[1], CREDIT_LONG, z_new[1]));
    send(make_command(OP_DELETE, z[1], 0, '0));
    send(make_command(OP_INSERT, z[1], WAIT_SHORT, z2_last));
    send(make_command(OP_DELETE, z[0], 0, '0));
    flush();
    wait_cycles(64);
    ready_pulse = 1;
    ready_mode = 4;
    wait_cycles(CREDIT_WAIT);
    ready_mode = 0;
    released = now_stamp();

    inserted = follow_accepted(z[1], OP_INSERT);
    limit = due_by(inserted, WAIT_SHORT);
    if (released.cycle > limit) limit = released.cycle;
    limit += longint'(DUE_RECORD_CYCLES + 64);
    while (cycle <= limit && (follow_records(z[1]) < 3 || follow_records(z[0]) < 2)) @(posedge clk);
    wait_cycles(64);
    check_deleted(name, fillers, records, right);
    check_records(name, "Z1, deleted while its insert waited", z[0], '{1'b1, 1'b1}, '{z_old[0], z_new[0]});
    check_records(name, "Z2, deleted with no credit after its pop, then inserted again", z[1],
                  '{1'b1, 1'b1, 1'b0}, '{z_old[1], z_new[1], z2_last});
    if (follow_records(z[1]) == 3)
      check_due(name, "Z2, inserted again after its delete parked it again,", inserted, WAIT_SHORT,
                follow_found[2].stamp, released.cycle, DUE_RECORD_CYCLES);
    $display("NOTE %s: shard %0d, Z1 gave %0d records and Z2 %0d", name, shard, follow_records(z[0]), follow_records(z[1]));
  endtask

  // Inserts to one shard while a deleted flow waits on the draining slot.
  // Register 0 at 3 gives a tick about every 23 cycles. With expiry off, 300
  // flows of shard S (timeout 3) and D are inserted, so they fall due
  // together three ticks after expiry is on again. From the first of their
  // records, del_ready is low for 60 cycles, so that the pops fill the merge
  // and use up S's credits, and D is deleted. del_ready stays low 10 more
  // cycles, so that the delete finds no credit and parks D. Then 200 inserts
  // of new handles of S are offered in every cycle, and from the 20th to the
  // 200th acceptance they must come at one in four cycles.
  localparam int RATE_DIVIDER = 3;
  localparam int RATE_DUE = 300;
  localparam int RATE_INSERTS = 200;
  localparam int RATE_SKIP = 20;

  task automatic parked_rate(input int shard);
    logic [12:0] due[$];
    logic [12:0] d;
    longint      records_start;
    longint      accepted_start;
    longint      first;
    real         rate;

    configure(REG_DIVIDER, RATE_DIVIDER);
    configure(REG_ENABLE, 0);
    repeat (RATE_DUE) begin
      due.push_back(free_handle_in(shard, -1));
      reserved[due[$]] = 1'b1;
      send(make_command(OP_INSERT, due[$], 3, random_record()));
    end
    d = follow_handle(shard);
    send(make_command(OP_INSERT, d, CREDIT_LONG, random_record()));
    flush();
    wait_cycles(64);
    records_start = records;
    configure(REG_ENABLE, 1);
    while (records == records_start) begin
      @(posedge clk);
      if (cycle > watchdog_cycles - 1000) give_up("parked rate: the due flows never expired");
    end

    ready_mode = 2;
    wait_cycles(60);
    send(make_command(OP_DELETE, d, 0, '0));
    flush();
    wait_cycles(10);
    ready_mode = 0;

    accepted_start = accepted;
    repeat (RATE_INSERTS) begin
      logic [12:0] handle;
      handle = free_handle_in(shard, -1);
      reserved[handle] = 1'b1;
      send(make_command(OP_INSERT, handle, random.range(40, 60), random_record()));
    end
    while (accepted - accepted_start <= longint'(RATE_SKIP)) @(posedge clk);
    first = cycle;
    while (accepted - accepted_start < longint'(RATE_INSERTS)) @(posedge clk);
    rate = real'(RATE_INSERTS - 1 - RATE_SKIP) / real'(cycle - first);
    $display("NOTE parked rate: shard %0d, %0.4f commands per cycle from acceptance %0d to %0d, %0d records by then",
             shard, rate, RATE_SKIP, RATE_INSERTS - 1, records - records_start);
    $display("FIGURE parked_commands_per_cycle %0.4f", rate);
    if (rate < SHARD_RATE_MIN)
      report_error($sformatf("parked rate: %0.4f commands per cycle to one shard while D waited on the draining slot, below one per four", rate));
    drain("parked rate");
    foreach (due[i]) reserved[due[i]] = 1'b0;
    configure(REG_DIVIDER, CREDIT_DIVIDER);
  endtask

  // The refreshed flows keep the refresh's deadline. Register 0 goes to 0,
  // a tick every timebase step, so that 3,000 ticks pass within the run.
  task automatic credit_deadlines();
    longint limit;
    configure(REG_DIVIDER, 0);
    limit = cycle + longint'($ceil(real'(CREDIT_REFRESH + CREDIT_LATE_TICKS) * cycles_per_tick_now()))
          + longint'(ADMISSION_CYCLES + RECORD_CYCLES);
    foreach (race_flow[i]) begin
      while (cycle <= limit && follow_records(race_flow[i]) == 0) @(posedge clk);
    end
    wait_cycles(64);
    foreach (race_flow[i]) begin
      string name;
      name = {race_name[i], ", deadline"};
      void'(follow_records(race_flow[i]));
      if (follow_found.size() != 1) begin
        report_error($sformatf("%s: X (%h) gave %0d records, not one", name, race_flow[i], follow_found.size()));
      end else if (follow_found[0].reason != 1'b0 || follow_found[0].record != race_record[i]) begin
        report_error($sformatf("%s: X gave reason %0d record %h, not reason 0 record %h",
                               name, follow_found[0].reason, follow_found[0].record, race_record[i]));
      end else begin
        if (ticks_at_most(race_refresh[i], follow_found[0].stamp) < longint'(CREDIT_REFRESH))
          report_error($sformatf("%s: X expired at most %0d ticks after its refresh, before its timeout of %0d",
                                 name, ticks_at_most(race_refresh[i], follow_found[0].stamp), CREDIT_REFRESH));
        if (credit_ticks_least(race_refresh[i], follow_found[0].stamp) > longint'(CREDIT_REFRESH + CREDIT_LATE_TICKS))
          report_error($sformatf("%s: X expired at least %0d ticks after its refresh, late for its timeout of %0d",
                                 name, credit_ticks_least(race_refresh[i], follow_found[0].stamp), CREDIT_REFRESH));
        $display("NOTE %s: X expired %0d to %0d ticks after its refresh", name,
                 credit_ticks_least(race_refresh[i], follow_found[0].stamp), ticks_at_most(race_refresh[i], follow_found[0].stamp));
      end
    end
  endtask

  // Parking in every shard at once. Per shard, three flows with timeouts 8
  // apart expire first, so that at least one of them is freed from a fine
  // slot with bit 4 set. With del_ready low, deletes then use up the
  // credits and park flow P. Behind that, the three handles are inserted
  // again, a fresh handle is inserted, deleted and refreshed back to back,
  // and refreshes of it follow. None of these waits for a parked flow, so
  // cmd_ready must stay within the admission bound. An insert of P comes
  // last in each shard. P is live from that insert's admission, and its
  // deadline counts from there.
  localparam int PARK_FILLERS = CREDIT_RECORDS;
  localparam int PARK_EXPIRED = 3;
  localparam int PARK_SOON = 8;
  localparam int PARK_REFRESHES = 8;

  // Once del_ready rises, the merge passes the fifty or so records of the
  // eight shards one a cycle, and each shard pops its parked flow, catches up
  // its pending ticks and pops its few due flows, well within this
  localparam int PARK_RECORD_CYCLES = 128;

  task automatic credit_every_shard();
    logic [12:0] filler[SHARDS][PARK_FILLERS];
    logic [33:0] filler_record[SHARDS][PARK_FILLERS];
    logic [12:0] expired[SHARDS][PARK_EXPIRED];
    logic [33:0] expired_old[SHARDS][PARK_EXPIRED];
    logic [33:0] expired_new[SHARDS][PARK_EXPIRED];
    logic [12:0] parked[SHARDS];
    logic [33:0] parked_old[SHARDS];
    logic [33:0] parked_new[SHARDS];
    logic [12:0] fresh[SHARDS];
    logic [33:0] fresh_record[SHARDS];
    stamp_t      released;
    longint      limit;
    bit          waiting;
    int          right;
    int          settled;

    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < PARK_EXPIRED; k++) begin
        expired[s][k] = follow_handle(s);
        expired_old[s][k] = random_record();
        expired_new[s][k] = random_record();
      end
      for (int k = 0; k < PARK_FILLERS; k++) begin
        filler[s][k] = follow_handle(s);
        filler_record[s][k] = random_record();
      end
      parked[s] = follow_handle(s);
      parked_old[s] = random_record();
      parked_new[s] = random_record();
      fresh[s] = follow_handle(s);
      fresh_record[s] = random_record();
    end

    // Short flows expire, the others stay
    configure(REG_DIVIDER, 0);
    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < PARK_EXPIRED; k++)
        send(make_command(OP_INSERT, expired[s][k], 1 + 8 * k, expired_old[s][k]));
    end
    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < PARK_FILLERS; k++)
        send(make_command(OP_INSERT, filler[s][k], CREDIT_LONG, filler_record[s][k]));
      send(make_command(OP_INSERT, parked[s], CREDIT_LONG, parked_old[s]));
    end
    flush();
    limit = cycle + longint'(ADMISSION_CYCLES + RECORD_CYCLES)
          + longint'($ceil(real'(8 * PARK_EXPIRED + CREDIT_LATE_TICKS) * cycles_per_tick_now()));
    waiting = 1'b1;
    while (waiting && cycle <= limit) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int s = 0; s < SHARDS; s++) begin
        for (int k = 0; k < PARK_EXPIRED; k++) begin
          if (follow_records(expired[s][k]) == 0) waiting = 1'b1;
        end
      end
    end
    configure(REG_DIVIDER, CREDIT_DIVIDER);

    // Credits used up, then P parked
    ready_mode = 2;
    wait_cycles(4);
    for (int k = 0; k < PARK_FILLERS; k++) begin
      for (int s = 0; s < SHARDS; s++) send(make_command(OP_DELETE, filler[s][k], 0, '0));
    end
    flush();
    wait_cycles(64);
    for (int s = 0; s < SHARDS; s++) send(make_command(OP_DELETE, parked[s], 0, '0));
    flush();
    wait_cycles(32);

    // Commands that must not wait while P is parked
    admission_bound = 1'b1;
    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < PARK_EXPIRED; k++)
        send(make_command(OP_INSERT, expired[s][k], PARK_SOON, expired_new[s][k]));
    end
    for (int s = 0; s < SHARDS; s++) begin
      send(make_command(OP_INSERT, fresh[s], PARK_SOON, fresh_record[s]));
      send(make_command(OP_DELETE, fresh[s], 0, '0));
      send(make_command(OP_REFRESH, fresh[s], PARK_SOON, '0));
    end
    for (int k = 0; k < PARK_REFRESHES; k++) begin
      for (int s = 0; s < SHARDS; s++) send(make_command(OP_REFRESH, fresh[s], PARK_SOON, '0));
    end
    flush();
    wait_cycles(ADMISSION_CYCLES + 64);
    admission_bound = 1'b0;

    // P's own insert, admitted while P's record waits
    for (int s = 0; s < SHARDS; s++) send(make_command(OP_INSERT, parked[s], PARK_SOON, parked_new[s]));
    flush();
    wait_cycles(CREDIT_WAIT);
    ready_mode = 0;
    released = now_stamp();

    limit = released.cycle + longint'(ADMISSION_CYCLES + RECORD_CYCLES)
          + longint'($ceil(real'(PARK_SOON + CREDIT_LATE_TICKS) * cycles_per_tick_now()));
    waiting = 1'b1;
    while (waiting && cycle <= limit) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int s = 0; s < SHARDS; s++) begin
        if (follow_records(parked[s]) < 2 || follow_records(fresh[s]) < 1) waiting = 1'b1;
        for (int k = 0; k < PARK_EXPIRED; k++) begin
          if (follow_records(expired[s][k]) < 2) waiting = 1'b1;
        end
      end
    end
    wait_cycles(64);

    // Outcomes in acceptance order
    settled = 0;
    for (int s = 0; s < SHARDS; s++) begin
      string name;
      logic [12:0] flows[$];
      logic [33:0] records[$];
      bit good;
      name = $sformatf("parking in shard %0d", s);
      good = 1'b1;
      for (int k = 0; k < PARK_FILLERS; k++) begin
        flows.push_back(filler[s][k]);
        records.push_back(filler_record[s][k]);
      end
      check_deleted(name, flows, records, right);
      if (right != PARK_FILLERS) good = 1'b0;

      void'(follow_records(parked[s]));
      if (follow_found.size() != 2) begin
        report_error($sformatf("%s: P (%h) gave %0d records, not two", name, parked[s], follow_found.size()));
        good = 1'b0;
      end else begin
        if (follow_found[0].reason != 1'b1 || follow_found[0].record != parked_old[s]) begin
          report_error($sformatf("%s: P's first record is reason %0d record %h, not reason 1 and the old record %h",
                                 name, follow_found[0].reason, follow_found[0].record, parked_old[s]));
          good = 1'b0;
        end
        if (follow_found[1].reason != 1'b0 || follow_found[1].record != parked_new[s]) begin
          report_error($sformatf("%s: P's second record is reason %0d record %h, not reason 0 and the new record %h",
                                 name, follow_found[1].reason, follow_found[1].record, parked_new[s]));
          good = 1'b0;
        end else begin
          int errors_seen;
          errors_seen = errors;
          check_due(name, "P", follow_accepted(parked[s], OP_INSERT), PARK_SOON, follow_found[1].stamp,
                    released.cycle, PARK_RECORD_CYCLES);
          if (errors != errors_seen) good = 1'b0;
        end
      end

      for (int k = 0; k < PARK_EXPIRED; k++) begin
        void'(follow_records(expired[s][k]));
        if (follow_found.size() != 2 || follow_found[0].reason != 1'b0 || follow_found[0].record != expired_old[s][k]
            || follow_found[1].reason != 1'b0 || follow_found[1].record != expired_new[s][k]) begin
          report_error($sformatf("%s: flow %h, inserted again while P was parked, gave %0d records, not its old record %h and then its new record %h, both timeouts",
                                 name, expired[s][k], follow_found.size(), expired_old[s][k], expired_new[s][k]));
          good = 1'b0;
        end
      end

      void'(follow_records(fresh[s]));
      if (follow_found.size() != 1 || follow_found[0].reason != 1'b1 || follow_found[0].record != fresh_record[s]) begin
        report_error($sformatf("%s: fresh flow %h, inserted, deleted and refreshed while P was parked, gave %0d records, not one delete record %h",
                               name, fresh[s], follow_found.size(), fresh_record[s]));
        good = 1'b0;
      end
      if (good) settled++;
    end
    $display("NOTE parking in every shard: %0d of %0d shards right, cmd_ready low for at most %0d cycles while P was parked",
             settled, SHARDS, worst_cmd_low);
  endtask

  // The same parking episode in each shard in turn, after a core reset and
  // with the ticks stopped, must give the same records at the same offsets
  // as in shard 0. Six deletes use the shard's credits and three more park
  // their flows. An insert of the first parked flow, with a delete right
  // behind it, waits while the other two are popped, and its delete record
  // shows when it was admitted.
  localparam int PARK_TWIN_FLOWS = 9;
  localparam int PARK_TWIN_RELEASE = 200;
  localparam int PARK_TWIN_END = 300;

  task automatic credit_twins();
    int          index[PARK_TWIN_FLOWS] = '{5, 78, 131, 200, 262, 343, 417, 514, 627};
    logic [45:0] reference[$];

    core_reset(0, CREDIT_DIVIDER);
    configure(REG_ENABLE, 0);
    wait_cycles(64);
    for (int shard = 0; shard < SHARDS; shard++) begin
      logic [12:0] handle[PARK_TWIN_FLOWS];
      foreach (handle[i]) handle[i] = handle_at(shard, index[i]);

      twin_start = cycle + 20;
      foreach (twin_ready[i]) twin_ready[i] = (i < 40 || i >= PARK_TWIN_RELEASE);
      foreach (handle[i])
        schedule_command(twin_start + longint'(i), make_command(OP_INSERT, handle[i], 100, random_record()));
      for (int i = 0; i < CREDIT_RECORDS; i++)
        schedule_command(twin_start + 60 + longint'(i), make_command(OP_DELETE, handle[i], 0, '0));
      for (int i = CREDIT_RECORDS; i < PARK_TWIN_FLOWS; i++)
        schedule_command(twin_start + 100 + longint'(i), make_command(OP_DELETE, handle[i], 0, '0));
      schedule_command(twin_start + 120, make_command(OP_INSERT, handle[CREDIT_RECORDS], 100, random_record()));
      schedule_command(twin_start + 121, make_command(OP_DELETE, handle[CREDIT_RECORDS], 0, '0));
      twin_seen.delete();
      while (cycle < twin_start) @(posedge clk);
      twin_capture = 1'b1;
      ready_mode = 3;
      while (cycle < twin_start + longint'(PARK_TWIN_END)) @(posedge clk);
      ready_mode = 0;
      twin_capture = 1'b0;
      flush();
      wait_cycles(32);

      if (twin_seen.size() != PARK_TWIN_FLOWS + 1)
        report_error($sformatf("parking twins: shard %0d sent %0d records, not %0d", shard, twin_seen.size(), PARK_TWIN_FLOWS + 1));
      if (shard == 0) begin
        reference = twin_seen;
      end else begin
        int count;
        count = (twin_seen.size() < reference.size()) ? twin_seen.size() : reference.size();
        for (int i = 0; i < count; i++) begin
          if ({twin_seen[i][45:13], twin_seen[i][9:0]} != {reference[i][45:13], reference[i][9:0]}) begin
            report_error($sformatf("parking twins: record %0d of shard %0d is reason %0d index %0d at cycle %0d, shard 0 sent reason %0d index %0d at cycle %0d",
                                   i, shard, twin_seen[i][13], twin_seen[i][9:0], twin_seen[i][45:14],
                                   reference[i][13], reference[i][9:0], reference[i][45:14]));
            break;
          end
        end
      end
      $display("NOTE parking twins: shard %0d sent %0d records, the last at cycle %0d of its episode", shard,
               twin_seen.size(), (twin_seen.size() > 0) ? int'(twin_seen[$][45:14]) : -1);
    end
  endtask

  task automatic run_credits();
    int own;
    int delete_shard;
    watchdog_cycles = 160000;
    start_up(CREDIT_DIVIDER);
    ready_mode = 0;
    admission_bound = 1'b1;
    own = random.below(SHARDS);
    credit_race("own shard", own, own, 2);
    delete_shard = random.below(SHARDS);
    credit_race("other shard", (delete_shard + 1 + random.below(SHARDS - 1)) % SHARDS, delete_shard, 10);
    reinsert_own_shard(random.below(SHARDS));
    delete_shard = random.below(SHARDS);
    reinsert_other_shard("reinsert, other shard", delete_shard, (delete_shard + 1 + random.below(SHARDS - 1)) % SHARDS, 1'b0);
    credit_insert("insert after delete", random.below(SHARDS));
    waiting_updates("refresh and insert while waiting", random.below(SHARDS));

    // Held commands: cmd_ready may stay low while a hold lasts
    admission_bound = 1'b0;
    delete_shard = random.below(SHARDS);
    reinsert_other_shard("held delete, other shard", delete_shard, (delete_shard + 1 + random.below(SHARDS - 1)) % SHARDS, 1'b1);
    third_insert("third reinsert", random.below(SHARDS));
    waiting_delete("delete while waiting", random.below(SHARDS));
    credit_deadlines();
    credit_every_shard();
    drain("credits");
    parked_rate(random.below(SHARDS));
    credit_twins();
    drain("parking twins");
  endtask

  // Tracker figures: the most entries valid, dirty and in use at once, and
  // the highest entry index written, in the busiest shard
  task automatic report_occupancy();
    int peak_valid;
    int peak_dirty;
    int peak_in_use;
    int highest;
    int distinct;
    if (tracker_entries == 0) begin
      $display("NOTE no tracker watch in this build, so the tracker figures are not measured");
      return;
    end
    peak_valid = 0;
    peak_dirty = 0;
    peak_in_use = 0;
    highest = -1;
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (tracker_highest[shard] >= 0)
        $display("NOTE tracker of shard %0d: at most %0d entries valid, %0d dirty and %0d in use, highest entry %0d",
                 shard, tracker_peak_valid[shard], tracker_peak_dirty[shard], tracker_peak_in_use[shard],
                 tracker_highest[shard]);
      if (tracker_over_bound[shard] > 0)
        report_error($sformatf("tracker of shard %0d: more than %0d entries in use or %0d dirty in %0d cycles",
                               shard, tracker_bound, tracker_dirty_bound, tracker_over_bound[shard]));
      if (tracker_peak_valid[shard] > peak_valid) peak_valid = tracker_peak_valid[shard];
      if (tracker_peak_dirty[shard] > peak_dirty) peak_dirty = tracker_peak_dirty[shard];
      if (tracker_peak_in_use[shard] > peak_in_use) peak_in_use = tracker_peak_in_use[shard];
      if (tracker_highest[shard] > highest) highest = tracker_highest[shard];
    end
    $display("FIGURE tracker_entries %0d", tracker_entries);
    $display("FIGURE tracker_peak_valid %0d", peak_valid);
    $display("FIGURE tracker_peak_dirty %0d", peak_dirty);
    $display("FIGURE tracker_peak_entries %0d", peak_in_use);
    $display("FIGURE tracker_highest_entry %0d", highest);
    distinct = 0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (tracker_distinct[shard] > distinct) distinct = tracker_distinct[shard];
    end
    $display("FIGURE tracker_distinct_entries %0d", distinct);
    $display("FIGURE tracker_read_share %0.4f", tracker_read_share());
  endtask

  initial begin
    clear_occupancy();
  end

  initial begin
    foreach (shard_pops[s]) shard_pops[s] = 0;
    foreach (shard_commands[s]) shard_commands[s] = 0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 7919 + longint'(test_name.len()));
    foreach (reserved[h]) reserved[h] = 1'b0;
    foreach (frozen[h]) frozen[h] = 1'b0;
    foreach (followed[h]) followed[h] = 1'b0;
    model.admission_cycles = ADMISSION_CYCLES;
    model.record_cycles = RECORD_CYCLES;
    model.late_base = LATE_BASE;
    model.late_per_flow = LATE_PER_FLOW;
    $display("NOTE run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    check_hash();

    case (test_name)
      "workload":     run_workload();
      "shard":        run_shard();
      "burst":        run_burst();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "hazards":      run_hazards();
      "wheel":        run_wheel();
      "config":       run_config();
      "turn":         run_turn();
      "bank":         run_bank();
      "tracker":      run_tracker();
      "commit":       run_commit();
      "twins":        run_twins();
      "credits":      run_credits();
      default:        give_up($sformatf("unknown run %s", test_name));
    endcase

    $display("NOTE %0d cycles, %0d commands accepted, %0d records checked, %0d core resets, worst lateness %0d cycles",
             cycle, accepted, records, resets_seen, model.worst_lateness);
    report_occupancy();
    if (errors == 0 && model.unsettled() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d handles unsettled", errors, model.unsettled());
    end
    $finish;
  end

endmodule
