#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL
# ============================================================================
# equiv.sh FLOW_DIR WAYS RTL_FILES.. [NAME=VALUE defines..]
# The top is the level in DESIGN, balkhash_tmu by default.

set -eu
flow_dir=$1
ways=$2
shift 2
top=${DESIGN:-balkhash_tmu}

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
slow_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lib_64=$sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
lib_32=$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its working folder.
work=$(realpath -m "$flow_dir/equiv")
rm -rf "$work"
mkdir -p "$work/in"
rtl=$(for word in "$@"; do case $word in *=*) ;; *) realpath "$word" ;; esac; done)
defines=$(for word in "$@"; do case $word in *=*) printf -- '-D %s ' "$word" ;; esac; done)

gatesyn ref --top "$top" -G WAYS="$ways" $defines \
    --lib "$slow_lib" \
    --lib "$lib_64" --lib "$lib_32" \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

cp "$flow_dir/8_place_functional.v" "$work/in/net.v"
cp -r "$flow_dir/synth/stages" "$work/in/stages"

# Scan is held off, as in functional operation. Several clocks leave
# glitches and crossings to the crossing check of sign-off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$slow_lib', '$lib_64', '$lib_32']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${FLOW_THREADS:-8}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: FAIL, netlist differs from the RTL" ;;
    2) echo "equivalence: FAIL, no answer within the budget" ;;
    *) echo "equivalence: FAIL, eqcheck exit $status" ;;
esac
exit $status
