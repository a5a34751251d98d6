#!/bin/bash
# SRAM read allowance check: it must pass on a passing table and fail on each broken copy of it

set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: sram_read_check_test.sh SRAM_READS.tsv WORK_DIR" >&2
  exit 2
fi
table=$1
work=$2
mkdir -p "$work"

passed=0
failed=0
expect() {
  local want=$1 case=$2 file=$3
  if [ "$file" != "$table" ] && cmp -s "$file" "$table"; then
    echo "sram_read_check_test: $case: the edit did not apply"
    failed=$((failed + 1))
    return
  fi
  local got=pass
  python3 scripts/sram_read_check.py "$file" > "$work/$case.log" 2>&1 || got=fail
  if [ "$got" = "$want" ]; then
    echo "sram_read_check_test: $case: ${want}ed as expected ($(tail -1 "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "sram_read_check_test: $case: ${got}ed, expected to $want (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# The table as written
expect pass clean "$table"

# One path 0.01 ns short: its slack set just under the allowance less its read delay, plus the margin
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $3 = sprintf("%.4f", 3.0 - $4 + 0.3 - 0.01) } { print }' "$table" > "$work/short.tsv"
expect fail short "$work/short.tsv"

# One SRAM's reads left out
first=$(awk -F'\t' 'NR == 2 { split($1, part, "/"); print part[1] }' "$table")
awk -F'\t' -v macro="$first/" 'NR == 1 || index($1, macro) != 1' "$table" > "$work/missing_macro.tsv"
expect fail missing_macro "$work/missing_macro.tsv"

# A line that cannot be read
awk 'NR == 3 { sub(/\t[^\t]*$/, "") } { print }' "$table" > "$work/unreadable.tsv"
expect fail unreadable "$work/unreadable.tsv"

# No paths at all
head -1 "$table" > "$work/empty.tsv"
expect fail empty "$work/empty.tsv"

# A read delay beyond the allowance, which the model never gives
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $4 = "3.5000" } { print }' "$table" > "$work/delay.tsv"
expect fail delay "$work/delay.tsv"

echo "sram_read_check_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
