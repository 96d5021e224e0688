#!/bin/sh
# ============================================================================
# recip_proof.sh : low bits of the reciprocal's Newton product
# ============================================================================
# recip_proof.sh OUT_DIR [fails]      (from the repository's top folder)
#
# y0 is 16384 plus the seed entry shifted left by six, and f1_y0 and f2_y0
# are its registered copies, so bits 0 to 5 of y1_product = f2_y0 * e are 0.
# formal/recip_product.sby proves this on the RTL with property-directed
# reachability, in two tasks. The registers of tmu_recip have no reset, and
# any_start leaves them free at the start, so it asserts the bits only once
# an F2 load has followed an F1 load. Before that f2_y0 still holds its
# power-up value, which no load of y0 has touched. zero_start starts f1_y0
# and f2_y0 at 0, as sign-off's mutant analysis starts every register, and
# asserts the bits in every cycle. scan_en is left free in both, since in the
# RTL it only opens the clock gates. With "fails", both tasks run on a copy
# whose y0 has bit 0 set, and each must fail on its own assertion.

set -u
out=$1
mode=${2:-prove}
time_limit=600
mkdir -p "$out"

case $mode in
    prove|fails) ;;
    *) echo "recip proof: FAIL, mode '$mode' is neither prove nor fails"; exit 1 ;;
esac

# run NAME SBY_FILE TASK WANT ASSERTION: one task, whose status must be WANT,
# and for FAIL on the named assertion
run() {
    name=$1
    want=$4
    log=$out/$name.log
    start=$(date +%s)
    timeout $time_limit sby -f -d "$out/$name" "$2" "$3" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
    if [ $code -eq 124 ]; then
        echo "FAIL  $name: no answer within $time_limit s"
        return 1
    fi
    if [ "$status" != "$want" ]; then
        echo "FAIL  $name: ended in '${status:-no status}' (exit $code), expected $want, see $log"
        tail -5 "$log"
        return 1
    fi
    if [ "$want" = PASS ]; then
        if [ $code -ne 0 ] || ! grep -q 'engine_0 (abc pdr) returned PASS' "$log"; then
            echo "FAIL  $name: PASS not given by the pdr engine (exit $code), see $log"
            return 1
        fi
        echo "ok    $name: PASS, abc pdr, ${seconds} s"
        return 0
    fi
    failed=$(grep -c 'summary: *failed assertion ' "$log")
    if [ "$failed" -eq 1 ] && grep -q "summary: *failed assertion recip_product\.$5 at " "$log"; then
        echo "ok    $name: FAIL, counterexample to $5 at $(sed -n 's/.*failed assertion .* \(step [0-9]*\)$/\1/p' "$log"), ${seconds} s"
        return 0
    fi
    echo "FAIL  $name: failed, but not on $5 alone, see $log"
    return 1
}

if [ "$mode" = prove ]; then
    failed=0
    run any_start formal/recip_product.sby any_start PASS || failed=$((failed + 1))
    run zero_start formal/recip_product.sby zero_start PASS || failed=$((failed + 1))
    if [ $failed -eq 0 ]; then
        echo "recip proof: PASS, y1_product[5:0] is 0 once f2_y0 holds a loaded y0, and from a start of zeros in every cycle"
        exit 0
    fi
    echo "recip proof: FAIL, $failed of 2 tasks not proved"
    exit 1
fi

# y0 with bit 0 set
mkdir -p "$out/src"
sed "s/{2'b00, seed_table\[seed_index\], 6'd0}/{2'b00, seed_table[seed_index], 5'd0, 1'b1}/" rtl/tmu_recip.v > "$out/src/tmu_recip.v"
if cmp -s rtl/tmu_recip.v "$out/src/tmu_recip.v"; then
    echo "recip proof fails: FAIL, the spoilt copy of rtl/tmu_recip.v was not made"
    exit 1
fi
sed "s|^rtl/tmu_recip.v\$|$(realpath "$out")/src/tmu_recip.v|" formal/recip_product.sby > "$out/y0_odd.sby"
if ! grep -q "^$(realpath "$out")/src/tmu_recip.v\$" "$out/y0_odd.sby"; then
    echo "recip proof fails: FAIL, the proof was not pointed at the spoilt copy"
    exit 1
fi

rejected=0
missed=0
for task in any_start zero_start; do
    case $task in
        any_start) assertion=low_bits_loaded ;;
        zero_start) assertion=low_bits_zero ;;
    esac
    if run "y0_odd_$task" "$out/y0_odd.sby" $task FAIL $assertion; then
        rejected=$((rejected + 1))
    else
        missed=$((missed + 1))
    fi
done
echo "recip proof fails: $rejected rejected as expected, $missed not"
[ $missed -eq 0 ]
