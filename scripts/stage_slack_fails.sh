#!/bin/sh
# ============================================================================
# stage_slack_fails.sh : the stage slack table seen to fail on bad inputs
# ============================================================================
# stage_slack_fails.sh FLOW_DIR LAYOUT_COMMAND

set -u
flow_dir=$1
layout=$2
work=${SLACK_DIR:-build/slack}/cases
mkdir -p "$work"
passed=0
failed=0

# expect NAME MESSAGE: the table must stop with MESSAGE and write nothing.
expect() {
    name=$1
    message=$2
    rm -f "$work/$name.rst"
    if SLACK_OUT=$work/$name.rst $layout scripts/stage_slack.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: accepted"
        failed=$((failed + 1))
    elif [ -e "$work/$name.rst" ]; then
        echo "FAIL  $name: stopped, but wrote $work/$name.rst"
        failed=$((failed + 1))
    elif grep -q "$message" "$work/$name.log"; then
        echo "ok    $name: $(grep -m1 "$message" "$work/$name.log" | cut -c1-110)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped without '$message', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Global route writes no SPEF.
SLACK_DB=$flow_dir/10_grt.odb expect no_spef "parasitics missing"

# A SPEF of the clock input net alone leaves every other driver unannotated.
printf '%s\n' '*SPEF "IEEE 1481-1998"' "*DESIGN \"${DESIGN:-balkhash_tmu}\"" '*DATE "0"' '*VENDOR "none"' \
    '*PROGRAM "none"' '*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' \
    '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' '*T_UNIT 1 NS' '*C_UNIT 1 PF' \
    '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' '*D_NET clk 0.001' '*CONN' '*P clk I' '*CAP' \
    '1 clk 0.001' '*END' > "$work/one_net.spef"
SLACK_DB=$flow_dir/13a_func_hold.odb SLACK_SPEF=$work/one_net.spef expect one_net_spef "parasitics missing on"

# A stage that the RTL does not have
cp scripts/stage_groups.tcl "$work/extra_stage.tcl"
echo 'lappend stage_groups {F6 15 "No such stage" {u_refit.f6_*}}' >> "$work/extra_stage.tcl"
SLACK_GROUPS=$work/extra_stage.tcl expect extra_stage "no endpoint matches F6"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
