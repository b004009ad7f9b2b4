// Delete merge at the spine centre. Each shard owns a four-entry record buffer, which it fills only
// with the credits returned from here, one for each entry freed. The handle is recovered from the
// shard number and local index by the inverse hash as the record enters its buffer. A round-robin
// arbiter takes one record per cycle into a two-entry output skid buffer, and del_ready reaches only
// that output stage.
module twe_delete_merge
  import twe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            del_open,
  input  logic [SHARDS-1:0]               record_valid,
  input  logic [SHARDS-1:0][EXP_BITS-1:0] record_data,
  output logic [SHARDS-1:0]               record_credit,
  output logic                            del_valid,
  input  logic                            del_ready,
  output logic [DEL_BITS-1:0]             del_data
);

  // EXP_CREDITS is 4
  localparam int POINTER_BITS = 2;

  logic [SHARDS-1:0]               request;
  logic [SHARDS-1:0]               choice;
  logic [SHARDS-1:0]               grant;
  logic [SHARDS-1:0][DEL_BITS-1:0] head;
  logic                            stage_ready;

  // Checks start once the reset has acted
  // The start value is for simulation alone, so that no check judges the unknown or random state
  // before the first reset. Only assertions read this flag, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Record buffers
  for (genvar k = 0; k < SHARDS; k++) begin : g_buffer
    logic [DEL_BITS-1:0]     entry [EXP_CREDITS];
    logic [DEL_BITS-1:0]     incoming;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS:0]   count_next;

    always_comb begin
      count_next = count;
      if (record_valid[k] && !grant[k]) begin
        count_next = count + 1'b1;
      end else if (grant[k] && !record_valid[k]) begin
        count_next = count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        request[k] <= 1'b0;
      end else begin
        if (record_valid[k]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (grant[k]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count_next;
        request[k] <= count_next != '0;
      end
    end

    // Handle recovery
    // The shard number is a constant here, so most of the inverse hash folds away.
    assign incoming = {
      record_data[k][44],
      twe_unhash({SHARD_BITS'(k), record_data[k][43:34]}),
      record_data[k][RECORD_BITS-1:0]
    };

    for (genvar i = 0; i < EXP_CREDITS; i++) begin : g_entry
      logic                entry_clk;
      logic                entry_write;
      logic [DEL_BITS-1:0] word;

      assign entry_write = record_valid[k] & (write_pointer == POINTER_BITS'(i));

      twe_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= incoming;
      end

      assign entry[i] = word;
    end

    assign head[k] = entry[read_pointer];
    assign record_credit[k] = grant[k];

    a_buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen |-> !(record_valid[k] && count == (POINTER_BITS+1)'(EXP_CREDITS)));

    a_grant_only_when_filled: assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen && grant[k] |-> count != '0);
  end

  // Round-robin arbiter
  // The mask holds the shards after the last grant. The choice selects the record whether or not
  // the output stage takes it, which keeps the skid state off the select path.
  logic [SHARDS-1:0] mask;
  logic [SHARDS-1:0] masked;
  logic [SHARDS-1:0] candidates;

  assign masked = request & mask;
  assign candidates = (masked != '0) ? masked : request;
  assign choice = candidates & (~candidates + 1'b1);
  assign grant = stage_ready ? choice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (grant != '0) begin
      mask <= ~(grant | (grant - 1'b1));
    end
  end

  // Selected record
  logic [DEL_BITS-1:0] merged;
  logic                merged_valid;

  always_comb begin
    merged = '0;
    for (int k = 0; k < SHARDS; k++) begin
      merged = merged | (head[k] & {DEL_BITS{choice[k]}});
    end
  end

  assign merged_valid = grant != '0;

  // Output skid buffer
  // The arbiter sends only while the skid entry is empty, so the skid data samples the merged word
  // in every such cycle and needs no enable from the arbiter. A record that del_valid offers when
  // the port closes is abandoned.
  logic                skid_valid;
  logic [DEL_BITS-1:0] skid_data;
  logic                output_load;

  assign stage_ready = ~skid_valid;
  assign output_load = del_ready | ~del_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      del_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        del_valid <= del_open & (skid_valid | merged_valid);
      end else begin
        del_valid <= del_open;
      end
      skid_valid <= ~output_load & (skid_valid | merged_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      del_data <= skid_valid ? skid_data : merged;
    end
    if (!skid_valid) begin
      skid_data <= merged;
    end
  end

  a_skid_only_behind_output: assert property (@(posedge clk) disable iff (!rst_n || !del_open)
    reset_seen && skid_valid |-> del_valid);

  a_no_send_into_full_skid: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> !(merged_valid && skid_valid));

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> $onehot0(grant));

endmodule
