#!/usr/bin/env bash
set -uo pipefail

# Usage: bash tests/timing_proof.sh [--bad]
# Proves that the update engine's tau and its write flag are the same in the cycle before each loop update, so that
# the mutant of loop_update.sv:595 (timing_correction loaded in every cycle but the update) leaves the correction
# unchanged wherever timing_valid is high. The loop processor is proved whole, from a start of zeros under any
# inputs and resets, with free beam-state read data. With --bad the write flag is also raised while the engine is
# idle, and the proof must end with the FAIL line.

root=$(cd "$(dirname "$0")/.." && pwd)
mode=good
[[ ${1:-} == --bad ]] && mode=bad
out=$root/build/checks/timing_proof/$mode
label="TIMING PROOF"

for tool in yosys yosys-abc patch; do
    command -v $tool > /dev/null || { echo "$label FAIL: $tool is not on the path"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/src"

# SOURCES
cp "$root/rtl/loop_update.sv" "$out/src/loop_update.sv"
if [[ $mode == bad ]]; then
    patch -s "$out/src/loop_update.sv" "$root/tests/cases/update_write_in_idle.patch" \
        || { echo "$label FAIL: bad input patch"; exit 1; }
fi
patch -s "$out/src/loop_update.sv" "$root/tests/timing_hold_check.patch" || { echo "$label FAIL: check patch"; exit 1; }
units=$(ls "$root"/rtl/*.sv | grep -v '/loop_update.sv$' | grep -v '/ranging_rx.sv$' | grep -v '/regfile_128x64.sv$' \
    | tr '\n' ' ')

# MODEL
# The clock gates keep their latches, so the clocks are made sampled signals before the model is written.
cat > "$out/model.ys" <<YS
read_slang src/loop_update.sv $root/tests/regfile_free.sv $units $root/tests/models/ICGx8DC_ASAP7_75t_SL.v --top loop_proc
hierarchy -top loop_proc
proc; flatten; opt_clean
chformal -lower
select -assert-count 1 t:\$assert
memory_map; opt -fast
setundef -undriven -anyseq
clk2fflogic
techmap; opt -fast; setundef -zero; opt_clean
setundef -init -zero
async2sync; dffunmap; simplemap; aigmap
delete -output; opt_clean
write_aiger -zinit model.aig
YS

# PROOF
cd "$out"
TMPDIR=/tmp yosys -q -s model.ys > model.log 2>&1 || { tail -5 model.log; echo "$label FAIL: the model was not built"; exit 1; }
start=$(date +%s)
timeout 1800 yosys-abc -c "read_aiger model.aig; print_stats; pdr" > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
grep 'lat =' proof.log | sed 's/\x1b\[[0-9;]*m//g'
properties=$(grep -m1 'i/o =' proof.log | sed 's/.*i\/o = *[0-9]*\/ *\([0-9]*\).*/\1/')
if [[ ${properties:-0} -lt 1 ]]; then
    echo "$label FAIL: the model holds no property"
    exit 1
fi
if [[ $status -eq 0 ]] && grep -q '^Property proved' proof.log && ! grep -qi 'asserted\|undecided\|timeout' proof.log; then
    echo "proof $mode: proved in $seconds s"
    echo "$label PASS"
    exit 0
fi
grep -i 'asserted\|undecided\|timeout' proof.log | head -3
echo "proof $mode: not proved after $seconds s (exit $status)"
echo "$label FAIL: the property is not proved; the log is $out/proof.log"
exit 1
