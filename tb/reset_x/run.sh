#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset_x}
simulator=${SIMULATOR:?SIMULATOR must name the simulator command, which takes -f, --top and plusargs}
cell_options=${CELL_OPTIONS:-}
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell
top_netlist=${TOP_NETLIST:-$root/build/ohp_top/results/asap7/ohp_top/base/6_final.v}
port_netlist=${PORT_NETLIST:-$root/build/ohp_port/results/asap7/ohp_port/base/6_final.v}
bench="$root/tb/reset_x/reset_x_pkg.sv"

mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

design_files() {
  python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' \
    "$root/designs/$1.json" | sed "s#^#$root/#"
}

kit_models() {
  for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    echo "-v $model"
  done
}

# $1 name, $2 bench top, $3 file list, $4 mode, $5 group expected to fail (empty for a clean run)
run_case() {
  log="$build/$1.log"
  start=$(date +%s.%N)
  (cd "$build" && $simulator $cell_options -f "$3" --top "$2" +mode="$4") > "$log" 2>&1
  status=$?
  wall=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
  if [ -z "$5" ]; then
    if [ $status -eq 0 ] && grep -q '^RESET X PASS$' "$log" && ! grep -q '^RESET X FAIL' "$log"; then
      verdict=PASS
    else
      verdict=FAIL
    fi
  else
    # a bad case passes only when the bench fails on the group that the change left unknown
    if [ $status -ne 0 ] && grep -q '^RESET X FAIL' "$log" && grep -q "^FAIL $5 " "$log"; then
      verdict=PASS
    else
      verdict=FAIL
    fi
  fi
  if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  printf '%s %s  exit %s  wall %s s%s\n' "$verdict" "$1" "$status" "$wall" "${5:+  (must fail on $5)}"
  if grep -q -E '^(PASS|FAIL|INFO) ' "$log"; then
    grep -E '^(PASS|FAIL|INFO) ' "$log" | sed 's/^/    /'
  else
    tail -n 10 "$log" | sed 's/^/    /'
  fi
}

rtl_lists() {
  { design_files ohp_top; echo "$root/models/fakeram_256x64.v"; kit_models
    echo "$bench"; echo "$root/tb/reset_x/reset_x_top_tb.sv"; } > "$build/rtl_top.f"
  { design_files ohp_port; kit_models
    echo "$bench"; echo "$root/tb/reset_x/reset_x_port_tb.sv"; } > "$build/rtl_port.f"
}

run_rtl() {
  rtl_lists
  for mode in 400g 4x100g; do
    run_case "rtl_top_$mode" reset_x_top_tb "$build/rtl_top.f" $mode ""
    run_case "rtl_port_$mode" reset_x_port_tb "$build/rtl_port.f" $mode ""
  done
}

# the routed netlists may be replaced while the runs go on, so they are copied first
run_netlist() {
  for file in "$top_netlist" "$port_netlist"; do
    if [ ! -f "$file" ]; then
      echo "FAIL netlist: $file is missing"
      failed=$((failed + 1))
      return
    fi
  done
  mkdir -p "$build/netlist"
  cp "$top_netlist" "$build/netlist/ohp_top.v"
  cp "$port_netlist" "$build/netlist/ohp_port.v"
  if ! python3 "$root/tb/reset_x/cell_models.py" --kit "$kit" --out "$build/netlist/cells" \
      "$build/netlist/ohp_top.v" "$build/netlist/ohp_port.v"; then
    echo "FAIL netlist: cell models"
    failed=$((failed + 1))
    return
  fi
  { echo "$build/netlist/ohp_top.v"; echo "$build/netlist/ohp_port.v"; echo "$root/models/fakeram_256x64.v"
    cat "$build/netlist/cells/cells.f"; echo "$bench"; echo "$root/tb/reset_x/reset_x_top_tb.sv"; } \
    > "$build/netlist_top.f"
  { echo "$build/netlist/ohp_port.v"; cat "$build/netlist/cells/cells.f"
    echo "$bench"; echo "$root/tb/reset_x/reset_x_port_tb.sv"; } > "$build/netlist_port.f"
  sha256sum "$build/netlist/ohp_top.v" "$build/netlist/ohp_port.v" | sed 's/^/    /'
  for mode in 400g 4x100g; do
    run_case "netlist_top_$mode" reset_x_top_tb "$build/netlist_top.f" $mode ""
    run_case "netlist_port_$mode" reset_x_port_tb "$build/netlist_port.f" $mode ""
  done
}

# $1 mutant, $2 level
run_bad() {
  if ! made=$(python3 "$root/tests/cases/reset_x_mutant.py" --root "$root" "$1" "$build/bad_$1"); then
    echo "FAIL bad_$1: the changed copy could not be made"
    failed=$((failed + 1))
    return
  fi
  set -- "$1" "$2" $made
  sed "s#^$root/$3\$#$4#" "$build/rtl_$2.f" > "$build/bad_$1.f"
  if ! grep -q "^$4\$" "$build/bad_$1.f"; then
    echo "FAIL bad_$1: $3 is not in the $2 file list"
    failed=$((failed + 1))
    return
  fi
  run_case "bad_$1" "reset_x_$2_tb" "$build/bad_$1.f" 400g "$5"
}

if [ $# -eq 0 ]; then
  set -- rtl netlist bad
fi
for part in "$@"; do
  case $part in
    rtl) run_rtl ;;
    netlist) run_netlist ;;
    bad)
      rtl_lists
      run_bad calendar port
      run_bad alarm top
      ;;
    *) echo "unknown part $part (rtl, netlist, bad)"; exit 2 ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
