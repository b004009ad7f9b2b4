`timescale 1ns/1ps

// Tracker occupancy and read service for our own bench runs. Sign-off builds
// the bench without this file, because its bench may not reach inside the
// design, and the bench then prints a note in place of the tracker figures.

// Shard number from the instance path (u_shard_N), 0 where the path has none
function automatic int watch_shard(input string path);
  int shard;
  shard = 0;
  for (int i = 0; i + 8 < path.len(); i++) begin
    if (path.substr(i, i + 7) == "u_shard_") shard = int'(path.getc(i + 8)) - int'("0");
  end
  if (shard < 0 || shard >= twe_tb_pkg::SHARDS) shard = 0;
  return shard;
endfunction

// Occupancy of one hazard tracker
module twe_tracker_watch #(
  parameter int ENTRIES = 16
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [ENTRIES-1:0] entry_dirty,
  input logic [ENTRIES-1:0] written,
  input logic               lookup_valid,
  input logic [ENTRIES-1:0] lookup_hold
);
  import twe_tb_pkg::*;

  int shard = 0;
  bit reset_seen = 1'b0;
  logic [ENTRIES-1:0] ever_written = '0;

  initial begin
    shard = watch_shard($sformatf("%m"));
    tracker_entries = ENTRIES;
    tracker_bound = ENTRIES;
    tracker_dirty_bound = ENTRIES - 2;
    void'($value$plusargs("tracker_bound=%d", tracker_bound));
    void'($value$plusargs("tracker_dirty_bound=%d", tracker_dirty_bound));
  end

  always @(posedge clk) begin
    int valid;
    int dirty;
    int in_use;
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      valid = $countones(entry_valid);
      dirty = $countones(entry_dirty);
      in_use = $countones(entry_dirty | written | (lookup_valid ? lookup_hold : '0));
      if (valid > tracker_peak_valid[shard]) tracker_peak_valid[shard] = valid;
      if (dirty > tracker_peak_dirty[shard]) tracker_peak_dirty[shard] = dirty;
      if (in_use > tracker_peak_in_use[shard]) tracker_peak_in_use[shard] = in_use;
      if (in_use > tracker_bound || dirty > tracker_dirty_bound) begin
        if (tracker_over_bound[shard] == 0)
          $display("NOTE %0.1f ns: tracker of shard %0d has %0d entries in use and %0d dirty, above the bounds of %0d and %0d",
                   $realtime, shard, in_use, dirty, tracker_bound, tracker_dirty_bound);
        tracker_over_bound[shard]++;
      end
      ever_written = ever_written | written;
      tracker_distinct[shard] = $countones(ever_written);
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && i > tracker_highest[shard]) begin
          tracker_highest[shard] = i;
          if (i >= 4) $display("NOTE %0.1f ns: tracker of shard %0d writes entry %0d for the first time", $realtime, shard, i);
        end
      end
    end
  end
endmodule

// Node reads of the link pipe: X at admission, P and N when X's word is
// learned, H when the new list's head is learned. Each is served by the
// tracker on a hit and by its bank otherwise.
module twe_read_watch (
  input logic clk,
  input logic rst_n,
  input logic x_lookup,
  input logic x_hit,
  input logic prev_lookup,
  input logic prev_hit,
  input logic next_lookup,
  input logic next_hit,
  input logic head_lookup,
  input logic head_hit
);
  import twe_tb_pkg::*;

  int shard = 0;
  bit reset_seen = 1'b0;

  initial begin
    shard = watch_shard($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (x_lookup) begin
        if (x_hit) tracker_reads_served[shard]++;
        else tracker_reads_bank[shard]++;
      end
      if (prev_lookup) begin
        if (prev_hit) tracker_reads_served[shard]++;
        else tracker_reads_bank[shard]++;
      end
      if (next_lookup) begin
        if (next_hit) tracker_reads_served[shard]++;
        else tracker_reads_bank[shard]++;
      end
      if (head_lookup) begin
        if (head_hit) tracker_reads_served[shard]++;
        else tracker_reads_bank[shard]++;
      end
    end
  end
endmodule

bind twe_hazard_tracker twe_tracker_watch #(
  .ENTRIES (ENTRIES)
) u_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .entry_valid  (entry_valid),
  .entry_dirty  (entry_dirty),
  .written      (written),
  .lookup_valid (lookup_valid),
  .lookup_hold  (lookup_hold)
);

bind twe_link_pipe twe_read_watch u_read_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .x_lookup    (admit & ~(admit_popper & (admit_popper_kind == POPPER_ADVANCE))),
  .x_hit       (|admit_hit),
  .prev_lookup (learn_links & unlink_now & x_now.prev.valid),
  .prev_hit    (|prev_hit),
  .next_lookup (learn_links & unlink_now & x_now.next.valid),
  .next_hit    (|next_hit),
  .head_lookup ((back_op == OP_CASCADE) ? (back_valid & back_head_cycle & head_now.valid)
                                        : (learn_links & relink_now & head_now.valid)),
  .head_hit    (|head_hit)
);
