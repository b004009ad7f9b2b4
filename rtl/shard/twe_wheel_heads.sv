// Wheel time and list heads. The fine (256) and coarse (64) heads live in their macros behind small write
// buffers, so that reads always get the port and writes retire in free cycles. The head of the draining
// fine slot T[7:0] and of the coarse slot under cascade live in registers, and accesses to those slots
// go there. A head read looks at the same-cycle writes and the buffer first and takes their word on a hit.
module twe_wheel_heads
  import twe_shard_pkg::*;
#(
  parameter int BUFFER_ENTRIES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,
  input  logic                 init_active,
  input  logic [7:0]           init_address,

  // Wheel time
  input  logic                 tick,
  input  logic                 advance,
  input  logic                 cascade_finish,
  output logic [13:0]          wheel_time,
  output logic [7:0]           pending,
  output logic [8:0]           offset,
  output logic                 cascade_active,
  output link_t                drain_head,
  output link_t                cascade_head,

  // Head reads, data in the following cycle
  input  logic                 fine_read,
  input  logic [7:0]           fine_read_slot,
  input  logic                 fine_read_bypass,
  output link_t                fine_read_head,
  input  logic                 coarse_read,
  input  logic [5:0]           coarse_read_slot,
  input  logic                 coarse_read_bypass,
  output link_t                coarse_read_head,

  // Head writes of the write stage
  input  logic [1:0]           head_write,
  input  head_target_t [1:0]   head_write_target,
  input  logic [1:0]           head_write_level,
  input  logic [1:0][7:0]      head_write_slot,
  input  link_t [1:0]          head_write_value,

  // Register loads of an advance
  input  logic                 advance_load,
  input  logic                 advance_load_coarse,
  input  link_t                advance_fine_head,
  input  link_t                advance_coarse_head,

  output logic                 room,

  // Macros
  output logic                 fine_ce,
  output logic                 fine_we,
  output logic [7:0]           fine_addr,
  output logic [31:0]          fine_wdata,
  input  logic [31:0]          fine_rdata,
  output logic                 coarse_ce,
  output logic                 coarse_we,
  output logic [5:0]           coarse_addr,
  output logic [20:0]          coarse_wdata,
  input  logic [20:0]          coarse_rdata
);

  // Wheel time, pending ticks and the offset T[7:0] + p used for deadlines
  logic tick_counted;

  assign tick_counted = tick & (pending != 8'd255);

  // The advance comes late in the cycle, so it only selects between values prepared ahead
  logic [7:0] pending_up;
  logic [7:0] pending_down;
  logic [8:0] offset_up;
  logic [8:0] offset_wrap;
  logic [8:0] offset_wrap_up;
  logic       epoch_end;

  assign pending_up = pending + {7'd0, tick_counted};
  assign pending_down = tick_counted ? pending : pending - 8'd1;
  assign offset_up = offset + {8'd0, tick_counted};
  assign offset_wrap = offset - 9'd256;
  assign offset_wrap_up = offset_wrap + {8'd0, tick_counted};
  assign epoch_end = wheel_time[7:0] == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel_time <= '0;
      pending <= '0;
      offset <= '0;
      cascade_active <= 1'b0;
    end else begin
      if (advance) begin
        wheel_time <= wheel_time + 14'd1;
        pending <= pending_down;
      end else begin
        pending <= pending_up;
      end
      if (advance && epoch_end) begin
        offset <= offset_wrap_up;
      end else begin
        offset <= offset_up;
      end
      if (advance && epoch_end) begin
        cascade_active <= 1'b1;
      end else if (cascade_finish) begin
        cascade_active <= 1'b0;
      end
    end
  end

  // Write requests per macro, after redirection to the head registers
  logic [1:0]       fine_put;
  logic [1:0][7:0]  fine_put_slot;
  link_t [1:0]      fine_put_value;
  logic [1:0]       coarse_put;
  logic [1:0][5:0]  coarse_put_slot;
  link_t [1:0]      coarse_put_value;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      fine_put[w] = head_write[w] & (head_write_target[w] == HEAD_MACRO) & (head_write_level[w] == LEVEL_FINE);
      fine_put_slot[w] = head_write_slot[w];
      fine_put_value[w] = head_write_value[w];
      coarse_put[w] = head_write[w] & (head_write_target[w] == HEAD_MACRO) & (head_write_level[w] == LEVEL_COARSE);
      coarse_put_slot[w] = head_write_slot[w][5:0];
      coarse_put_value[w] = head_write_value[w];
    end
    if (advance_load) begin
      fine_put[0] = 1'b1;
      fine_put_slot[0] = wheel_time[7:0];
      fine_put_value[0] = NIL;
      coarse_put[0] = advance_load_coarse;
      coarse_put_slot[0] = wheel_time[13:8];
      coarse_put_value[0] = NIL;
    end
  end

  // Head registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_head <= NIL;
      cascade_head <= NIL;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (head_write[w] && head_write_target[w] == HEAD_DRAIN) begin
          drain_head <= head_write_value[w];
        end
        if (head_write[w] && head_write_target[w] == HEAD_CASCADE) begin
          cascade_head <= head_write_value[w];
        end
      end
      if (advance_load) begin
        drain_head <= advance_fine_head;
      end
      if (advance_load && advance_load_coarse) begin
        cascade_head <= advance_coarse_head;
      end
    end
  end

  // Fine read resolution
  logic  fine_redirect;
  logic  fine_forward;
  link_t fine_forward_value;
  logic  [BUFFER_ENTRIES-1:0] fine_valid;
  logic  [7:0] fine_slot [BUFFER_ENTRIES];
  link_t fine_value [BUFFER_ENTRIES];

  always_comb begin
    fine_redirect = ~fine_read_bypass & (fine_read_slot == wheel_time[7:0]);
    fine_forward = 1'b0;
    fine_forward_value = NIL;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (fine_valid[i] && fine_slot[i] == fine_read_slot) begin
        fine_forward = 1'b1;
        fine_forward_value = fine_value[i];
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (fine_put[w] && fine_put_slot[w] == fine_read_slot) begin
        fine_forward = 1'b1;
        fine_forward_value = fine_put_value[w];
      end
    end
    // A parked delete reads the draining slot's head while the operation ahead may still write it
    if (fine_redirect) begin
      fine_forward = 1'b1;
      fine_forward_value = drain_head;
      for (int w = 0; w < 2; w++) begin
        if (head_write[w] && head_write_target[w] == HEAD_DRAIN) begin
          fine_forward_value = head_write_value[w];
        end
      end
      if (advance_load) begin
        fine_forward_value = advance_fine_head;
      end
    end
  end

  logic  fine_taken_forward;
  link_t fine_taken_value;

  always_ff @(posedge clk) begin
    fine_taken_forward <= fine_forward;
    fine_taken_value <= fine_forward_value;
  end

  assign fine_read_head = fine_taken_forward ? fine_taken_value : link_t'(fine_rdata[10:0]);

  // Coarse read resolution
  logic  coarse_redirect;
  logic  coarse_forward;
  link_t coarse_forward_value;
  logic  [BUFFER_ENTRIES-1:0] coarse_valid;
  logic  [5:0] coarse_slot [BUFFER_ENTRIES];
  link_t coarse_value [BUFFER_ENTRIES];

  always_comb begin
    coarse_redirect = ~coarse_read_bypass & cascade_active & (coarse_read_slot == wheel_time[13:8]);
    coarse_forward = 1'b0;
    coarse_forward_value = NIL;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (coarse_valid[i] && coarse_slot[i] == coarse_read_slot) begin
        coarse_forward = 1'b1;
        coarse_forward_value = coarse_value[i];
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (coarse_put[w] && coarse_put_slot[w] == coarse_read_slot) begin
        coarse_forward = 1'b1;
        coarse_forward_value = coarse_put_value[w];
      end
    end
    if (coarse_redirect) begin
      coarse_forward = 1'b1;
      coarse_forward_value = cascade_head;
    end
  end

  logic  coarse_taken_forward;
  link_t coarse_taken_value;

  always_ff @(posedge clk) begin
    coarse_taken_forward <= coarse_forward;
    coarse_taken_value <= coarse_forward_value;
  end

  assign coarse_read_head = coarse_taken_forward ? coarse_taken_value : link_t'(coarse_rdata[10:0]);

  // Write buffers: merge on the same slot, otherwise the lowest free entry
  logic [BUFFER_ENTRIES-1:0] fine_retire_pick;
  logic [BUFFER_ENTRIES-1:0] coarse_retire_pick;
  logic [1:0][BUFFER_ENTRIES-1:0] fine_put_entry;
  logic [1:0][BUFFER_ENTRIES-1:0] coarse_put_entry;
  logic fine_overflow;
  logic coarse_overflow;

  always_comb begin
    logic [BUFFER_ENTRIES-1:0] free;
    free = ~fine_valid;
    fine_overflow = 1'b0;
    for (int w = 0; w < 2; w++) begin
      fine_put_entry[w] = '0;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        if (fine_valid[i] && fine_slot[i] == fine_put_slot[w]) begin
          fine_put_entry[w][i] = fine_put[w];
        end
      end
      if (fine_put[w] && fine_put_entry[w] == '0) begin
        for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
          if (free[i]) begin
            fine_put_entry[w] = '0;
            fine_put_entry[w][i] = 1'b1;
          end
        end
        free = free & ~fine_put_entry[w];
        fine_overflow = fine_overflow | (fine_put_entry[w] == '0);
      end
    end
  end

  always_comb begin
    logic [BUFFER_ENTRIES-1:0] free;
    free = ~coarse_valid;
    coarse_overflow = 1'b0;
    for (int w = 0; w < 2; w++) begin
      coarse_put_entry[w] = '0;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        if (coarse_valid[i] && coarse_slot[i] == coarse_put_slot[w]) begin
          coarse_put_entry[w][i] = coarse_put[w];
        end
      end
      if (coarse_put[w] && coarse_put_entry[w] == '0) begin
        for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
          if (free[i]) begin
            coarse_put_entry[w] = '0;
            coarse_put_entry[w][i] = 1'b1;
          end
        end
        free = free & ~coarse_put_entry[w];
        coarse_overflow = coarse_overflow | (coarse_put_entry[w] == '0);
      end
    end
  end

  // Retire the lowest valid entry when the macro has no read
  always_comb begin
    fine_retire_pick = '0;
    for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
      if (fine_valid[i]) begin
        fine_retire_pick = '0;
        fine_retire_pick[i] = ~init_active & ~fine_read;
      end
    end
    coarse_retire_pick = '0;
    for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
      if (coarse_valid[i]) begin
        coarse_retire_pick = '0;
        coarse_retire_pick[i] = ~init_active & ~coarse_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= '0;
      coarse_valid <= '0;
    end else begin
      fine_valid <= (fine_valid & ~fine_retire_pick) | fine_put_entry[0] | fine_put_entry[1];
      coarse_valid <= (coarse_valid & ~coarse_retire_pick) | coarse_put_entry[0] | coarse_put_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (fine_put_entry[w][i]) begin
          fine_slot[i] <= fine_put_slot[w];
          fine_value[i] <= fine_put_value[w];
        end
        if (coarse_put_entry[w][i]) begin
          coarse_slot[i] <= coarse_put_slot[w];
          coarse_value[i] <= coarse_put_value[w];
        end
      end
    end
  end

  always_comb begin
    int fine_free;
    int coarse_free;
    fine_free = 0;
    coarse_free = 0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      fine_free = fine_free + {31'd0, ~fine_valid[i]};
      coarse_free = coarse_free + {31'd0, ~coarse_valid[i]};
    end
    room = (fine_free >= 2) & (coarse_free >= 2);
  end

  // Macro ports: initialization, then reads, then buffer retirement
  link_t fine_retire_value;
  logic [7:0] fine_retire_slot;
  link_t coarse_retire_value;
  logic [5:0] coarse_retire_slot;

  always_comb begin
    fine_retire_value = NIL;
    fine_retire_slot = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (fine_retire_pick[i]) begin
        fine_retire_value = fine_value[i];
        fine_retire_slot = fine_slot[i];
      end
    end
    coarse_retire_value = NIL;
    coarse_retire_slot = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (coarse_retire_pick[i]) begin
        coarse_retire_value = coarse_value[i];
        coarse_retire_slot = coarse_slot[i];
      end
    end
  end

  always_comb begin
    if (init_active) begin
      fine_ce = 1'b1;
      fine_we = 1'b1;
      fine_addr = init_address;
      fine_wdata = '0;
    end else if (fine_read) begin
      fine_ce = 1'b1;
      fine_we = 1'b0;
      fine_addr = fine_read_slot;
      fine_wdata = '0;
    end else begin
      fine_ce = |fine_retire_pick;
      fine_we = |fine_retire_pick;
      fine_addr = fine_retire_slot;
      fine_wdata = {21'd0, fine_retire_value};
    end
  end

  always_comb begin
    if (init_active) begin
      coarse_ce = ~init_address[7] & ~init_address[6];
      coarse_we = 1'b1;
      coarse_addr = init_address[5:0];
      coarse_wdata = '0;
    end else if (coarse_read) begin
      coarse_ce = 1'b1;
      coarse_we = 1'b0;
      coarse_addr = coarse_read_slot;
      coarse_wdata = '0;
    end else begin
      coarse_ce = |coarse_retire_pick;
      coarse_we = |coarse_retire_pick;
      coarse_addr = coarse_retire_slot;
      coarse_wdata = {10'd0, coarse_retire_value};
    end
  end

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

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !hold) begin
      assert (!fine_overflow && !coarse_overflow)
        else $error("head buffer overflow");
      assert (!(head_write[0] && head_write[1] && head_write_target[0] == head_write_target[1]
                && head_write_level[0] == head_write_level[1] && head_write_slot[0] == head_write_slot[1]))
        else $error("two head writes to one slot in a cycle");
      assert (!(advance_load && head_write != 2'b00))
        else $error("advance load meets a head write");
      assert (!(advance && pending == 8'd0))
        else $error("advance without a pending tick");
    end
  end

endmodule
