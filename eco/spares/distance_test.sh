#!/usr/bin/env bash
# Spare distance check against bad layouts
set -u
without=$1
with=$2
work=$3
lefs=$4
limit=$5
contents=$6
mkdir -p "$work"
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  if python3 scripts/spare_groups.py measure "$@" --lef $lefs --contents "$contents" > "$work/$label.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  echo "distance test $label: $got ($(tail -1 "$work/$label.log"))"
  if [ "$got" != "$want" ]; then
    echo "distance test $label: expected $want" >&2
    failed=1
  fi
}

# Check the real layout, then layouts that must fail
expect pass layout "$with" --limit "$limit"
expect fail no_spares "$without" --limit "$limit"
expect fail short_limit "$with" --limit 100

sed -E 's/^( *)- spare_g00_nand2_2 sky130_fd_sc_hd__nand2_2 /\1- spare_g00_nand2_2 sky130_fd_sc_hd__nand2_4 /' "$with" > "$work/resized.def"
expect fail resized "$work/resized.def" --limit "$limit"

sed 's/ ( spare_g01_inv_2 A )//' "$with" > "$work/open_input.def"
expect fail open_input "$work/open_input.def" --limit "$limit"

sed -E 's/^( *)- spare_g03_lo \( spare_g03_conb_1 LO \)/\1- spare_g03_lo ( spare_g03_conb_1 LO ) ( spare_g02_inv_2 A )/' "$with" > "$work/shared_tie.def"
expect fail shared_tie "$work/shared_tie.def" --limit "$limit"

if [ $failed -ne 0 ]; then
  echo "distance test: FAIL"
  exit 1
fi
echo "distance test: PASS, the check fails on every bad layout"
