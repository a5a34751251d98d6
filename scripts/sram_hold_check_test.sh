#!/bin/bash
# SRAM read hold check: it must pass on passing tables and fail on each broken copy of them

set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: sram_hold_check_test.sh WORK_DIR SLOW_HOLDS.tsv FAST_HOLDS.tsv" >&2
  exit 2
fi
work=$1
slow=$2
fast=$3
mkdir -p "$work"

passed=0
failed=0
expect() {
  local want=$1 case=$2 file=$3
  if [ "$file" != "$fast" ] && cmp -s "$file" "$fast"; then
    echo "sram_hold_check_test: $case: the edit did not apply"
    failed=$((failed + 1))
    return
  fi
  local got=pass
  python3 scripts/sram_hold_check.py "$slow" "$file" > "$work/$case.log" 2>&1 || got=fail
  if [ "$got" = "$want" ]; then
    echo "sram_hold_check_test: $case: ${want}ed as expected ($(tail -1 "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "sram_hold_check_test: $case: ${got}ed, expected to $want (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# The tables as written
expect pass clean "$fast"

# One capture register's clock 0.01 ns later than the limit allows
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $7 = sprintf("%.4f", $6 - $8 - 0.05 + 0.01) } { print }' "$fast" > "$work/late.tsv"
expect fail late "$work/late.tsv"

# One SRAM's reads left out
first=$(awk -F'\t' 'NR == 2 { split($2, part, "/"); print part[1] }' "$fast")
awk -F'\t' -v macro="$first/" 'NR == 1 || index($2, macro) != 1' "$fast" > "$work/missing_macro.tsv"
expect fail missing_macro "$work/missing_macro.tsv"

# The fast corner's rows named as the slow corner's, so that ff is not timed
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $1 = "slow" } { print }' "$fast" > "$work/missing_corner.tsv"
expect fail missing_corner "$work/missing_corner.tsv"

# A line that cannot be read
awk 'NR == 3 { sub(/\t[^\t]*$/, "") } { print }' "$fast" > "$work/unreadable.tsv"
expect fail unreadable "$work/unreadable.tsv"

# No paths at all
head -1 "$fast" > "$work/empty.tsv"
expect fail empty "$work/empty.tsv"

echo "sram_hold_check_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
