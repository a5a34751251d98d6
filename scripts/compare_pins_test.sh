#!/bin/bash
# Pin comparison test

set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ] || { [ $# -eq 4 ] && [ "$4" != "--same-outline" ]; }; then
  echo "usage: compare_pins_test.sh REFERENCE.def LAYOUT.def WORK_DIR [--same-outline]" >&2
  exit 2
fi
reference=$1
layout=$2
work=$3
mode=("${@:4}")
mkdir -p "$work"

# Keep the layout's header and pins, all that the check reads
base=$work/pins.def
echo "compare_pins_test: copying the pins of $layout"
awk '/^COMPONENTS /{skip=1} /^PINS /{skip=0} !skip{print} /^END PINS/{print "END DESIGN"; exit}' "$layout" > "$base"

# Shift the place of one pin by dx, dy in database units
move_pin() {
  awk -v name="$1" -v dx="$2" -v dy="$3" '
    $1 == "-" && $2 == name { found = 1 }
    found && /\+ (PLACED|FIXED) \(/ {
      for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += dx; $(i + 2) += dy; break }
      $0 = "        " $0
      found = 0
    }
    { print }' "$base"
}

# Exchange the places of two pins
swap_pins() {
  awk -v first="$1" -v second="$2" '
    FNR == 1 { pass++ }
    $1 == "-" { name = $2 }
    /\+ (PLACED|FIXED) \(/ && (name == first || name == second) {
      if (pass == 1) { place[name] = $0; next }
      $0 = place[name == first ? second : first]
    }
    pass == 2 { print }' "$base" "$base"
}

passed=0
failed=0
expect() {
  local want=$1 case=$2 file=$3
  if [ "$file" != "$base" ] && cmp -s "$file" "$base"; then
    echo "compare_pins_test: $case: the edit did not apply"
    failed=$((failed + 1))
    return
  fi
  local got=pass
  python3 scripts/compare_pins.py "${mode[@]}" "$reference" "$file" > "$file.log" 2>&1 || got=fail
  if [ "$got" = "$want" ]; then
    echo "compare_pins_test: $case: ${want}ed as expected ($(tail -1 "$file.log"))"
    passed=$((passed + 1))
  else
    echo "compare_pins_test: $case: ${got}ed, expected to $want (see $file.log)"
    failed=$((failed + 1))
  fi
}

expect pass "unchanged pins" "$base"

# One met3 track (0.68 um) on the west edge, one met2 track (0.46 um) on the north and south edges
move_pin "iq_i[0]" 0 680 > "$work/west_track.def"
expect fail "west pin one track up" "$work/west_track.def"
move_pin "ring_clk" 460 0 > "$work/north_track.def"
expect fail "north pin one track east" "$work/north_track.def"
move_pin "flag_done" 460 0 > "$work/notch_track.def"
expect fail "notch pin one track east" "$work/notch_track.def"
move_pin "rd_valid" 460 0 > "$work/south_track.def"
expect fail "south pin one track east" "$work/south_track.def"

swap_pins "rd_ready" "rd_valid" > "$work/south_order.def"
expect fail "two south pins swapped" "$work/south_order.def"

sed '/^    - iq_i\[0\] /,/PLACED\|FIXED/ s/LAYER met3/LAYER met4/' "$base" > "$work/west_layer.def"
expect fail "west pin on another layer" "$work/west_layer.def"

sed '/^END PINS/d' "$base" > "$work/truncated.def"
expect fail "pins section cut short" "$work/truncated.def"

sed '0,/+ LAYER met2 ( -70 -242 ) ( 70 243 )/ s//+ LAYER met2 ( -70 -242 )/' "$base" > "$work/garbled.def"
expect fail "pin shape with one corner" "$work/garbled.def"

# A layout of the same outline: a die whose south edge moved north by one row fails
if [ ${#mode[@]} -gt 0 ]; then
  awk '/^DIEAREA / { $4 += 2720 } { print }' "$base" > "$work/die_moved.def"
  expect fail "die's south edge one row north" "$work/die_moved.def"
fi

echo "compare_pins_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
