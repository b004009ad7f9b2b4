// Haar-TWE top level: spine logic and the eight shards
module haar_twe
  import twe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tb_clk,
  input  logic                  tb_rst_n,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  output logic                  del_valid,
  input  logic                  del_ready,
  output logic [DEL_BITS-1:0]   del_data,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic                            tb_sync_rst_n;
  logic                            cmd_open;
  logic                            del_open;
  logic                            dist_rst_n;
  logic [SHARDS-1:0]               init_done;
  logic [SHARDS-1:0]               issue_valid;
  logic [REQ_BITS-1:0]             issue_data;
  logic [SHARDS-1:0]               credit_return;
  logic                            config_write;
  logic [4:0]                      config_register;
  logic [DIVIDER_BITS-1:0]         config_value;
  logic [DIVIDER_BITS-1:0]         tick_divider;
  logic                            divider_written;
  logic                            expiry_enable;
  logic                            tick;
  logic [SHARDS-1:0]               record_valid;
  logic [SHARDS-1:0][EXP_BITS-1:0] record_data;
  logic [SHARDS-1:0]               record_credit;

  logic [SHARDS-1:0]               shard_rst_n;
  logic [SHARDS-1:0]               shard_tick;
  logic [SHARDS-1:0]               shard_req_valid;
  logic [SHARDS-1:0][REQ_BITS-1:0] shard_req_data;
  logic [SHARDS-1:0]               shard_req_credit;
  logic [SHARDS-1:0]               shard_exp_valid;
  logic [SHARDS-1:0][EXP_BITS-1:0] shard_exp_data;
  logic [SHARDS-1:0]               shard_exp_credit;
  logic [SHARDS-1:0]               shard_init_done;

  // Resets and port gating
  twe_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .tb_clk        (tb_clk),
    .tb_rst_n      (tb_rst_n),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .tb_sync_rst_n (tb_sync_rst_n),
    .cmd_open      (cmd_open),
    .del_open      (del_open),
    .dist_rst_n    (dist_rst_n)
  );

  // Command path
  twe_ingress u_ingress (
    .clk             (clk),
    .rst_n           (dist_rst_n),
    .cmd_open        (cmd_open),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .credit_return   (credit_return),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data),
    .config_write    (config_write),
    .config_register (config_register),
    .config_value    (config_value)
  );

  twe_config u_config (
    .clk             (clk),
    .rst_n           (dist_rst_n),
    .write           (config_write),
    .register_number (config_register),
    .value           (config_value),
    .tick_divider    (tick_divider),
    .divider_written (divider_written),
    .expiry_enable   (expiry_enable)
  );

  // Timebase
  twe_tick_gen u_tick_gen (
    .clk             (clk),
    .rst_n           (dist_rst_n),
    .tb_clk          (tb_clk),
    .tb_rst_n        (tb_sync_rst_n),
    .tick_divider    (tick_divider),
    .divider_written (divider_written),
    .expiry_enable   (expiry_enable),
    .tick            (tick)
  );

  // Shard port registers
  twe_dispatch u_dispatch (
    .clk              (clk),
    .dist_rst_n       (dist_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_data       (issue_data),
    .credit_return    (credit_return),
    .tick             (tick),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_credit    (record_credit),
    .init_done        (init_done),
    .shard_rst_n      (shard_rst_n),
    .shard_tick       (shard_tick),
    .shard_req_valid  (shard_req_valid),
    .shard_req_data   (shard_req_data),
    .shard_req_credit (shard_req_credit),
    .shard_exp_valid  (shard_exp_valid),
    .shard_exp_data   (shard_exp_data),
    .shard_exp_credit (shard_exp_credit),
    .shard_init_done  (shard_init_done)
  );

  // Delete path
  twe_delete_merge u_delete_merge (
    .clk           (clk),
    .rst_n         (dist_rst_n),
    .scan_en       (scan_en),
    .del_open      (del_open),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_credit (record_credit),
    .del_valid     (del_valid),
    .del_ready     (del_ready),
    .del_data      (del_data)
  );

  // Shards
  // Chain k runs through the four chains of shard k in series. The top's own chains (8 for clk,
  // 9 for tb_clk) are stitched by the flow, so their ports stay unconnected here.
  logic [SHARD_CHAINS-1:0] shard_scan_in [SHARDS];
  logic [SHARD_CHAINS-1:0] shard_scan_out [SHARDS];

  for (genvar k = 0; k < SHARDS; k++) begin : g_scan
    assign shard_scan_in[k] = {shard_scan_out[k][SHARD_CHAINS-2:0], scan_in[k]};
    assign scan_out[k] = shard_scan_out[k][SHARD_CHAINS-1];
  end

  assign scan_out[TOP_CHAINS-1:SHARDS] = '0;

  twe_shard u_shard_0 (
    .clk        (clk),
    .rst_n      (shard_rst_n[0]),
    .tick       (shard_tick[0]),
    .req_valid  (shard_req_valid[0]),
    .req_data   (shard_req_data[0]),
    .req_credit (shard_req_credit[0]),
    .exp_valid  (shard_exp_valid[0]),
    .exp_data   (shard_exp_data[0]),
    .exp_credit (shard_exp_credit[0]),
    .init_done  (shard_init_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[0]),
    .scan_out   (shard_scan_out[0])
  );

  twe_shard u_shard_1 (
    .clk        (clk),
    .rst_n      (shard_rst_n[1]),
    .tick       (shard_tick[1]),
    .req_valid  (shard_req_valid[1]),
    .req_data   (shard_req_data[1]),
    .req_credit (shard_req_credit[1]),
    .exp_valid  (shard_exp_valid[1]),
    .exp_data   (shard_exp_data[1]),
    .exp_credit (shard_exp_credit[1]),
    .init_done  (shard_init_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[1]),
    .scan_out   (shard_scan_out[1])
  );

  twe_shard u_shard_2 (
    .clk        (clk),
    .rst_n      (shard_rst_n[2]),
    .tick       (shard_tick[2]),
    .req_valid  (shard_req_valid[2]),
    .req_data   (shard_req_data[2]),
    .req_credit (shard_req_credit[2]),
    .exp_valid  (shard_exp_valid[2]),
    .exp_data   (shard_exp_data[2]),
    .exp_credit (shard_exp_credit[2]),
    .init_done  (shard_init_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[2]),
    .scan_out   (shard_scan_out[2])
  );

  twe_shard u_shard_3 (
    .clk        (clk),
    .rst_n      (shard_rst_n[3]),
    .tick       (shard_tick[3]),
    .req_valid  (shard_req_valid[3]),
    .req_data   (shard_req_data[3]),
    .req_credit (shard_req_credit[3]),
    .exp_valid  (shard_exp_valid[3]),
    .exp_data   (shard_exp_data[3]),
    .exp_credit (shard_exp_credit[3]),
    .init_done  (shard_init_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[3]),
    .scan_out   (shard_scan_out[3])
  );

  twe_shard u_shard_4 (
    .clk        (clk),
    .rst_n      (shard_rst_n[4]),
    .tick       (shard_tick[4]),
    .req_valid  (shard_req_valid[4]),
    .req_data   (shard_req_data[4]),
    .req_credit (shard_req_credit[4]),
    .exp_valid  (shard_exp_valid[4]),
    .exp_data   (shard_exp_data[4]),
    .exp_credit (shard_exp_credit[4]),
    .init_done  (shard_init_done[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[4]),
    .scan_out   (shard_scan_out[4])
  );

  twe_shard u_shard_5 (
    .clk        (clk),
    .rst_n      (shard_rst_n[5]),
    .tick       (shard_tick[5]),
    .req_valid  (shard_req_valid[5]),
    .req_data   (shard_req_data[5]),
    .req_credit (shard_req_credit[5]),
    .exp_valid  (shard_exp_valid[5]),
    .exp_data   (shard_exp_data[5]),
    .exp_credit (shard_exp_credit[5]),
    .init_done  (shard_init_done[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[5]),
    .scan_out   (shard_scan_out[5])
  );

  twe_shard u_shard_6 (
    .clk        (clk),
    .rst_n      (shard_rst_n[6]),
    .tick       (shard_tick[6]),
    .req_valid  (shard_req_valid[6]),
    .req_data   (shard_req_data[6]),
    .req_credit (shard_req_credit[6]),
    .exp_valid  (shard_exp_valid[6]),
    .exp_data   (shard_exp_data[6]),
    .exp_credit (shard_exp_credit[6]),
    .init_done  (shard_init_done[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[6]),
    .scan_out   (shard_scan_out[6])
  );

  twe_shard u_shard_7 (
    .clk        (clk),
    .rst_n      (shard_rst_n[7]),
    .tick       (shard_tick[7]),
    .req_valid  (shard_req_valid[7]),
    .req_data   (shard_req_data[7]),
    .req_credit (shard_req_credit[7]),
    .exp_valid  (shard_exp_valid[7]),
    .exp_data   (shard_exp_data[7]),
    .exp_credit (shard_exp_credit[7]),
    .init_done  (shard_init_done[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (shard_scan_in[7]),
    .scan_out   (shard_scan_out[7])
  );

  // Checks start once the reset has acted
  // The start value is for simulation alone, so that no check judges the unknown or random state
  // before the first reset. Only assertions read this flag, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!dist_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Port closing around the distributed reset
  a_ports_closed_in_reset: assert property (@(posedge clk)
    reset_seen && !dist_rst_n |-> !cmd_ready && !del_valid);

  a_ready_only_with_shards_running: assert property (@(posedge clk)
    reset_seen && cmd_ready |-> &shard_rst_n);

endmodule
