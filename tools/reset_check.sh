#!/bin/sh
# Four-state reset check of haar_twe in poppy: tools/reset_check.sh [--faults] [RTL_DIR]
set -u
cd "$(dirname "$0")/.."

faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
  shift
fi
rtl=${1:-rtl}

# Work folder and simulator command, both may be set from outside
out=${RESET_CHECK_OUT:-build/reset_check}
poppy=${POPPY:-poppy}
harness=tests/cases/reset_check_tb.sv

if ! command -v "$poppy" > /dev/null 2>&1; then
  echo "reset check: FAIL, the simulator ($poppy) is not installed"
  exit 1
fi
mkdir -p "$out" || exit 1

# Kit cells in the RTL get a functional model at run time
cells=$out/kit_cells.sv
cat > "$cells" <<'EOF_CELLS'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
EOF_CELLS

# One check of one RTL folder: file list, run, verdict
#   run_check RTL_DIR NAME    returns 0 on a pass; the log is $out/NAME.log
run_check() {
  dir=$1
  list=$out/$2.f
  log=$out/$2.log
  for folder in common shard top; do
    if [ ! -d "$dir/$folder" ]; then
      echo "reset check: FAIL, no folder $dir/$folder"
      return 1
    fi
  done
  {
    for folder in common shard top; do
      ls "$dir/$folder"/*_pkg.sv 2>/dev/null
      ls "$dir/$folder"/*.sv | grep -v '_pkg\.sv$'
    done
    ls sim/*.sv
    echo "$cells"
    echo "$harness"
  } > "$list"

  # No option sets a start value, so every register starts at X.
  timeout 120 "$poppy" sim -f "$list" --top reset_check_tb --threads 1 --build-threads 2 > "$log" 2>&1
  status=$?

  grep -E '^(checked|ports known|UNKNOWN|[0-9]+ unknown)' "$log" | sed 's/^/  /'
  if [ $status -eq 124 ]; then
    echo "reset check: FAIL, the simulator timed out after 120 s (see $log)"
    return 1
  fi
  if grep -q '^UNKNOWN' "$log" || grep -q '^RESET CHECK FAIL' "$log"; then
    grep -E -v '^(checked|ports known|UNKNOWN|[0-9]+ unknown|RESET CHECK)' "$log" | grep -v 'warning:' | head -5 | sed 's/^/  /'
    echo "reset check: FAIL (see $log)"
    return 1
  fi
  if [ $status -ne 0 ]; then
    grep 'ERROR' "$log" | head -10 | sed 's/^/  /'
    echo "reset check: FAIL, the simulator exited with $status (see $log)"
    return 1
  fi
  if [ "$(grep -c -x 'RESET CHECK PASS' "$log")" -ne 1 ] || [ "$(grep -v '^ *$' "$log" | tail -n 1)" != "RESET CHECK PASS" ]; then
    echo "reset check: FAIL, the run gave no verdict (see $log)"
    return 1
  fi
  echo "reset check: PASS on $dir"
  return 0
}

if [ $faults -eq 0 ]; then
  run_check "$rtl" reset_check
  exit $?
fi

# Lost resets
# Each fault deletes one reset assignment of a control register in a copy of the RTL. The check must
# fail on it with an unknown output, not for another reason.
missed=0
for fault in top/twe_reset_ctrl.sv:cmd_enable shard/twe_shard.sv:req_credit; do
  file=${fault%%:*}
  register=${fault#*:}
  copy=$out/fault_$register
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl"/. "$copy"/ || exit 1
  pattern="^ *$register <= 1'b0;\$"
  if [ "$(grep -c "$pattern" "$copy/$file")" -ne 1 ]; then
    echo "reset check faults: MISSED $register, its reset line in $file could not be found"
    missed=1
    continue
  fi
  sed -i "/$pattern/d" "$copy/$file"
  echo "fault: $register without its reset in $file"
  if run_check "$copy" fault_$register > "$out/fault_$register.verdict"; then
    sed 's/^/  /' "$out/fault_$register.verdict"
    echo "reset check faults: MISSED $register, the check passed"
    missed=1
  elif grep -q '^UNKNOWN' "$out/fault_$register.log"; then
    grep -m 3 '^UNKNOWN' "$out/fault_$register.log" | sed 's/^/  /'
    echo "reset check faults: caught $register"
  else
    sed 's/^/  /' "$out/fault_$register.verdict"
    echo "reset check faults: MISSED $register, the check failed without an unknown output"
    missed=1
  fi
done
exit $missed
