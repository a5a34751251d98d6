#!/usr/bin/env bash
# Gate-level reset tests of both grade layouts

set -uo pipefail

usage() {
  echo "usage: $0 [-j JOBS] [--sdf SDF_DIR] [--tests reset,order] GRADE_BUILD OUT_DIR [+PLUSARG...]"
  echo "  GRADE_BUILD holds a/ and b/ of the grade's build"
  echo "  SDF_DIR holds a_slow.sdf to b_fast.sdf (default GRADE_BUILD/gatesim/sdf)"
  echo "  Every run uses four simulator threads, so JOBS is 1 unless the machine has room."
}

jobs=1
sdf_dir=""
tests=reset,order
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    --sdf) sdf_dir=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  usage
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
build=$1
out=$2
shift 2
sdf_dir=${sdf_dir:-$build/gatesim/sdf}
mkdir -p "$out"

# Layouts: name, netlist, synchronizer list
layouts=(
  "a $build/a/final/aclr_sem.v $build/a/results/1_synth.synchronizers.txt"
  "b $build/b/final/aclr_sem.v $build/b/results/1_synth.synchronizers.txt"
)

# Clocks: clk period and phase, in ps
# At 13.333 ns three clk periods fill one ring_clk period, so every ring_clk edge meets clk alike and the
# releases' phase of 6.667 ns is kept. At 12.0 ns ten clk periods fill three ring_clk periods, and the
# first clk edge after a ring_clk edge comes 2, 6 or 10 ns later by that edge's place in the 120 ns cycle. The
# bench starts every case on the first ring_clk edge of the cycle, so these three are the only phases a case
# meets, and the phases 6, 10 and 2 ns each put a different one of them there: across the three runs, the
# edge that each sweep crosses meets all three. 6 ns starts the cases midway between clk edges, as 6.667 ns does.
clocks=(
  "13333 6667"
  "12000 6000"
  "12000 10000"
  "12000 2000"
)

# Runs: test, layout, corner, period, phase
runs=()
for test in ${tests//,/ }; do
  case $test in
    reset|order) ;;
    *) echo "grade gatesim: unknown test $test"; usage; exit 2 ;;
  esac
  for layout in "${layouts[@]}"; do
    read -r name netlist synchronizers <<< "$layout"
    for corner in slow fast; do
      for clock in "${clocks[@]}"; do
        runs+=("$test $name $corner $clock")
      done
    done
  done
done
run_dir() {
  echo "$out/$1_$2_$3_$4_$5"
}

# Run every combination, JOBS at a time
echo "grade gatesim: ${#runs[@]} runs, $jobs at a time, in $out"
start=$(date +%s)
running=0
for entry in "${runs[@]}"; do
  read -r test name corner period phase <<< "$entry"
  for layout in "${layouts[@]}"; do
    read -r layout_name netlist synchronizers <<< "$layout"
    [ "$layout_name" = "$name" ] && break
  done
  run=$(run_dir "$test" "$name" "$corner" "$period" "$phase")
  mkdir -p "$run"
  (
    begin=$(date +%s)
    "$here/run_$test.sh" "$netlist" "$sdf_dir/${name}_$corner.sdf" "$synchronizers" "$corner" "$period" "$phase" \
      "$run" "$@" > "$run/console.log" 2>&1
    echo "$(( $(date +%s) - begin ))" > "$run/seconds"
    verdict=$(grep -m1 -E '^(GATE RESET|FIFO ORDER GATE) ' "$run/verdict.txt" 2>/dev/null)
    echo "grade gatesim: finished $test $name $corner $period/$phase in $(cat "$run/seconds") s: ${verdict:-no verdict}" \
      | cut -c 1-200
  ) &
  echo "grade gatesim: started $test $name $corner, clk $period ps, phase $phase ps"
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Table of verdicts
failed=0
printf '\n%-5s %-6s %-5s %6s %6s %5s %6s  %s\n' test layout corner period phase cases time verdict
for entry in "${runs[@]}"; do
  read -r test name corner period phase <<< "$entry"
  run=$(run_dir "$test" "$name" "$corner" "$period" "$phase")
  if [ "$test" = reset ]; then
    verdict=$(grep -m1 '^GATE RESET ' "$run/verdict.txt" 2>/dev/null || true)
    verdict=${verdict:-GATE RESET FAIL: no verdict, see $run/console.log}
    cases=$(sed -nE 's/^check: ([0-9]+) cases.*/\1/p' "$run/verdict.txt" 2>/dev/null)
    passed="GATE RESET PASS"
  else
    verdict=$(grep -m1 '^FIFO ORDER GATE ' "$run/verdict.txt" 2>/dev/null || true)
    verdict=${verdict:-FIFO ORDER GATE FAIL: no verdict, see $run/console.log}
    cases=$(sed -nE 's/^order: ([0-9]+) cases.*/\1/p' "$run/verdict.txt" 2>/dev/null)
    passed="FIFO ORDER GATE PASS"
  fi
  [ "$verdict" = "$passed" ] || failed=$((failed + 1))
  printf '%-5s %-6s %-5s %6s %6s %5s %5ss  %s\n' "$test" "$name" "$corner" "$period" "$phase" "${cases:--}" \
    "$(cat "$run/seconds" 2>/dev/null || echo -)" "$verdict"
done

# Outcome of every sweep, and the late reset's margins
for entry in "${runs[@]}"; do
  read -r test name corner period phase <<< "$entry"
  run=$(run_dir "$test" "$name" "$corner" "$period" "$phase")
  echo
  echo "$test $name $corner, clk $period ps, phase $phase ps:"
  if [ "$test" = reset ]; then
    grep -E '^gate reset: sweep [A-Z]( write| read)?, (held|SPAN|CH_RANGE|entry 0)|^gate reset: sweep C tries' \
      "$run/simulation.log" 2>/dev/null | sed 's/^gate reset: /  /'
    grep -E '^check: ([0-9]+ violations|sweep )' "$run/verdict.txt" 2>/dev/null | sed 's/^check: /  /'
  else
    grep -E '^gate reset: sweep C tries' "$run/run/simulation.log" 2>/dev/null | sed 's/^gate reset: /  /'
    grep -E '^order: (rst_n|ring_rst_n|sweep|violations)' "$run/verdict.txt" 2>/dev/null | sed 's/^order: /  /'
  fi
done

echo
echo "grade gatesim: $(( $(date +%s) - start )) s in total"
if [ "$failed" -eq 0 ]; then
  echo "grade gatesim: all ${#runs[@]} runs passed"
  exit 0
fi
echo "grade gatesim: $failed of ${#runs[@]} runs failed"
exit 1
