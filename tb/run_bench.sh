#!/usr/bin/env bash
# Build and run the aclr_sem testbench

set -u
cd "$(dirname "$0")/.."

points=256
simulator=verilator
seed=1
prepare_only=0
build=build/bench
sources=()
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    -GFFT_POINTS=*) points="${1#-GFFT_POINTS=}" ;;
    --four-state) simulator=four_state ;;
    --seed) seed="$2"; shift ;;
    --prepare) prepare_only=1 ;;
    --build) build="$2"; shift ;;
    --source) sources+=("$2"); shift ;;
    -*) echo "usage: tb/run_bench.sh [-GFFT_POINTS=128] [--four-state] [--seed N] [--prepare] [--build DIR] [--source FILE] [TEST...]"; exit 2 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

# Runs and their plusargs; the simulator adds +period_ns last
runs=(
  "+test=workload +ring_phase_ns=0.0"
  "+test=bpp +ring_phase_ns=5.1"
  "+test=fastack +ring_phase_ns=9.7"
  "+test=channels +ring_phase_ns=2.3"
  "+test=ring +ring_phase_ns=1.1"
  "+test=readout +ring_phase_ns=12.9"
  "+test=reset_clk +ring_phase_ns=7.4"
  "+test=reset_ring +ring_phase_ns=3.9"
  "+test=errors +ring_phase_ns=11.6"
  "+test=spanstart +ring_phase_ns=6.2"
  "+test=stress +ring_phase_ns=8.3"
  "+test=scan +ring_phase_ns=10.4"
)

# The file list names the models in build/bench, whatever the build folder
models=build/bench/models
mkdir -p "$models" "$build"

# Copy the kit's memory models with their per-access messages off. Each copy is renamed into
# place, so that a run beside this one never reads a half-written model.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$models/$macro.v.$$"
  grep -q "parameter VERBOSE = 0 ;" "$models/$macro.v.$$" || { echo "cannot quiet $macro"; exit 2; }
  mv -f "$models/$macro.v.$$" "$models/$macro.v"
done

# Copy the clock gate cell and its latch primitive
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed -n '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_1_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_V/p' \
  "$cells/sky130_fd_sc_hd.v" > "$models/sky130_fd_sc_hd__sdlclkp_1.v.$$"
sed -n '/^`ifndef SKY130_FD_SC_HD__UDP_DLATCH_P_V/,/^`endif  \/\/ SKY130_FD_SC_HD__UDP_DLATCH_P_V/p' \
  "$cells/primitives.v" > "$models/sky130_fd_sc_hd__udp_dlatch_p.v.$$"
[ -s "$models/sky130_fd_sc_hd__sdlclkp_1.v.$$" ] && [ -s "$models/sky130_fd_sc_hd__udp_dlatch_p.v.$$" ] \
  || { echo "cannot extract the clock gate model"; exit 2; }
mv -f "$models/sky130_fd_sc_hd__sdlclkp_1.v.$$" "$models/sky130_fd_sc_hd__sdlclkp_1.v"
mv -f "$models/sky130_fd_sc_hd__udp_dlatch_p.v.$$" "$models/sky130_fd_sc_hd__udp_dlatch_p.v"

[ $prepare_only -eq 1 ] && { echo "models copied to $models"; exit 0; }

# Take each --source file ahead of the module of the same name in rtl/
extra=()
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "no source $source"; exit 2; }
  extra+=("$source")
  echo "using $source"
done

# Set N through a copy of the top whose default differs
suffix=""
if [ "$points" != 256 ]; then
  suffix="_n$points"
  mkdir -p "$build/top$suffix"
  sed "s/parameter int FFT_POINTS = 256/parameter int FFT_POINTS = $points/" rtl/aclr_sem.sv \
    > "$build/top$suffix/aclr_sem.sv"
  grep -q "FFT_POINTS = $points\$" "$build/top$suffix/aclr_sem.sv" || { echo "cannot set FFT_POINTS"; exit 2; }
  extra+=("$build/top$suffix/aclr_sem.sv")
fi

# Build with Verilator
binary=$build/obj$suffix/aclr_sem_tb
if [ "$simulator" = verilator ]; then
  echo "building $binary"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique \
      --top-module aclr_sem_tb -f tb/aclr_sem_tb.f "${extra[@]}" \
      -Mdir "$build/obj$suffix" -o aclr_sem_tb --build-jobs 2 > "$build/build$suffix.log" 2>&1; then
    grep -E "%Error" "$build/build$suffix.log" | head -20
    echo "build failed, see $build/build$suffix.log"
    exit 1
  fi
  echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"
fi

# Run each test
failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  log=$build/${simulator}_${name}$suffix.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$binary" +verilator+seed+$seed +verilator+rand+reset+2 $run +period_ns=13.333 > "$log" 2> "$log.err"
  else
    bash tools/four_state_bench.sh tb/aclr_sem_tb.f aclr_sem_tb "$seed" "${extra[@]}" -- \
      $run +period_ns=13.333 > "$log" 2> "$log.err"
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=PASS
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|^ERROR" "$log" "$log.err"; then
    verdict=FAIL
  fi
  if grep -q "WARNING: Writing and reading" "$log"; then
    echo "  $name: a memory word was written and read in the same cycle"
    verdict=FAIL
  fi
  [ $verdict = FAIL ] && failures=$((failures + 1))
  printf "%-11s %s  %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$log"
  grep "^FIGURE" "$log" | sed 's/^/            /'
  if [ $verdict = FAIL ]; then
    grep -m 5 "ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/            /'
  fi
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failures failed"
[ $failures -eq 0 ]
