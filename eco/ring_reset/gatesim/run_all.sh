#!/usr/bin/env bash
# Gate-level reset crossing test of both releases, both revisions and both corners

set -uo pipefail

usage() {
  echo "usage: $0 [-j JOBS] [--sdf SDF_DIR] BUILD_DIR OUT_DIR [+PLUSARG...]"
  echo "  BUILD_DIR holds flow/, flow_b/ and eco/ring_reset/ of a full build"
  echo "  SDF_DIR holds r10_slow.sdf to r11b_fast.sdf (default BUILD_DIR/eco/ring_reset/gatesim)"
}

jobs=4
sdf_dir=""
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    --sdf) sdf_dir=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  usage
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
build=$1
out=$2
shift 2
sdf_dir=${sdf_dir:-$build/eco/ring_reset/gatesim}
mkdir -p "$out"

# Layouts: name, release, netlist, synchronizer list
layouts=(
  "r10 1.0 $build/flow/final/aclr_sem.v $build/flow/results/1_synth.synchronizers.txt"
  "r10b 1.0 $build/flow_b/final/aclr_sem.v $build/flow/results/1_synth.synchronizers.txt"
  "r11 1.1 $build/eco/ring_reset/a/final/aclr_sem.v $build/eco/ring_reset/synth/1_synth.synchronizers.txt"
  "r11b 1.1 $build/eco/ring_reset/b/final/aclr_sem.v $build/eco/ring_reset/synth/1_synth.synchronizers.txt"
)

# Run every layout at both corners, JOBS at a time
echo "gate reset: 8 runs, $jobs at a time, in $out"
start=$(date +%s)
running=0
for layout in "${layouts[@]}"; do
  read -r name release netlist synchronizers <<< "$layout"
  for corner in slow fast; do
    run=$out/${name}_$corner
    mkdir -p "$run"
    (
      begin=$(date +%s)
      "$here/run.sh" "$netlist" "$sdf_dir/${name}_$corner.sdf" "$synchronizers" "$corner" "$run" "$@" \
        > "$run/console.log" 2>&1
      echo "$(( $(date +%s) - begin ))" > "$run/seconds"
    ) &
    echo "gate reset: started $name $corner (release $release)"
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Table of verdicts
expected=1
printf '\n%-6s %-5s %-8s %-5s %6s  %s\n' run corner release cases time verdict
for layout in "${layouts[@]}"; do
  read -r name release netlist synchronizers <<< "$layout"
  for corner in slow fast; do
    run=$out/${name}_$corner
    verdict=$(grep -m1 '^GATE RESET ' "$run/verdict.txt" 2>/dev/null || true)
    verdict=${verdict:-GATE RESET FAIL: no verdict, see $run/console.log}
    cases=$(sed -nE 's/^check: ([0-9]+) cases.*/\1/p' "$run/verdict.txt" 2>/dev/null)
    printf '%-6s %-5s %-8s %-5s %5ss  %s\n' "$name" "$corner" "$release" "${cases:--}" \
      "$(cat "$run/seconds" 2>/dev/null || echo -)" "$verdict"
    if [ "$release" = 1.1 ] && [ "$verdict" != "GATE RESET PASS" ]; then
      expected=0
    fi
    if [ "$release" = 1.0 ] && [ "$verdict" = "GATE RESET PASS" ]; then
      expected=0
    fi
  done
done

# Outcome of every sweep and whether its precondition was reached
for layout in "${layouts[@]}"; do
  read -r name release netlist synchronizers <<< "$layout"
  for corner in slow fast; do
    echo
    echo "$name $corner:"
    grep -E '^gate reset: sweep [A-Z]( write| read)?, (held|SPAN|CH_RANGE|entry 0)' \
      "$out/${name}_$corner/simulation.log" 2>/dev/null | sed 's/^gate reset: /  /'
  done
done

echo
echo "gate reset: $(( $(date +%s) - start )) s in total"

# Release 1.0 has the hazard, so a pass there means the sweep missed it
if [ "$expected" -eq 1 ]; then
  echo "gate reset: release 1.1 passes everywhere and release 1.0 fails everywhere, as expected"
  exit 0
fi
echo "gate reset: results differ from release 1.1 passing and release 1.0 failing"
exit 1
