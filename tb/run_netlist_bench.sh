#!/usr/bin/env bash
# Clover-PVA testbench runs on a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: tb/run_netlist_bench.sh NETLIST [RUN...]" >&2
  echo "  runs: $("$root/tb/run_bench.sh" runs) (bist_faults by default)" >&2
  echo "  NETLIST_BUILD sets the build folder, BENCH_JOBS the runs at a time, BENCH_TIMEOUT the limit of a run in s" >&2
  exit 2
}

[[ $# -ge 1 && $1 != -h && $1 != --help ]] || usage
[[ -s $1 ]] || { echo "netlist $1 is missing or empty" >&2; exit 1; }
netlist=$(realpath -s "$1")
shift
cd "$root"

runs_all=$(tb/run_bench.sh runs)
runs=${*:-bist_faults}
for run in $runs; do
  [[ " $runs_all " == *" $run "* ]] || { echo "unknown run $run" >&2; usage; }
done

build=${NETLIST_BUILD:-build/bench/netlist}
logs=$build/logs
jobs=${BENCH_JOBS:-4}
limit=${BENCH_TIMEOUT:-3600}
period_ns=${BENCH_PERIOD_NS:-10}
seed=${BENCH_SEED:-1}
mkdir -p "$build" "$logs"

# Cell models from the typical Liberty. Liberty gives the clock gate as a
# state table, which the model leaves out, so its model comes from tests/gates.
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cells=$build/sg13g2_cells.v
if [[ ! -s $cells || $cells -ot $liberty ]]; then
  echo "reading cell models from $liberty"
  if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" > "$logs/cells.log" 2>&1; then
    tail -20 "$logs/cells.log"
    echo "cell models FAILED (log: $logs/cells.log)"
    exit 1
  fi
fi

# Cells, netlist, and the fault package, SRAM models and bench files of the RTL runs
{
  echo "$cells"
  echo "tests/gates/sg13g2_slgcp_1.v"
  echo "$netlist"
  tb/run_bench.sh files | grep '^tb/'
} > "$build/files.f"

# Build with every register and memory word left to a start value given at run time
echo "building the testbench around $netlist in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module clover_pva_tb \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -Mdir "$build/obj" -o clover_pva_tb -f "$build/files.f" > "$logs/build.log" 2>&1; then
  tail -30 "$logs/build.log"
  echo "build FAILED (log: $logs/build.log)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Three random starts and one of all ones
starts="random1 random2 random3 ones"

start_options() {
  case $1 in
    ones) echo "+verilator+rand+reset+1" ;;
    random*) echo "+verilator+rand+reset+2 +verilator+seed+${1#random}" ;;
  esac
}

run_one() {
  local run=$1 from=$2 name=$1.$2 log begin status verdict
  log=$logs/$name.log
  begin=$(date +%s)
  set +e
  # shellcheck disable=SC2046
  timeout "$limit" "$build/obj/clover_pva_tb" +verilator+quiet $(start_options "$from") "+test=$run" "+seed=$seed" \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  verdict=FAIL
  if [[ $status -eq 0 && $(tail -n 1 "$log") == "BENCH PASS" ]] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  fi
  printf '%-24s %s  %5d s  exit %d\n' "$name" "$verdict" "$(( $(date +%s) - begin ))" "$status" > "$log.verdict"
  cat "$log.verdict"
}

for run in $runs; do
  for from in $starts; do
    rm -f "$logs/$run.$from.log.verdict"
    run_one "$run" "$from" &
    while (( $(jobs -rp | wc -l) >= jobs )); do wait -n || true; done
  done
done
wait

# Summary
failed=0
echo "run and start            verdict"
for run in $runs; do
  for from in $starts; do
    verdict=$logs/$run.$from.log.verdict
    if [[ -s $verdict ]]; then cat "$verdict"; else echo "$run.$from gave no verdict"; fi
    grep -qs ' PASS ' "$verdict" || failed=$((failed + 1))
  done
done
if (( failed > 0 )); then
  echo "$failed runs FAILED on $netlist (logs in $logs)"
  exit 1
fi
echo "all runs passed on $netlist"
