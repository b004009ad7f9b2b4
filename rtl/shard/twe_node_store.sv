module twe_node_store (
  input  logic              clk,
  input  logic              hold,
  input  logic [3:0]        ce,
  input  logic [3:0]        we,
  input  logic [3:0][7:0]  addr,
  input  logic [3:0][63:0] wdata,
  output logic [3:0][63:0] rdata
);

  // Macros stay idle while scan shifts, so that random chain contents make no accesses.
  logic [3:0] enable;

  assign enable = ce & {4{~hold}};

  fakeram_256x64 u_bank_0 (
    .clk     (clk),
    .ce_in   (enable[0]),
    .we_in   (we[0]),
    .addr_in (addr[0]),
    .wd_in   (wdata[0]),
    .rd_out  (rdata[0])
  );

  fakeram_256x64 u_bank_1 (
    .clk     (clk),
    .ce_in   (enable[1]),
    .we_in   (we[1]),
    .addr_in (addr[1]),
    .wd_in   (wdata[1]),
    .rd_out  (rdata[1])
  );

  fakeram_256x64 u_bank_2 (
    .clk     (clk),
    .ce_in   (enable[2]),
    .we_in   (we[2]),
    .addr_in (addr[2]),
    .wd_in   (wdata[2]),
    .rd_out  (rdata[2])
  );

  fakeram_256x64 u_bank_3 (
    .clk     (clk),
    .ce_in   (enable[3]),
    .we_in   (we[3]),
    .addr_in (addr[3]),
    .wd_in   (wdata[3]),
    .rd_out  (rdata[3])
  );

endmodule
