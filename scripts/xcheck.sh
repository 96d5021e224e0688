#!/bin/sh
# ============================================================================
# xcheck.sh : control outputs known after reset, RTL and netlist
# ============================================================================
# xcheck.sh check OUT_DIR "SIMULATE" NETLIST RTL_FILES..
# xcheck.sh fails OUT_DIR "SIMULATE" RTL_FILES..
# SIMULATE runs the bench with the cell models on the design files that
# follow it.

mode=$1
out=$2
simulate=$3
shift 3
case $mode in
    check) name=xcheck ;;
    fails) name=xcheck-fails ;;
    *)     echo "xcheck: FAIL, mode '$mode' is neither check nor fails"; exit 2 ;;
esac

verdict() {
    echo "$name: $*"
    case $1 in PASS*) exit 0 ;; *) exit 1 ;; esac
}

# One run: "pass", "fail" with the unknown bits, or "error" with the first
# error line when the bench did not come to its own verdict.
unknown='^[a-z_]*\(\[[0-9]*\]\)\{0,1\} unknown in '

run() {
    log=$out/$1.log
    shift
    $simulate "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q 'XCHECK PASS:' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
        echo "pass $(grep -m1 'XCHECK PASS:' "$log" | sed 's/.*XCHECK PASS: //')"
    elif [ $status -ne 0 ] && grep -q 'XCHECK FAIL' "$log" && grep -q "$unknown" "$log"; then
        echo "fail $(grep "$unknown" "$log" | awk '{printf "%s%s to %s", (NR > 1 ? ", " : ""), $1, $NF}')"
    else
        echo "error (exit $status) $(grep -m1 -iE 'error|fail' "$log" | cut -c1-120)"
    fi
}

rm -rf "$out"
mkdir -p "$out"

if [ "$mode" = check ]; then
    netlist=$1
    shift
    [ -s "$netlist" ] || verdict "FAIL, no netlist $netlist"
    cp "$netlist" "$out/netlist.v"
    rtl=$(run rtl "$@")
    gates=$(run netlist "$out/netlist.v")
    case "$rtl|$gates" in
        pass*"|"pass*) verdict "PASS, rtl: ${rtl#pass }; netlist: ${gates#pass }" ;;
        *)             verdict "FAIL, rtl: $rtl; netlist: $gates" ;;
    esac
fi

# Bad case: the RTL with the reset of one control register removed
scripts/unreset_rtl.sh "$out/rtl" "$@" > "$out/unreset.txt" 2>&1 \
    || verdict "FAIL, no bad RTL: $(cat "$out/unreset.txt")"
result=$(run unreset "$out"/rtl/*.v)
case "$result" in
    fail*) verdict "PASS, RTL without the reset of u_ingest.held rejected: ${result#fail }" ;;
    *)     verdict "FAIL, RTL without the reset of u_ingest.held not rejected: $result" ;;
esac
