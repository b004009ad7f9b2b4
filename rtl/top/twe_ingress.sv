// Command ingress at the west edge. A two-entry skid buffer captures the command word straight from
// the port, and its head is decoded, hashed and sent to the dispatch register of its shard when that
// shard's queue has a credit. While a head waits for a credit, a flow command in the skid entry for a
// shard that has one goes ahead of it, so one shard's wait never holds another shard's command.
// Configuration commands go to the configuration registers, and other opcodes are dropped.
module twe_ingress
  import twe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cmd_open,
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [63:0]             cmd_data,
  input  logic [SHARDS-1:0]       credit_return,
  output logic [SHARDS-1:0]       issue_valid,
  output logic [REQ_BITS-1:0]     issue_data,
  output logic                    config_write,
  output logic [4:0]              config_register,
  output logic [DIVIDER_BITS-1:0] config_value
);

  logic        accept;
  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        head_free;
  logic        drain;
  logic        skid_pass;
  logic        skid_valid_next;

  // Checks start once the reset has acted
  // The start value is for simulation alone, so that no check judges the unknown or random state
  // before the first reset. Only assertions read this flag, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Skid buffer
  // The skid entry samples the port in every cycle that it is empty, and the head takes the port
  // or the skid entry whenever it is free, so the port reaches the entries through one mux with a
  // registered select.
  assign accept = cmd_valid & cmd_ready;
  assign head_free = ~head_valid | drain;
  assign skid_valid_next = ~head_free & ((skid_valid & ~skid_pass) | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      cmd_ready <= cmd_open & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : cmd_data;
    end
    if (!skid_valid) begin
      skid_data <= cmd_data;
    end
  end

  // Decode and hash of both entries
  function automatic logic flow_command(input logic [63:0] data);
    return (data[63:61] == CMD_INSERT) | (data[63:61] == CMD_REFRESH) | (data[63:61] == CMD_DELETE);
  endfunction

  function automatic logic [REQ_BITS-1:0] request(input logic [63:0] data);
    logic [HANDLE_BITS-1:0]  hashed;
    logic [TIMEOUT_BITS-1:0] timeout;
    logic [1:0]              op;
    hashed = twe_hash(data[60:48]);
    timeout = (data[47:34] == '0) ? TIMEOUT_BITS'(1) : data[47:34];
    case (data[63:61])
      CMD_REFRESH: op = REQ_REFRESH;
      CMD_DELETE:  op = REQ_DELETE;
      default:     op = REQ_INSERT;
    endcase
    return {op, hashed[INDEX_BITS-1:0], timeout, data[RECORD_BITS-1:0]};
  endfunction

  logic [2:0]              opcode;
  logic                    shard_command;
  logic                    skid_command;
  logic [HANDLE_BITS-1:0]  hashed;
  logic [HANDLE_BITS-1:0]  skid_hashed;
  logic [SHARD_BITS-1:0]   target;
  logic [SHARD_BITS-1:0]   skid_target;

  assign opcode = head_data[63:61];
  assign shard_command = flow_command(head_data);
  assign skid_command = flow_command(skid_data);
  assign hashed = twe_hash(head_data[60:48]);
  assign skid_hashed = twe_hash(skid_data[60:48]);
  assign target = hashed[HANDLE_BITS-1:INDEX_BITS];
  assign skid_target = skid_hashed[HANDLE_BITS-1:INDEX_BITS];

  assign issue_data = skid_pass ? request(skid_data) : request(head_data);

  // Credits and issue
  logic [3:0]        credits [SHARDS];
  logic [SHARDS-1:0] has_credit;
  logic [SHARDS-1:0] selected;

  // has_credit is kept as a register of its own to shorten the drain decision.
  for (genvar k = 0; k < SHARDS; k++) begin : g_credit
    logic [3:0] credits_next;

    assign selected[k] = target == SHARD_BITS'(k);
    assign issue_valid[k] = (head_valid & shard_command & selected[k] & has_credit[k])
                          | (skid_pass & (skid_target == SHARD_BITS'(k)));

    always_comb begin
      credits_next = credits[k];
      if (issue_valid[k] && !credit_return[k]) begin
        credits_next = credits[k] - 4'd1;
      end else if (credit_return[k] && !issue_valid[k]) begin
        credits_next = credits[k] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k] <= 4'(QUEUE_DEPTH);
        has_credit[k] <= 1'b1;
      end else begin
        credits[k] <= credits_next;
        has_credit[k] <= credits_next != 4'd0;
      end
    end

    a_credit_flag: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> has_credit[k] == (credits[k] != 4'd0));

    a_credit_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> !(credit_return[k] && !issue_valid[k] && credits[k] == 4'(QUEUE_DEPTH)));

    a_credit_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> !(issue_valid[k] && !credit_return[k] && credits[k] == 4'd0));

    a_credit_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> credits[k] <= 4'(QUEUE_DEPTH));
  end

  // A head for a shard without credit stays, and the other opcodes leave at once. The skid entry passes
  // it only for a shard with a credit, which is never the head's, so each shard still sees its commands
  // in acceptance order.
  assign drain = head_valid & (~shard_command | (|(selected & has_credit)));
  assign skid_pass = skid_valid & head_valid & ~drain & skid_command & has_credit[skid_target];

  // Configuration
  assign config_write = head_valid & (opcode == CMD_CONFIG);
  assign config_register = head_data[52:48];
  assign config_value = head_data[DIVIDER_BITS-1:0];

  // Skid buffer checks
  a_ready_only_with_room: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && cmd_ready |-> !skid_valid);

  a_skid_behind_head: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && skid_valid |-> head_valid);

  a_one_issue: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> $onehot0(issue_valid));

  a_pass_other_shard: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && skid_pass |-> shard_command && skid_target != target);

endmodule
