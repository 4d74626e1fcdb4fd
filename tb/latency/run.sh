#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$root/designs/ohp_top.json
rtl_dir=${RTL_DIR:-$root}
build=${BUILD_DIR:-$root/build/latency/bench}
cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl_dir=$(cd "$rtl_dir" && pwd)

# file list and runs from the design description
python3 - "$design" "$rtl_dir" "$root" "$build" <<'EOF' || exit 1
import json, sys
design, rtl_dir, root, build = sys.argv[1:]
d = json.load(open(design))
with open(f"{build}/files.f", "w") as f:
    for name in d["files"] + ["models/fakeram_256x64.v"]:
        f.write(f"{rtl_dir}/{name}\n")
    for name in d["bench"]["files"] + ["tb/latency/lane_latency_probe.sv", "tb/latency/lane_latency_tb.sv"]:
        f.write(f"{root}/{name}\n")
with open(f"{build}/runs.txt", "w") as f:
    for entry in d["bench"]["plusargs"]:
        f.write(entry + "\n")
EOF

kit=""
for group in SEQ SIMPLE AO; do
  kit="$kit $(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v | head -n 1)"
done
cat "$build/files.f" > "$build/all.f"
for file in $kit; do
  echo "$file" >> "$build/all.f"
done

# SIMULATOR may name another simulator that takes -f, --top and plusargs
# The model is compiled at -O0 by default, because the optimised C++ build takes longer than
# every run together does at -O0.
optimise=${CXX_OPT:--O0}
if [ -z "${SIMULATOR:-}" ]; then
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -MAKEFLAGS "OPT_FAST=$optimise OPT_SLOW=$optimise OPT_GLOBAL=$optimise" \
      --top-module lane_latency_tb -Mdir "$build/obj" $kit -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "LATENCY FAIL the lane latency bench did not build, see $build/build.log"
    exit 1
  fi
fi

if [ $# -gt 0 ]; then
  runs=""
  for name in "$@"; do
    runs="$runs +test=$name"
  done
else
  runs=$(cat "$build/runs.txt")
fi

passed=0
failed=0
writes_400g=0
writes_100g=0
for entry in $runs; do
  name=${entry#+test=}
  log=$build/$name.log
  start=$(date +%s.%N)
  if [ -z "${SIMULATOR:-}" ]; then
    "$build/obj/Vlane_latency_tb" $entry +period_ns=0.63993 > "$log" 2>&1
  else
    (cd "$build" && $SIMULATOR -f "$build/all.f" --top lane_latency_tb $entry +period_ns=0.63993) > "$log" 2>&1
  fi
  status=$?
  wall=$(echo "$start $(date +%s.%N)" | awk '{printf "%.2f", $2 - $1}')

  # a run passes on its own bench verdict and the probe's, with the figure printed
  figure=$(grep -E '^FIGURE lane_to_fifo_cycles [0-9]+$' "$log" | tail -n 1)
  counts=$(sed -n -E 's/^LATENCY writes checked ([0-9]+) in 400G mode, ([0-9]+) in 4x100G mode$/\1 \2/p' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ -n "$figure" ] && [ -n "$counts" ] \
      && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log" \
      && grep -q '^LATENCY PASS$' "$log" && ! grep -q 'LATENCY FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  if [ -n "$counts" ]; then
    writes_400g=$((writes_400g + ${counts% *}))
    writes_100g=$((writes_100g + ${counts#* }))
  fi

  printf '%-12s %s  exit %s  wall %s s  writes %s\n' "$name" "$verdict" "$status" "$wall" \
    "$(echo "${counts:-? ?}" | awk '{print "400G " $1 ", 4x100G " $2}')"
  echo "    ${figure:-FIGURE lane_to_fifo_cycles missing}"
  if [ $verdict = FAIL ]; then
    if grep -q -E 'LATENCY|BENCH FAIL|MISMATCH' "$log"; then
      grep -E 'LATENCY|BENCH FAIL|MISMATCH' "$log" | grep -v 'writes checked' | head -n 8 | sed 's/^/    /'
    else
      tail -n 8 "$log" | sed 's/^/    /'
    fi
  fi
done

echo "$passed passed, $failed failed, FIFO writes checked $writes_400g in 400G mode and $writes_100g in 4x100G mode"

# both functional modes must have been checked over the runs
unchecked=0
for mode in 400G 4x100G; do
  count=$writes_400g
  [ $mode = 4x100G ] && count=$writes_100g
  if [ "$count" -eq 0 ]; then
    echo "LATENCY FAIL no FIFO write was checked in $mode mode"
    unchecked=1
  fi
done

[ "$failed" -eq 0 ] && [ "$unchecked" -eq 0 ]
