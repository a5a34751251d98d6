#!/usr/bin/env bash
# Late-reset gate-level test of one release's two layouts at both corners

set -uo pipefail

usage() {
  echo "usage: $0 [-j JOBS] [--sdf SDF_DIR] 1.1|1.2 BUILD_DIR OUT_DIR [+PLUSARG...]"
  echo "  SDF_DIR holds r11_slow.sdf to r11b_fast.sdf (default BUILD_DIR/eco/ring_reset/gatesim) for release 1.1,"
  echo "  r12_slow.sdf to r12b_fast.sdf (default BUILD_DIR/eco/fifo_order/gatesim) for release 1.2"
  echo "  Every run uses four simulator threads, so JOBS is 1 unless the machine has room."
}

jobs=1
sdf_dir=""
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    --sdf) sdf_dir=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  usage
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
release=$1
build=$2
out=$3
shift 3

# Layouts: name, netlist, synchronizer list
case $release in
  1.1)
    sdf_dir=${sdf_dir:-$build/eco/ring_reset/gatesim}
    layouts=(
      "r11 $build/eco/ring_reset/a/final/aclr_sem.v $build/eco/ring_reset/synth/1_synth.synchronizers.txt"
      "r11b $build/eco/ring_reset/b/final/aclr_sem.v $build/eco/ring_reset/synth/1_synth.synchronizers.txt"
    )
    ;;
  1.2)
    sdf_dir=${sdf_dir:-$build/eco/fifo_order/gatesim}
    layouts=(
      "r12 $build/eco/fifo_order/a/final/aclr_sem.v $build/eco/fifo_order/synth/1_synth.synchronizers.txt"
      "r12b $build/eco/fifo_order/b/final/aclr_sem.v $build/eco/fifo_order/synth/1_synth.synchronizers.txt"
    )
    ;;
  *)
    usage
    exit 2
    ;;
esac
mkdir -p "$out"

# Run every layout at both corners, JOBS at a time
echo "fifo order gate: release $release, 4 runs, $jobs at a time, in $out"
start=$(date +%s)
running=0
for layout in "${layouts[@]}"; do
  read -r name netlist synchronizers <<< "$layout"
  for corner in slow fast; do
    run=$out/${name}_$corner
    mkdir -p "$run"
    "$here/run.sh" "$netlist" "$sdf_dir/${name}_$corner.sdf" "$synchronizers" "$corner" "$run" "$@" \
      > "$run/console.log" 2>&1 &
    echo "fifo order gate: started $name $corner"
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Verdicts and the numbers behind them
expected=1
for layout in "${layouts[@]}"; do
  read -r name netlist synchronizers <<< "$layout"
  for corner in slow fast; do
    run=$out/${name}_$corner
    verdict=$(grep -m1 '^FIFO ORDER GATE ' "$run/verdict.txt" 2>/dev/null || true)
    verdict=${verdict:-FIFO ORDER GATE FAIL: no verdict, see $run/console.log}
    echo
    echo "$name $corner: $verdict"
    grep -E '^order: (rst_n|ring_rst_n|sweep|violations)' "$run/verdict.txt" 2>/dev/null | sed 's/^order: /  /'
    # Release 1.1 must fail by an overwrite, with the reset as late as the delay file makes it
    if [ "$release" = 1.1 ] && { ! grep -qE 'sweep C gave|sweep D corrupted' <<< "$verdict" ||
      grep -q 'less than' <<< "$verdict"; }; then
      expected=0
    fi
    if [ "$release" = 1.2 ] && [ "$verdict" != "FIFO ORDER GATE PASS" ]; then
      expected=0
    fi
  done
done

echo
echo "fifo order gate: $(( $(date +%s) - start )) s in total"

# Release 1.1 writes entry 0 when the reset reaches the push late, so a pass there means the test missed it
if [ "$expected" -eq 1 ]; then
  echo "fifo order gate: release $release gives the expected verdict in all 4 runs"
  exit 0
fi
echo "fifo order gate: release $release differs from the expected verdict (1.1 fails, 1.2 passes)"
exit 1
