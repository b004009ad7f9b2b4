#!/bin/sh
# Build the shard's own testbench in Verilator as sign-off does, run every run and print its verdict
#   tb/run_shard.sh [RUN ...]     default: the sign-off runs and credits, which sign-off sees as part of
#                                 backpressure; commit (part of occupancy) runs alone only when named
# PERIOD_NS and SEED may be set, BUILD names the build folder, RTL a copy of rtl/ to build from,
# WATCH=0 leaves the tracker watch out (for an older tracker) and VERILATOR_FLAGS adds options
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench_shard}
rtl=${RTL:-rtl}
out=$build/verilator
period=${PERIOD_NS:-1.111}
seed=${SEED:-1}
runs=${*:-"workload shard burst backpressure resets hazards wheel config bank tracker twins occupancy credits"}
mkdir -p "$out"

# Kit cells in the RTL get a functional model at run time, as sign-off supplies its own
cells=$build/kit_cells.sv
cat > "$cells" <<'EOF_CELLS'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
EOF_CELLS

# File list: common and shard RTL with each folder's packages first, the macro models, the tracker
# watch with its package, which sign-off's build leaves out, and the bench
list=$build/twe_shard_tb.f
{
  for folder in $rtl/common $rtl/shard; do
    ls $folder/*_pkg.sv 2>/dev/null
    ls $folder/*.sv | grep -v '_pkg\.sv$'
  done
  ls sim/*.sv
  echo "$cells"
  if [ "${WATCH:-1}" = 1 ]; then
    echo tb/twe_tb_pkg.sv
    echo tb/twe_tracker_watch.sv
    echo +define+TRACKER_WATCH
  fi
  echo tb/twe_shard_tb_pkg.sv
  echo tb/twe_shard_tb.sv
} > "$list"

if ! verilator --binary --timing -Wno-fatal -j 4 ${VERILATOR_FLAGS:-} --top-module twe_shard_tb \
     --Mdir "$out" -o twe_shard_tb -f "$list" > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  start=$(date +%s.%N)
  "$out/twe_shard_tb" +test="$run" +seed="$seed" +period_ns="$period" > "$out/$run.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$run.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  figures=$(grep '^FIGURE' "$out/$run.log" | grep -v '_ns ' | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-13s %s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 5 '^ERROR' "$out/$run.log" | sed 's/^/    /'
  fi
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
