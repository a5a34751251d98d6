#!/usr/bin/env bash
# Gate-level reset crossing test of one layout at one corner and one clk period

set -uo pipefail

if [ $# -lt 7 ]; then
  echo "usage: $0 NETLIST SDF SYNCHRONIZERS slow|fast PERIOD_PS PHASE_PS OUT_DIR [+PLUSARG...]"
  echo "  PERIOD_PS is the clk period and PHASE_PS the time from a ring_clk edge to the next clk edge, in ps"
  echo "GATE RESET FAIL: missing arguments"
  exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checks=$root/eco/ring_reset/gatesim
netlist=$1
sdf=$2
synchronizers=$3
corner=$4
period=$5
phase=$6
out=$7
shift 7

case $corner in
  slow) delays=max ;;
  fast) delays=min ;;
  *)
    echo "GATE RESET FAIL: corner $corner is neither slow nor fast"
    exit 1
    ;;
esac
if ! [[ $period =~ ^[0-9]+$ && $phase =~ ^[0-9]+$ ]] || [ "$period" -eq 0 ]; then
  echo "GATE RESET FAIL: clk period '$period' and phase '$phase' must be whole picoseconds"
  exit 1
fi
for file in "$netlist" "$sdf" "$synchronizers"; do
  if [ ! -s "$file" ]; then
    echo "GATE RESET FAIL: no file $file"
    exit 1
  fi
done
mkdir -p "$out"

# Hold the notifiers of the synchronizer flops
# Every flop whose instance lies inside a listed synchronizer gets its notifier held, so a violation there is
# still reported but the flop settles to 0 or 1 as a real one does.
awk -v list="$synchronizers" '
  BEGIN {
    while ((getline line < list) > 0) {
      split(line, word, " ")
      if (word[2] != "") inside[word[2]] = 1
    }
    print "// Synchronizer flops that keep a known value on a violation"
    print ""
    print "module tb_gate_reset_quiet;"
    print ""
    print "  initial begin"
  }
  $1 ~ /^sky130_fd_sc_hd__(s|se|e)?df/ && substr($2, 1, 1) == "\\" {
    name = substr($2, 2)
    for (instance in inside) {
      if (index(name, instance ".") == 1) {
        printf "    force tb_gate_reset.dut.\\%s .notifier = 1%sb0;\n", name, "\047"
        count++
      }
    }
  }
  END {
    print "  end"
    print ""
    print "endmodule"
    print count > "/dev/stderr"
  }
' "$netlist" > "$out/quiet.sv" 2> "$out/quiet.count"
flops=$(cat "$out/quiet.count")
echo "gate reset: $flops synchronizer flops in $(grep -c . "$synchronizers") instances of $synchronizers"
if [ "${flops:-0}" -eq 0 ]; then
  echo "GATE RESET FAIL: no synchronizer flop of $synchronizers found in $netlist"
  exit 1
fi

# Simulate, then judge the run and its timing checks by the releases' rule
echo "gate reset: $corner corner of $netlist, clk period $period ps, phase $phase ps, in $out"
"$root/tools/ring_gatesim.sh" "$netlist" "$sdf" "$delays" "$out" \
  "$here/tb_gate_reset.sv" "$out/quiet.sv" "+clk_period_ps=$period" "+clk_phase_ps=$phase" "$@" | tee "$out/run.log"
grep -E '^gate reset: (clk period|clk edges|case [0-9]+, calibration|.*(meets|reaches|outside the fine window)|sweep|finished|first error|ERROR)' \
  "$out/simulation.log"
python3 "$checks/check_violations.py" --report "$out/violations.txt" --log "$out/simulation.log" \
  --annotation "$out/annotation.txt" --synchronizers "$synchronizers" --scope tb_gate_reset.dut \
  --label "$corner $netlist, clk $period ps, phase $phase ps" | tee "$out/verdict.txt"
grep -q '^GATE RESET PASS$' "$out/verdict.txt"
