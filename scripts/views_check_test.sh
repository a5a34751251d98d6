#!/usr/bin/env bash
# Tests of the hand-off view checks on corrupted views

set -euo pipefail

handoff=$(realpath "$HANDOFF")
work=$HANDOFF_WORK/check_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

verdict() {
  if [ "$2" = yes ]; then
    passed=$((passed + 1))
    echo "views_check_test: PASS $1"
  else
    failed=$((failed + 1))
    echo "views_check_test: FAIL $1"
  fi
}

# Copy the views as links, with one file replaced by a corrupted copy from the Python snippet on stdin
corrupt() {
  local name=$1 file=$2
  mkdir -p "$work/$name"
  for view in "$handoff"/*; do
    ln -s "$view" "$work/$name/$(basename "$view")"
  done
  rm "$work/$name/$file"
  python3 - "$handoff/$file" "$work/$name/$file"
  if cmp -s "$handoff/$file" "$work/$name/$file"; then
    echo "views_check_test: the corruption of $file in $name changed nothing" >&2
    exit 1
  fi
}

# Run a check, which must fail, and must name the fault in its output
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "views_check_test: running the check on $name"
  if "$@" > "$work/$name.log" 2>&1; then
    verdict "$name fails" no
  else
    verdict "$name fails" yes
  fi
  if grep -q -- "$pattern" "$work/$name.log"; then
    verdict "$name names the fault" yes
  else
    verdict "$name names the fault" no
  fi
}

lef_check() {
  # shellcheck disable=SC2086
  python3 scripts/views_lef_check.py $LEF_CHECK_ARGS --lef "$work/$1/aclr_sem.lef" --pins "$work/$1/aclr_sem.pins.csv" \
    --work "$work/$1/lef_check"
}

# LEF: one pin moved by 1 um
corrupt lef_pin_moved aclr_sem.lef <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
block = re.search(r"  PIN rst_n\n.*?  END rst_n\n", text, re.S).group(0)
moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;",
               lambda m: "RECT %s %g %s %g ;" % (m.group(1), float(m.group(2)) + 1, m.group(3), float(m.group(4)) + 1),
               block)
open(sys.argv[2], "w").write(text.replace(block, moved))
EOF
expect_failure lef_pin_moved "pins differ from the DEF, such as rst_n" lef_check lef_pin_moved

# LEF: the outline without its notch
corrupt lef_notch_closed aclr_sem.lef <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
closed = re.sub(r"(LAYER OVERLAP ;\n\s*POLYGON) [^;]*;", r"\1 0 0 %s 0 %s %s 0 %s ;" % (width, width, height, height), text)
open(sys.argv[2], "w").write(closed)
EOF
expect_failure lef_notch_closed "overlap polygon" lef_check lef_notch_closed

# LEF: a met2 obstruction reaching into the notch
corrupt lef_notch_blocked aclr_sem.lef <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
corner = [float(value) for value in re.search(r"POLYGON ([^;]*);", text).group(1).split()[6:8]]
rect = "      RECT %g %g %g %g ;\n" % (corner[0] - 50, corner[1] + 50, corner[0] + 50, corner[1] + 150)
pins, obstructions = text.split("\n  OBS\n")
obstructions = obstructions.replace("    LAYER met2 ;\n", "    LAYER met2 ;\n" + rect, 1)
open(sys.argv[2], "w").write(pins + "\n  OBS\n" + obstructions)
EOF
expect_failure lef_notch_blocked "met2 obstruction: 1 rectangles outside the L, 1 in the notch" lef_check lef_notch_blocked

# Pin table: a notch pin listed on the north edge
corrupt pins_wrong_edge aclr_sem.pins.csv <<'EOF'
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace("flag_done,output,notch,", "flag_done,output,north,", 1))
EOF
expect_failure pins_wrong_edge "the pin table differs from the DEF" lef_check pins_wrong_edge

# Constraints: a path back into the sign-off installation
corrupt sdc_sourced aclr_sem.func.sdc <<'EOF'
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text + "source /opt/signoff/sdc.tcl\n")
EOF
expect_failure sdc_sourced "func: 1 source lines" \
  python3 scripts/views_sdc_check.py --handoff "$work/sdc_sourced" --views "$VIEWS" --modes func \
  --corners slow:ss_100C_1v60 --work "$work/sdc_sourced/sdc_check"

# Constraints: a budget that refers to a register the netlist lacks
corrupt sdc_unknown_pin aclr_sem.shift.sdc <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin [get_pins {u_missing/CLK}]", text, count=1)
open(sys.argv[2], "w").write(text)
EOF
expect_failure sdc_unknown_pin "shift at slow: OpenSTA does not read it cleanly" \
  python3 scripts/views_sdc_check.py --handoff "$work/sdc_unknown_pin" --views "$VIEWS" --modes shift \
  --corners slow:ss_100C_1v60 --work "$work/sdc_unknown_pin/sdc_check"

# Constraints with a netlist in which one scan flop, not a spare, has its clock pin tied low
corrupt sdc_unclocked_flop aclr_sem.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"sky130_fd_sc_hd__sdfxtp_1\s+\S+\s*\([^;]*?\.CLK\(([^)]*)\)", text)
open(sys.argv[2], "w").write(text[:match.start(1)] + "1'b0" + text[match.end(1):])
EOF
expect_failure sdc_unclocked_flop "func at slow: OpenSTA does not read it cleanly" \
  python3 scripts/views_sdc_check.py --handoff "$work/sdc_unclocked_flop" --views "$VIEWS" --modes func \
  --corners slow:ss_100C_1v60 --work "$work/sdc_unclocked_flop/sdc_check"

# Liberty: the clock-to-output arcs of flag_done 0.1 ns late
corrupt lib_arc_late aclr_sem.ss_100C_1v60.lib <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("flag_done")')
end = text.index("pin(", start + 10)
late = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
              lambda m: m.group(1) + re.sub(r"[0-9.]+", lambda v: "%.5f" % (float(v.group(0)) + 0.1), m.group(2))
              + m.group(3), text[start:end], flags=re.S)
open(sys.argv[2], "w").write(text[:start] + late + text[end:])
EOF
expect_failure lib_arc_late "flag_done setup slack" \
  python3 scripts/views_liberty_check.py --handoff "$work/lib_arc_late" --views "$VIEWS" \
  --corners slow:ss_100C_1v60 --threads "$THREADS" --work "$work/lib_arc_late/liberty_check"

consistency_check() {
  python3 scripts/views_consistency_check.py --handoff "$work/$1" --final "$FINAL" --corners slow:ss_100C_1v60
}

# Netlist: an output declared as an input
corrupt netlist_direction aclr_sem.v <<'EOF'
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace(" output flag_done;\n", " input flag_done;\n", 1))
EOF
expect_failure netlist_direction "netlist has 165 ports, the abstract 165 signal pins, differing" \
  consistency_check netlist_direction

# Parasitics: a port missing from the list
corrupt spef_port_missing aclr_sem.ss_100C_1v60.spef <<'EOF'
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace("\nflag_done O\n", "\n", 1))
EOF
expect_failure spef_port_missing "ss_100C_1v60 parasitics of aclr_sem: 164 ports" consistency_check spef_port_missing

# GDS: a met1 square in the notch
corrupt gds_notch_shape aclr_sem.gds <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
middle = db.Point(box.right - box.width() // 4, box.top - box.height() // 4)
top.shapes(layout.layer(68, 20)).insert(db.Box(middle.x, middle.y, middle.x + 5000, middle.y + 5000))
layout.write(sys.argv[2])
EOF
expect_failure gds_notch_shape "GDS notch .* holds {'68/20'" consistency_check gds_notch_shape

echo "views_check_test: $passed passed, $failed failed"

[ "$failed" -eq 0 ]
