// Configuration registers written by configure commands
module twe_config
  import twe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write,
  input  logic [4:0]              register_number,
  input  logic [DIVIDER_BITS-1:0] value,
  output logic [DIVIDER_BITS-1:0] tick_divider,
  output logic                    divider_written,
  output logic                    expiry_enable
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_divider <= DIVIDER_RESET;
      divider_written <= 1'b0;
      expiry_enable <= 1'b1;
    end else begin
      divider_written <= write & (register_number == CFG_TICK_DIVIDER);
      if (write && register_number == CFG_TICK_DIVIDER) begin
        tick_divider <= value;
      end
      if (write && register_number == CFG_EXPIRY_ENABLE) begin
        expiry_enable <= value[0];
      end
    end
  end

endmodule
