#!/bin/sh
# ============================================================================
# check_handoff_fails.sh : the hand-off checks seen to fail on bad views
# ============================================================================
# check_handoff_fails.sh HANDOFF_DIR ROUTED_ODB ROUTED_GDS SIGNOFF_PARASITICS
#
# Each case copies the hand-off folder as links, spoils one view or record,
# and expects the check to fail with the message that names it.

set -u
handoff_dir=$1
routed_odb=$2
routed_gds=$3
parasitics=$4
design=${DESIGN:-balkhash_tmu}
cases=$handoff_dir/cases
passed=0
failed=0

# prepare NAME: a case folder of links to every view and record
prepare() {
    case_dir=$cases/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir/provenance"
    for view in "$handoff_dir"/$design*; do
        ln -s "$(realpath "$view")" "$case_dir/$(basename "$view")"
    done
    for record in "$handoff_dir"/provenance/*; do
        ln -s "$(realpath "$record")" "$case_dir/provenance/$(basename "$record")"
    done
}

# spoil FILE SED_SCRIPT: FILE in the case folder becomes an edited copy
spoil() {
    target=$case_dir/$1
    original=$(realpath "$target")
    rm "$target"
    sed "$2" "$original" > "$target"
    if cmp -s "$target" "$original"; then
        echo "FAIL  $(basename "$case_dir"): the edit changed nothing in $1"
        failed=$((failed + 1))
        return 1
    fi
}

# expect MESSAGE COMMAND...: COMMAND must fail and print MESSAGE
expect() {
    message=$1
    shift
    output=$("$@" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && printf '%s\n' "$output" | grep -qF "$message"; then
        echo "ok    $(basename "$case_dir"): $message"
        passed=$((passed + 1))
    else
        echo "FAIL  $(basename "$case_dir"): not rejected with '$message'"
        printf '%s\n' "$output" | head -5
        failed=$((failed + 1))
    fi
}

check() {
    scripts/check_handoff.py "$case_dir" "$routed_odb" "$routed_gds" "$parasitics"
}

# A pin of the netlist missing from the abstract
prepare missing_pin
spoil $design.lef '/^  PIN s_axis_tlast$/,/^  END s_axis_tlast$/d' &&
    expect "FAIL  $design.lef: no pin for port s_axis_tlast" check

# An input pin without its gate area, and an output without its diffusion area
prepare no_antenna
spoil $design.lef '/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/{/ANTENNAGATEAREA/d}' &&
    expect "FAIL  $design.lef: input pin s_axis_tvalid has no ANTENNAGATEAREA" check
prepare no_diffusion
spoil $design.lef '/^  PIN m_axis_tvalid$/,/^  END m_axis_tvalid$/{/ANTENNADIFFAREA/d}' &&
    expect "FAIL  $design.lef: output pin m_axis_tvalid has no ANTENNADIFFAREA" check

# An obstruction on TopMetal2
prepare top_metal2
spoil $design.lef '/^    LAYER TopMetal1 ;$/{p;s/TopMetal1/TopMetal2/}' &&
    expect "FAIL  $design.lef: a pin or obstruction on TopMetal2" check

# The slow view built from the nominal extraction
prepare nominal_slow_view
spoil provenance/${design}_slow.lib.source "s/ ${design}_max.spef\$/ ${design}_nom.spef/" &&
    expect "FAIL  ${design}_slow.lib: built from ${design}_nom.spef, not from ${design}_max.spef" check

# A view built from an earlier database
prepare stale_netlist
spoil provenance/$design.v.source 's/^database [0-9a-f]\{8\}/database 00000000/' &&
    expect "FAIL  $design.v: stale, built from another database" check

# A SPEF that is not sign-off's
prepare other_spef
spoil ${design}_min.spef '$a\
*END' &&
    expect "FAIL  ${design}_min.spef: differs from sign-off's" check

# A stage slack table timed on the flow's own parasitics
prepare flow_slack_table
spoil ${design}_stage_slack.rst 's/^\.\. parasitics sha256 [0-9a-f]\{8\}/.. parasitics sha256 00000000/' &&
    expect "FAIL  ${design}_stage_slack.rst: not timed with sign-off's maximum-RC extraction" check

# A register off the scan chains that is not a spare flop
prepare plain_flop
spoil $design.v '0,/^ *sg13g2_sdfrbpq_1 /s/^\( *\)sg13g2_sdfrbpq_1 /\1sg13g2_dfrbpq_1 /' &&
    expect "FAIL  $design.v: flops or latches without scan: sg13g2_dfrbpq_1" check

# A missing view
prepare missing_view
rm "$case_dir/${design}_typ.lib"
expect "FAIL  ${design}_typ.lib: missing" check

# The port budgets at a clock period cut to 5 ns
prepare short_period
spoil $design.func.sdc 's/^create_clock -name clk -period 6.6670 /create_clock -name clk -period 5.0000 /' &&
    expect "from the registers' clock exceeds" scripts/port_budget.py "$case_dir/${design}_slow.lib" \
        "$case_dir/$design.func.sdc" "$parasitics/../report.json" 's_axis_tdata[0]' 'm_axis_tdata[0]'

# The stream outputs from the clock pin with 300 fF on every stream output,
# at which every port still fits from the registers' clock
prepare pin_budget
spoil $design.func.sdc 's/^set_load -pin_load 0.0100 \[get_ports {m_axis_tlast}\]/set_load -pin_load 0.3000 [get_ports {m_axis_tlast}]/' &&
    expect "from the clock pin exceeds" scripts/port_budget.py "$case_dir/${design}_slow.lib" \
        "$case_dir/$design.func.sdc" "$parasitics/../report.json" 's_axis_tready' 'm_axis_tvalid'

echo "handoff-fails: $passed rejected as expected, $failed not"
test "$failed" -eq 0
