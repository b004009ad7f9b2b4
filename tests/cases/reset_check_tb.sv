`timescale 1ns/1ps
// Four-state reset check of haar_twe: no control output may be unknown once the reset has acted
module reset_check_tb;
  import twe_pkg::*;

  localparam real CLK_NS = 1.111;
  localparam real TB_CLK_NS = 6.4;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int RESET_CYCLES = 4;
  localparam int TB_RESET_CYCLES = 4;

  // Rising clk edges after rst_n falls, after which each group is judged. The ports close from
  // the third edge (two synchronizer stages and the port register). The shard outputs follow at
  // the seventh: port close, distributed reset, spine register, shard input register and the
  // shard's output registers.
  localparam int PORT_EDGE = 3;
  localparam int SHARD_EDGE = 7;

  // cmd_ready must rise this many cycles after rst_n at most (256 of initialization and the
  // reset pipeline), and the run goes on for TAIL_CYCLES after the last delete record.
  localparam int OPEN_CYCLES = 400;
  localparam int TAIL_CYCLES = 200;
  localparam int RECORD_CYCLES = 3000;

  logic                  clk = 1'b0;
  logic                  tb_clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  tb_rst_n = 1'b1;
  logic                  cmd_valid = 1'b0;
  logic                  cmd_ready;
  logic [63:0]           cmd_data = 'x;
  logic                  del_valid;
  logic                  del_ready = 1'b1;
  logic [DEL_BITS-1:0]   del_data;
  logic [TOP_CHAINS-1:0] scan_out;

  haar_twe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tb_clk    (tb_clk),
    .tb_rst_n  (tb_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .del_valid (del_valid),
    .del_ready (del_ready),
    .del_data  (del_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // Clocks, the timebase at an unrelated phase
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(TB_CLK_NS / 2.0) tb_clk = ~tb_clk;
  end

  // Edge count since rst_n fell
  logic reset_started = 1'b0;
  int   edges = 0;

  always @(posedge clk) begin
    if (reset_started) begin
      edges <= edges + 1;
    end
  end

  // Unknown outputs
  // Every group is sampled on the falling clk edge, half a cycle after its registers load.
  logic [SHARDS-1:0] shard_req_credit;
  logic [SHARDS-1:0] shard_exp_valid;
  logic [SHARDS-1:0] shard_init_done;

  assign shard_req_credit = dut.shard_req_credit;
  assign shard_exp_valid = dut.shard_exp_valid;
  assign shard_init_done = dut.shard_init_done;

  int port_cycles = 0;
  int shard_cycles = 0;
  int unknowns = 0;
  int port_known_edge = -1;
  int shard_known_edge = -1;

  task automatic report_unknown(input string what);
    unknowns++;
    if (unknowns <= 10) begin
      $display("UNKNOWN %s at %0.3f ns, cycle %0d after rst_n fell", what, $realtime, edges);
    end
  endtask

  always @(negedge clk) begin
    if (reset_started) begin
      if (port_known_edge < 0 && !$isunknown({cmd_ready, del_valid})) begin
        port_known_edge = edges;
      end
      if (shard_known_edge < 0 && !$isunknown({shard_req_credit, shard_exp_valid, shard_init_done})) begin
        shard_known_edge = edges;
      end
    end
    if (reset_started && edges >= PORT_EDGE) begin
      port_cycles++;
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready");
      if ($isunknown(del_valid)) report_unknown("del_valid");
    end
    if (reset_started && edges >= SHARD_EDGE) begin
      shard_cycles++;
      for (int k = 0; k < SHARDS; k++) begin
        if ($isunknown(shard_req_credit[k])) report_unknown($sformatf("u_shard_%0d.req_credit", k));
        if ($isunknown(shard_exp_valid[k])) report_unknown($sformatf("u_shard_%0d.exp_valid", k));
        if ($isunknown(shard_init_done[k])) report_unknown($sformatf("u_shard_%0d.init_done", k));
      end
    end
  end

  // Delete records taken
  int records = 0;

  always @(posedge clk) begin
    if (del_valid === 1'b1 && del_ready === 1'b1) begin
      records <= records + 1;
    end
  end

  // Command driver
  task automatic send(input logic [2:0] opcode, input logic [12:0] handle, input logic [13:0] timeout,
                      input logic [33:0] record);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = {opcode, handle, timeout, record};
    while (cmd_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 'x;
  endtask

  task automatic finish_check(input string failure);
    $display("checked %0d cycles of the ports from cycle %0d and %0d of the shard outputs from cycle %0d",
             port_cycles, PORT_EDGE, shard_cycles, SHARD_EDGE);
    $display("ports known from cycle %0d, shard outputs from cycle %0d after rst_n fell; %0d delete records",
             port_known_edge, shard_known_edge, records);
    if (unknowns > 0) begin
      $display("%0d unknown samples", unknowns);
    end
    if (failure != "") begin
      $display("%s", failure);
    end
    if (unknowns == 0 && failure == "") begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  endtask

  // Sequence
  int waited;

  initial begin
    // Registers start unknown, or this is no four-state run
    #0.25;
    if (cmd_ready !== 1'bx) begin
      finish_check($sformatf("cmd_ready is %b before any reset, so the run did not start from X", cmd_ready));
    end

    // Both resets at their minimum length, from the same moment
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    reset_started = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (TB_RESET_CYCLES) @(posedge tb_clk);
        #0.2;
        tb_rst_n = 1'b1;
      end
    join

    // Initialization
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < OPEN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      finish_check($sformatf("cmd_ready did not rise within %0d cycles of the reset", OPEN_CYCLES));
    end
    if (shard_init_done !== '1) begin
      finish_check($sformatf("init_done is %b with the command port open", shard_init_done));
    end

    // Short traffic: a tick every two timebase steps, twelve short timeouts, and four long ones
    // that delete commands end, so that every control output toggles
    send(CMD_CONFIG, 13'(CFG_TICK_DIVIDER), 14'd0, 34'd1);
    for (int h = 0; h < 16; h++) begin
      send(CMD_INSERT, 13'(h * 515), (h < 12) ? 14'(1 + h % 3) : 14'd1000, 34'(h * 4099));
    end
    for (int h = 12; h < 16; h++) begin
      send(CMD_DELETE, 13'(h * 515), 14'd0, 34'd0);
    end

    waited = 0;
    while (records < 16 && waited < RECORD_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (records != 16) begin
      finish_check($sformatf("%0d of 16 delete records within %0d cycles", records, RECORD_CYCLES));
    end
    repeat (TAIL_CYCLES) @(negedge clk);
    finish_check("");
  end

  // Watchdog
  initial begin
    #20000;
    finish_check("watchdog: the run did not end within 20 us");
  end

endmodule
