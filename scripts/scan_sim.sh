#!/bin/sh
# ============================================================================
# scan_sim.sh : shift simulation of the traced scan chains
# ============================================================================
# scan_sim.sh check|fails OUT_DIR NETLIST "SIMULATE"
# SIMULATE runs the bench with the cell models on the files and plusargs
# that follow it.

mode=$1
out=$2
netlist=$3
simulate=$4
case $mode in
    check) name=scan-sim ;;
    fails) name=scan-sim-fails ;;
    *)     echo "scan-sim: FAIL, mode '$mode' is neither check nor fails"; exit 2 ;;
esac

verdict() {
    echo "$name: $*"
    case $1 in PASS*) exit 0 ;; *) exit 1 ;; esac
}

first_error() {
    grep -m1 -iE 'error|fail' "$1" | cut -c1-160
}

rm -rf "$out"
mkdir -p "$out"
[ -s "$netlist" ] || verdict "FAIL, no netlist $netlist"
cp "$netlist" "$out/netlist.v"

# chains of the placed netlist
if ! python3 scripts/scan_chains.py trace "$out/netlist.v" "$out/chains.plusargs" > "$out/chains.txt" 2>&1; then
    verdict "FAIL, trace: $(first_error "$out/chains.txt")"
fi

if [ "$mode" = check ]; then
    $simulate "$out/netlist.v" $(cat "$out/chains.plusargs") > "$out/sim.log" 2>&1
    status=$?
    pass=$(grep -m1 'SCAN PASS:' "$out/sim.log")
    if [ $status -eq 0 ] && [ -n "$pass" ] && ! grep -q 'SCAN FAIL' "$out/sim.log"; then
        verdict "PASS, ${pass#*SCAN PASS: }"
    fi
    verdict "FAIL (exit $status), $(first_error "$out/sim.log")"
fi

# Bad case: two scan inputs swapped between chains 6 and 7. The trace of the
# copy and its shift against the chain table of the good netlist must fail.
if ! python3 scripts/scan_chains.py swap "$out/netlist.v" "$out/swapped.v" > "$out/swap.txt" 2>&1; then
    verdict "FAIL, no bad netlist: $(first_error "$out/swap.txt")"
fi
python3 scripts/scan_chains.py trace "$out/swapped.v" "$out/swapped.plusargs" > "$out/swapped_chains.txt" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q '^ERROR chain' "$out/swapped_chains.txt"; then
    verdict "FAIL, trace of the swapped netlist not rejected (exit $status)"
fi
$simulate "$out/swapped.v" $(cat "$out/chains.plusargs") > "$out/swapped_sim.log" 2>&1
status=$?
failed=$(grep -E '^pass .* FAIL$' "$out/swapped_sim.log" | awk '{print $4}' | sort -u | tr '\n' ' ')
if [ $status -eq 0 ] || ! grep -q 'SCAN FAIL' "$out/swapped_sim.log" || [ -z "$failed" ]; then
    verdict "FAIL, shift of the swapped netlist not rejected (exit $status)"
fi
verdict "PASS, swapped netlist rejected by the trace ($(grep -c '^ERROR' "$out/swapped_chains.txt") errors) and the shift (chains ${failed% })"
