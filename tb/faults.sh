#!/bin/sh
# Plant faults in copies of the RTL and check that the bench run aimed at each one fails
#   tb/faults.sh [NAME ...]     default: every fault; BUILD names the build folder (default build/bench_faults)
# The copies are built without their assertions, so that the bench's own checks must find each fault.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench_faults}
only=${*:-}
mkdir -p "$build"

# Each line: name, file, text, replacement (\n for a line break) and the run that must fail
faults='init_bound@rtl/top/twe_reset_ctrl.sv@localparam int STRETCH_CYCLES = 8;@localparam int STRETCH_CYCLES = 3;@resets
coarse_room@rtl/shard/twe_wheel_heads.sv@room = (fine_free >= 2) & (coarse_free >= 2);@room = (fine_free >= 2);@tracker
retire_age@rtl/shard/twe_hazard_tracker.sv@retire_pick[b][i] = candidate[i] & ~younger;@retire_pick[b][i] = candidate[i] & (~younger | (i == 4));@tracker
wrap_age@rtl/shard/twe_hazard_tracker.sv@older[i][j] = ~older_below[j][i];@older[i][j] = 0;@tracker
shard_entries@rtl/top/haar_twe.sv@  twe_shard u_shard_5 (@  twe_shard #(.TRACKER_ENTRIES(20)) u_shard_5 (@tracker
prev_hit_taken@rtl/shard/twe_hazard_tracker.sv@taken = taken | write_hit[w];@taken = taken | ({ENTRIES{w != 1}} & write_hit[w]);@tracker
fourth_candidate@rtl/shard/twe_hazard_tracker.sv@usable[k] = (|candidate[k]) & ~(|(candidate[k] & taken));@usable[k] = (|candidate[k]) & ~(|(candidate[k] & taken)) & (k != 3);@tracker
head_capture@rtl/shard/twe_link_pipe.sv@end else if (arrive_head) begin@end else if (1'"'"'b1) begin@tracker
delete_waits@rtl/shard/twe_link_pipe.sv@& ~((held_op == REQ_INSERT) & insert_settling);@& ~((held_op == REQ_INSERT) & insert_settling) & ((held_op != REQ_DELETE) | credit_available);@credits
insert_overtakes@rtl/shard/twe_link_pipe.sv@(((back_op == OP_INSERT) & ~parked(x_now))@(((back_op == OP_INSERT))@credits
reinsert_reason@rtl/shard/twe_link_pipe.sv@assign emit_reason = (back_op == OP_DELETE) | held_parked;@assign emit_reason = (back_op == OP_DELETE) | (held_parked & ~back_reinsert);@credits
refresh_lost@rtl/shard/twe_link_pipe.sv@end else if (absorbed && command_match[k]) begin@end else if (absorbed && command_match[k] && (held_op == REQ_INSERT)) begin@credits
advance_held@rtl/shard/twe_link_pipe.sv@assign advance_hold = command_waits | (hold_count != '"'"'0);@assign advance_hold = 1'"'"'b0;@credits
pass_off@rtl/top/twe_ingress.sv@assign skid_pass = skid_valid & head_valid & ~drain & skid_command & has_credit[skid_target];@assign skid_pass = 1'"'"'b0;@credits
config_passes@rtl/top/twe_ingress.sv@  assign config_write = head_valid & (opcode == CMD_CONFIG);\n  assign config_register = head_data[52:48];\n  assign config_value = head_data[DIVIDER_BITS-1:0];@  assign config_write = (head_valid & (opcode == CMD_CONFIG)) | (skid_valid & head_valid & ~drain & (skid_data[63:61] == CMD_CONFIG));\n  assign config_register = (head_valid & ~drain) ? skid_data[52:48] : head_data[52:48];\n  assign config_value = (head_valid & ~drain) ? skid_data[DIVIDER_BITS-1:0] : head_data[DIVIDER_BITS-1:0];@credits'

failed=0
printf '%s\n' "$faults" | while IFS='@' read -r name file text replacement run; do
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    continue
  fi
  copy=$build/$name/rtl
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$copy"
  TEXT=$(printf '%b' "$text") REPLACEMENT=$(printf '%b' "$replacement") \
    perl -0pi -e 's/\Q$ENV{TEXT}\E/$ENV{REPLACEMENT}/' "$copy/${file#rtl/}"

  # A fault that the edit did not plant proves nothing
  if cmp -s "$file" "$copy/${file#rtl/}"; then
    echo "$name: not planted, $file has no match"
    exit 1
  fi

  if BUILD=$build/$name RTL=$copy VERILATOR_FLAGS=--no-assert sh tb/run.sh "$run" > "$build/$name/run.txt" 2>&1; then
    echo "$name: $run passed with the fault planted"
    exit 1
  fi
  if ! grep -q "^$run .*FAIL" "$build/$name/run.txt"; then
    echo "$name: $run did not run"
    sed 's/^/    /' "$build/$name/run.txt" | head -5
    exit 1
  fi
  echo "$name: $run fails as it must"
  grep '^    ' "$build/$name/run.txt" | head -2
done || failed=1
exit $failed
