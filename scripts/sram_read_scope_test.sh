#!/bin/bash
# Read allowance scope: it must fail when a path does not gain half the period change, or a table is broken

set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: sram_read_scope_test.sh TABLE_AT_13.333NS TABLE_AT_12NS WORK_DIR" >&2
  exit 2
fi
first=$1
second=$2
work=$3
mkdir -p "$work"

passed=0
failed=0
expect() {
  local want=$1 case=$2 table=$3
  local got=pass
  python3 scripts/sram_read_scope.py "case:$first:$table" > "$work/$case.log" 2>&1 || got=fail
  if [ "$got" = "$want" ]; then
    echo "sram_read_scope_test: $case: ${want}ed as expected ($(tail -1 "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "sram_read_scope_test: $case: ${got}ed, expected to $want (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# Pass on the tables as timed
expect pass as_timed "$second"

# Fail on a path that gains a whole period change
awk -F'\t' -v OFS='\t' 'NR == 2 { $3 = sprintf("%.4f", $3 - 0.6665) } { print }' "$second" > "$work/full_period.tsv"
expect fail full_period "$work/full_period.tsv"

# Fail on a path missing from one table
sed '3d' "$second" > "$work/missing_path.tsv"
expect fail missing_path "$work/missing_path.tsv"

# Fail on a broken header
sed '1s/slack_ns/slack/' "$second" > "$work/header.tsv"
expect fail header "$work/header.tsv"

echo "sram_read_scope_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
