// Expiry popper: asks the link pipe for the wheel's own operations and sends the expiry records.
// It pops the head of the draining fine slot, advances the wheel time when that slot is empty and a tick
// is pending, and moves the coarse slot of a new epoch into the fine slots, one flow an operation.
// Every pop, and every delete that finds a credit free, holds one from its admission, so a record can
// always be sent.
module twe_expiry_popper
  import twe_pkg::*;
  import twe_shard_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_active,

  // Wheel state
  input  logic [7:0]           pending,
  input  logic                 cascade_active,
  input  link_t                drain_head,
  input  link_t                cascade_head,
  input  logic                 advance_in_flight,
  input  logic                 advance_hold,

  // Requests to the tracker
  output popper_kind_t         request,
  output link_t                request_node,
  output logic                 cascade_finish,

  // Credits
  input  logic                 admit_popper,
  input  popper_kind_t         admit_kind,
  input  logic                 admit_delete,
  input  logic                 release_credit,
  input  logic                 credit_return,
  output logic                 credit_available,

  // Bucket records, accessed by the link pipe's read stage
  input  logic                 record_access,
  input  logic                 record_write,
  input  logic [9:0]           record_node,
  input  logic [33:0]          record_data,
  output logic [3:0]           bucket_ce,
  output logic [3:0]           bucket_we,
  output logic [3:0][7:0]      bucket_addr,
  output logic [3:0][33:0]     bucket_wdata,
  input  logic [3:0][33:0]     bucket_rdata,

  // Records from the write stage
  input  logic                 emit,
  input  logic                 emit_reason,
  input  logic [9:0]           emit_node,

  output logic                 expiry_valid,
  output logic [EXP_BITS-1:0]  expiry_data
);

  // Requests
  always_comb begin
    request = POPPER_NONE;
    request_node = NIL;
    if (!init_active) begin
      if (cascade_active) begin
        if (cascade_head.valid) begin
          request = POPPER_CASCADE;
          request_node = cascade_head;
        end
      end else if (drain_head.valid) begin
        if (credit_available) begin
          request = POPPER_POP;
          request_node = drain_head;
        end
      end else if (pending != 8'd0 && !advance_hold) begin
        request = POPPER_ADVANCE;
      end
    end
  end

  // The cascade ends once its list is empty; until the advance that opened it has loaded the register,
  // the register still shows the empty list of the epoch before.
  assign cascade_finish = ~init_active & cascade_active & ~cascade_head.valid & ~advance_in_flight;

  // Expiry credits
  logic [2:0] credits;
  logic       credit_taken;

  assign credit_taken = (admit_popper & (admit_kind == POPPER_POP)) | admit_delete;
  assign credit_available = credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(EXP_CREDITS);
    end else begin
      credits <= credits - {2'd0, credit_taken} + {2'd0, release_credit} + {2'd0, credit_return};
    end
  end

  // Bucket record port
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bucket_ce[b] = record_access & (record_node[1:0] == b[1:0]);
      bucket_we[b] = record_write;
      bucket_addr[b] = record_node[9:2];
      bucket_wdata[b] = record_data;
    end
  end

  logic        record_read_last;
  logic [1:0]  record_bank_last;
  logic [33:0] record_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read_last <= 1'b0;
    end else begin
      record_read_last <= record_access & ~record_write;
    end
  end

  always_ff @(posedge clk) begin
    record_bank_last <= record_node[1:0];
    if (record_read_last) begin
      record_held <= bucket_rdata[record_bank_last];
    end
  end

  // Expiry record output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_valid <= 1'b0;
    end else begin
      expiry_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      expiry_data <= {emit_reason, emit_node, record_held};
    end
  end

  // Checks start once the reset has been low for four cycles
  // The start values are for simulation alone, so that no check judges the unknown or random state
  // before the first reset. In a gate-level run of the top, the reset registers in front of this
  // one start random and can show a low of up to three cycles before the reset arrives. Only
  // assertions read this flag, and synthesis removes it.
  logic       reset_seen = 1'b0;
  logic [1:0] reset_length = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_length <= 2'd0;
    end else if (reset_length != 2'd3) begin
      reset_length <= reset_length + 2'd1;
    end
    if (!rst_n && reset_length == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(credit_taken && credits == 3'd0))
        else $error("expiry operation admitted without a credit");
      assert (credits <= 3'(EXP_CREDITS))
        else $error("expiry credits above their reset value");
    end
  end

endmodule
