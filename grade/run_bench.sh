#!/usr/bin/env bash
# The top-level testbench on the 83.3 MHz grade's RTL, with clk at 12.0 ns
#
# The testbench itself (tb/) is that of the releases and is run unchanged: tb/run_bench.sh runs it on rtl/ at
# 13.333 ns. This command builds the same testbench with the grade's copy of the RTL (build/grade/rtl, from
# make grade-rtl), runs the runs that grade/design.json lists, each with +period_ns=12.0 last, and judges each as
# tb/run_bench.sh does: the last line is BENCH PASS, no error line, no memory word written and read in one cycle.

set -u
cd "$(dirname "$0")/.."

period=12.0
rtl=build/grade/rtl
build=build/grade/bench
seed=1
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift ;;
    --build) build="$2"; shift ;;
    -*) echo "usage: grade/run_bench.sh [--seed N] [--build DIR] [TEST...]"; exit 2 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

sources=("$rtl"/*.sv)
if [ ! -f "$rtl/aclr_sem.sv" ] || [ ${#sources[@]} -ne "$(ls rtl/*.sv | wc -l)" ]; then
  echo "grade bench: $rtl does not hold the grade's RTL; run make grade-rtl"
  exit 2
fi

# The runs of the grade's design description, in its order
mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("grade/design.json"))["bench"]["plusargs"]]')
[ ${#runs[@]} -gt 0 ] || { echo "grade bench: no runs in grade/design.json"; exit 2; }

# The kit's models, as the testbench's file list names them
bash tb/run_bench.sh --prepare > /dev/null || { echo "grade bench: cannot copy the models"; exit 2; }

mkdir -p "$build"
binary=$build/obj/aclr_sem_tb
echo "building $binary from $rtl"
if ! verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique \
    --top-module aclr_sem_tb -f tb/aclr_sem_tb.f "${sources[@]}" \
    -Mdir "$build/obj" -o aclr_sem_tb --build-jobs 2 > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failures=0
count=0
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  count=$((count + 1))
  log=$build/$name.log
  start=$(date +%s.%N)
  "$binary" +verilator+seed+$seed +verilator+rand+reset+2 $run +period_ns=$period > "$log" 2> "$log.err"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=PASS
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|^ERROR" "$log" "$log.err"; then
    verdict=FAIL
  fi
  if ! grep -q "clk period $period" "$log"; then
    echo "  $name: the run does not report clk at $period ns"
    verdict=FAIL
  fi
  if grep -q "WARNING: Writing and reading" "$log"; then
    echo "  $name: a memory word was written and read in the same cycle"
    verdict=FAIL
  fi
  [ $verdict = FAIL ] && failures=$((failures + 1))
  printf "%-11s %s  %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$log"
  grep "^FIGURE" "$log" | sed 's/^/            /'
done
[ $count -gt 0 ] || { echo "grade bench: no run selected"; exit 2; }
echo "grade bench at clk $period ns: $count runs, $failures failed"
[ $failures -eq 0 ]
