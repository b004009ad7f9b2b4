// Link pipe: unlink, relink and cascade moves over the node store and the list heads.
// An admitted operation reads X and the head of its new list (read stage), learns X's neighbours P and N
// and the head H of its new list and reads those that miss the tracker (neighbour stage, one or more cycles
// as the banks allow), and then writes every changed word into the tracker and, where the bank is free,
// straight into the node store (write stage). The next operation may read X early, but it enters the neighbour stage only after
// the write cycle of the one ahead, so its neighbour reads always see the words written before it.
// A delete that finds no expiry credit parks its flow on the draining fine slot instead of waiting, and
// the popper sends the record later. An insert that finds its flow parked waits in an entry of its own,
// and the pop of the parked flow sends the old record and links the flow with the insert's deadline.
module twe_link_pipe
  import twe_pkg::*;
  import twe_shard_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              init_active,
  input  logic [7:0]                        init_address,

  // Command queue
  input  logic                              command_valid,
  input  logic [REQ_BITS-1:0]               command_data,
  output logic                              command_take,
  input  logic                              command_lone,
  output logic                              command_done,
  output logic                              command_waits,

  // Wheel
  input  logic [13:0]                       wheel_time,
  input  logic [8:0]                        offset,
  input  logic                              cascade_active,
  output logic                              advance,
  output logic                              advance_hold,

  // Head reads and writes
  output logic                              fine_read,
  output logic [7:0]                        fine_read_slot,
  output logic                              fine_read_bypass,
  input  link_t                             fine_read_head,
  output logic                              coarse_read,
  output logic [5:0]                        coarse_read_slot,
  output logic                              coarse_read_bypass,
  input  link_t                             coarse_read_head,
  output logic [1:0]                        head_write,
  output head_target_t [1:0]                head_write_target,
  output logic [1:0]                        head_write_level,
  output logic [1:0][7:0]                   head_write_slot,
  output link_t [1:0]                       head_write_value,
  output logic                              advance_load,
  output logic                              advance_load_coarse,
  output link_t                             advance_fine_head,
  output link_t                             advance_coarse_head,
  input  logic                              head_room,

  // Popper
  input  logic                              credit_available,
  output logic                              admit_delete,
  output logic                              release_credit,
  output logic                              record_access,
  output logic                              record_write,
  output logic [9:0]                        record_node,
  output logic [33:0]                       record_data,
  output logic                              emit,
  output logic                              emit_reason,
  output logic [9:0]                        emit_node,
  output logic                              advance_in_flight,

  // Tracker
  output logic                              command_request,
  output logic [9:0]                        command_node,
  input  logic                              chosen_popper,
  input  popper_kind_t                      popper_request,
  input  link_t                             popper_node,
  output logic                              pipe_open,
  output logic                              back_valid,
  output logic [9:0]                        back_node,
  output link_t                             back_prev,
  output link_t                             back_next,
  output link_t                             back_head,
  output logic                              back_writes_registers,
  input  logic                              admit_command,
  input  logic                              admit_popper,
  input  popper_kind_t                      admit_popper_kind,
  input  logic [TRACKER_ENTRIES-1:0]        admit_hit,
  input  node_t                             admit_word,
  input  logic [TRACKER_ENTRIES-1:0]        written,
  output link_t                             lookup_prev,
  output link_t                             lookup_next,
  output link_t                             lookup_head,
  input  logic [TRACKER_ENTRIES-1:0]        prev_hit,
  input  logic [TRACKER_ENTRIES-1:0]        next_hit,
  input  logic [TRACKER_ENTRIES-1:0]        head_hit,
  output logic [TRACKER_ENTRIES-1:0]        read_prev_hit,
  output logic [TRACKER_ENTRIES-1:0]        read_next_hit,
  output logic [TRACKER_ENTRIES-1:0]        read_head_hit,
  input  node_t                             read_prev_word,
  input  node_t                             read_next_word,
  input  node_t                             read_head_word,
  output logic [3:0]                        write_enable,
  output logic [3:0][9:0]                   write_node,
  output node_t [3:0]                       write_word,
  output logic [3:0][TRACKER_ENTRIES-1:0]   write_hit,
  output logic [3:0]                        write_direct,
  output logic                              write_watch,
  output logic                              lookup_valid,
  output logic [TRACKER_ENTRIES-1:0]        lookup_hold,
  input  logic                              tracker_room,
  input  logic [3:0]                        retire_valid,
  input  logic [3:0][7:0]                   retire_address,
  input  node_t [3:0]                       retire_word,
  input  logic                              tracker_clean,
  input  logic                              watch_pending,

  // Node store
  output logic [3:0]                        node_ce,
  output logic [3:0]                        node_we,
  output logic [3:0][7:0]                   node_addr,
  output logic [3:0][63:0]                  node_wdata,
  input  logic [3:0][63:0]                  node_rdata
);

  // A parked flow is linked on the draining slot but not live, and its residual is the complement of
  // its slot. Every other node of a fine slot, live or free, has its residual equal to its slot, so the
  // mark costs no bit of the node word and no decision of the write path changes.
  function automatic logic parked(input node_t word);
    return ~word.live & (word.level == LEVEL_FINE) & (word.residual != word.slot);
  endfunction

  // Command register

  logic                 command_held;
  logic [1:0]           held_op;
  logic [9:0]           held_node;
  logic [13:0]          held_timeout;
  logic [33:0]          held_record;
  logic                 held_lone;
  logic                 held_drop;
  logic                 read_go;

  assign command_take = command_valid & ~command_held;
  assign held_drop = command_held & (held_op == 2'd3);
  assign command_done = admit_command | held_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_held <= 1'b0;
      held_lone <= 1'b0;
    end else begin
      command_held <= (command_held & ~command_done) | command_take;
      held_lone <= command_take & command_lone;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      held_op <= command_data[59:58];
      held_node <= command_data[57:48];
      held_timeout <= command_data[47:34];
      held_record <= command_data[33:0];
    end
  end

  // Back of the pipe, as the entries and the bucket port see it
  logic                      back_first;
  op_t                       back_op;
  logic [9:0]                back_x;

  // Waiting inserts
  // An insert whose X is parked takes an entry, since its record must not overwrite the parked flow's
  // record before the pop has read it. Refreshes and inserts of that handle update the entry at their
  // admission, and a delete of it waits in the register for the pop. While both entries are taken, an
  // insert of another handle waits in the register. While one is taken, an insert is not admitted in
  // the cycle in which the insert ahead learns its X, so that it never finds both taken.
  localparam int WAITING = 2;

  logic [WAITING-1:0]        wait_valid;
  logic [WAITING-1:0][9:0]   wait_node;
  logic [WAITING-1:0]        wait_level;
  logic [WAITING-1:0][7:0]   wait_slot;
  logic [WAITING-1:0][7:0]   wait_residual;
  logic [WAITING-1:0][33:0]  wait_record;
  logic [WAITING-1:0]        command_match;
  logic [WAITING-1:0]        pop_match;
  logic [WAITING-1:0]        wait_take;
  logic                      insert_settling;
  logic                      command_blocked;
  logic                      absorb;
  logic                      absorbed;
  logic                      pop_completes;

  // The register's match against the entries is kept in flops, since the request feeds the admission
  // loop. It is written from the entries' and the register's next contents.
  logic [WAITING-1:0] wait_valid_next;
  logic [9:0]         held_node_next;

  always_comb begin
    held_node_next = command_take ? command_data[57:48] : held_node;
    for (int k = 0; k < WAITING; k++) begin
      pop_match[k] = wait_valid[k] & (wait_node[k] == popper_node.index);
      wait_valid_next[k] = wait_take[k] | (wait_valid[k] & ~(admit_popper & pop_completes & pop_match[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_match <= '0;
    end else begin
      for (int k = 0; k < WAITING; k++) begin
        command_match[k] <= wait_valid_next[k] & ((wait_take[k] ? back_x : wait_node[k]) == held_node_next);
      end
    end
  end

  assign command_blocked = ((held_op == REQ_DELETE) & (|command_match))
                         | ((held_op == REQ_INSERT) & ~(|command_match) & (&wait_valid));
  assign insert_settling = (|wait_valid) & back_valid & back_first & (back_op == OP_INSERT);
  assign absorb = (|command_match) & ((held_op == REQ_INSERT) | (held_op == REQ_REFRESH));
  assign absorbed = admit_command & absorb;
  assign pop_completes = popper_request == POPPER_POP & (|pop_match);

  assign command_request = command_held & ~held_drop & ~init_active & ~command_blocked
                         & ~((held_op == REQ_INSERT) & insert_settling);
  assign command_waits = command_held & ~held_drop & ~init_active & command_blocked;
  assign command_node = held_node;

  // The wheel holds its advance while a command waits, and until the commands accepted before the wait
  // ended have left the register: at most one there, eight on request credits and two in the ingress.
  logic [3:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (command_waits) begin
      hold_count <= 4'd11;
    end else if (!command_held && !command_valid) begin
      hold_count <= '0;
    end else if (command_done && hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign advance_hold = command_waits | (hold_count != '0);

  // Placement of the deadline T + p + t, with the offset T[7:0] + p kept by the wheel
  logic [13:0] timeout;
  logic [9:0]  sum_low;
  logic [6:0]  sum_high;
  logic        place_fine;
  logic        place_clamp;
  logic [6:0]  clamped_high;
  logic [5:0]  coarse_slot;
  logic        place_level;
  logic [7:0]  place_slot;
  logic [7:0]  place_residual;

  always_comb begin
    timeout = (held_timeout == 14'd0) ? 14'd1 : held_timeout;
    sum_low = {1'b0, offset} + {2'b00, timeout[7:0]};
    sum_high = {1'b0, timeout[13:8]} + {5'd0, sum_low[9:8]};
    place_fine = sum_high == 7'd0;
    if (cascade_active) begin
      place_clamp = sum_high >= 7'd64;
      clamped_high = place_clamp ? 7'd63 : sum_high;
    end else begin
      place_clamp = sum_high >= 7'd65;
      clamped_high = place_clamp ? 7'd64 : sum_high;
    end
    place_residual = place_clamp ? 8'hFF : sum_low[7:0];
    coarse_slot = wheel_time[13:8] + clamped_high[5:0];
    place_level = place_fine ? LEVEL_FINE : LEVEL_COARSE;
    place_slot = place_fine ? sum_low[7:0] : {2'b00, coarse_slot};
  end

  // Read stage

  logic                         read_valid;
  op_t                          read_op;
  logic [9:0]                   read_node;
  logic                         read_level;
  logic [7:0]                   read_slot;
  logic [7:0]                   read_residual;
  logic [33:0]                  read_record;
  logic                         read_reinsert;
  logic [TRACKER_ENTRIES-1:0]   read_hit;
  node_t                        read_word;
  logic                         read_watch;
  logic                         read_try;
  logic                         read_have;
  logic                         x_arriving;
  logic                         x_request;
  logic                         x_grant;
  node_t                        x_current;
  logic                         admit;
  logic [3:0]                   write_claim;

  // Back of the pipe: the neighbour and write stages
  logic                         back_write;
  logic                         back_head_cycle;
  logic                         back_learned;

  assign admit = admit_command | admit_popper;

  // A refresh that arrived with the queue empty and finds the pipe empty is watched for the commit bound
  logic watch_start;

  assign watch_start = admit_command & ~absorb & held_lone & ~back_valid & tracker_clean & (held_op == REQ_REFRESH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_watch <= 1'b0;
      x_arriving <= 1'b0;
    end else begin
      read_valid <= (read_valid & ~read_go) | (admit & ~absorbed);
      if (!read_valid) begin
        read_watch <= watch_start;
      end
      x_arriving <= x_grant & ~read_go;
    end
  end

  // The read stage follows the candidates until one is admitted. A clean entry that the write stage
  // takes over loses its hit, and the word captured with it stays good.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_hit <= read_hit & ~written;
      read_have <= read_have | x_arriving;
      if (x_arriving) begin
        read_word <= node_t'(node_rdata[read_node[1:0]][NODE_BITS-1:0]);
      end
    end else begin
      if (chosen_popper) begin
        case (popper_request)
          POPPER_POP: read_op <= OP_POP;
          POPPER_CASCADE: read_op <= OP_CASCADE;
          default: read_op <= OP_ADVANCE;
        endcase
        read_node <= popper_node.index;
        read_reinsert <= pop_completes;
      end else begin
        case (held_op)
          REQ_INSERT: read_op <= OP_INSERT;
          REQ_REFRESH: read_op <= OP_REFRESH;
          default: read_op <= credit_available ? OP_DELETE : OP_PARK;
        endcase
        read_node <= held_node;
        read_reinsert <= 1'b0;
      end
      if (chosen_popper) begin
        read_level <= LEVEL_FINE;
        read_slot <= wheel_time[7:0];
        read_residual <= wheel_time[7:0];
        read_record <= held_record;
        for (int k = 0; k < WAITING; k++) begin
          if (pop_match[k]) begin
            read_level <= wait_level[k];
            read_slot <= wait_slot[k];
            read_residual <= wait_residual[k];
            read_record <= wait_record[k];
          end
        end
      end else if (held_op == REQ_DELETE) begin
        read_level <= LEVEL_FINE;
        read_slot <= wheel_time[7:0];
        read_residual <= ~wheel_time[7:0];
        read_record <= held_record;
      end else begin
        read_level <= place_level;
        read_slot <= place_slot;
        read_residual <= place_residual;
        read_record <= held_record;
      end
      read_hit <= admit_hit & ~written;
      read_have <= |admit_hit;
      read_word <= admit_word;
    end
  end

  // X is read from its bank in the first free cycle, also while the operation ahead still reads its
  // neighbours; the read stage holds the word until that operation writes.
  logic [3:0] neighbour_use;

  logic [3:0] first_claim;

  assign x_request = read_valid & ~read_have & ~x_arriving & (read_op != OP_ADVANCE);
  assign x_grant = x_request & ~retire_valid[read_node[1:0]] & ~neighbour_use[read_node[1:0]]
                 & ~first_claim[read_node[1:0]];
  assign lookup_valid = read_valid;
  assign lookup_hold = read_hit;
  assign x_current = x_arriving ? node_t'(node_rdata[read_node[1:0]][NODE_BITS-1:0]) : read_word;
  assign read_try = read_valid & ~(back_valid & ~back_write);
  assign read_go = read_try & (read_have | x_arriving | x_grant | (read_op == OP_ADVANCE));

  // Head reads: the new list of a command, the two heads an advance loads, the cascade target
  logic read_is_link;

  assign read_is_link = (read_op == OP_INSERT) | (read_op == OP_REFRESH) | (read_op == OP_PARK)
                      | ((read_op == OP_POP) & read_reinsert);

  // Bucket records
  // Deletes and pops read in the read stage. An insert writes in its first neighbour cycle, once X's
  // word shows whether X is parked, and a pop that completes a waiting insert writes the insert's record
  // there after its own read. The read stage never goes in a first neighbour cycle, so the two never meet,
  // and it takes the next operation's record only at the end of that cycle.
  logic bucket_write;

  assign record_access = (read_go & ((read_op == OP_DELETE) | (read_op == OP_POP))) | bucket_write;
  assign record_write = bucket_write;
  assign record_node = bucket_write ? back_x : read_node;
  assign record_data = read_record;

  // Admission side effects
  assign advance = admit_popper & (admit_popper_kind == POPPER_ADVANCE);
  assign admit_delete = admit_command & (held_op == REQ_DELETE) & credit_available;

  // Neighbour and write stages

  logic                         back_level;
  logic [7:0]                   back_slot;
  logic [7:0]                   back_residual;
  logic [TRACKER_ENTRIES-1:0]   back_x_hit;
  logic                         back_x_tracked;
  node_t                        back_x_tracker;
  node_t                        back_x_word;
  logic                         back_watch;
  logic                         back_wrap;
  logic                         back_reinsert;
  link_t                        back_coarse_head;

  link_t                        held_prev;
  link_t                        held_next;
  link_t                        held_head;
  logic                         held_unlink;
  logic                         held_relink;
  logic                         held_same;
  logic                         held_free;
  logic                         held_live;
  logic                         held_parked;
  logic                         held_old_level;
  logic [7:0]                   held_old_slot;
  head_target_t                 held_unlink_target;
  head_target_t                 held_relink_target;
  logic                         held_writes_registers;

  logic                         pending_prev;
  logic                         pending_next;
  logic                         pending_head;
  logic                         arrive_prev;
  logic                         arrive_next;
  logic                         arrive_head;
  logic [1:0]                   bank_prev_last;
  logic [1:0]                   bank_next_last;
  logic [1:0]                   bank_head_last;
  node_t                        data_prev;
  node_t                        data_next;
  node_t                        data_head;
  logic [TRACKER_ENTRIES-1:0]   hit_prev;
  logic [TRACKER_ENTRIES-1:0]   hit_next;
  logic [TRACKER_ENTRIES-1:0]   hit_head;

  logic                         learn_links;
  logic                         learn_head;
  node_t                        x_now;
  node_t                        x_use;
  link_t                        head_now;
  logic                         same_list;
  logic                         unlink_now;
  logic                         relink_now;
  logic                         same_now;
  logic                         free_now;
  link_t                        prev_now;
  link_t                        next_now;
  link_t                        head_cur;
  logic                         unlink_cur;
  logic                         relink_cur;
  head_target_t                 unlink_target_now;
  head_target_t                 relink_target_now;
  logic                         writes_registers_now;
  logic                         need_prev;
  logic                         need_next;
  logic                         need_head;
  logic                         grant_prev;
  logic                         grant_next;
  logic                         grant_head;
  logic                         neighbours_done;

  assign learn_links = back_valid & back_first;
  assign learn_head = back_valid & ((back_op == OP_CASCADE) ? back_head_cycle : back_first);

  // X arrives from the tracker or its bank in the first neighbour cycle
  assign x_now = back_x_tracked ? back_x_tracker : node_t'(node_rdata[back_x[1:0]][NODE_BITS-1:0]);
  assign x_use = back_first ? x_now : back_x_word;

  always_comb begin
    if (back_op == OP_CASCADE || back_op == OP_ADVANCE) begin
      head_now = fine_read_head;
    end else if (back_level == LEVEL_COARSE) begin
      head_now = coarse_read_head;
    end else begin
      head_now = fine_read_head;
    end
  end

  // What the operation does, decided from X's word
  always_comb begin
    same_list = (x_use.level == back_level) & (x_use.slot == back_slot);
    unlink_now = 1'b0;
    relink_now = 1'b0;
    same_now = 1'b0;
    free_now = 1'b0;
    case (back_op)
      OP_INSERT: begin
        same_now = x_use.live & same_list;
        unlink_now = x_use.live & ~same_list;
        relink_now = ~same_now & ~parked(x_use);
      end
      OP_REFRESH, OP_PARK: begin
        same_now = x_use.live & same_list;
        unlink_now = x_use.live & ~same_list;
        relink_now = x_use.live & ~same_list;
      end
      OP_DELETE: begin
        unlink_now = x_use.live;
        free_now = x_use.live;
      end
      OP_POP: begin
        unlink_now = 1'b1;
        relink_now = back_reinsert;
        free_now = ~back_reinsert;
      end
      OP_CASCADE: begin
        unlink_now = 1'b1;
        relink_now = 1'b1;
      end
      default: begin
      end
    endcase

    // Head of the old list, when X is its head, and of the cascade target
    if (x_use.level == LEVEL_FINE && x_use.slot == wheel_time[7:0]) begin
      unlink_target_now = HEAD_DRAIN;
    end else if (x_use.level == LEVEL_COARSE && cascade_active && x_use.slot[5:0] == wheel_time[13:8]) begin
      unlink_target_now = HEAD_CASCADE;
    end else begin
      unlink_target_now = HEAD_MACRO;
    end
    if (back_op == OP_PARK || (back_op == OP_CASCADE && x_use.residual == wheel_time[7:0])) begin
      relink_target_now = HEAD_DRAIN;
    end else begin
      relink_target_now = HEAD_MACRO;
    end
    writes_registers_now = (unlink_now & ~x_use.prev.valid & (unlink_target_now != HEAD_MACRO))
                         | (relink_now & (relink_target_now != HEAD_MACRO))
                         | (back_op == OP_ADVANCE);
  end

  assign prev_now = learn_links ? x_now.prev : held_prev;
  assign next_now = learn_links ? x_now.next : held_next;
  assign head_cur = learn_head ? head_now : held_head;
  assign unlink_cur = learn_links ? unlink_now : held_unlink;
  assign relink_cur = learn_links ? relink_now : held_relink;

  // Nodes owned by the operation behind, as the admission compare sees them
  assign back_node = back_x;
  assign back_prev = '{valid: prev_now.valid & unlink_cur, index: prev_now.index};
  assign back_next = '{valid: next_now.valid & unlink_cur, index: next_now.index};
  assign back_head = '{valid: head_cur.valid & relink_cur, index: head_cur.index};
  assign back_writes_registers = learn_links ? writes_registers_now : held_writes_registers;

  assign lookup_prev = prev_now;
  assign lookup_next = next_now;
  assign lookup_head = head_cur;

  // Neighbour reads that miss the tracker, at most one a bank, retirement first
  logic [1:0] bank_prev;
  logic [1:0] bank_next;
  logic [1:0] bank_head;

  assign bank_prev = prev_now.index[1:0];
  assign bank_next = next_now.index[1:0];
  assign bank_head = head_cur.index[1:0];

  always_comb begin
    need_prev = learn_links ? (unlink_now & x_now.prev.valid & ~(|prev_hit)) : pending_prev;
    need_next = learn_links ? (unlink_now & x_now.next.valid & ~(|next_hit)) : pending_next;
    if (back_op == OP_CASCADE) begin
      need_head = back_head_cycle ? (head_now.valid & ~(|head_hit)) : pending_head;
    end else begin
      need_head = learn_links ? (relink_now & head_now.valid & ~(|head_hit)) : pending_head;
    end
    if (!back_valid || back_write) begin
      need_prev = 1'b0;
      need_next = 1'b0;
      need_head = 1'b0;
    end
    grant_prev = need_prev & ~retire_valid[bank_prev];
    grant_next = need_next & ~retire_valid[bank_next] & ~(grant_prev & (bank_prev == bank_next));
    grant_head = need_head & ~retire_valid[bank_head] & ~(grant_prev & (bank_prev == bank_head))
               & ~(grant_next & (bank_next == bank_head));
    neighbours_done = ~(need_prev & ~grant_prev) & ~(need_next & ~grant_next) & ~(need_head & ~grant_head)
                    & ~((back_op == OP_CASCADE) & back_first);
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      neighbour_use[b] = (grant_prev & (bank_prev == b[1:0])) | (grant_next & (bank_next == b[1:0]))
                       | (grant_head & (bank_head == b[1:0]));
    end
  end

  logic move_to_write;

  assign move_to_write = back_valid & ~back_write & neighbours_done & tracker_room & head_room;

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_write <= 1'b0;
      back_first <= 1'b0;
      back_head_cycle <= 1'b0;
      back_learned <= 1'b0;
      back_watch <= 1'b0;
      pending_prev <= 1'b0;
      pending_next <= 1'b0;
      pending_head <= 1'b0;
      arrive_prev <= 1'b0;
      arrive_next <= 1'b0;
      arrive_head <= 1'b0;
    end else begin
      if (read_go) begin
        back_valid <= 1'b1;
        back_write <= 1'b0;
        back_first <= 1'b1;
        back_head_cycle <= 1'b0;
        back_learned <= 1'b0;
        back_watch <= read_watch;
      end else if (back_write) begin
        back_valid <= 1'b0;
        back_write <= 1'b0;
        back_first <= 1'b0;
        back_head_cycle <= 1'b0;
        back_watch <= 1'b0;
      end else if (back_valid) begin
        back_write <= move_to_write;
        back_first <= 1'b0;
        back_head_cycle <= back_first & (back_op == OP_CASCADE);
        back_learned <= back_learned | learn_head;
      end
      pending_prev <= need_prev & ~grant_prev;
      pending_next <= need_next & ~grant_next;
      pending_head <= need_head & ~grant_head;
      arrive_prev <= grant_prev;
      arrive_next <= grant_next;
      arrive_head <= grant_head;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      back_op <= read_op;
      back_x <= read_node;
      back_level <= read_level;
      back_slot <= read_slot;
      back_residual <= read_residual;
      back_x_hit <= read_hit & ~written;
      back_x_tracked <= read_have | x_arriving;
      back_x_tracker <= x_current;
      back_wrap <= wheel_time[7:0] == 8'd0;
      back_reinsert <= read_reinsert & (read_op == OP_POP);
    end
    if (learn_links) begin
      back_x_word <= x_now;
      held_prev <= x_now.prev;
      held_next <= x_now.next;
      held_unlink <= unlink_now;
      held_relink <= relink_now;
      held_same <= same_now;
      held_free <= free_now;
      held_live <= x_now.live;
      held_parked <= parked(x_now);
      held_old_level <= x_now.level;
      held_old_slot <= x_now.slot;
      held_unlink_target <= unlink_target_now;
      held_relink_target <= relink_target_now;
      held_writes_registers <= writes_registers_now;
      hit_prev <= prev_hit;
      hit_next <= next_hit;
      back_coarse_head <= coarse_read_head;
      if (back_op == OP_CASCADE) begin
        back_level <= LEVEL_FINE;
        back_slot <= x_now.residual;
        back_residual <= x_now.residual;
      end
    end
    if (learn_head) begin
      held_head <= head_now;
      hit_head <= head_hit;
    end
    bank_prev_last <= bank_prev;
    bank_next_last <= bank_next;
    bank_head_last <= bank_head;
    if (arrive_prev) begin
      data_prev <= node_t'(node_rdata[bank_prev_last][NODE_BITS-1:0]);
    end
    if (arrive_next) begin
      data_next <= node_t'(node_rdata[bank_next_last][NODE_BITS-1:0]);
    end
    if (arrive_head) begin
      data_head <= node_t'(node_rdata[bank_head_last][NODE_BITS-1:0]);
    end
  end

  // The cascade reads the head of its target fine slot once X's residual is known. The read stage reads
  // its heads in every cycle that it may go, so that the macro enables do not wait for the bank choice.
  always_comb begin
    fine_read = 1'b0;
    fine_read_slot = read_slot;
    fine_read_bypass = 1'b0;
    coarse_read = 1'b0;
    coarse_read_slot = read_slot[5:0];
    coarse_read_bypass = 1'b0;
    if (learn_links && back_op == OP_CASCADE) begin
      fine_read = 1'b1;
      fine_read_slot = x_now.residual;
    end else if (read_try && read_op == OP_ADVANCE) begin
      fine_read = 1'b1;
      fine_read_slot = wheel_time[7:0];
      fine_read_bypass = 1'b1;
      coarse_read = wheel_time[7:0] == 8'd0;
      coarse_read_slot = wheel_time[13:8];
      coarse_read_bypass = 1'b1;
    end else if (read_try && read_is_link) begin
      fine_read = read_level == LEVEL_FINE;
      coarse_read = read_level == LEVEL_COARSE;
    end
  end

  // Write stage

  node_t prev_word;
  node_t next_word;
  node_t head_word;
  node_t x_new;
  node_t prev_new;
  node_t next_new;
  node_t head_new;
  logic  write_x;
  logic  write_prev;
  logic  write_next;
  logic  write_head;
  logic  writing;

  assign writing = back_valid & back_write;

  always_comb begin
    if (|hit_prev) begin
      prev_word = read_prev_word;
    end else if (arrive_prev) begin
      prev_word = node_t'(node_rdata[bank_prev_last][NODE_BITS-1:0]);
    end else begin
      prev_word = data_prev;
    end
    if (|hit_next) begin
      next_word = read_next_word;
    end else if (arrive_next) begin
      next_word = node_t'(node_rdata[bank_next_last][NODE_BITS-1:0]);
    end else begin
      next_word = data_next;
    end
    if (|hit_head) begin
      head_word = read_head_word;
    end else if (arrive_head) begin
      head_word = node_t'(node_rdata[bank_head_last][NODE_BITS-1:0]);
    end else begin
      head_word = data_head;
    end
  end

  assign read_prev_hit = hit_prev;
  assign read_next_hit = hit_next;
  assign read_head_hit = hit_head;

  always_comb begin
    x_new = back_x_word;
    if (held_relink) begin
      x_new.live = back_op != OP_PARK;
      x_new.residual = back_residual;
      x_new.slot = back_slot;
      x_new.level = back_level;
      x_new.prev = NIL;
      x_new.next = held_head;
    end else if (held_same) begin
      x_new.live = back_op != OP_PARK;
      x_new.residual = back_residual;
    end else if (held_free) begin
      x_new.live = 1'b0;
      x_new.residual = back_x_word.slot;
    end
    prev_new = prev_word;
    prev_new.next = held_next;
    next_new = next_word;
    next_new.prev = held_prev;
    head_new = head_word;
    head_new.prev = '{valid: 1'b1, index: back_x};
  end

  assign write_x = writing & (held_relink | held_same | held_free);
  assign write_prev = writing & held_unlink & held_prev.valid;
  assign write_next = writing & held_unlink & held_next.valid;
  assign write_head = writing & held_relink & held_head.valid;

  assign write_enable = {write_head, write_next, write_prev, write_x};
  assign write_node[0] = back_x;
  assign write_node[1] = held_prev.index;
  assign write_node[2] = held_next.index;
  assign write_node[3] = held_head.index;
  assign write_word[0] = x_new;
  assign write_word[1] = prev_new;
  assign write_word[2] = next_new;
  assign write_word[3] = head_new;
  assign write_hit[0] = back_x_hit;
  assign write_hit[1] = hit_prev;
  assign write_hit[2] = hit_next;
  assign write_hit[3] = hit_head;
  assign write_watch = back_watch;

  // Words go straight to a bank that neither retires nor reads the next X, X first; the others wait in
  // the tracker. When all four words share one bank, X goes ahead of the next X read, since the other
  // three then retire one a cycle and the last still commits within the bound.
  logic one_bank;

  assign one_bank = (&write_enable) & (write_node[1][1:0] == write_node[0][1:0])
                  & (write_node[2][1:0] == write_node[0][1:0]) & (write_node[3][1:0] == write_node[0][1:0]);

  always_comb begin
    first_claim = '0;
    if (one_bank && !retire_valid[write_node[0][1:0]]) begin
      first_claim[write_node[0][1:0]] = 1'b1;
    end
  end

  always_comb begin
    write_claim = first_claim;
    write_direct = {3'b000, |first_claim};
    for (int w = 0; w < 4; w++) begin
      logic [1:0] bank;
      bank = write_node[w][1:0];
      if (write_enable[w] && !retire_valid[bank] && !write_claim[bank]
          && !(x_request && read_node[1:0] == bank)) begin
        write_claim[bank] = 1'b1;
        write_direct[w] = 1'b1;
      end
    end
  end

  // Head writes: the new list gets X, the old list gets N when X was its head
  always_comb begin
    head_write[0] = writing & held_relink;
    head_write_target[0] = held_relink_target;
    head_write_level[0] = back_level;
    head_write_slot[0] = back_slot;
    head_write_value[0] = '{valid: 1'b1, index: back_x};
    head_write[1] = writing & held_unlink & ~held_prev.valid;
    head_write_target[1] = held_unlink_target;
    head_write_level[1] = held_old_level;
    head_write_slot[1] = held_old_slot;
    head_write_value[1] = held_next;
  end

  assign advance_load = writing & (back_op == OP_ADVANCE);
  assign advance_load_coarse = back_wrap;
  assign advance_fine_head = held_head;
  assign advance_coarse_head = back_coarse_head;

  // Expiry records and the credit of a delete that found no flow
  assign emit = writing & (((back_op == OP_DELETE) & held_live) | (back_op == OP_POP));
  assign emit_reason = (back_op == OP_DELETE) | held_parked;
  assign emit_node = back_x;
  assign release_credit = writing & (back_op == OP_DELETE) & ~held_live;

  // Entries: taken by an insert that finds X parked, updated by the commands of their handle, freed by
  // the admission of the pop that completes them
  logic wait_start;

  assign bucket_write = learn_links & (((back_op == OP_INSERT) & ~parked(x_now)) | ((back_op == OP_POP) & back_reinsert));
  assign wait_start = learn_links & (back_op == OP_INSERT) & parked(x_now);

  always_comb begin
    wait_take = '0;
    for (int k = WAITING - 1; k >= 0; k--) begin
      if (!wait_valid[k]) begin
        wait_take = '0;
        wait_take[k] = wait_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      for (int k = 0; k < WAITING; k++) begin
        if (wait_take[k]) begin
          wait_valid[k] <= 1'b1;
        end else if (admit_popper && pop_completes && pop_match[k]) begin
          wait_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WAITING; k++) begin
      if (wait_take[k]) begin
        wait_node[k] <= back_x;
        wait_level[k] <= back_level;
        wait_slot[k] <= back_slot;
        wait_residual[k] <= back_residual;
        wait_record[k] <= read_record;
      end else if (absorbed && command_match[k]) begin
        wait_level[k] <= place_level;
        wait_slot[k] <= place_slot;
        wait_residual[k] <= place_residual;
        if (held_op == REQ_INSERT) begin
          wait_record[k] <= held_record;
        end
      end
    end
  end

  // Admission gate

  assign pipe_open = ~init_active & ~read_valid & (~back_valid | back_write | back_learned | learn_head);
  assign advance_in_flight = (read_valid & (read_op == OP_ADVANCE)) | (back_valid & (back_op == OP_ADVANCE));

  // Node store port: initialization, retirement, neighbour reads, X reads, direct writes

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      node_ce[b] = 1'b0;
      node_we[b] = 1'b0;
      node_addr[b] = '0;
      node_wdata[b] = '0;
      if (init_active) begin
        node_ce[b] = 1'b1;
        node_we[b] = 1'b1;
        node_addr[b] = init_address;
      end else if (retire_valid[b]) begin
        node_ce[b] = 1'b1;
        node_we[b] = 1'b1;
        node_addr[b] = retire_address[b];
        node_wdata[b] = {{(64-NODE_BITS){1'b0}}, retire_word[b]};
      end else if (grant_prev && bank_prev == b[1:0]) begin
        node_ce[b] = 1'b1;
        node_addr[b] = prev_now.index[9:2];
      end else if (grant_next && bank_next == b[1:0]) begin
        node_ce[b] = 1'b1;
        node_addr[b] = next_now.index[9:2];
      end else if (grant_head && bank_head == b[1:0]) begin
        node_ce[b] = 1'b1;
        node_addr[b] = head_cur.index[9:2];
      end else if (x_grant && read_node[1:0] == b[1:0]) begin
        node_ce[b] = 1'b1;
        node_addr[b] = read_node[9:2];
      end else if (write_claim[b]) begin
        node_ce[b] = 1'b1;
        node_we[b] = 1'b1;
        for (int w = 3; w >= 0; w--) begin
          if (write_direct[w] && write_node[w][1:0] == b[1:0]) begin
            node_addr[b] = write_node[w][9:2];
            node_wdata[b] = {{(64-NODE_BITS){1'b0}}, write_word[w]};
          end
        end
      end
    end
  end

  // Checks
  // They start once the reset has been low for four cycles.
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

  // Commit bound: a refresh that reaches the shard input register with the queue empty and nothing in
  // the pipe has every node word in its bank 9 cycles after that cycle.
  logic [3:0] watch_age;
  logic       watching;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watching <= 1'b0;
      watch_age <= '0;
    end else if (watch_start) begin
      watching <= 1'b1;
      watch_age <= 4'd2;
    end else if (watching) begin
      watch_age <= watch_age + 4'd1;
      if (watch_age == 4'd10) begin
        watching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !init_active) begin
      if (watching && watch_age == 4'd10) begin
        assert (!(read_valid && read_watch) && !(back_valid && back_watch))
          else $error("commit bound: lone refresh still in the pipe 10 cycles after arrival");
        assert (!watch_pending)
          else $error("commit bound: lone refresh has words waiting 10 cycles after arrival");
      end
      if (command_held && held_lone && held_op == REQ_REFRESH && !read_valid && !back_valid && tracker_clean) begin
        assert (admit_command || chosen_popper)
          else $error("commit bound: lone refresh not admitted in its first cycle");
      end

      // Lists stay consistent
      if (write_prev) begin
        assert (prev_word.next.valid && prev_word.next.index == back_x)
          else $error("list: P.next of %0d does not point back at it", back_x);
      end
      if (write_next) begin
        assert (next_word.prev.valid && next_word.prev.index == back_x)
          else $error("list: N.prev of %0d does not point back at it", back_x);
      end
      if (write_head) begin
        assert (!head_word.prev.valid)
          else $error("list: head %0d has a prev", held_head.index);
      end
      if (writing && back_op == OP_POP) begin
        assert ((held_live || held_parked) && !held_prev.valid)
          else $error("list: popped node %0d is not a live or parked head", back_x);
      end
      if (writing && back_op == OP_CASCADE) begin
        assert (held_live && !held_prev.valid)
          else $error("list: moved node %0d is not a live head", back_x);
      end

      // Waiting inserts: an insert that finds X parked has an entry free, one entry a handle, and only a
      // parked flow completes an entry
      for (int k = 0; k < WAITING; k++) begin
        assert (command_match[k] == (wait_valid[k] && wait_node[k] == held_node))
          else $error("wait: kept match of entry %0d differs from the entry", k);
      end
      if (wait_start) begin
        assert (wait_valid != '1)
          else $error("wait: insert of %0d found its flow parked with no entry free", back_x);
        for (int k = 0; k < WAITING; k++) begin
          assert (!(wait_valid[k] && wait_node[k] == back_x))
            else $error("wait: second entry for %0d", back_x);
        end
      end
      if (learn_links && back_op == OP_POP && back_reinsert) begin
        assert (parked(x_now))
          else $error("wait: pop of %0d completes an insert but the flow is not parked", back_x);
      end
      if (record_access && read_go && bucket_write) begin
        assert (1'b0)
          else $error("bucket: read and write in one cycle");
      end
      if (admit_command && absorb) begin
        assert (!(admit_popper && pop_completes))
          else $error("wait: entry updated and completed in one cycle");
      end
      if (write_x && x_new.level == LEVEL_FINE) begin
        assert ((x_new.residual != x_new.slot) == (back_op == OP_PARK))
          else $error("park: node %0d written with a residual that %s its fine slot", back_x,
                      (back_op == OP_PARK) ? "equals" : "differs from");
      end
      if (write_x && back_op == OP_PARK) begin
        assert (x_new.slot == wheel_time[7:0] && x_new.level == LEVEL_FINE)
          else $error("park: node %0d parked outside the draining slot", back_x);
      end

      // No list cycle is created
      if (write_x) begin
        assert (!(x_new.next.valid && x_new.next.index == back_x) && !(x_new.prev.valid && x_new.prev.index == back_x))
          else $error("list: node %0d links to itself", back_x);
      end
      if (write_prev) begin
        assert (!(prev_new.next.valid && prev_new.next.index == held_prev.index))
          else $error("list: node %0d links to itself", held_prev.index);
      end
      if (write_next) begin
        assert (!(next_new.prev.valid && next_new.prev.index == held_next.index))
          else $error("list: node %0d links to itself", held_next.index);
      end
      if (write_head) begin
        assert (held_head.index != back_x)
          else $error("list: node %0d becomes its own prev", back_x);
      end

      // The write stage writes only nodes that it owns, never the X of the operation behind it
      for (int w = 0; w < 4; w++) begin
        if (write_enable[w] && read_valid && read_op != OP_ADVANCE) begin
          assert (write_node[w] != read_node)
            else $error("tracker: node %0d written while the operation behind owns it", read_node);
        end
      end

      // Commands never reach a head register at the read stage
      if (read_go && read_is_link && read_op != OP_PARK) begin
        assert (!(read_level == LEVEL_FINE && read_slot == wheel_time[7:0]))
          else $error("placement in the draining fine slot");
        assert (!(read_level == LEVEL_COARSE && cascade_active && read_slot[5:0] == wheel_time[13:8]))
          else $error("placement in the coarse slot under cascade");
      end
    end
  end

  // One access a macro a cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !init_active) begin
      for (int b = 0; b < 4; b++) begin
        int users;
        users = 0;
        users = users + ((retire_valid[b]) ? 1 : 0);
        users = users + ((grant_prev && bank_prev == b[1:0]) ? 1 : 0);
        users = users + ((grant_next && bank_next == b[1:0]) ? 1 : 0);
        users = users + ((grant_head && bank_head == b[1:0]) ? 1 : 0);
        users = users + ((x_grant && read_node[1:0] == b[1:0]) ? 1 : 0);
        for (int w = 0; w < 4; w++) begin
          users = users + ((write_direct[w] && write_node[w][1:0] == b[1:0]) ? 1 : 0);
        end
        assert (users <= 1)
          else $error("node bank %0d has %0d accesses in one cycle", b, users);
      end
    end
  end

endmodule
