#!/usr/bin/env bash
# Ring stop reset crossing test
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 RTL_DIR [BUILD_DIR]"
  echo "RING RESET FAIL: no RTL folder given"
  exit 1
fi

tests=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || {
  echo "RING RESET FAIL: no RTL folder $1"
  exit 1
}
build=${2:-build/eco/ring_reset/test}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
start=$(date +%s)

# Build with the clock gate cell model of the kit
echo "ring reset: building $rtl/aclr_ring.sv in $build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module tb_ring_reset -Mdir "$build/obj" -o tb_ring_reset \
  "$tests/tb_ring_reset.sv" \
  "$rtl/aclr_ring.sv" "$rtl/aclr_async_fifo.sv" "$rtl/aclr_sync.sv" \
  "$rtl/aclr_reset_sync.sv" "$rtl/aclr_clock_gate.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "RING RESET FAIL: testbench did not build, see $build/build.log"
  exit 1
fi
echo "ring reset: built in $(( $(date +%s) - start )) s"

# Run every seed at its own ring_clk phase, at the nominal clocks and then at other clock ratios
# The other ratios keep the review's cases of the reset handshake (ring_clk 55 to 80 ns, clk 3 to 13.333 ns).
runs=("1 0.0 40 13.333" "2 7.3 40 13.333" "3 13.9 40 13.333" "4 21.4 40 13.333" "5 33.3 40 13.333")
for ratio in "55 13.333" "60 13.333" "80 13.333" "40 9" "40 3" "55 9" "80 3"; do
  for seed in 1 2 3; do
    runs+=("$seed $((seed * 7)).3 $ratio")
  done
done
failed=0
first=""
for run in "${runs[@]}"; do
  read -r seed phase ring_period clk_period <<< "$run"
  name=seed${seed}_ring${ring_period}_clk${clk_period}
  log=$build/run_$name.log
  echo "ring reset: seed $seed, ring_clk $ring_period ns at phase $phase ns, clk $clk_period ns"
  timeout 120 "$build/obj/tb_ring_reset" +seed="$seed" +ring_phase="$phase" +ring_period="$ring_period" \
    +clk_period="$clk_period" 2>&1 | grep -v "^- " | tee "$log"
  if grep -qx "PASS" "$log"; then
    echo "ring reset: $name passed"
  else
    echo "ring reset: $name failed, see $log"
    failed=$((failed + 1))
    if [ -z "$first" ]; then
      first=$(grep -m1 "^first error" "$log" | sed 's/^first error //')
      [ -n "$first" ] || first="$name printed no result"
    fi
  fi
done

echo "ring reset: $(( $(date +%s) - start )) s in total"
if [ "$failed" -eq 0 ]; then
  echo "RING RESET PASS"
else
  echo "RING RESET FAIL: $failed of ${#runs[@]} runs failed, first error $first"
  exit 1
fi
