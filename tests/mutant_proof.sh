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

for tool in yosys sby yosys-abc; do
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
write_rtlil miter.il
YS

cat > "$out/proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
setundef -init -zero
prep -top miter

[files]
miter.il
SBY

cd "$out"
TMPDIR=/tmp yosys -q -s miter.ys > miter.log 2>&1 || { tail -5 miter.log; echo "$label FAIL: the miter was not built"; exit 1; }
timeout 1200 sby -f proof.sby > proof.log 2>&1
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' proof.log | tail -1)

# VERDICT
echo "proof $mode: ${status:-no result} ($(grep -o 'Elapsed clock time.*' proof.log | tail -1))"
if [[ $status == PASS ]]; then
    echo "$label PASS"
    exit 0
fi
echo "$label FAIL: the mutant is not proved harmless (${status:-no result}); a trace is in $out/proof when one was found"
exit 1
