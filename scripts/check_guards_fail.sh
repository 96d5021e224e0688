#!/bin/sh
# ============================================================================
# check_guards_fail.sh : the flow's own guards seen to fail on bad inputs
# ============================================================================
# check_guards_fail.sh FLOW_DIR LAYOUT_COMMAND

set -u
flow_dir=$1
layout=$2
work=$flow_dir/cases
mkdir -p "$work"
passed=0
failed=0

# expect NAME MESSAGE COMMAND..: the command must fail and print MESSAGE.
expect() {
    name=$1
    message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: accepted"
        failed=$((failed + 1))
    elif grep -q "$message" "$work/$name.log"; then
        echo "ok    $name: $(grep -m1 "$message" "$work/$name.log" | cut -c1-100)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped without '$message', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

for case in sdc_no_match sdc_unconstrained; do
    sed -f "tests/cases/layout/$case.sed" constraints/balkhash_tmu.sdc > "$work/$case.sdc"
    if cmp -s "$work/$case.sdc" constraints/balkhash_tmu.sdc; then
        echo "FAIL  $case: the case changed nothing"
        failed=$((failed + 1))
    fi
done
export FLOW_DIR=$flow_dir
GUARD_SDC=$work/sdc_no_match.sdc expect sdc_no_match "not found" $layout tests/cases/layout/constraints.tcl
GUARD_SDC=$work/sdc_unconstrained.sdc expect sdc_unconstrained "unconstrained endpoint" $layout tests/cases/layout/constraints.tcl
expect macro_outside "lies outside the core" $layout tests/cases/layout/macro_outside.tcl
expect supply_loose "supply pins unconnected" $layout tests/cases/layout/supply_loose.tcl

echo "guards: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
