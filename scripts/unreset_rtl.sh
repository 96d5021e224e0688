#!/bin/sh
# ============================================================================
# unreset_rtl.sh : RTL copy with the reset of held removed
# ============================================================================
# unreset_rtl.sh OUT_DIR RTL_FILES..

out=$1
shift
mkdir -p "$out"
rm -f "$out"/*.v
cp "$@" "$out"/ || exit 1

# held sets the ready flops and keeps its value between beats, so without a
# reset it stays unknown until the first beat.
target=$out/tmu_ingest.v
line='^            held          <= 1'"'"'b0;$'
if [ "$(grep -c "$line" "$target")" != 1 ]; then
    echo "ERROR unreset_rtl: reset of held not found once in $target"
    exit 1
fi
sed -i "/$line/d" "$target"
echo "unreset_rtl: reset of u_ingest.held removed in $target"
