#!/bin/sh
# ============================================================================
# power_groups_fails.sh : the power-by-group script seen to stop on bad input
# ============================================================================
# power_groups_fails.sh DEF POWER_RUN "TIMER"
# A run folder without the workload's activity must stop the script.

set -u
def=$1
run=$2
timer=$3
cases=build/power/cases
rm -rf "$cases"
mkdir -p "$cases/no_activity/parasitics" "$cases/no_activity/power"
cp "$run/parasitics/typ_1p20V_25C.spef" "$cases/no_activity/parasitics/"
cp "$run/power/ports.sdc" "$cases/no_activity/power/"

passed=0
failed=0
expect() {
    name=$1
    says=$2
    output=$(POWER_DEF=$def POWER_RUN=$cases/$name POWER_OUT=$cases/$name/out $timer scripts/power_groups.tcl 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && echo "$output" | grep -q "$says"; then
        echo "ok    $name: $(echo "$output" | grep -m1 "$says")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: not rejected (exit $status)"
        failed=$((failed + 1))
    fi
}
expect no_activity "missing input"
echo "power-groups-fails: $passed rejected as expected, $failed not"
test "$failed" -eq 0
