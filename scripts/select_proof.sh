#!/bin/sh
# ============================================================================
# select_proof.sh : parallel best-pair choice against the serial scan
# ============================================================================
# select_proof.sh OUT_DIR [fails]      (from the repository's top folder)
#
# tmu_select at four ways, as built, is proved equal to a copy of it in which
# the serial scan of the three-way block chooses the best pair. Both copies
# keep their registers, which are paired by name, so the proof is of every
# output in every cycle. Each clock gate becomes the load enable of the
# registers behind it (scripts/gate_enables.awk), so a gated register holds
# while its enable is low. With "fails", two spoilt parallel copies must each
# fail on the nets their edit reaches: a tie that goes to the later lane, and
# the decision fields gated on a found pair alone. Anything else, an error or
# an undecided pair included, fails the check.

set -u
out=$1
mode=${2:-prove}
time_limit=600
mkdir -p "$out"

case $mode in
    prove) name="select proof" ;;
    fails) name="select proof fails" ;;
    *) echo "select proof: FAIL, mode '$mode' is neither prove nor fails"; exit 1 ;;
esac

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The serial copy: the constant tests of WAYS forced to the three-way branch
sed -e 's/^module tmu_select /module select_serial /' -e 's/(WAYS <= 3)/(1)/g' -e 's/(WAYS > 3)/(0)/g' \
    rtl/tmu_select.v > "$out/select_serial.v.rtl"
sed -e 's/^module tmu_select /module select_parallel /' rtl/tmu_select.v > "$out/select_parallel.v.rtl"
grep -q '^module select_serial ' "$out/select_serial.v.rtl" && grep -q '^module select_parallel ' "$out/select_parallel.v.rtl" ||
    fail "the copies of rtl/tmu_select.v were not renamed"
grep -q '(1)' "$out/select_serial.v.rtl" && grep -q '(0)' "$out/select_serial.v.rtl" ||
    fail "the serial copy did not force the three-way branch"

# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# The solver takes every register as loading on every step, so each gate
# becomes the enable of the registers it clocks.
enables() {
    awk -f scripts/gate_enables.awk "$1.rtl" > "$1"
    if grep -q 'tmu_clock_gate\|unused gate' "$1" || grep 'posedge' "$1" | grep -qv 'posedge clk[) ]'; then
        fail "the clock gates of $1 did not all become enables"
    fi
    gates=$(grep -c '^ *tmu_clock_gate ' "$1.rtl")
    [ "$gates" -gt 0 ] && [ "$(grep -c '^ *wire [a-z0-9_]*_clk_enable = (.*) || scan_en;$' "$1")" -eq "$gates" ] ||
        fail "$1 has not one enable for each of its $gates clock gates"
}

enables "$out/select_serial.v"

# The nets of the choice itself differ between the two and are not paired.
printf '%s\n' found best_way best_score agree winner winner_way lane_agree lane_dz best_dz best_dz_magnitude \
    > "$out/choice_nets.txt"

# run CASE: the proof against $out/select_parallel.v.rtl, its exit code in
# $status, its summary in $summary and the unproven nets in $out/CASE.unproven
run() {
    log=$out/$1.log
    enables "$out/select_parallel.v"
    cat > "$out/$1.ys" <<YS
read_verilog -sv $out/select_serial.v $out/select_parallel.v
chparam -set WAYS 4 select_serial select_parallel
hierarchy -check
proc
flatten
select -assert-none t:\$dlatch
opt_clean
async2sync
equiv_make -blacklist $out/choice_nets.txt select_serial select_parallel equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
    start=$(date +%s)
    timeout $time_limit yosys -q -l "$log" "$out/$1.ys" > /dev/null 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    touch "$log"
    summary=$(sed -n 's/^ *Of those cells \([0-9]* are proven and [0-9]* are unproven\)\.$/\1/p' "$log" | tail -1)
    sed -n 's/^ *Unproven \$equiv [^ ]*: \\\([^ ]*\)_gold .*$/\1/p' "$log" | sort -u > "$out/$1.unproven"
    unproven=$(grep -c 'Unproven \$equiv' "$log")
}

if [ "$mode" = prove ]; then
    run select
    [ $status -eq 124 ] && fail "no answer within $time_limit s, see $out/select.log"
    if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/select.log" &&
       echo "$summary" | grep -q ' 0 are unproven$'; then
        echo "$name: PASS, the parallel choice equals the serial scan at four ways, gated registers holding ($summary, ${seconds} s)"
        exit 0
    fi
    fail "exit $status, ${summary:-no summary}, $unproven unproven pairs, see $out/select.log"
fi

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------

rejected=0
missed=0
# check CASE SED_SCRIPT NETS: the edit must change the parallel copy, and
# its proof must leave unproven pairs, among them every one of NETS. A pair
# is taken as equal behind the first unproven one, so NETS are the first
# nets that the edit reaches.
check() {
    sed "$2" rtl/tmu_select.v | sed 's/^module tmu_select /module select_parallel /' > "$out/select_parallel.v.rtl"
    if sed 's/^module select_parallel /module tmu_select /' "$out/select_parallel.v.rtl" | cmp -s - rtl/tmu_select.v; then
        echo "  $1: the edit changed nothing in rtl/tmu_select.v"
        missed=$((missed + 1))
        return
    fi
    run "$1"
    absent=
    for net in $3; do
        grep -qx "$net" "$out/$1.unproven" || absent="$absent $net"
    done
    if [ $status -eq 124 ]; then
        echo "  $1: no answer within $time_limit s"
        missed=$((missed + 1))
    elif [ $status -ne 0 ] && [ "$unproven" -gt 0 ] && [ -z "$absent" ] &&
         grep -q "^ *Of those cells [0-9]* are proven and $unproven are unproven" "$out/$1.log"; then
        echo "  $1: rejected, $summary, unproven nets:" $(cat "$out/$1.unproven") "(${seconds} s)"
        rejected=$((rejected + 1))
    else
        echo "  $1: not rejected for its edit (exit $status, ${summary:-no summary}, not unproven:${absent:- none}), see $out/$1.log"
        missed=$((missed + 1))
    fi
}

# A tie to the later lane
check tie_later 's/if (j < i \&\& pass\[j\] \&\& score\[j\] <= score\[i\])/if (j < i \&\& pass[j] \&\& score[j] < score[i])/' \
    "f0_way f0_merge"

# The decision fields loaded only with a found pair
check gate_found 's/\.enable(c2_valid), \.test_enable(scan_en), \.gated_clk(f0_clk)/.enable(c2_valid \&\& found), .test_enable(scan_en), .gated_clk(f0_clk)/' \
    f0_clk_enable

[ $missed -eq 0 ] || fail "$rejected spoilt copies rejected, $missed not"
echo "$name: PASS, both spoilt copies rejected"
