// Spine registers next to the shards. Every top-side end of a shard port is a register placed beside
// that shard: the request word and valid from the ingress, the tick and the distributed reset going
// in, and the credits, expiry records and init_done coming out. The request word is loaded through a
// clock gate only when a command is sent to that shard.
module twe_dispatch
  import twe_pkg::*;
(
  input  logic                            clk,
  input  logic                            dist_rst_n,
  input  logic                            scan_en,

  // Spine side
  input  logic [SHARDS-1:0]               issue_valid,
  input  logic [REQ_BITS-1:0]             issue_data,
  output logic [SHARDS-1:0]               credit_return,
  input  logic                            tick,
  output logic [SHARDS-1:0]               record_valid,
  output logic [SHARDS-1:0][EXP_BITS-1:0] record_data,
  input  logic [SHARDS-1:0]               record_credit,
  output logic [SHARDS-1:0]               init_done,

  // Shard side
  output logic [SHARDS-1:0]               shard_rst_n,
  output logic [SHARDS-1:0]               shard_tick,
  output logic [SHARDS-1:0]               shard_req_valid,
  output logic [SHARDS-1:0][REQ_BITS-1:0] shard_req_data,
  input  logic [SHARDS-1:0]               shard_req_credit,
  input  logic [SHARDS-1:0]               shard_exp_valid,
  input  logic [SHARDS-1:0][EXP_BITS-1:0] shard_exp_data,
  output logic [SHARDS-1:0]               shard_exp_credit,
  input  logic [SHARDS-1:0]               shard_init_done
);

  for (genvar k = 0; k < SHARDS; k++) begin : g_port
    logic                request_clk;
    logic [REQ_BITS-1:0] request_word;

    // Reset distribution
    // The local copy of the reset drives the shard pin and the registers beside it.
    always_ff @(posedge clk) begin
      shard_rst_n[k] <= dist_rst_n;
    end

    // init_done is sampled without a reset, so that the top never sees a low value that the
    // shard itself has not driven.
    always_ff @(posedge clk) begin
      init_done[k] <= shard_init_done[k];
    end

    // Control registers
    always_ff @(posedge clk) begin
      if (!shard_rst_n[k]) begin
        shard_req_valid[k] <= 1'b0;
        shard_tick[k] <= 1'b0;
        shard_exp_credit[k] <= 1'b0;
        credit_return[k] <= 1'b0;
        record_valid[k] <= 1'b0;
      end else begin
        shard_req_valid[k] <= issue_valid[k];
        shard_tick[k] <= tick;
        shard_exp_credit[k] <= record_credit[k];
        credit_return[k] <= shard_req_credit[k];
        record_valid[k] <= shard_exp_valid[k];
      end
    end

    // Record word
    always_ff @(posedge clk) begin
      record_data[k] <= shard_exp_data[k];
    end

    // Request word
    twe_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (issue_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_word <= issue_data;
    end

    assign shard_req_data[k] = request_word;
  end

endmodule
