#!/bin/sh
# ============================================================================
# correlation.sh : flow timing against sign-off's on one routed layout
# ============================================================================
# correlation.sh FINAL SIGNOFF_PARASITICS DIR LEVEL OUT
# Times FINAL.odb in modes func and shift at the slow and fast corners, once
# on the flow's parasitics (FINAL_slow.spef, FINAL_fast.spef) and once on
# sign-off's (SIGNOFF_PARASITICS/slow_1p08V_125C.spef, fast_1p32V_m40C.spef),
# with scripts/correlation.tcl under $CORR_LAYOUT, four runs at a time, and
# compares them with scripts/correlation.py into OUT. Any run that fails
# fails the whole.

set -eu
final=$1
parasitics=$2
dir=$3
level=$4
out=$5
: "${CORR_LAYOUT:?CORR_LAYOUT names the layout tool}"
mkdir -p "$dir"
rm -f "$dir"/*.tsv "$dir"/*.log

run() {
    side=$1 mode=$2 corner=$3 spef=$4
    CORR_DB=$final.odb CORR_SPEF=$spef CORR_CORNER=$corner CORR_MODE=$mode \
        CORR_OUT=$dir/${side}_${mode}_${corner}.tsv LEVEL=$level \
        $CORR_LAYOUT scripts/correlation.tcl > "$dir/${side}_${mode}_${corner}.log" 2>&1
}

failed=0
for mode in func shift; do
    pids=""
    for corner in slow fast; do
        case $corner in
            slow) signoff_spef=$parasitics/slow_1p08V_125C.spef ;;
            fast) signoff_spef=$parasitics/fast_1p32V_m40C.spef ;;
        esac
        run flow "$mode" "$corner" "${final}_$corner.spef" & pids="$pids $!"
        run signoff "$mode" "$corner" "$signoff_spef" & pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid" || failed=1
    done
done
if [ "$failed" != 0 ]; then
    grep -h -m1 -i "error" "$dir"/*.log >&2 || true
    echo "correlation: a timing run failed; logs in $dir" >&2
    exit 1
fi
python3 scripts/correlation.py "$dir" "$level" "$out"
