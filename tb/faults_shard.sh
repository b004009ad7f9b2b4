#!/bin/sh
# Plant faults in copies of the RTL and check that the shard bench's run aimed at each one fails
#   tb/faults_shard.sh [NAME ...]     default: every fault; BUILD names the build folder
# The copies are built without their assertions, so that the bench's own checks must find each fault.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench_shard_faults}
only=${*:-}
mkdir -p "$build"

# Each line: name, file, text, replacement (\n for a line break) and the run that must fail
faults='init_late@rtl/shard/twe_shard.sv@assign init_active = ~init_count[8];@assign init_active = ~init_count[8] | (init_count == 9'"'"'d256);@resets
init_held@rtl/shard/twe_shard.sv@init_done <= 1'"'"'b0;@init_done <= init_done;@resets
credit_late@rtl/shard/twe_cmd_queue.sv@assign out_valid = ~empty | in_valid;@assign out_valid = ~empty;@hazards
credit_extra@rtl/shard/twe_cmd_queue.sv@credit <= take;@credit <= take | (in_valid & ~take);@workload
expiry_credit@rtl/shard/twe_expiry_popper.sv@credits <= 3'"'"'(EXP_CREDITS);@credits <= 3'"'"'(EXP_CREDITS + 1);@backpressure
data_hold@rtl/shard/twe_expiry_popper.sv@if (emit) begin@if (emit | record_read_last) begin@workload
deadline_early@rtl/shard/twe_link_pipe.sv@sum_low = {1'"'"'b0, offset} + {2'"'"'b00, timeout[7:0]};@sum_low = {1'"'"'b0, offset} + {2'"'"'b00, timeout[7:0]} - 10'"'"'d1;@config
one_credit@rtl/shard/twe_expiry_popper.sv@assign credit_available = credits != 3'"'"'d0;@assign credit_available = credits == 3'"'"'(EXP_CREDITS);@burst
share_off@rtl/shard/twe_hazard_tracker.sv@(command_streak == 2'"'"'d2)@((command_streak == 2'"'"'d2) | (command_streak[0] & popper_node.index[1]))@shard
pending_reset@rtl/shard/twe_wheel_heads.sv@      pending <= '"'"'0;\n      offset <= '"'"'0;@      offset <= '"'"'0;@twins
admission_late@rtl/shard/twe_link_pipe.sv@(~back_valid | back_write | back_learned | learn_head)@(~back_valid | back_write)@workload
entry_five@rtl/shard/twe_link_pipe.sv@read_have <= |admit_hit;@read_have <= (|admit_hit) & ~(admit_hit[5] & tracker_clean);@twins
hit_waits@rtl/shard/twe_link_pipe.sv@& ~(need_head & ~grant_head)@& ~(need_head & ~grant_head) & ~(learn_head & (|head_hit) & retire_valid[bank_head])@twins
delete_waits@rtl/shard/twe_link_pipe.sv@& ~((held_op == REQ_INSERT) & insert_settling);@& ~((held_op == REQ_INSERT) & insert_settling) & ((held_op != REQ_DELETE) | credit_available);@credits
park_reason@rtl/shard/twe_link_pipe.sv@assign emit_reason = (back_op == OP_DELETE) | held_parked;@assign emit_reason = back_op == OP_DELETE;@credits
refresh_revives@rtl/shard/twe_link_pipe.sv@      OP_REFRESH, OP_PARK: begin\n@      OP_REFRESH: begin\n        same_now = (x_use.live | parked(x_use)) & same_list;\n        unlink_now = (x_use.live | parked(x_use)) & ~same_list;\n        relink_now = (x_use.live | parked(x_use)) & ~same_list;\n      end\n      OP_PARK: begin\n@credits
insert_overtakes@rtl/shard/twe_link_pipe.sv@(((back_op == OP_INSERT) & ~parked(x_now))@(((back_op == OP_INSERT))@credits
reinsert_reason@rtl/shard/twe_link_pipe.sv@assign emit_reason = (back_op == OP_DELETE) | held_parked;@assign emit_reason = (back_op == OP_DELETE) | (held_parked & ~back_reinsert);@credits
refresh_lost@rtl/shard/twe_link_pipe.sv@end else if (absorbed && command_match[k]) begin@end else if (absorbed && command_match[k] && (held_op == REQ_INSERT)) begin@credits
delete_passes@rtl/shard/twe_link_pipe.sv@assign command_blocked = ((held_op == REQ_DELETE) & (|command_match))@assign command_blocked = 1'"'"'b0@credits
advance_held@rtl/shard/twe_link_pipe.sv@assign advance_hold = command_waits | (hold_count != '"'"'0);@assign advance_hold = 1'"'"'b0;@credits'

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

  if BUILD=$build/$name RTL=$copy VERILATOR_FLAGS=--no-assert sh tb/run_shard.sh "$run" > "$build/$name/run.txt" 2>&1; then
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
