#!/bin/sh
# ============================================================================
# correlation_fails.sh : the correlation comparison refuses bad facts
# ============================================================================
# correlation_fails.sh DIR
# Copies the facts of a correlation run in DIR three times, and spoils each
# copy once: one file cut short before its closing line, one line that is not
# understood, one file missing. scripts/correlation.py must fail on each.

set -eu
dir=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for case in short garbled missing; do
    mkdir "$work/$case"
    cp "$dir"/*.tsv "$work/$case/"
done
target=flow_func_slow.tsv
head -n -1 "$dir/$target" > "$work/short/$target"
sed -i '2s/^worst\t/wrost\t/' "$work/garbled/$target"
rm "$work/missing/$target"

status=0
for case in short garbled missing; do
    if python3 scripts/correlation.py "$work/$case" check > "$work/$case.out" 2>&1; then
        echo "correlation_fails: the $case facts passed" >&2
        status=1
    else
        echo "correlation_fails: the $case facts failed as they should: $(tail -n 1 "$work/$case.out")"
    fi
done
exit $status
