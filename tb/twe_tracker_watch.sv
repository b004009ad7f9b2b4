`timescale 1ns/1ps

// Tracker occupancy for our own bench runs. Sign-off builds the bench
// without this file, because its bench may not reach inside the design, and
// the bench then prints a note in place of the tracker figures.

// Occupancy of one hazard tracker. The shard number is read from the
// instance path (u_shard_N), and 0 is taken where the path has none.
module twe_tracker_watch #(
  parameter int ENTRIES = 16
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [ENTRIES-1:0] entry_dirty,
  input logic [ENTRIES-1:0] written
);
  import twe_tb_pkg::*;

  int shard = 0;
  bit reset_seen = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_shard_") shard = int'(path.getc(i + 8)) - int'("0");
    end
    if (shard < 0 || shard >= SHARDS) shard = 0;
    tracker_entries = ENTRIES;
    tracker_bound = ENTRIES - 1;
    void'($value$plusargs("tracker_bound=%d", tracker_bound));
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
      in_use = $countones(entry_dirty | written);
      if (valid > tracker_peak_valid[shard]) tracker_peak_valid[shard] = valid;
      if (dirty > tracker_peak_dirty[shard]) tracker_peak_dirty[shard] = dirty;
      if (in_use > tracker_peak_in_use[shard]) tracker_peak_in_use[shard] = in_use;
      if (in_use > tracker_bound) begin
        if (tracker_over_bound[shard] == 0)
          $display("NOTE %0.1f ns: tracker of shard %0d has %0d entries in use, above the bound of %0d",
                   $realtime, shard, in_use, tracker_bound);
        tracker_over_bound[shard]++;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && i > tracker_highest[shard]) begin
          tracker_highest[shard] = i;
          if (i >= 4) $display("NOTE %0.1f ns: tracker of shard %0d writes entry %0d for the first time", $realtime, shard, i);
        end
      end
    end
  end
endmodule

bind twe_hazard_tracker twe_tracker_watch #(
  .ENTRIES (ENTRIES)
) u_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .entry_valid (entry_valid),
  .entry_dirty (entry_dirty),
  .written     (written)
);
