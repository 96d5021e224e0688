#!/bin/sh
# ============================================================================
# select_proof.sh : parallel best-pair choice against the serial scan
# ============================================================================
# select_proof.sh OUT_DIR [fails]      (from the repository's top folder)
#
# tmu_select at four ways, as built, is proved equal to a copy of it in which
# the serial scan of the three-way block chooses the best pair. Both copies
# keep their registers and clock gates, which are paired by name, so the
# proof is of every output in every cycle. With "fails", the parallel choice
# is spoilt (a tie goes to the later lane) and the proof must fail. Anything
# else, an error or an undecided pair included, fails the check.

set -u
out=$1
mode=${2:-prove}
mkdir -p "$out"

# The serial copy: the constant tests of WAYS forced to the three-way branch
sed -e 's/^module tmu_select /module select_serial /' -e 's/(WAYS <= 3)/(1)/g' -e 's/(WAYS > 3)/(0)/g' \
    rtl/tmu_select.v > "$out/select_serial.v"
sed -e 's/^module tmu_select /module select_parallel /' rtl/tmu_select.v > "$out/select_parallel.v"
if [ "$mode" = fails ]; then
    sed -i 's/if (j < i \&\& pass\[j\] \&\& score\[j\] <= score\[i\])/if (j < i \&\& pass[j] \&\& score[j] < score[i])/' "$out/select_parallel.v"
    if cmp -s "$out/select_parallel.v" rtl/tmu_select.v || ! grep -q 'score\[j\] < score\[i\])$' "$out/select_parallel.v"; then
        echo "select proof fails: FAIL, the spoilt copy was not made"
        exit 1
    fi
fi
for copy in select_serial select_parallel; do
    if ! grep -q "^module $copy " "$out/$copy.v"; then
        echo "select proof: FAIL, no module $copy in the copy of rtl/tmu_select.v"
        exit 1
    fi
done
if ! grep -q '(1)' "$out/select_serial.v" || ! grep -q '(0)' "$out/select_serial.v"; then
    echo "select proof: FAIL, the serial copy did not force the three-way branch"
    exit 1
fi

# The nets of the choice itself differ between the two and are not paired.
printf '%s\n' found best_way best_score agree winner winner_way lane_agree lane_dz best_dz best_dz_magnitude \
    > "$out/choice_nets.txt"

cat > "$out/select.ys" <<YS
read_verilog -sv $out/select_serial.v $out/select_parallel.v rtl/tmu_clock_gate.v formal/clock_gate_model.v
chparam -set WAYS 4 select_serial select_parallel
hierarchy -check
proc
flatten
opt_clean
async2sync
equiv_make -blacklist $out/choice_nets.txt select_serial select_parallel equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l "$out/select.log" "$out/select.ys" > /dev/null 2>&1
status=$?
summary=$(grep 'are proven and 0 are unproven' "$out/select.log" | tail -1 | sed 's/^ *//')
unproved=$(grep -c 'Unproven \$equiv' "$out/select.log")
if [ "$mode" = prove ]; then
    if [ $status -eq 0 ] && [ -n "$summary" ] && grep -q 'Equivalence successfully proven' "$out/select.log"; then
        echo "select proof: PASS, the parallel choice equals the serial scan at four ways ($summary)"
        exit 0
    fi
    echo "select proof: FAIL (exit $status), $unproved unproved pairs, see $out/select.log"
    exit 1
fi
if [ $status -ne 0 ] && [ "$unproved" -gt 0 ]; then
    echo "select proof fails: the spoilt copy was rejected, $unproved unproved pairs"
    exit 0
fi
echo "select proof fails: FAIL, the spoilt copy was not rejected (exit $status)"
exit 1
