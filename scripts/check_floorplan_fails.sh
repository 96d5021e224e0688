#!/bin/sh
# ============================================================================
# check_floorplan_fails.sh : the floorplan check seen to fail on a bad layout
# ============================================================================
# check_floorplan_fails.sh FLOW_DIR

set -u
flow_dir=$1
bad_def=$flow_dir/cases/flipped_macro.def
mkdir -p "$flow_dir/cases"
sed -f tests/cases/layout/flipped_macro.sed "$flow_dir/8_place.def" > "$bad_def"

if cmp -s "$bad_def" "$flow_dir/8_place.def"; then
    echo "flipped_macro: the case changed nothing in the layout"
    exit 1
fi

output=$(scripts/check_floorplan.sh "$flow_dir/3_scan_swap.def" "$bad_def")
status=$?
echo "$output" | grep -E '^FAIL '
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^FAIL  orientation_1 '; then
    echo "flipped_macro: rejected as expected"
    exit 0
fi
echo "flipped_macro: the check did not reject the flipped macro"
exit 1
