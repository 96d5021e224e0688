#!/bin/sh
# ============================================================================
# check_floorplan_fails.sh : the floorplan check seen to fail on bad layouts
# ============================================================================
# check_floorplan_fails.sh FLOW_DIR

set -u
flow_dir=$1
start_def=$flow_dir/5a_spares.def
mkdir -p "$flow_dir/cases"
status=0

# run_case NAME START_DEF PLACED_DEF: the check must fail on the row in $row
run_case() {
    name=$1
    shift
    output=$(scripts/check_floorplan.sh "$@")
    result=$?
    echo "$output" | grep -E '^FAIL '
    if [ "$result" -ne 0 ] && echo "$output" | grep -q "^FAIL  $row "; then
        echo "$name: rejected as expected"
    else
        echo "$name: the check did not reject it"
        status=1
    fi
}

# Macro turned to R0
bad_def=$flow_dir/cases/flipped_macro.def
sed -f tests/cases/layout/flipped_macro.sed "$flow_dir/8_place.def" > "$bad_def"
if cmp -s "$bad_def" "$flow_dir/8_place.def"; then
    echo "flipped_macro: the case changed nothing in the layout"
    exit 1
fi
row=orientation_1
run_case flipped_macro "$start_def" "$bad_def"

# Starting netlist above the sizing utilization
bad_start=$flow_dir/cases/wide_flops.def
sed -f tests/cases/layout/wide_flops.sed "$start_def" > "$bad_start"
if cmp -s "$bad_start" "$start_def"; then
    echo "wide_flops: the case changed nothing in the netlist"
    exit 1
fi
row=utilization
run_case wide_flops "$bad_start" "$flow_dir/8_place.def"

exit $status
