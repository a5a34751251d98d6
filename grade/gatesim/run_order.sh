#!/usr/bin/env bash
# Gate-level reset test with the reset reaching the flops that end a FIFO push late, at one clk period

set -uo pipefail

if [ $# -lt 7 ]; then
  echo "usage: $0 NETLIST SDF SYNCHRONIZERS slow|fast PERIOD_PS PHASE_PS OUT_DIR [+PLUSARG...]"
  echo "  EXTRA_NS is added at the reset pins of the flops that end a push (default 4.0 slow, 2.0 fast)"
  echo "FIFO ORDER GATE FAIL: missing arguments"
  exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checks=$root/eco/fifo_order/gatesim
netlist=$1
sdf=$2
synchronizers=$3
corner=$4
period=$5
phase=$6
out=$7
shift 7

# Add more at the slow corner, where the reset tree is slower and the margin larger
case $corner in
  slow) extra=${EXTRA_NS:-4.0} ;;
  *) extra=${EXTRA_NS:-2.0} ;;
esac
mkdir -p "$out"
start=$(date +%s)

# Write the delay file
echo "fifo order gate: reset $extra ns later at the flops that end a push, from $sdf"
python3 "$here/delay_push_reset.py" "$netlist" "$sdf" "$out/late.sdf" --extra "$extra" \
  --list "$out/late_pins.txt" | tee "$out/delay.log"
if ! grep -q '^DELAY DONE' "$out/delay.log"; then
  echo "FIFO ORDER GATE FAIL: no delay file written"
  exit 1
fi

# Run sweeps C and D on it
echo "fifo order gate: sweeps C and D of the gate-level reset test, $corner corner, clk period $period ps, phase $phase ps, in $out/run"
"$here/run_reset.sh" "$netlist" "$out/late.sdf" "$synchronizers" "$corner" "$period" "$phase" "$out/run" \
  +sweeps=cd "$@" > "$out/gate.log" 2>&1
echo "fifo order gate: gate-level test exited with $?: $(grep -m1 '^GATE RESET' "$out/gate.log")"

# Judge entry 0
python3 "$checks/check_order.py" --log "$out/run/simulation.log" --report "$out/run/violations.txt" \
  --annotation "$out/run/annotation.txt" --margin "${MARGIN_NS:-1.0}" \
  --label "$corner $netlist, $extra ns late, clk $period ps, phase $phase ps" | tee "$out/verdict.txt"
echo "fifo order gate: $(( $(date +%s) - start )) s"
grep -q '^FIFO ORDER GATE PASS$' "$out/verdict.txt"
