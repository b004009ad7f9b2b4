#!/bin/sh
# Plant faults in copies of the RTL and check that the bench run aimed at each one fails
#   tb/faults.sh            every fault; BUILD names the build folder (default build/bench_faults)
# The copies are built without their assertions, so that the bench's own checks must find each fault.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench_faults}
mkdir -p "$build"

# Each line: name, file, text, replacement (sed) and the run that must fail
faults='init_bound@rtl/top/twe_reset_ctrl.sv@localparam int STRETCH_CYCLES = 8;@localparam int STRETCH_CYCLES = 3;@resets
coarse_room@rtl/shard/twe_wheel_heads.sv@room = (fine_free >= 2) & (coarse_free >= 2);@room = (fine_free >= 2);@tracker
retire_age@rtl/shard/twe_hazard_tracker.sv@retire_pick\[b\]\[i\] = candidate\[i\] & ~younger;@retire_pick[b][i] = candidate[i] \& (~younger | (i == 4));@tracker
wrap_age@rtl/shard/twe_hazard_tracker.sv@older\[i\]\[j\] = ~older_below\[j\]\[i\];@older[i][j] = 0;@tracker
shard_entries@rtl/top/haar_twe.sv@  twe_shard u_shard_5 (@  twe_shard #(.TRACKER_ENTRIES(20)) u_shard_5 (@tracker
prev_hit_taken@rtl/shard/twe_hazard_tracker.sv@taken = taken | write_hit\[w\];@taken = taken | ({ENTRIES{w != 1}} \& write_hit[w]);@tracker'

failed=0
echo "$faults" | while IFS='@' read -r name file text replacement run; do
  copy=$build/$name/rtl
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$copy"
  sed -i "s/$text/$replacement/" "$copy/${file#rtl/}"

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
