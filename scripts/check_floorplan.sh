#!/bin/sh
# ============================================================================
# check_floorplan.sh : floorplan and scan check of a placed layout
# ============================================================================
# check_floorplan.sh SCAN_SWAP_DEF PLACED_DEF [SETTINGS]

set -u
scan_def=$1
placed_def=$2
settings=${3:-flow/settings.tcl}
log=${placed_def%.def}.check.log

for file in "$scan_def" "$placed_def" "$settings"; do
    if [ ! -f "$file" ]; then
        echo "floorplan check: missing $file"
        echo "floorplan: 0 passed, 1 failed"
        exit 1
    fi
done

: > "$log"
status=0
for part in start placed; do
    def=$scan_def
    [ "$part" = placed ] && def=$placed_def
    CHECK_DEF=$def CHECK_PART=$part CHECK_SETTINGS=$settings \
        openroad -exit -no_init scripts/check_floorplan.tcl >> "$log" 2>&1 || status=1
done

grep -E '^(ok|FAIL) ' "$log"
passed=$(grep -c '^ok ' "$log")
failed=$(grep -c '^FAIL ' "$log")

# A crash or an unread part is a failure too.
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "floorplan check: openroad stopped, see $log"
    failed=1
fi
echo "floorplan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
