#!/usr/bin/env bash
# Mutated RTL copies and the proof of the equivalent FMA mutant

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/mutant_proof.sh copies|prove DIR"
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
action=$1
work=$(realpath -m "$2")

# Write the copies, each in a folder of its own under DIR/copies:
#   fma_trail       trail_b of the FMA one too small when the lowest set bit of sig_b is bit 17
#   fma_trail_high  the same pair of bits forced to count one too many, which must not prove
#   fft_gate        the FFT clock gate enabled at all times
#   fft_short       the FFT clock gate shut one cycle before the last output bin
#   framer_gate     the framer clock gate without its in_valid term
#   framer_open     the framer clock gate enabled at all times
write_copies() {
  rm -rf "$work/copies"
  mkdir -p "$work/copies"
  python3 - "$work/copies" <<'PYTHON'
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])


def replace(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: cannot place {what}")
    return text.replace(old, new)


def write(name, file, text):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / file).write_text(text)
    print(f"mutant_proof: wrote {folder / file}")


fma = pathlib.Path("rtl/aclr_fma.sv").read_text()
lzc = pathlib.Path("rtl/aclr_fma_lzc.sv").read_text()

# Route u_trail_b, and only it, to a renamed counter
fma_mutant, count = re.subn(r"aclr_fma_lzc #\(\n(\s*\.LOG_WIDTH \(5\)\n\s*\) u_trail_b \()",
                            r"aclr_fma_lzc_mutant #(\n\1", fma)
if count != 1:
    sys.exit("mutant_proof: cannot find u_trail_b")
lzc_mutant = replace(lzc, "module aclr_fma_lzc #(", "module aclr_fma_lzc_mutant #(", "the module name")

# Level 1, group 7 merges value bits 15 and 14, which are bits 16 and 17 of sig_b
merge = """          partial[group] = partial[2*group] | LOG_WIDTH'(1 << (level - 1));
        end
"""
for name, value in (("fma_trail", "'0"), ("fma_trail_high", "LOG_WIDTH'(1)")):
    forced = merge + f"""        if (level == 1 && group == 7) begin
          partial[group] = {value};
        end
"""
    write(name, "aclr_fma.sv", fma_mutant)
    write(name, "aclr_fma_lzc_mutant.sv", replace(lzc_mutant, merge, forced, "the level-1 merge"))

fft = pathlib.Path("rtl/aclr_fft.sv").read_text()
write("fft_gate", "aclr_fft.sv",
      replace(fft, "assign unit_enable = in_valid | (drain_count != '0);",
              "assign unit_enable = 1'b1 | (drain_count != '0);", "the FFT enable"))

write("fft_short", "aclr_fft.sv",
      replace(fft, "assign unit_enable = in_valid | (drain_count != '0);",
              "assign unit_enable = in_valid | (drain_count > (POINT_BITS + 1)'(1));", "the FFT enable"))

framer = pathlib.Path("rtl/aclr_framer.sv").read_text()
write("framer_gate", "aclr_framer.sv",
      replace(framer, "| sample_valid | product_valid | in_valid;",
              "| sample_valid | product_valid;", "the framer enable"))
write("framer_open", "aclr_framer.sv",
      replace(framer, "assign unit_enable = arm | armed", "assign unit_enable = 1'b1 | arm | armed",
              "the framer enable"))
PYTHON
}

# Prove one FMA copy against the RTL from a start of zeros; print the verdict of the prover
prove_fma() {
  local name=$1
  local copies=$work/copies/$name
  cat > "$work/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top aclr_fma aclr_fma.sv aclr_fma_lzc.sv
proc
flatten
rename aclr_fma gold
design -stash gold
read_slang --top aclr_fma mutant_fma.sv aclr_fma_lzc_mutant.sv aclr_fma_lzc.sv
proc
flatten
rename aclr_fma mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
setundef -zero -init
opt_clean

[files]
$PWD/rtl/aclr_fma.sv
$PWD/rtl/aclr_fma_lzc.sv
mutant_fma.sv $copies/aclr_fma.sv
$copies/aclr_fma_lzc_mutant.sv
SBY
  echo "mutant_proof: proving $name against the RTL" >&2
  local status=0
  timeout 1200 sby -f -d "$work/$name" "$work/$name.sby" > "$work/$name.log" 2>&1 || status=$?
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$name.log" | tail -n 1)
  echo "mutant_proof: $name: ${verdict:-no verdict} (exit $status), log $work/$name.log" >&2
  echo "${verdict:-NONE}"
}

mkdir -p "$work"
write_copies
[ "$action" = copies ] && exit 0
[ "$action" = prove ] || { echo "$usage"; exit 2; }

# The surviving mutant must prove, and the copy that counts one too many must fail
failures=0
[ "$(prove_fma fma_trail)" = PASS ] || failures=$((failures + 1))
[ "$(prove_fma fma_trail_high)" = FAIL ] || failures=$((failures + 1))
if [ $failures -ne 0 ]; then
  echo "mutant_proof: $failures of 2 proofs did not end as expected"
  exit 1
fi
echo "mutant_proof: fma_trail is equivalent to the RTL, and fma_trail_high was refuted"
