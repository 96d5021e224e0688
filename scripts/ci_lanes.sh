#!/bin/sh
# ============================================================================
# ci_lanes.sh : CI checks in parallel lanes on pinned cores
# ============================================================================
# ci_lanes.sh OUT_DIR CORES "POSITIONS THREADS CHECK.." ..
# A lane's cores are given by position in CORES (7-14 and 0-1 give 7,8), and
# a check is a make target, or TARGET@LEVEL.

set -u
out=$1
cores=$2
shift 2

rm -rf "$out"
mkdir -p "$out/logs" "$out/status"

# CPU numbers of the run
expand() {
    echo "$1" | tr ',' '\n' | while IFS=- read -r first last; do
        seq "$first" "${last:-$first}"
    done
}
all_cores=$(expand "$cores" | tr '\n' ' ')

# pick POSITIONS: the CPU numbers at those positions in CORES
pick() {
    picked=
    for position in $(expand "$1"); do
        set -- $all_cores
        if [ "$position" -ge $# ]; then
            echo "ci: position $position outside cores $cores" >&2
            return 1
        fi
        shift "$position"
        picked=${picked:+$picked,}$1
    done
    echo "$picked"
}

# record NAME STATUS SECONDS CORES THREADS
record() {
    printf '%s\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$4" "$5" > "$out/status/$1"
    echo "ci: $1 $2 in $3 s"
}

# Checks on a level's layout wait for its placement in whatever lane runs
# it, and fail without running when that placement failed.
wait_place() {
    level=$1
    grep -qsx "place@$level" "$out/queued" || return 0
    while [ ! -f "$out/status/place@$level" ]; do
        sleep 5
    done
    [ "$(cut -f2 "$out/status/place@$level")" = PASS ]
}

run_lane() {
    positions=$1
    threads=$2
    shift 2
    lane_cores=$(pick "$positions") || lane_cores=
    for check in "$@"; do
        target=${check%@*}
        level=
        [ "$target" != "$check" ] && level=${check#*@}
        log=$out/logs/$check.log
        if [ -z "$lane_cores" ]; then
            echo "no cores for positions $positions" > "$log"
            record "$check" FAIL 0 - "$threads"
            continue
        fi
        case $target in
            function|place) ;;
            *)
                if [ -n "$level" ] && ! wait_place "$level"; then
                    echo "not run: place@$level failed" > "$log"
                    record "$check" FAIL 0 "$lane_cores" "$threads"
                    continue
                fi ;;
        esac
        start=$(date +%s)
        # PINNED holds the proofs that pin themselves to the lane's cores.
        FLOW_THREADS=$threads taskset -c "$lane_cores" \
            make "$target" ${level:+LEVEL=$level} PINNED="taskset -c $lane_cores" > "$log" 2>&1
        rc=$?
        status=PASS
        [ "$rc" -eq 0 ] || status=FAIL
        record "$check" "$status" $(( $(date +%s) - start )) "$lane_cores" "$threads"
    done
}

# Every check of every lane is known before any starts.
queue() {
    shift 2
    printf '%s\n' "$@"
}
for lane in "$@"; do
    queue $lane
done > "$out/queued"

start=$(date +%s)
for lane in "$@"; do
    run_lane $lane &
done
wait
total=$(( $(date +%s) - start ))

# Summary in the order the checks were queued
printf '%-40s %-6s %8s  %-16s %s\n' check status seconds cores threads
passed=0
failed=0
while read -r check; do
    if [ -f "$out/status/$check" ]; then
        IFS='	' read -r name status seconds lane_cores threads < "$out/status/$check"
    else
        status=FAIL seconds=- lane_cores=- threads=-
    fi
    printf '%-40s %-6s %8s  %-16s %s\n' "$check" "$status" "$seconds" "$lane_cores" "$threads"
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "--- $check: last lines of $out/logs/$check.log"
        tail -5 "$out/logs/$check.log" 2>/dev/null
    fi
done < "$out/queued"
echo "ci: $total s on cores $cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
