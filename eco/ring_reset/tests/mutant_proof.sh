#!/usr/bin/env bash
# Proof that the ring stop's mutant 96 is equivalent to the patched ring stop, and that the proof can fail
#
# The mutation check of release 1.1 leaves one control mutant alive in the patched sources: the output flop
# of u_ring_reset_at_clk (the ring reset seen in the clk domain) without its reset. That flop is read only
# by clk_fifo_rst_n, behind clk_hold, which the same rst_n sets and which the handshake clears only several
# clk edges after rst_n rises, so the mutant should be invisible at every port. This script proves it on the
# ring stop alone, with both clocks and both resets as free inputs (any phase, any pulse), from a start of
# zeros, in which any reset can be applied. The copies differ from the patched ring stop only in
# u_ring_reset_at_clk or in clk_hold, whose outputs reach the rest of the ring stop only through the two FIFO
# side resets; the script asserts that u_ring_reset_at_clk.q has that one reader. The miter therefore compares
# clk_fifo_rst_n and ring_fifo_rst_n, the ring stop's other outputs being the same logic behind them.
# Each copy is proved against the patched ring stop:
#   mutant_hold   q keeps its value while rst_n is low, as the mutation check's mutant does
#   mutant_free   q has no reset at all and follows stage1 on every clk edge
#   hold_unset    clk_hold is not set by rst_n; this one changes the clk side's reset and must be refuted
# The clock gate's kit cell is given by its function (a latch open while CLK is low, then an AND), in both
# designs alike.

set -euo pipefail
cd "$(dirname "$0")/../../.."

usage="usage: eco/ring_reset/tests/mutant_proof.sh RTL_DIR WORK_DIR"
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
rtl=$(realpath "$1")
work=$(realpath -m "$2")
for file in aclr_ring.sv aclr_async_fifo.sv aclr_sync.sv aclr_clock_gate.sv; do
  [ -f "$rtl/$file" ] || { echo "mutant_proof: FAIL: no $rtl/$file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
python3 - "$rtl" "$work" <<'PYTHON'
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])
work = pathlib.Path(sys.argv[2])


def replace(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: FAIL: cannot place {what}")
    return text.replace(old, new)


ring = rtl.joinpath("aclr_ring.sv").read_text()
sync = rtl.joinpath("aclr_sync.sv").read_text()

# The mutated synchronizer, used by u_ring_reset_at_clk alone
ring_mutant = replace(ring, "aclr_sync u_ring_reset_at_clk (", "aclr_sync_mutant u_ring_reset_at_clk (",
                      "the instance u_ring_reset_at_clk")
sync_mutant = replace(sync, "module aclr_sync #(", "module aclr_sync_mutant #(", "the module name")
two = """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        q <= '0;
      end else begin
        stage1 <= d;
        q <= stage1;
      end
    end
"""
hold = """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
      end else begin
        stage1 <= d;
        q <= stage1;
      end
    end
"""
free = """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
      end else begin
        stage1 <= d;
      end
    end
    always_ff @(posedge clk) begin
      q <= stage1;
    end
"""
copies = {
    "mutant_hold": {"aclr_ring.sv": ring_mutant, "aclr_sync_mutant.sv": replace(sync_mutant, two, hold, "the two-flop synchronizer")},
    "mutant_free": {"aclr_ring.sv": ring_mutant, "aclr_sync_mutant.sv": replace(sync_mutant, two, free, "the two-flop synchronizer")},
    "hold_unset": {"aclr_ring.sv": replace(ring, """      clk_done <= 1'b0;
      clk_hold <= 1'b1;
""", """      clk_done <= 1'b0;
""", "the reset of clk_hold")},
}
for name, files in copies.items():
    folder = work / "copies" / name
    folder.mkdir(parents=True)
    for file, text in files.items():
        folder.joinpath(file).write_text(text)
    print(f"mutant_proof: wrote {folder}")

# The clock gate cell's function
work.joinpath("clock_gate_cell.sv").write_text("""// Function of the kit's integrated clock gate, for the proof only
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
""")
PYTHON

# Prove one copy against the patched ring stop; print the prover's verdict
prove() {
  local name=$1
  local copy=$work/copies/$name
  local mutant_files="mutant_ring.sv"
  local mutant_list="mutant_ring.sv $copy/aclr_ring.sv"
  if [ -f "$copy/aclr_sync_mutant.sv" ]; then
    mutant_files="$mutant_files aclr_sync_mutant.sv"
    mutant_list="$mutant_list
$copy/aclr_sync_mutant.sv"
  fi
  cat > "$work/$name.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top aclr_ring aclr_ring.sv aclr_async_fifo.sv aclr_sync.sv aclr_clock_gate.sv clock_gate_cell.sv
proc
flatten
opt_clean
select -assert-count 1 w:u_ring_reset_at_clk.q %co1 w:* %d
delete -output o:*
expose w:clk_fifo_rst_n w:ring_fifo_rst_n
opt_clean
rename aclr_ring gold
design -stash gold
read_slang --top aclr_ring $mutant_files aclr_async_fifo.sv aclr_sync.sv aclr_clock_gate.sv clock_gate_cell.sv
proc
flatten
opt_clean
select -assert-count 1 w:u_ring_reset_at_clk.q %co1 w:* %d
delete -output o:*
expose w:clk_fifo_rst_n w:ring_fifo_rst_n
opt_clean
rename aclr_ring mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
memory_map
setundef -zero -init
opt_clean

[files]
$rtl/aclr_ring.sv
$rtl/aclr_async_fifo.sv
$rtl/aclr_sync.sv
$rtl/aclr_clock_gate.sv
$work/clock_gate_cell.sv
$mutant_list
SBY
  echo "mutant_proof: proving $name against the patched ring stop" >&2
  local status=0
  timeout 1800 sby -f -d "$work/$name" "$work/$name.sby" > "$work/$name.log" 2>&1 || status=$?
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$name.log" | tail -n 1)
  echo "mutant_proof: $name: ${verdict:-no verdict} (exit $status), log $work/$name.log" >&2
  echo "${verdict:-NONE}"
}

failures=0
[ "$(prove mutant_hold)" = PASS ] || failures=$((failures + 1))
[ "$(prove mutant_free)" = PASS ] || failures=$((failures + 1))
[ "$(prove hold_unset)" = FAIL ] || failures=$((failures + 1))
if [ $failures -ne 0 ]; then
  echo "mutant_proof: FAIL: $failures of 3 proofs did not end as expected"
  exit 1
fi
echo "mutant_proof: PASS: both copies of mutant 96 are equivalent to the patched ring stop, and hold_unset was refuted"
