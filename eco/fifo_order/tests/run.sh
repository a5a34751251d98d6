#!/usr/bin/env bash
# FIFO write order test
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 RTL_DIR [BUILD_DIR] [+PLUSARG...]"
  echo "FIFO ORDER FAIL: no RTL folder given"
  exit 1
fi

tests=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || {
  echo "FIFO ORDER FAIL: no RTL folder $1"
  exit 1
}
build=${2:-build/eco/fifo_order/test}
shift $(( $# < 2 ? $# : 2 ))
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
start=$(date +%s)

# Take the storage's write address and full gate from the FIFO source
# The check is bound to whatever expression the storage write uses, so it follows each release's own source.
fifo=$rtl/aclr_async_fifo.sv
address=$(sed -nE 's/^\s*entry\[(.+)\]\s*<=\s*wr_data;\s*$/\1/p' "$fifo" 2>/dev/null)
gate=$(sed -nE 's/^\s*assign\s+write\s*=\s*wr_push\s*&\s*~\s*(\w+)\s*;.*$/\1/p' "$fifo" 2>/dev/null)
if [ -z "$address" ] || [ "$(grep -c . <<< "$address")" -ne 1 ] || [ -z "$gate" ] ||
  [ "$(grep -c . <<< "$gate")" -ne 1 ]; then
  echo "FIFO ORDER FAIL: no single storage write 'entry[...] <= wr_data' gated by 'write = wr_push & ~...' in $fifo"
  exit 1
fi
echo "fifo order: $fifo writes entry[$address] while $gate is low"

# Build with the clock gate cell model of the kit
echo "fifo order: building in $build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY=#0 "-DSTORE_ADDRESS=$address" "-DSTORE_GATE=$gate" \
  --top-module tb_fifo_order -Mdir "$build/obj" -o tb_fifo_order \
  "$tests/tb_fifo_order.sv" \
  "$rtl/aclr_ring.sv" "$rtl/aclr_async_fifo.sv" "$rtl/aclr_sync.sv" \
  "$rtl/aclr_reset_sync.sv" "$rtl/aclr_clock_gate.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "FIFO ORDER FAIL: testbench did not build, see $build/build.log"
  exit 1
fi
echo "fifo order: built in $(( $(date +%s) - start )) s"

# Run at three clk phases, each with every reset offset of the four cases
failed=0
first=""
phases=(1.0 5.3 9.9)
for phase in "${phases[@]}"; do
  log=$build/run_phase$phase.log
  echo "fifo order: clk phase $phase ns"
  timeout 120 "$build/obj/tb_fifo_order" +clk_phase="$phase" "$@" 2>&1 | grep -v "^- " > "$log"
  grep -E "^(\[.*\] fifo order: .*errors$|fifo order|ERROR|first error)" "$log" | head -60
  grep -E "^(checks|PASS|FAIL)" "$log"
  if grep -qx "PASS" "$log"; then
    echo "fifo order: clk phase $phase ns passed"
  else
    echo "fifo order: clk phase $phase ns failed, see $log"
    failed=$((failed + 1))
    if [ -z "$first" ]; then
      first=$(grep -m1 "^first error" "$log" | sed 's/^first error //')
      [ -n "$first" ] || first="clk phase $phase ns printed no result"
    fi
  fi
done

echo "fifo order: $(( $(date +%s) - start )) s in total"
if [ "$failed" -eq 0 ]; then
  echo "FIFO ORDER PASS"
else
  echo "FIFO ORDER FAIL: $failed of ${#phases[@]} runs failed, first error $first"
  exit 1
fi
