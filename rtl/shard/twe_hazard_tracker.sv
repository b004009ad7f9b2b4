// Hazard tracker: admission of one operation into the link pipe, and the node store's write-back buffer
// and cache. We admit the chosen candidate only when it does not touch a node of the operation ahead of it,
// whose nodes (X, P, N, H) come in from the link pipe, partly straight from the node macro in the cycle
// that operation learns them. Each entry holds a node index and that node's newest word, dirty until it
// retires to its bank oldest first and then kept as a clean copy. Reads take the entry's word on a hit,
// later writes merge into it, and a missing word takes the next free entry in rotation.
module twe_hazard_tracker
  import twe_shard_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Candidates
  input  logic                          command_request,
  input  logic [9:0]                    command_node,
  input  popper_kind_t                  popper_request,
  input  link_t                         popper_node,

  // Operation ahead in the pipe
  input  logic                          pipe_open,
  input  logic                          back_valid,
  input  logic [9:0]                    back_node,
  input  link_t                         back_prev,
  input  link_t                         back_next,
  input  link_t                         back_head,
  input  logic                          back_writes_registers,

  // Admission
  output logic                          chosen_popper,
  output logic                          admit_command,
  output logic                          admit_popper,
  output popper_kind_t                  admit_popper_kind,
  output logic [ENTRIES-1:0]            admit_hit,
  output node_t                         admit_word,
  output logic [ENTRIES-1:0]            written,

  // Lookups in the learning cycle
  input  link_t                         lookup_prev,
  input  link_t                         lookup_next,
  input  link_t                         lookup_head,
  output logic [ENTRIES-1:0]            prev_hit,
  output logic [ENTRIES-1:0]            next_hit,
  output logic [ENTRIES-1:0]            head_hit,

  // Pending words for the write stage
  input  logic [ENTRIES-1:0]            read_prev_hit,
  input  logic [ENTRIES-1:0]            read_next_hit,
  input  logic [ENTRIES-1:0]            read_head_hit,
  output node_t                         read_prev_word,
  output node_t                         read_next_word,
  output node_t                         read_head_word,

  // Write stage, ports in the order X, P, N, H
  input  logic [3:0]                    write_enable,
  input  logic [3:0][9:0]               write_node,
  input  node_t [3:0]                   write_word,
  input  logic [3:0][ENTRIES-1:0]       write_hit,
  input  logic [3:0]                    write_direct,
  input  logic                          write_watch,

  // X lookup of the operation in the read stage, whose entry the write stage skips
  input  logic                          lookup_valid,
  input  logic [ENTRIES-1:0]            lookup_hold,

  output logic                          room,

  // Retirement, one word a bank a cycle, always granted
  output logic [3:0]                    retire_valid,
  output logic [3:0][7:0]               retire_address,
  output node_t [3:0]                   retire_word,

  output logic                          clean,
  output logic                          watch_pending
);

  // Entries
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_dirty;
  logic [ENTRIES-1:0]       entry_watch;
  logic [ENTRIES-1:0][9:0] entry_node;
  node_t [ENTRIES-1:0]      entry_word;

  // Age order of dirty entries: older_below[i][j], i < j, means entry i became dirty before entry j
  logic [ENTRIES-1:0]       older_below [ENTRIES];
  logic [ENTRIES-1:0]       older [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = older_below[i][j];
        end else if (i > j) begin
          older[i][j] = ~older_below[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Lookup of one key against every entry, and the word of the entry hit
  function automatic logic [ENTRIES-1:0] match(input link_t key, input logic [ENTRIES-1:0] valid,
                                               input logic [ENTRIES-1:0][9:0] nodes);
    logic [ENTRIES-1:0] hit;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = key.valid & valid[i] & (nodes[i] == key.index);
    end
    return hit;
  endfunction

  function automatic node_t select_word(input logic [ENTRIES-1:0] hit, input node_t [ENTRIES-1:0] words);
    node_t word;
    word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word = word | (hit[i] ? words[i] : '0);
    end
    return word;
  endfunction

  function automatic logic touches(input link_t node, input link_t other);
    return node.valid & other.valid & (node.index == other.index);
  endfunction

  // Candidate choice: when both wait, commands take two slots in three
  logic [1:0]   command_streak;
  logic         popper_wanted;
  logic         choose_popper;
  link_t        chosen_node;
  logic         chosen_request;
  logic         hazard;
  logic         admit;

  assign popper_wanted = popper_request != POPPER_NONE;
  assign choose_popper = popper_wanted & (~command_request | (command_streak == 2'd2));
  assign chosen_request = command_request | popper_wanted;

  always_comb begin
    if (choose_popper) begin
      chosen_node = popper_node;
    end else begin
      chosen_node = '{valid: 1'b1, index: command_node};
    end
  end

  // Stall decision against the operation ahead
  always_comb begin
    hazard = 1'b0;
    if (back_valid) begin
      hazard = touches(chosen_node, '{valid: 1'b1, index: back_node});
      hazard = hazard | touches(chosen_node, back_prev);
      hazard = hazard | touches(chosen_node, back_next);
      hazard = hazard | touches(chosen_node, back_head);
      hazard = hazard | (choose_popper & back_writes_registers);
    end
  end

  assign admit = pipe_open & chosen_request & ~hazard;
  assign chosen_popper = choose_popper;
  assign admit_command = admit & ~choose_popper;
  assign admit_popper = admit & choose_popper;
  assign admit_popper_kind = popper_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_streak <= 2'd0;
    end else if (admit_popper) begin
      command_streak <= 2'd0;
    end else if (admit_command && command_streak != 2'd2) begin
      command_streak <= command_streak + 2'd1;
    end
  end

  // Lookups
  assign admit_hit = match(chosen_node, entry_valid, entry_node);
  assign admit_word = select_word(admit_hit, entry_word);
  assign prev_hit = match(lookup_prev, entry_valid, entry_node);
  assign next_hit = match(lookup_next, entry_valid, entry_node);
  assign head_hit = match(lookup_head, entry_valid, entry_node);
  assign read_prev_word = select_word(read_prev_hit, entry_word);
  assign read_next_word = select_word(read_next_hit, entry_word);
  assign read_head_word = select_word(read_head_hit, entry_word);

  // Allocation of the write stage's missing words, in rotation from the pointer. An entry is free when it is
  // clean, not hit by another word of this write and not held by a lookup.
  //
  // The four free entries next in rotation are found one cycle ahead and registered, since a search over
  // every entry does not fit behind the write stage's own decode. Writes are at least two cycles apart, so
  // the cycle ahead sees no write. It counts the words that retire in it as clean, and the entries that the
  // room rule counts as held as taken. The write stage then skips the candidates that its own words hit.
  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [POINTER_BITS-1:0]       pointer;
  logic [POINTER_BITS-1:0]       pointer_next;
  logic [ENTRIES-1:0]            from_pointer;
  logic [ENTRIES-1:0]            retired;
  logic [ENTRIES-1:0]            room_held;
  logic [ENTRIES-1:0]            ahead_free;
  logic [3:0][ENTRIES-1:0]       ahead_pick;
  logic [3:0][ENTRIES-1:0]       candidate;
  logic [3:0][POINTER_BITS-1:0]  candidate_index;
  logic [3:0][POINTER_BITS-1:0]  ahead_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      from_pointer[i] = i >= pointer;
    end
    ahead_free = ~(entry_dirty & ~retired) & ~room_held;
  end

  // Free entries before each place in rotation order, counted to four as a thermometer: entries from the
  // pointer up take places 0 to ENTRIES-1, those below it places ENTRIES to 2*ENTRIES-1
  localparam int PLACES = 2 * ENTRIES;
  localparam int LEVELS = $clog2(PLACES);

  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  logic [PLACES-1:0]             place_free;
  logic [3:0]                    prefix [LEVELS+1][PLACES];
  logic [PLACES-1:0][3:0] free_before;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      place_free[i] = ahead_free[i] & from_pointer[i];
      place_free[ENTRIES + i] = ahead_free[i] & ~from_pointer[i];
    end

    for (int place = 0; place < PLACES; place++) begin
      prefix[0][place] = {3'b000, place_free[place]};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int place = 0; place < PLACES; place++) begin
        if (place >= (1 << level)) begin
          prefix[level + 1][place] = add_counts(prefix[level][place], prefix[level][place - (1 << level)]);
        end else begin
          prefix[level + 1][place] = prefix[level][place];
        end
      end
    end

    free_before[0] = '0;
    for (int place = 1; place < PLACES; place++) begin
      free_before[place] = prefix[LEVELS][place - 1];
    end

    for (int k = 0; k < 4; k++) begin
      ahead_index[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        logic upper;
        logic lower;
        upper = place_free[i] & (k == 0 ? 1'b1 : free_before[i][k - 1]) & ~free_before[i][k];
        lower = place_free[ENTRIES + i] & (k == 0 ? 1'b1 : free_before[ENTRIES + i][k - 1])
              & ~free_before[ENTRIES + i][k];
        ahead_pick[k][i] = upper | lower;
        ahead_index[k] = ahead_index[k] | (ahead_pick[k][i] ? POINTER_BITS'(i) : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= ahead_pick;
    candidate_index <= ahead_index;
  end

  // The k-th missing word takes the k-th candidate that no word of this write hits
  logic [3:0][ENTRIES-1:0] port_entry;
  logic [ENTRIES-1:0]      taken;
  logic [3:0]              missing;
  logic [3:0]              usable;
  logic [3:0][2:0]         usable_rank;
  logic [3:0][2:0]         missing_rank;
  logic [2:0]              missing_count;
  logic                    overflow;

  always_comb begin
    taken = '0;
    for (int w = 0; w < 4; w++) begin
      if (write_enable[w]) begin
        taken = taken | write_hit[w];
      end
    end

    for (int k = 0; k < 4; k++) begin
      usable[k] = (|candidate[k]) & ~(|(candidate[k] & taken));
    end
    usable_rank[0] = 3'd0;
    for (int k = 1; k < 4; k++) begin
      usable_rank[k] = usable_rank[k - 1] + {2'b00, usable[k - 1]};
    end

    missing_count = '0;
    for (int w = 0; w < 4; w++) begin
      missing[w] = write_enable[w] & ~(|write_hit[w]);
      missing_rank[w] = missing_count;
      missing_count = missing_count + {2'b00, missing[w]};
    end

    overflow = 1'b0;
    pointer_next = pointer;
    for (int w = 0; w < 4; w++) begin
      port_entry[w] = write_enable[w] ? write_hit[w] : '0;
      if (missing[w]) begin
        for (int k = 0; k < 4; k++) begin
          if (usable[k] && usable_rank[k] == missing_rank[w]) begin
            port_entry[w] = candidate[k];
          end
        end
        overflow = overflow | ~(|port_entry[w]);
      end
    end

    // The pointer moves past the last candidate taken
    for (int k = 0; k < 4; k++) begin
      if (usable[k] && missing_count != 3'd0 && usable_rank[k] == missing_count - 3'd1) begin
        pointer_next = (candidate_index[k] == POINTER_BITS'(ENTRIES - 1)) ? '0 : candidate_index[k] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // Room for the four words of one write stage. An entry that a lookup holds, or that the candidate's
  // admission lookup hits, counts as used, since the read stage may hold it when the write comes.
  logic [$clog2(ENTRIES+1)-1:0] free_count;

  assign room_held = lookup_valid ? lookup_hold : admit_hit;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + {{($clog2(ENTRIES+1)-1){1'b0}}, ~entry_dirty[i] & ~room_held[i]};
    end
  end

  assign room = free_count >= 4;

  // Retirement choice per bank, oldest dirty word first
  logic [3:0][ENTRIES-1:0] retire_pick;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ENTRIES-1:0] candidate;
      for (int i = 0; i < ENTRIES; i++) begin
        candidate[i] = entry_dirty[i] & (entry_node[i][1:0] == b[1:0]);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        logic younger;
        younger = 1'b0;
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != i) begin
            younger = younger | (candidate[j] & older[j][i]);
          end
        end
        retire_pick[b][i] = candidate[i] & ~younger;
      end
      retire_valid[b] = |candidate;
      retire_address[b] = '0;
      retire_word[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        retire_address[b] = retire_address[b] | (retire_pick[b][i] ? entry_node[i][9:2] : 8'd0);
        retire_word[b] = retire_word[b] | (retire_pick[b][i] ? entry_word[i] : '0);
      end
    end
  end

  // Entry state
  logic [ENTRIES-1:0] written_dirty;
  logic [ENTRIES-1:0] becomes_dirty;

  always_comb begin
    written = '0;
    written_dirty = '0;
    for (int w = 0; w < 4; w++) begin
      written = written | port_entry[w];
      if (!write_direct[w]) begin
        written_dirty = written_dirty | port_entry[w];
      end
    end
    retired = '0;
    for (int b = 0; b < 4; b++) begin
      retired = retired | retire_pick[b];
    end
    becomes_dirty = written_dirty & ~entry_dirty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_watch <= '0;
    end else begin
      entry_valid <= entry_valid | written;
      entry_dirty <= (entry_dirty & ~retired & ~written) | written_dirty;
      entry_watch <= (entry_watch & ~retired & ~written) | (written_dirty & {ENTRIES{write_watch}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (becomes_dirty[j]) begin
          older_below[i][j] <= 1'b1;
        end else if (becomes_dirty[i]) begin
          older_below[i][j] <= 1'b0;
        end
      end
    end
  end

  // Node words, each entry on its own gated clock
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_clk;
    node_t  next_word;
    logic [9:0] next_node;

    twe_clock_gate u_gate (
      .clk       (clk),
      .enable    (written[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_comb begin
      next_word = '0;
      next_node = '0;
      for (int w = 0; w < 4; w++) begin
        next_word = next_word | (port_entry[w][i] ? write_word[w] : '0);
        next_node = next_node | (port_entry[w][i] ? write_node[w] : 10'd0);
      end
    end

    node_t      word;
    logic [9:0] node;

    always_ff @(posedge entry_clk) begin
      word <= next_word;
      node <= next_node;
    end

    assign entry_word[i] = word;
    assign entry_node[i] = node;
  end

  assign clean = ~(|entry_dirty);
  assign watch_pending = |(entry_watch & entry_dirty);

  // Checks start once the reset has been low for four cycles
  // The start values are for simulation alone, so that no check judges the unknown or random state
  // before the first reset. In a gate-level run of the top, the reset registers in front of this
  // one start random and can show a low of up to three cycles before the reset arrives. Only
  // assertions read this flag, and synthesis removes it.
  logic       reset_seen = 1'b0;
  logic [1:0] reset_length = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_length <= 2'd0;
    end else if (reset_length != 2'd3) begin
      reset_length <= reset_length + 2'd1;
    end
    if (!rst_n && reset_length == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  logic write_seen = 1'b0;

  always_ff @(posedge clk) begin
    write_seen <= |write_enable;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!overflow)
        else $error("tracker overflow: a written word found no free entry");
      assert (pointer < ENTRIES)
        else $error("tracker: rotation pointer %0d out of range", pointer);
      assert (!(|write_enable && write_seen))
        else $error("tracker: write stages in two cycles in a row");
      for (int w = 0; w < 4; w++) begin
        if (missing[w]) begin
          assert ((port_entry[w] & (entry_dirty | (lookup_valid ? lookup_hold : '0))) == '0)
            else $error("tracker: a missing word took a dirty or held entry");
        end
      end
      for (int w = 0; w < 4; w++) begin
        for (int v = w + 1; v < 4; v++) begin
          assert ((port_entry[w] & port_entry[v]) == '0)
            else $error("tracker: two write ports on one entry");
        end
      end
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0(retire_pick[b]))
          else $error("tracker: more than one word retires to bank %0d", b);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_node[i] == entry_node[j]))
            else $error("tracker: node %0d held twice", entry_node[i]);
        end
      end
    end
  end

endmodule
