#!/usr/bin/env bash
# Equivalence of the FMA with its surviving sticky-count mutant, by eqcheck

# On the frozen RTL eqcheck ends this job with no answer (exit 2, "no relation between the
# registers was found", in modes replace and settled): the mutant's m1_trail differs from the
# RTL's and only the sticky logic two stages on hides it. scripts/mutant_proof.sh proves the
# mutant with the open tools instead.

set -euo pipefail
cd "$(dirname "$0")/.."

work=$(realpath -m "${1:-build/mutant-equiv}")
mode=${2:-replace}
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs one below
rm -rf "$work"
mkdir -p "$work/in"
bash scripts/mutant_proof.sh copies "$work"
mutant=$work/copies/fma_trail

# Reference from the RTL, netlist from the mutated copy
echo "mutant_equiv: writing the reference"
gatesyn ref --top aclr_fma --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  rtl/aclr_fma.sv rtl/aclr_fma_lzc.sv
echo "mutant_equiv: synthesizing the mutant"
gatesyn --top aclr_fma --lib "$library" --threads 4 --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net.v" "$mutant/aclr_fma.sv" "$mutant/aclr_fma_lzc_mutant.sv" rtl/aclr_fma_lzc.sv \
  > "$work/synth.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: 'aclr_fma'
verilog_design2_top: 'aclr_fma'
liberty_files: ['$library']
mode: $mode
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'equiv.json'
log_file: 'equiv.log'
JOB

echo "mutant_equiv: proving the mutant equal to the RTL in mode $mode"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log || true
echo "mutant_equiv: eqcheck exit $status (0 is a pass, 1 a difference, 2 no answer)"
exit "$status"
