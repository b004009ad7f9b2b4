// One shard of the timer wheel: command queue, hazard tracker, link pipe, wheel heads and expiry popper
// over the node, bucket and head macros. Every port is registered next to the pins. After reset the
// shard clears its head tables and node live bits, 256 cycles with the four banks in parallel, and
// then raises init_done.
module twe_shard
  import twe_pkg::*;
  import twe_shard_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tick,
  input  logic                 req_valid,
  input  logic [REQ_BITS-1:0]  req_data,
  output logic                 req_credit,
  output logic                 exp_valid,
  output logic [EXP_BITS-1:0]  exp_data,
  input  logic                 exp_credit,
  output logic                 init_done,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SHARD_CHAINS-1:0] scan_in,
  output logic [SHARD_CHAINS-1:0] scan_out
);

  // Reset and port registers
  logic                 reset_n;
  logic                 tick_in;
  logic                 req_valid_in;
  logic [REQ_BITS-1:0]  req_data_in;
  logic                 exp_credit_in;
  logic                 queue_credit;
  logic                 hold;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_in <= 1'b0;
      req_valid_in <= 1'b0;
      exp_credit_in <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      tick_in <= tick;
      req_valid_in <= req_valid;
      exp_credit_in <= exp_credit;
      req_credit <= queue_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_data_in <= req_data;
  end

  assign hold = scan_en & test_mode;

  // The flow stitches the chains
  assign scan_out = '0;

  // Initialization of the head tables and live bits
  logic [8:0] init_count;
  logic       init_active;

  assign init_active = ~init_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 9'd1;
      end
      init_done <= ~init_active;
    end
  end

  // Command queue
  logic                 command_valid;
  logic [REQ_BITS-1:0]  command_data;
  logic                 command_take;

  twe_cmd_queue u_cmd_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (req_valid_in),
    .in_data   (req_data_in),
    .out_valid (command_valid),
    .out_data  (command_data),
    .out_take  (command_take),
    .credit    (queue_credit)
  );

  // A refresh that the queue passes straight through is the commit bound's lone case
  logic [3:0] queue_count;
  logic       command_lone;
  logic       command_done;
  logic       command_waits;
  logic       advance_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {3'd0, req_valid_in} - {3'd0, command_take};
    end
  end

  assign command_lone = req_valid_in & command_take & (queue_count == 4'd0)
                      & (req_data_in[59:58] == REQ_REFRESH);

  // Unit wiring
  logic [13:0]                        wheel_time;
  logic [7:0]                         pending;
  logic [8:0]                         offset;
  logic                               cascade_active;
  link_t                              drain_head;
  link_t                              cascade_head;
  logic                               advance;
  logic                               cascade_finish;
  logic                               advance_in_flight;

  logic                               fine_read;
  logic [7:0]                         fine_read_slot;
  logic                               fine_read_bypass;
  link_t                              fine_read_head;
  logic                               coarse_read;
  logic [5:0]                         coarse_read_slot;
  logic                               coarse_read_bypass;
  link_t                              coarse_read_head;
  logic [1:0]                         head_write;
  head_target_t [1:0]                 head_write_target;
  logic [1:0]                         head_write_level;
  logic [1:0][7:0]                    head_write_slot;
  link_t [1:0]                        head_write_value;
  logic                               advance_load;
  logic                               advance_load_coarse;
  link_t                              advance_fine_head;
  link_t                              advance_coarse_head;
  logic                               head_room;

  logic                               credit_available;
  logic                               admit_delete;
  logic                               release_credit;
  logic                               record_access;
  logic                               record_write;
  logic [9:0]                         record_node;
  logic [33:0]                        record_data;
  logic                               emit;
  logic                               emit_reason;
  logic [9:0]                         emit_node;

  logic                               command_request;
  logic [9:0]                         command_node;
  logic                               chosen_popper;
  popper_kind_t                       popper_request;
  link_t                              popper_node;
  logic                               pipe_open;
  logic                               back_valid;
  logic [9:0]                         back_node;
  link_t                              back_prev;
  link_t                              back_next;
  link_t                              back_head;
  logic                               back_writes_registers;
  logic                               admit_command;
  logic                               admit_popper;
  popper_kind_t                       admit_popper_kind;
  logic [TRACKER_ENTRIES-1:0]         admit_hit;
  node_t                              admit_word;
  logic [TRACKER_ENTRIES-1:0]         written;
  link_t                              lookup_prev;
  link_t                              lookup_next;
  link_t                              lookup_head;
  logic [TRACKER_ENTRIES-1:0]         prev_hit;
  logic [TRACKER_ENTRIES-1:0]         next_hit;
  logic [TRACKER_ENTRIES-1:0]         head_hit;
  logic [TRACKER_ENTRIES-1:0]         read_prev_hit;
  logic [TRACKER_ENTRIES-1:0]         read_next_hit;
  logic [TRACKER_ENTRIES-1:0]         read_head_hit;
  node_t                              read_prev_word;
  node_t                              read_next_word;
  node_t                              read_head_word;
  logic [3:0]                         write_enable;
  logic [3:0][9:0]                    write_node;
  node_t [3:0]                        write_word;
  logic [3:0][TRACKER_ENTRIES-1:0]    write_hit;
  logic [3:0]                         write_direct;
  logic                               write_watch;
  logic                               lookup_valid;
  logic [TRACKER_ENTRIES-1:0]         lookup_hold;
  logic                               tracker_room;
  logic [3:0]                         retire_valid;
  logic [3:0][7:0]                    retire_address;
  node_t [3:0]                        retire_word;
  logic                               tracker_clean;
  logic                               watch_pending;

  logic [3:0]                         node_ce;
  logic [3:0]                         node_we;
  logic [3:0][7:0]                    node_addr;
  logic [3:0][63:0]                   node_wdata;
  logic [3:0][63:0]                   node_rdata;
  logic [3:0]                         bucket_ce;
  logic [3:0]                         bucket_we;
  logic [3:0][7:0]                    bucket_addr;
  logic [3:0][33:0]                   bucket_wdata;
  logic [3:0][33:0]                   bucket_rdata;
  logic                               fine_ce;
  logic                               fine_we;
  logic [7:0]                         fine_addr;
  logic [31:0]                        fine_wdata;
  logic [31:0]                        fine_rdata;
  logic                               coarse_ce;
  logic                               coarse_we;
  logic [5:0]                         coarse_addr;
  logic [20:0]                        coarse_wdata;
  logic [20:0]                        coarse_rdata;

  // Hazard tracker
  twe_hazard_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .command_request       (command_request),
    .command_node          (command_node),
    .popper_request        (popper_request),
    .popper_node           (popper_node),
    .pipe_open             (pipe_open),
    .back_valid            (back_valid),
    .back_node             (back_node),
    .back_prev             (back_prev),
    .back_next             (back_next),
    .back_head             (back_head),
    .back_writes_registers (back_writes_registers),
    .chosen_popper         (chosen_popper),
    .admit_command         (admit_command),
    .admit_popper          (admit_popper),
    .admit_popper_kind     (admit_popper_kind),
    .admit_hit             (admit_hit),
    .admit_word            (admit_word),
    .written               (written),
    .lookup_prev           (lookup_prev),
    .lookup_next           (lookup_next),
    .lookup_head           (lookup_head),
    .prev_hit              (prev_hit),
    .next_hit              (next_hit),
    .head_hit              (head_hit),
    .read_prev_hit         (read_prev_hit),
    .read_next_hit         (read_next_hit),
    .read_head_hit         (read_head_hit),
    .read_prev_word        (read_prev_word),
    .read_next_word        (read_next_word),
    .read_head_word        (read_head_word),
    .write_enable          (write_enable),
    .write_node            (write_node),
    .write_word            (write_word),
    .write_hit             (write_hit),
    .write_direct          (write_direct),
    .write_watch           (write_watch),
    .lookup_valid          (lookup_valid),
    .lookup_hold           (lookup_hold),
    .room                  (tracker_room),
    .retire_valid          (retire_valid),
    .retire_address        (retire_address),
    .retire_word           (retire_word),
    .clean                 (tracker_clean),
    .watch_pending         (watch_pending)
  );

  // Link pipe
  twe_link_pipe #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_link_pipe (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .init_active           (init_active),
    .init_address          (init_count[7:0]),
    .command_valid         (command_valid),
    .command_data          (command_data),
    .command_take          (command_take),
    .command_lone          (command_lone),
    .command_done          (command_done),
    .command_waits         (command_waits),
    .wheel_time            (wheel_time),
    .offset                (offset),
    .cascade_active        (cascade_active),
    .advance               (advance),
    .advance_hold          (advance_hold),
    .fine_read             (fine_read),
    .fine_read_slot        (fine_read_slot),
    .fine_read_bypass      (fine_read_bypass),
    .fine_read_head        (fine_read_head),
    .coarse_read           (coarse_read),
    .coarse_read_slot      (coarse_read_slot),
    .coarse_read_bypass    (coarse_read_bypass),
    .coarse_read_head      (coarse_read_head),
    .head_write            (head_write),
    .head_write_target     (head_write_target),
    .head_write_level      (head_write_level),
    .head_write_slot       (head_write_slot),
    .head_write_value      (head_write_value),
    .advance_load          (advance_load),
    .advance_load_coarse   (advance_load_coarse),
    .advance_fine_head     (advance_fine_head),
    .advance_coarse_head   (advance_coarse_head),
    .head_room             (head_room),
    .credit_available      (credit_available),
    .admit_delete          (admit_delete),
    .release_credit        (release_credit),
    .record_access         (record_access),
    .record_write          (record_write),
    .record_node           (record_node),
    .record_data           (record_data),
    .emit                  (emit),
    .emit_reason           (emit_reason),
    .emit_node             (emit_node),
    .advance_in_flight     (advance_in_flight),
    .command_request       (command_request),
    .command_node          (command_node),
    .chosen_popper         (chosen_popper),
    .popper_request        (popper_request),
    .popper_node           (popper_node),
    .pipe_open             (pipe_open),
    .back_valid            (back_valid),
    .back_node             (back_node),
    .back_prev             (back_prev),
    .back_next             (back_next),
    .back_head             (back_head),
    .back_writes_registers (back_writes_registers),
    .admit_command         (admit_command),
    .admit_popper          (admit_popper),
    .admit_popper_kind     (admit_popper_kind),
    .admit_hit             (admit_hit),
    .admit_word            (admit_word),
    .written               (written),
    .lookup_prev           (lookup_prev),
    .lookup_next           (lookup_next),
    .lookup_head           (lookup_head),
    .prev_hit              (prev_hit),
    .next_hit              (next_hit),
    .head_hit              (head_hit),
    .read_prev_hit         (read_prev_hit),
    .read_next_hit         (read_next_hit),
    .read_head_hit         (read_head_hit),
    .read_prev_word        (read_prev_word),
    .read_next_word        (read_next_word),
    .read_head_word        (read_head_word),
    .write_enable          (write_enable),
    .write_node            (write_node),
    .write_word            (write_word),
    .write_hit             (write_hit),
    .write_direct          (write_direct),
    .write_watch           (write_watch),
    .lookup_valid          (lookup_valid),
    .lookup_hold           (lookup_hold),
    .tracker_room          (tracker_room),
    .retire_valid          (retire_valid),
    .retire_address        (retire_address),
    .retire_word           (retire_word),
    .tracker_clean         (tracker_clean),
    .watch_pending         (watch_pending),
    .node_ce               (node_ce),
    .node_we               (node_we),
    .node_addr             (node_addr),
    .node_wdata            (node_wdata),
    .node_rdata            (node_rdata)
  );

  // Wheel time and heads
  twe_wheel_heads u_wheel_heads (
    .clk                 (clk),
    .rst_n               (reset_n),
    .hold                (hold),
    .init_active         (init_active),
    .init_address        (init_count[7:0]),
    .tick                (tick_in),
    .advance             (advance),
    .cascade_finish      (cascade_finish),
    .wheel_time          (wheel_time),
    .pending             (pending),
    .offset              (offset),
    .cascade_active      (cascade_active),
    .drain_head          (drain_head),
    .cascade_head        (cascade_head),
    .fine_read           (fine_read),
    .fine_read_slot      (fine_read_slot),
    .fine_read_bypass    (fine_read_bypass),
    .fine_read_head      (fine_read_head),
    .coarse_read         (coarse_read),
    .coarse_read_slot    (coarse_read_slot),
    .coarse_read_bypass  (coarse_read_bypass),
    .coarse_read_head    (coarse_read_head),
    .head_write          (head_write),
    .head_write_target   (head_write_target),
    .head_write_level    (head_write_level),
    .head_write_slot     (head_write_slot),
    .head_write_value    (head_write_value),
    .advance_load        (advance_load),
    .advance_load_coarse (advance_load_coarse),
    .advance_fine_head   (advance_fine_head),
    .advance_coarse_head (advance_coarse_head),
    .room                (head_room),
    .fine_ce             (fine_ce),
    .fine_we             (fine_we),
    .fine_addr           (fine_addr),
    .fine_wdata          (fine_wdata),
    .fine_rdata          (fine_rdata),
    .coarse_ce           (coarse_ce),
    .coarse_we           (coarse_we),
    .coarse_addr         (coarse_addr),
    .coarse_wdata        (coarse_wdata),
    .coarse_rdata        (coarse_rdata)
  );

  // Expiry popper
  twe_expiry_popper u_popper (
    .clk               (clk),
    .rst_n             (reset_n),
    .init_active       (init_active),
    .pending           (pending),
    .cascade_active    (cascade_active),
    .drain_head        (drain_head),
    .cascade_head      (cascade_head),
    .advance_in_flight (advance_in_flight),
    .advance_hold      (advance_hold),
    .request           (popper_request),
    .request_node      (popper_node),
    .cascade_finish    (cascade_finish),
    .admit_popper      (admit_popper),
    .admit_kind        (admit_popper_kind),
    .admit_delete      (admit_delete),
    .release_credit    (release_credit),
    .credit_return     (exp_credit_in),
    .credit_available  (credit_available),
    .record_access     (record_access),
    .record_write      (record_write),
    .record_node       (record_node),
    .record_data       (record_data),
    .bucket_ce         (bucket_ce),
    .bucket_we         (bucket_we),
    .bucket_addr       (bucket_addr),
    .bucket_wdata      (bucket_wdata),
    .bucket_rdata      (bucket_rdata),
    .emit              (emit),
    .emit_reason       (emit_reason),
    .emit_node         (emit_node),
    .expiry_valid      (exp_valid),
    .expiry_data       (exp_data)
  );

  // Memories
  twe_node_store u_node_store (
    .clk   (clk),
    .hold  (hold),
    .ce    (node_ce),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata)
  );

  twe_bucket_store u_bucket_store (
    .clk   (clk),
    .hold  (hold),
    .ce    (bucket_ce),
    .we    (bucket_we),
    .addr  (bucket_addr),
    .wdata (bucket_wdata),
    .rdata (bucket_rdata)
  );

  twe_fine_heads u_fine_heads (
    .clk   (clk),
    .hold  (hold),
    .ce    (fine_ce),
    .we    (fine_we),
    .addr  (fine_addr),
    .wdata (fine_wdata),
    .rdata (fine_rdata)
  );

  twe_coarse_heads u_coarse_heads (
    .clk   (clk),
    .hold  (hold),
    .ce    (coarse_ce),
    .we    (coarse_we),
    .addr  (coarse_addr),
    .wdata (coarse_wdata),
    .rdata (coarse_rdata)
  );

  // Checks start once the reset has been low for four cycles
  // The start values are for simulation alone, so that no check judges the unknown or random state
  // before the first reset. In a gate-level run of the top, the reset registers in front of this
  // one start random and can show a low of up to three cycles before the reset arrives. Only
  // assertions read this flag, and synthesis removes it.
  logic       reset_seen = 1'b0;
  logic [1:0] reset_length = 2'd0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_length <= 2'd0;
    end else if (reset_length != 2'd3) begin
      reset_length <= reset_length + 2'd1;
    end
    if (!reset_n && reset_length == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // Admission within 254 cycles of the input register, that is 256 of acceptance at the block input, or
  // of the last cycle in which a command waited in the register after this one arrived
  logic [15:0] check_cycle;
  logic [15:0] arrival [16];
  logic [3:0]  arrival_in;
  logic [3:0]  arrival_out;
  logic [15:0] wait_age;
  logic [15:0] admit_age;

  assign admit_age = (check_cycle - arrival[arrival_out] > wait_age) ? wait_age : check_cycle - arrival[arrival_out];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_cycle <= '0;
      arrival_in <= '0;
      arrival_out <= '0;
      wait_age <= '1;
    end else begin
      check_cycle <= check_cycle + 16'd1;
      if (req_valid_in) begin
        arrival[arrival_in] <= check_cycle;
        arrival_in <= arrival_in + 4'd1;
      end
      if (command_waits) begin
        wait_age <= '0;
      end else if (wait_age != '1) begin
        wait_age <= wait_age + 16'd1;
      end
      if (command_done) begin
        arrival_out <= arrival_out + 4'd1;
        assert (!reset_seen || admit_age <= 16'd254)
          else $error("command admitted %0d cycles after the shard input register or the last wait", admit_age);
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (queue_count <= 4'(QUEUE_DEPTH))
        else $error("command queue holds more than its depth");
      assert (!(init_active && (admit_command || admit_popper)))
        else $error("admission during initialization");
    end
  end

endmodule
