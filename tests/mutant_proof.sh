#!/usr/bin/env bash
set -uo pipefail

# Usage: bash tests/mutant_proof.sh [--bad]
# Proves that the mutant of burst_buffer_port.sv:123 changes no output of channel P's read path, from a start of
# zeros under any inputs and resets. With --bad the job engine may start a search while one runs, which lets the
# mutant reach an output, so that run must end with the FAIL line.

root=$(cd "$(dirname "$0")/.." && pwd)
mode=good
[[ ${1:-} == --bad ]] && mode=bad
out=$root/build/checks/mutant_proof/$mode
label="MUTANT PROOF"

for tool in yosys yosys-abc patch; do
    command -v $tool > /dev/null || { echo "$label FAIL: $tool is not on the path"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/src"

# SOURCES
cp "$root/rtl/job_engine.sv" "$root/tests/p_read_path.sv" "$out/src/"
patch -s -o "$out/src/burst_buffer_port_mutant.sv" "$root/rtl/burst_buffer_port.sv" \
    "$root/tests/cases/p_macro_from_next_cycle.patch" || { echo "$label FAIL: mutant patch"; exit 1; }
if [[ $mode == bad ]]; then
    patch -s -o "$out/src/job_engine.sv" "$root/rtl/job_engine.sv" \
        "$root/tests/cases/search_start_while_busy.patch" || { echo "$label FAIL: bad input patch"; exit 1; }
fi

# MITER
# Both copies start from zeros, as in the sign-off mutant proof, and share every input, the reset included.
cat > "$out/miter.ys" <<YS
read_slang src/job_engine.sv $root/rtl/burst_buffer_port.sv src/p_read_path.sv --top p_read_path
proc; flatten; opt_clean; rename p_read_path golden; design -stash golden
read_slang src/job_engine.sv src/burst_buffer_port_mutant.sv src/p_read_path.sv --top p_read_path
proc; flatten; opt_clean; rename p_read_path mutant; design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
memory_map; opt -fast
setundef -undriven -anyseq
techmap; opt -fast; setundef -zero; opt_clean
setundef -init -zero
async2sync; dffunmap; simplemap; aigmap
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
