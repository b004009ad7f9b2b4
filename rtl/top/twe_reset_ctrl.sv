// Reset control for both clock domains. The synchronized core reset closes the command and delete
// ports first, and one cycle later asserts the distributed reset, which is held for STRETCH_CYCLES
// more cycles after the synchronized reset ends, so that it outlasts the distribution registers and
// the init_done return. The command port opens only when every shard has shown init_done low since
// the reset and high again.
module twe_reset_ctrl
  import twe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tb_clk,
  input  logic              tb_rst_n,
  input  logic              test_mode,
  input  logic [SHARDS-1:0] init_done,
  output logic              tb_sync_rst_n,
  output logic              cmd_open,
  output logic              del_open,
  output logic              dist_rst_n
);

  // Distribution (2 cycles) and init_done return (3 cycles) with margin
  localparam int STRETCH_CYCLES = 8;

  logic              core_sync_rst_n;
  logic              closed_n;
  logic [3:0]        stretch;
  logic [SHARDS-1:0] seen_low;
  logic              cmd_enable;

  // Synchronizers
  twe_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  twe_reset_sync u_timebase_sync (
    .clk       (tb_clk),
    .rst_in_n  (tb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tb_sync_rst_n)
  );

  // Port closing
  // The port registers sample these enables in the same edge as closed_n, so the distributed reset,
  // one register behind closed_n, finds both ports closed. The three terms keep the ports shut over
  // the whole reset, even when the synchronized pulse is a single cycle.
  assign del_open = core_sync_rst_n & closed_n & dist_rst_n;
  assign cmd_open = del_open & cmd_enable;

  // Stretched distribution
  always_ff @(posedge clk) begin
    closed_n <= core_sync_rst_n;
    if (!closed_n) begin
      stretch <= '0;
    end else if (stretch != 4'(STRETCH_CYCLES)) begin
      stretch <= stretch + 4'd1;
    end
    dist_rst_n <= closed_n & (stretch == 4'(STRETCH_CYCLES));
  end

  // Shard initialization
  always_ff @(posedge clk) begin
    if (!dist_rst_n) begin
      seen_low <= '0;
      cmd_enable <= 1'b0;
    end else begin
      seen_low <= seen_low | ~init_done;
      cmd_enable <= &(seen_low & init_done);
    end
  end

  a_reset_follows_close: assert property (@(posedge clk) !closed_n |=> !dist_rst_n);

endmodule
