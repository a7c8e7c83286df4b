#!/usr/bin/env bash
set -uo pipefail

# Usage: bash tests/broadcast_proof.sh [--bad]
# Proves that the mutant of front_end.sv:152 (lane 1's period sample loaded in every cycle) leaves the sample
# broadcast unchanged, from a start of zeros under any inputs and resets. With --bad the broadcast loads its sample
# in every cycle, which lets the mutant reach it, so that run must end with the FAIL line.

root=$(cd "$(dirname "$0")/.." && pwd)
mode=good
[[ ${1:-} == --bad ]] && mode=bad
out=$root/build/checks/broadcast_proof/$mode
label="BROADCAST PROOF"

for tool in yosys yosys-abc patch; do
    command -v $tool > /dev/null || { echo "$label FAIL: $tool is not on the path"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/src"

# SOURCES
cp "$root/rtl/front_end.sv" "$out/src/front_end.sv"
if [[ $mode == bad ]]; then
    patch -s "$out/src/front_end.sv" "$root/tests/cases/broadcast_every_cycle.patch" \
        || { echo "$label FAIL: bad input patch"; exit 1; }
fi
patch -s -o "$out/src/front_end_mutant.sv" "$out/src/front_end.sv" "$root/tests/cases/taken1_every_cycle.patch" \
    || { echo "$label FAIL: mutant patch"; exit 1; }
units=$(ls "$root"/rtl/*.sv | grep -v '/front_end.sv$' | grep -v '/ranging_rx.sv$' | tr '\n' ' ')

# MITER
# The miter compares the broadcast outputs alone. The decimator and window writer read only those registers and
# ports that the mutant leaves alone, so the other outputs follow. Undefined values are zero in both copies.
cat > "$out/miter.ys" <<YS
read_slang src/front_end.sv $units --top front_end
proc; flatten; delete -port o:* o:bc_* %d; opt_clean; rename front_end golden; design -stash golden
read_slang src/front_end_mutant.sv $units --top front_end
proc; flatten; delete -port o:* o:bc_* %d; opt_clean; rename front_end mutant; design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
memory_map; opt -fast
setundef -undriven -anyseq
techmap; opt -fast; setundef -zero; opt_clean
setundef -init -zero
async2sync; dffunmap; simplemap; aigmap; opt_clean
delete -output; opt_clean
write_aiger -zinit miter.aig
YS

# PROOF
# Signal correspondence merges the registers that both copies hold equal, then the property is proved by PDR.
cd "$out"
TMPDIR=/tmp yosys -q -s miter.ys > miter.log 2>&1 || { tail -5 miter.log; echo "$label FAIL: the miter was not built"; exit 1; }
start=$(date +%s)
timeout 1200 yosys-abc -c "read_aiger miter.aig; print_stats; scorr; print_stats; pdr" > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
grep 'lat =' proof.log | sed 's/\x1b\[[0-9;]*m//g'
properties=$(grep -m1 'i/o =' proof.log | sed 's/.*i\/o = *[0-9]*\/ *\([0-9]*\).*/\1/')
if [[ ${properties:-0} -lt 1 ]]; then
    echo "$label FAIL: the miter holds no property"
    exit 1
fi
if [[ $status -eq 0 ]] && grep -q '^Property proved' proof.log && ! grep -qi 'asserted\|not equivalent\|undecided\|timeout' proof.log; then
    echo "proof $mode: proved in $seconds s"
    echo "$label PASS"
    exit 0
fi
grep -i 'asserted\|not equivalent\|undecided\|timeout' proof.log | head -3
echo "proof $mode: not proved after $seconds s (exit $status)"
echo "$label FAIL: the mutant is not proved harmless; the log is $out/proof.log"
exit 1
