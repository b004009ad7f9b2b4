// Wheel tick generator. A Gray-coded counter runs on the timebase clock and is sampled in the core
// clock through two-flop synchronizers, together with a run bit that is low while the timebase is in
// reset. A sample counts as a timebase step only when the next sample confirms it, both it and the
// last confirmed value were taken while running, and it lies exactly one step ahead. Every
// (divider + 1) counted steps give one tick, broadcast while expiry is enabled.
module twe_tick_gen
  import twe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    tb_clk,
  input  logic                    tb_rst_n,
  input  logic [DIVIDER_BITS-1:0] tick_divider,
  input  logic                    divider_written,
  input  logic                    expiry_enable,
  output logic                    tick
);

  localparam int GRAY_BITS = 4;

  function automatic logic [GRAY_BITS-1:0] gray_to_binary(input logic [GRAY_BITS-1:0] gray);
    logic [GRAY_BITS-1:0] binary;
    binary[GRAY_BITS-1] = gray[GRAY_BITS-1];
    for (int i = GRAY_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [GRAY_BITS-1:0] binary_to_gray(input logic [GRAY_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Timebase counter
  // The run bit tells a reset apart from a step, because a reset from the last Gray code to zero
  // would otherwise look like one step.
  logic [GRAY_BITS-1:0] timebase;
  logic                 running;

  always_ff @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      timebase <= '0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (running) begin
        timebase <= binary_to_gray(gray_to_binary(timebase) + 1'b1);
      end
    end
  end

  // Crossing into clk
  logic [GRAY_BITS:0]   sampled;
  logic [GRAY_BITS:0]   previous;
  logic [GRAY_BITS:0]   settled;
  logic [GRAY_BITS-1:0] distance;
  logic                 confirmed;
  logic                 primed;
  logic                 step;

  twe_sync_bits #(
    .WIDTH (GRAY_BITS + 1)
  ) u_sync (
    .clk      (clk),
    .async_in ({running, timebase}),
    .sync_out (sampled)
  );

  // Step detection
  // The first confirmed sample after a core reset only sets the reference, because the counter
  // keeps running through a core reset.
  assign confirmed = sampled == previous;
  assign distance = gray_to_binary(sampled[GRAY_BITS-1:0]) - gray_to_binary(settled[GRAY_BITS-1:0]);

  always_ff @(posedge clk) begin
    previous <= sampled;
    if (confirmed) begin
      settled <= sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      step <= 1'b0;
    end else begin
      step <= confirmed & primed & sampled[GRAY_BITS] & settled[GRAY_BITS] & (distance == GRAY_BITS'(1));
      if (confirmed) begin
        primed <= 1'b1;
      end
    end
  end

  // Tick divider
  // Writing the divider restarts the count, so the first tick at a new rate comes (divider + 1)
  // steps after the write.
  logic [DIVIDER_BITS-1:0] step_count;
  logic                    period_end;

  assign period_end = step_count == tick_divider;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      tick <= 1'b0;
    end else begin
      tick <= step & expiry_enable & period_end & ~divider_written;
      if (divider_written) begin
        step_count <= '0;
      end else if (step && expiry_enable) begin
        step_count <= period_end ? '0 : step_count + 1'b1;
      end
    end
  end

  // Checks start once the reset has acted
  // The start value is for simulation alone, so that no check judges the unknown or random state
  // before the first reset. Only assertions read this flag, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Period checks
  // A write sets the new divider and divider_written in one edge, and the count restarts one edge
  // later. So the count is held to the divider in every cycle but the one that shows the write.
  a_count_within_period: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && !divider_written |-> step_count <= tick_divider);

  a_count_restarts: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && divider_written |=> step_count == '0);

endmodule
