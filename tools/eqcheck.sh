#!/usr/bin/env bash
set -euo pipefail

top=$1
rtl_list=$(realpath "$2")
netlist=$(realpath "$3")
work=$(realpath -m "$4")
stages=${5:-}
threads=${THREADS:-4}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES (slow corner, as synthesis)
libs=("$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$lib_dir"/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib)
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir"/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz)
    for group in SIMPLE AO OA; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz)
    done
done
macros=(fakeram_256x128 fakeram_256x64 fakeregfile_128x64)
for master in "${macros[@]}"; do
    libs+=("$lib_dir/$master.lib")
done

# REFERENCE
mapfile -t sources < "$rtl_list"
boxes=()
for master in "${macros[@]}"; do
    if grep -qE "module[[:space:]]+$master\b" "${sources[@]}"; then
        boxes+=(--blackbox "$master")
    fi
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${boxes[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

cp "$netlist" "$work/in/net.v"
hints=""
if [[ -n "$stages" && -d "$stages" ]]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# An x of the RTL (unreset state, reads past an end) may take any value only where the reference has such findings.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" 2>/dev/null; then
    golden_x=dont_care
fi

# JOB
# Scan is compared in functional mode (scan_en held at 0); scan_out is gated low there, as the RTL ties it. With
# several clocks the control rule is off, so glitches and crossings are left to sign-off.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, hclk, rx0_clk, rx1_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 3600
threads: $threads
$hints
JOB

# eqcheck refuses paths through symbolic links and inputs in its own folder: it runs in the real work folder, with
# its inputs one folder below. Only exit 0 passes.
cd "$work"
eqcheck --config job.yaml
