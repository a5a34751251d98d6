#!/usr/bin/env bash
# FIFO write order test on broken copies of the FIFO
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 RTL_DIR BUILD_DIR"
  echo "FIFO ORDER MUTANTS FAIL: missing arguments"
  exit 1
fi

tests=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || {
  echo "FIFO ORDER MUTANTS FAIL: no RTL folder $1"
  exit 1
}
build=$2
mkdir -p "$build"
start=$(date +%s)

# Each mutant: name, check that must fail, text to replace, replacement
# A check of "-" marks a listed miss: neither the ring stop nor this testbench pushes at two write edges in a
# row, so an index loaded from the pointer before the edge goes unseen.
mutants=(
  "index_before_edge|-|wr_index <= wr_count_after[INDEX_BITS-1:0];|wr_index <= wr_count[INDEX_BITS-1:0];"
  "index_unreset|request word|wr_index <= wr_count_after[INDEX_BITS-1:0];|wr_index <= wr_index + INDEX_BITS'(write);"
  "pointer_kept|precondition|      wr_count <= '0;|      wr_count <= wr_count;"
  "index_ahead|write index|wr_index <= wr_count_after[INDEX_BITS-1:0];|wr_index <= wr_count_after[INDEX_BITS-1:0] + 1'b1;"
  "index_on_reset|write address|  always_ff @(posedge wr_clk) begin
    wr_index|  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_index <= '0; else
    wr_index"
)

# Write every mutant, then run the test on it
missed=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r -d '' name check old new <<< "$mutant"
  new=${new%$'\n'}
  mkdir -p "$build/$name"
  rm -rf "$build/$name/rtl"
  cp -r "$rtl" "$build/$name/rtl"
  if ! python3 - "$build/$name/rtl/aclr_async_fifo.sv" "$old" "$new" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
if text.count(sys.argv[2]) != 1:
    sys.exit(1)
path.write_text(text.replace(sys.argv[2], sys.argv[3]))
PYTHON
  then
    echo "fifo order mutants: $name cannot be placed in $rtl/aclr_async_fifo.sv"
    missed=$((missed + 1))
    continue
  fi
  if [ "$check" = "-" ]; then
    echo "fifo order mutants: $name, a listed miss"
  else
    echo "fifo order mutants: $name, expecting the $check check to fail"
  fi
  "$tests/run.sh" "$build/$name/rtl" "$build/$name/test" > "$build/$name/run.log" 2>&1
  status=$?
  if [ "$check" = "-" ]; then
    echo "fifo order mutants: $name is a listed miss, run ended with: $(tail -1 "$build/$name/run.log")"
  elif [ "$status" -ne 0 ] && grep -q "^checks: $check failed" "$build/$name/run.log"; then
    echo "fifo order mutants: $name caught: $(tail -1 "$build/$name/run.log")"
  else
    echo "fifo order mutants: $name missed (exit $status), see $build/$name/run.log"
    missed=$((missed + 1))
  fi
done

# A push that ends before every write edge leaves the hazard unexercised
echo "fifo order mutants: push held 0.1 ns, expecting the coverage check to fail"
"$tests/run.sh" "$rtl" "$build/short_hold" +hold=0.1 > "$build/short_hold.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^checks: coverage failed" "$build/short_hold.log"; then
  echo "fifo order mutants: short hold caught: $(tail -1 "$build/short_hold.log")"
else
  echo "fifo order mutants: short hold missed (exit $status), see $build/short_hold.log"
  missed=$((missed + 1))
fi

echo "fifo order mutants: $(( $(date +%s) - start )) s in total"
if [ "$missed" -eq 0 ]; then
  echo "FIFO ORDER MUTANTS PASS"
else
  echo "FIFO ORDER MUTANTS FAIL: $missed bad inputs not caught"
  exit 1
fi
