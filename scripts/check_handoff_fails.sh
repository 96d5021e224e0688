#!/bin/sh
# ============================================================================
# check_handoff_fails.sh : the hand-off check seen to fail on a bad abstract
# ============================================================================
# check_handoff_fails.sh HANDOFF_DIR ROUTED_DEF

set -u
handoff_dir=$1
routed_def=$2
case_dir=$handoff_dir/cases/missing_pin
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Every view as built, and a LEF without the pin of s_axis_tlast
for view in "$handoff_dir"/balkhash_tmu*; do
    ln -s "$(realpath "$view")" "$case_dir/$(basename "$view")"
done
rm "$case_dir/balkhash_tmu.lef"
sed '/^  PIN s_axis_tlast$/,/^  END s_axis_tlast$/d' "$handoff_dir/balkhash_tmu.lef" > "$case_dir/balkhash_tmu.lef"
if cmp -s "$case_dir/balkhash_tmu.lef" "$handoff_dir/balkhash_tmu.lef"; then
    echo "missing_pin: the case changed nothing in the LEF"
    exit 1
fi

output=$(scripts/check_handoff.py "$case_dir" "$routed_def")
status=$?
echo "$output"
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^FAIL  balkhash_tmu.lef: no pin for port s_axis_tlast$'; then
    echo "missing_pin: rejected as expected"
    exit 0
fi
echo "missing_pin: the check did not reject the LEF"
exit 1
