#!/bin/sh
# ============================================================================
# lef_antenna_fails.sh : the abstract's antenna figures checked on a bad copy
# ============================================================================
# lef_antenna_fails.sh ABSTRACT_LEF ROUTED_DEF WORK_DIR CELL_LEF [CELL_LEF ...]
#
# The abstract's gate area of s_axis_tvalid is spoilt in a copy, and
# scripts/lef_antenna.py must stop on it, naming the pin.

set -u
abstract=$1
routed_def=$2
work=$3
shift 3
mkdir -p "$work"
spoilt=$work/abstract_spoilt.lef
sed '/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 9.999999/' \
    "$abstract" > "$spoilt"
if cmp -s "$spoilt" "$abstract"; then
    echo "FAIL  gate_area: the abstract holds no gate area on s_axis_tvalid to spoil"
    exit 1
fi
message="lef_antenna: pin s_axis_tvalid: the abstract's ANTENNAGATEAREA ends at 9.999999"
output=$(scripts/lef_antenna.py "$spoilt" "$routed_def" "$work/spoilt.lef" "$@" 2>&1)
status=$?
if [ "$status" -ne 0 ] && printf '%s\n' "$output" | grep -qF "$message"; then
    echo "ok    gate_area: $output"
    echo "lef-antenna-fails: 1 rejected as expected, 0 not"
else
    echo "FAIL  gate_area: not rejected with '$message'"
    printf '%s\n' "$output" | head -5
    exit 1
fi
