#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/clkmux/run}
seeds=${SEEDS:-"1 2 3"}
mux_files=${MUX_FILES:-"$root/rtl/ohp_sync.sv $root/rtl/ohp_icg.sv $root/rtl/ohp_clock_mux.sv $root/rtl/ohp_test_clock_mux.sv"}
bench_files="$root/tb/clock_mux/cell_models.sv $root/tb/clock_mux/clock_mux_tb.sv"

# DELAYS names a delay file of the layout, whose late figures are used unless DELAY_SET is early
plusargs=""
if [ -n "${DELAYS:-}" ]; then
  if [ ! -r "$DELAYS" ]; then
    echo "clock mux simulation FAIL (no delay file $DELAYS)"
    exit 1
  fi
  case $DELAYS in
    /*) plusargs="+delays=$DELAYS" ;;
    *) plusargs="+delays=$PWD/$DELAYS" ;;
  esac
  case ${DELAY_SET:-late} in
    late) ;;
    early) plusargs="$plusargs +early" ;;
    *) echo "clock mux simulation FAIL (DELAY_SET is late or early)"; exit 1 ;;
  esac
fi

mkdir -p "$build"
rm -f "$build"/seed*.log
: > "$build/files.f"
for file in $mux_files $bench_files; do
  case $file in
    /*) echo "$file" ;;
    *) echo "$PWD/$file" ;;
  esac >> "$build/files.f"
done

# SIMULATOR can name another simulator's command, which must take -f, --top and --timescale
# Verilator's build grows with every pin check and every unrolled loop, so it checks the 17 pins
# of each mux that stand for the rest, and none without a delay file.
if [ -z "${SIMULATOR:-}" ]; then
  pins=1
  [ -n "$plusargs" ] && pins=17
  if ! verilator --binary --timing -Wno-ZERODLY --timescale 1ps/1fs -Wno-fatal -j 4 -GPINS=$pins --unroll-count 1 \
      --top-module clock_mux_tb -Mdir "$build/verilator" -f "$build/files.f" \
      > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "clock mux simulation FAIL (build, see $build/build.log)"
    exit 1
  fi
fi

status=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  if [ -z "${SIMULATOR:-}" ]; then
    "$build/verilator/Vclock_mux_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 $plusargs \
      > "$log" 2>&1
  else
    (cd "$build" && $SIMULATOR -f "$build/files.f" --top clock_mux_tb --timescale 1ps/1fs \
      +seed=$seed $plusargs) > "$log" 2>&1
  fi
  if [ "$seed" = "${seeds%% *}" ]; then
    grep -v "^FIGURE" "$log"
  else
    grep -E "^(ERROR|RESULT|CLOCK MUX|clock mux|shortest)" "$log"
  fi
  if ! grep -q "^CLOCK MUX PASS" "$log" || grep -q "^CLOCK MUX FAIL" "$log"; then
    status=1
  fi
done

# figures over the seeds: the shortest phase, also by group of checks, and the slowest switch
runs=$(echo $seeds | wc -w)
if ! cat "$build"/seed*.log | awk -v runs="$runs" '
    $1 == "FIGURE" && $4 ~ /min_phase_ps$/ {
      label = $3
      if (!($4 in count) || $5 < value[$4]) value[$4] = $5
      count[$4]++
    }
    $1 == "FIGURE" && $4 == "worst_switch_cycles" {
      if (!($4 in count) || $5 > value[$4]) value[$4] = $5
      count[$4]++
    }
    END {
      if (count["min_phase_ps"] != runs || count["worst_switch_cycles"] != runs) exit 1
      for (key in count) if (count[key] != runs) exit 1
      split("min_phase_ps mux_output_min_phase_ps partition_pins_min_phase_ps lane_registers_min_phase_ps", keys, " ")
      for (i = 1; i <= 4; i++)
        if (keys[i] in count) printf "FIGURE clock_mux %s %s %.1f\n", label, keys[i], value[keys[i]]
      printf "FIGURE clock_mux %s worst_switch_cycles %.2f\n", label, value["worst_switch_cycles"]
    }'; then
  echo "clock mux simulation: a run ended without its figures"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "clock mux simulation PASS (seeds $seeds)"
else
  echo "clock mux simulation FAIL (seeds $seeds, logs in $build)"
fi
exit $status
