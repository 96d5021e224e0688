#!/bin/sh
# ============================================================================
# ready_proof.sh : proof that s_axis_tready equals release 1.2's gate
# ============================================================================
# ready_proof.sh OUT_DIR [fails]      (from the repository's top folder)
#
# Runs formal/ready_gate.sby, an unbounded proof (property-directed
# reachability), on the RTL: it must end in PASS. With "fails", it runs the
# same proof on spoilt copies of the RTL instead, each of which must end in
# FAIL with a counterexample. Any other ending (an error, a time-out, no
# answer) fails the check.

set -u
out=$1
mode=${2:-prove}
limit=600
mkdir -p "$out"
out=$(realpath "$out")

# run NAME SBY_FILE WANT: one proof, whose status must be WANT
run() {
    name=$1
    sby_file=$2
    want=$3
    timeout $limit sby -f -d "$out/$name" "$sby_file" > "$out/$name.log" 2>&1
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name.log" | tail -1)
    if [ "$status" = "$want" ]; then
        echo "ok    $name: $status"
        return 0
    fi
    echo "FAIL  $name: ended in '${status:-no status}', expected $want"
    tail -5 "$out/$name.log"
    return 1
}

# spoil NAME FILE SED_SCRIPT: a copy of the proof with one RTL file edited
spoil() {
    name=$1
    file=$2
    mkdir -p "$out/src_$name"
    sed "$3" "rtl/$file" > "$out/src_$name/$file"
    if cmp -s "rtl/$file" "$out/src_$name/$file"; then
        echo "FAIL  $name: the edit changed nothing in rtl/$file"
        return 1
    fi
    sed "s|^rtl/$file\$|$out/src_$name/$file|" formal/ready_gate.sby > "$out/$name.sby"
}

if [ "$mode" = prove ]; then
    run ready_gate formal/ready_gate.sby PASS || exit 1
    echo "ready proof: PASS, s_axis_tready and the beat flop equal input_enable && (!held || phase) in every cycle"
    exit 0
fi

passed=0
failed=0
# ready from the present held instead of its next state
spoil held_now tmu_ingest.v 's/(!held_next || phase_next)/(!held || phase_next)/' &&
    run held_now "$out/held_now.sby" FAIL && passed=$((passed + 1)) || failed=$((failed + 1))
# the next input enable without the configuration update due
spoil no_update tmu_flush.v 's/ && active_valid_next$/ \&\& active_valid/' &&
    run no_update "$out/no_update.sby" FAIL && passed=$((passed + 1)) || failed=$((failed + 1))
echo "ready proof fails: $passed rejected as expected, $failed not"
[ "$failed" -eq 0 ]
