module twe_coarse_heads (
  input  logic        clk,
  input  logic        hold,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  // Macro stays idle while scan shifts
  logic enable;

  assign enable = ce & ~hold;

  fakeram7_64x21 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
