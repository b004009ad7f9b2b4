// Command queue at the shard's input register. Entries are written in arrival order and read from
// the head, and an entry that arrives while the queue is empty is passed through to the output in
// the same cycle. Every entry taken returns one credit to the spine as a registered pulse.
module twe_cmd_queue
  import twe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [REQ_BITS-1:0] in_data,
  output logic                out_valid,
  output logic [REQ_BITS-1:0] out_data,
  input  logic                out_take,
  output logic                credit
);

  // QUEUE_DEPTH is 8
  localparam int POINTER_BITS = 3;

  logic [REQ_BITS-1:0]     entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    empty;
  logic                    take;

  // Head or bypass
  assign out_valid = ~empty | in_valid;
  assign out_data = empty ? in_data : entry[read_pointer];
  assign take = out_take & out_valid;

  // Occupancy
  always_comb begin
    count_next = count;
    if (in_valid && !take) begin
      count_next = count + 1'b1;
    end else if (take && !in_valid) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
      credit <= take;
    end
  end

  // Entry storage
  // Every arrival is written, a bypassed one too, so that the clock gate enables depend only on
  // the input register and the write pointer and never on the late take decision.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic                entry_write;
    logic [REQ_BITS-1:0] word;

    assign entry_write = in_valid & (write_pointer == POINTER_BITS'(i));

    twe_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[i] = word;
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

  // Credit discipline
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> !(in_valid && !take && count == (POINTER_BITS+1)'(QUEUE_DEPTH)));

  a_count_matches_empty: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> empty == (count == '0));

endmodule
