module twe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Both edges of the reset are synchronized, so that nothing downstream changes away from a clock edge.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
  end

  // The pin drives the reset directly in test mode, so that capture cycles control it.
  assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule
