#!/usr/bin/env bash
# Clover-PVA testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs_all="workload idle quarter pass_through min_period core_reset errors bist bist_faults edges isolated short_frames random_mix held_write test_mode late_start late_start_edges row_marks settings_core_reset"
runs_long="workload_1080p60 idle_1080p60 quarter_1080p60 pass_through_1080p60 long_lines longest_line"
build=${BENCH_BUILD:-build/bench/verilator}
logs=${BENCH_LOGS:-build/bench/logs}
jobs=${BENCH_JOBS:-4}
period_ns=${BENCH_PERIOD_NS:-10}
seed=${BENCH_SEED:-1}
starts=${BENCH_STARTS:-}

usage() {
  echo "usage: tb/run_bench.sh [RUN...] | files | runs | plusargs RUN" >&2
  echo "  runs: $runs_all" >&2
  echo "  runs with long lines: $runs_long" >&2
  echo "  RTL_FILES overrides the design sources, CASES the folder of case files, BENCH_SEED the seed" >&2
  echo "  BENCH_STARTS reruns each run from these start states: ones, random1, random2 and so on" >&2
  exit 2
}

# Design, models and bench. The SRAM models are the bench's own, with the
# fault hook, and read the fault package, so it comes first.
file_list() {
  local kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
  local rtl
  if [[ -n ${RTL_FILES:-} ]]; then
    rtl=$RTL_FILES
  else
    rtl="rtl/pva_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pva_pkg.sv$' | sort)"
  fi
  echo "tb/clover_pva_fault_pkg.sv"
  for macro in 1024x64 512x64 256x64 256x48; do
    echo "tb/sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "tb/sram/clover_pva_sram_model.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for file in $rtl; do echo "$file"; done
  echo "tb/clover_pva_clock_checks.sv"
  echo "tb/clover_pva_handshake_checks.sv"
  echo "tb/clover_pva_port_checks.sv"
  echo "tb/clover_pva_tb.sv"
}

# The plusargs of a run. The runs listed by "runs" take +test=RUN alone, as the simulator's make include and
# tb/run_netlist_bench.sh expect.
plusargs() {
  case $1 in
    *_1080p60) echo "+test=${1%_1080p60} +lines=1080p60" ;;
    long_lines) echo "+test=long_lines +lines=1080p60" ;;
    *) echo "+test=$1" ;;
  esac
}

case ${1:-} in
  files) file_list; exit 0 ;;
  runs) echo "$runs_all"; exit 0 ;;
  plusargs) [[ -n ${2:-} ]] || usage; plusargs "$2"; exit 0 ;;
  -h|--help) usage ;;
esac

runs=${*:-$runs_all $runs_long}
for run in $runs; do
  [[ " $runs_all $runs_long " == *" $run "* ]] || { echo "unknown run $run" >&2; usage; }
done

extra=()
[[ -n ${CASES:-} ]] && extra+=("+cases=$CASES")

# Add each run again from each start state, with every register that has no reset left to its value at run time
x_initial=()
if [[ -n $starts ]]; then
  x_initial=(--x-initial unique)
  for from in $starts; do
    [[ $from == ones || $from =~ ^random[0-9]+$ ]] || { echo "unknown start state $from" >&2; usage; }
  done
  runs=$(for run in $runs; do echo "$run"; for from in $starts; do echo "$run.$from"; done; done)
fi

# Build
mkdir -p "$build" "$logs"
file_list > "$build/files.f"
echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --top-module clover_pva_tb \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style "${x_initial[@]}" \
    -Mdir "$build/obj" -o clover_pva_tb -f "$build/files.f" > "$logs/build.log" 2>&1; then
  tail -30 "$logs/build.log"
  echo "build FAILED (log: $logs/build.log)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run, at most $jobs at a time
run_one() {
  local run=${1%%.*} log=$logs/$1.log begin status verdict start=()
  local -a args
  read -r -a args <<< "$(plusargs "$run")"
  case $1 in
    *.ones) start=(+verilator+rand+reset+1) ;;
    *.random*) start=(+verilator+rand+reset+2 "+verilator+seed+${1##*.random}") ;;
  esac
  begin=$(date +%s.%N)
  set +e
  "$build/obj/clover_pva_tb" +verilator+quiet "${start[@]}" "${args[@]}" "+seed=$seed" "${extra[@]}" \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  verdict=FAIL
  if [[ $status -eq 0 && $(tail -n 1 "$log") == "BENCH PASS" ]] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  fi
  printf '%-20s %s  %5.1f s  exit %d\n' "$1" "$verdict" "$(echo "$(date +%s.%N) - $begin" | bc)" "$status" > "$log.verdict"
  cat "$log.verdict"
}

for run in $runs; do
  run_one "$run" &
  while (( $(jobs -rp | wc -l) >= jobs )); do wait -n || true; done
done
wait

# Summary
failed=0
echo "run                  verdict"
for run in $runs; do
  cat "$logs/$run.log.verdict"
  if ! grep -q ' PASS ' "$logs/$run.log.verdict"; then
    failed=$((failed + 1))
    grep -m 10 'ERROR' "$logs/$run.log" | sed 's/^/  /' || true
  fi
  grep '^FIGURE' "$logs/$run.log" || true
done
if (( failed > 0 )); then
  echo "$failed runs FAILED (logs in $logs)"
  exit 1
fi
echo "all runs passed"
