#!/bin/sh
# ============================================================================
# area_report_fails.sh : the area report seen to stop on spoilt inputs
# ============================================================================
# area_report_fails.sh LEVEL FLOW_DIR WORK_DIR
# The clean inputs must pass and every spoilt copy must stop the report.

set -u
level=$1
flow=$2
work=$3
netlist=$flow/1_synth.v
placed=$flow/8_place.def
routed=$flow/13a_func_hold.def
start=$flow/5a_spares.def

for file in "$netlist" "$placed" "$routed" "$start"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  inputs: missing $file"
        echo "area-report-fails: 0 rejected as expected, 1 not"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Spoilt copies
sed -E '0,/^(  sg13g2_s?dfrbpq_[12] )\\u_hash\./s//\1\\u_scratch./' "$netlist" > "$work/unknown_unit.v"
sed -E '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_7 /' "$netlist" > "$work/unknown_master.v"
components=$(grep -n -m1 '^COMPONENTS ' "$placed" | cut -d: -f1)
nets=$(grep -n -m1 '^NETS ' "$placed" | cut -d: -f1)
head -n $((components + 500)) "$placed" > "$work/cut_components.def"
head -n $((nets + 500)) "$placed" > "$work/cut_nets.def"
sed "$((components + 10))d" "$placed" > "$work/dropped_component.def"
sed "$((components + 10))a\\
    + PLACED ( 0 0 ) N ;" "$placed" > "$work/stray_line.def"

passed=0
failed=0
run() {
    name=$1
    shift
    python3 scripts/area_report.py --level "$level" --out "$work/$name" --label "$name" "$@" > "$work/$name.log" 2>&1
}

# Clean inputs, so that the rejections below come from the spoils
if run clean --netlist "$netlist" --placed "$placed" --routed "$routed" --start "$start"; then
    echo "ok    clean: $(tail -1 "$work/clean.log")"
    passed=$((passed + 1))
else
    echo "FAIL  clean: $(tail -1 "$work/clean.log")"
    failed=$((failed + 1))
fi

expect() {
    name=$1
    says=$2
    spoilt=$3
    shift 3
    if [ -n "$spoilt" ] && cmp -s "$spoilt" "$netlist" ; then
        echo "FAIL  $name: nothing spoilt in $spoilt"
        failed=$((failed + 1))
        return
    fi
    if run "$name" "$@"; then
        echo "FAIL  $name: not rejected"
        failed=$((failed + 1))
    elif grep -q "$says" "$work/$name.log"; then
        echo "ok    $name: $(grep -m1 "$says" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped for another reason: $(tail -1 "$work/$name.log")"
        failed=$((failed + 1))
    fi
}

expect unknown_unit "unmapped register" "$work/unknown_unit.v" \
    --netlist "$work/unknown_unit.v" --placed "$placed" --routed "$routed" --start "$start"
expect unknown_master "unknown master" "$work/unknown_master.v" \
    --netlist "$work/unknown_master.v" --placed "$placed" --routed "$routed" --start "$start"
expect cut_components "truncated" "" \
    --netlist "$netlist" --placed "$work/cut_components.def" --routed "$routed" --start "$start"
expect cut_nets "truncated" "" \
    --netlist "$netlist" --placed "$placed" --routed "$work/cut_nets.def" --start "$start"
expect dropped_component "components of" "" \
    --netlist "$netlist" --placed "$work/dropped_component.def" --routed "$routed" --start "$start"
expect stray_line "unparsed line in COMPONENTS" "" \
    --netlist "$netlist" --placed "$work/stray_line.def" --routed "$routed" --start "$start"
expect missing_input "missing input" "" \
    --netlist "$netlist" --placed "$placed" --routed "$work/none.def" --start "$start"

echo "area-report-fails: $passed as expected, $failed not"
test "$failed" -eq 0
