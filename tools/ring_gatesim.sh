#!/usr/bin/env bash
# Routed-delay run of the ring reset testbench in Poppy

set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 NETLIST SDF min|max OUT_DIR SOURCE... [+PLUSARG...]" >&2
  exit 2
fi

netlist=$1
sdf=$2
delays=$3
out=$4
shift 4
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"
rm -f "$out/violations.txt" "$out/annotation.txt" "$out/simulation.log"

# Write the file list, with the cells' timing models and the SRAM models
sources=()
plusargs=()
for arg in "$@"; do
  case $arg in
    +*) plusargs+=("$arg") ;;
    *) sources+=("$(realpath "$arg")") ;;
  esac
done
{
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  echo "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  realpath "$netlist"
  printf '%s\n' "${sources[@]}"
} > "$out/files.f"

# Simulate with every cell and wire annotated and every violation listed
# Wires into output ports take their delays only with -sdf_port_wires. Notifiers drive unknowns. A run that
# hangs is stopped after GATESIM_TIMEOUT seconds (30 minutes) and exits with 124.
echo "ring gatesim: $netlist with the $delays delays of $sdf"
start=$(date +%s)
timeout "${GATESIM_TIMEOUT:-1800}" poppy sim -f "$out/files.f" --top tb_gate_reset --threads 4 --build-threads 4 \
  -sdf "$delays:tb_gate_reset.dut=$sdf" -sdf_port_wires -tchk_xgen -tchk_report "$out/violations.txt" \
  "${plusargs[@]}" > "$out/simulation.log" 2>&1
status=$?
echo "ring gatesim: simulator exited with $status after $(( $(date +%s) - start )) s"

# Count the wires into output ports whose delay rounds to 0 ps, which the simulator counts as not applied
zero_wires=$(awk -v pick="$delays" '
  $1 == "(INTERCONNECT" && $3 !~ /\./ {
    zero = 1
    for (i = 4; i <= NF; i++) {
      gsub(/[()]/, "", $i)
      split($i, value, ":")
      if ((pick == "min" ? value[1] : value[3]) + 0 >= 0.0005) zero = 0
    }
    count += zero
  }
  END { print count + 0 }
' "$sdf")

# Write the annotation and check totals in plain words for the checker
sdf_line=$(grep -m1 '^\[sdf\]' "$out/simulation.log")
check_line=$(grep -m1 '^\[tchk\]' "$out/simulation.log")
field() {
  sed -nE "s#.*$1.*#\\1#p" <<< "$2"
}
{
  echo "exit $status"
  echo "seconds $(( $(date +%s) - start ))"
  if [ -n "$sdf_line" ]; then
    echo "cells $(field 'cells ([0-9]+)/([0-9]+) matched' "$sdf_line") $(field 'cells [0-9]+/([0-9]+) matched' "$sdf_line")"
    echo "cells_not_found $(field '\(([0-9]+) not found' "$sdf_line")"
    echo "cell_type_mismatches $(field ', ([0-9]+) CELLTYPE mismatch' "$sdf_line")"
    echo "delay_arcs $(field 'IOPATH [0-9]+ \(([0-9]+) applied' "$sdf_line") $(field 'IOPATH ([0-9]+) \(' "$sdf_line")"
    echo "interconnects $(field 'PORT [0-9]+ \(([0-9]+) applied' "$sdf_line") $(field 'PORT ([0-9]+) \(' "$sdf_line")"
    echo "interconnects_unresolved $(field 'applied, ([0-9]+) unresolved' "$sdf_line")"
    echo "interconnects_below_resolution $zero_wires"
    echo "timing_checks $(field 'TIMINGCHECK [0-9]+ \(([0-9]+) applied' "$sdf_line") $(field 'TIMINGCHECK ([0-9]+) \(' "$sdf_line")"
    echo "macros $(field 'macro shells: ([0-9]+)/[0-9]+' "$sdf_line") $(field 'macro shells: [0-9]+/([0-9]+)' "$sdf_line")"
    echo "parse_errors $(field 'parse errors ([0-9]+)' "$sdf_line")"
    echo "skipped $(field 'skipped constructs ([0-9]+)' "$sdf_line")"
    echo "negative_check_pairs_infeasible $(field ', ([0-9]+) infeasible' "$sdf_line")"
  fi
  if [ -n "$check_line" ]; then
    echo "violations $(field ': ([0-9]+) violation' "$check_line")"
    grep -q 'x-injection ON' <<< "$check_line" && echo "unknown_on_violation 1" || echo "unknown_on_violation 0"
  fi
} > "$out/annotation.txt"
exit "$status"
