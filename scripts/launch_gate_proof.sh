#!/bin/sh
# ============================================================================
# launch_gate_proof.sh : memory test launch gate on the inverted clock
# ============================================================================
# launch_gate_proof.sh OUT_DIR [fails]      (from the repository's top folder)
#
# tmu_cdc_mbist is proved equal, output by output in every step, to a copy
# whose launch gate (u_launch_gate) runs on ~hclk, so the transfer register
# loads at the falling edge inside the launch cycle instead of the rising
# edge that ends it. formal/launch_gate.sv joins the two, and the solver
# steps through both clock edges (multiclock), with the kit's clock gate
# modelled by formal/clock_gate_model.v. The proof holds in mode func under
# the specification's clock periods and reset lengths (task rules), and not
# without them (task free): a fabric reset while the compute half still
# holds a synchronized request, with clk stalled for several hclk periods,
# lets a capture meet the half-cycle window. With "fails", task free must
# fail, and so must task rules on a spoilt copy whose launch gate is always
# enabled. Any other ending fails the check.

set -u
out=$1
mode=${2:-prove}
time_limit=900
mkdir -p "$out"
out=$(realpath "$out")

case $mode in
    prove) name="launch gate proof" ;;
    fails) name="launch gate proof fails" ;;
    *) echo "launch gate proof: FAIL, mode '$mode' is neither prove nor fails"; exit 1 ;;
esac

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

# copies SOURCE DIR: the module and its inverted-gate copy, in DIR
copies() {
    mkdir -p "$2"
    cp "$1" "$2/tmu_cdc_mbist.v"
    sed -e 's/^module tmu_cdc_mbist /module tmu_cdc_mbist_inverted /' \
        -e '/^    tmu_clock_gate u_launch_gate (/,/);/s/^\(        \.clk  *\)(hclk),$/\1(~hclk),/' \
        "$1" > "$2/tmu_cdc_mbist_inverted.v"
    [ "$(diff "$2/tmu_cdc_mbist.v" "$2/tmu_cdc_mbist_inverted.v" | grep -c '^>')" -eq 2 ] &&
        grep -q '^        \.clk  *(~hclk),$' "$2/tmu_cdc_mbist_inverted.v" ||
        fail "the inverted-gate copy of $1 was not made"
}

# sby_file DIR: the proof of the copies in DIR, both tasks
sby_file() {
    cat > "$1/launch_gate.sby" <<SBY
[tasks]
rules
free

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
rules: read_slang -D CLOCK_RULES --top launch_gate launch_gate.sv tmu_cdc_mbist.v tmu_cdc_mbist_inverted.v tmu_sync.v tmu_reset_sync.v tmu_clock_gate.v clock_gate_model.v
free: read_slang --top launch_gate launch_gate.sv tmu_cdc_mbist.v tmu_cdc_mbist_inverted.v tmu_sync.v tmu_reset_sync.v tmu_clock_gate.v clock_gate_model.v
select -assert-count 9 c:\$driver\$u_steps.*
formalff -clk2ff c:\$driver\$u_steps.*
prep -top launch_gate

[files]
$(pwd)/formal/launch_gate.sv
$(pwd)/formal/clock_gate_model.v
$(pwd)/rtl/tmu_sync.v
$(pwd)/rtl/tmu_reset_sync.v
$(pwd)/rtl/tmu_clock_gate.v
$1/tmu_cdc_mbist.v
$1/tmu_cdc_mbist_inverted.v
SBY
}

# run NAME DIR TASK WANT: one task, whose status must be WANT, and for FAIL
# on the output assertion
run() {
    log=$out/$1.log
    start=$(date +%s)
    timeout $time_limit sby -f -d "$out/$1" "$2/launch_gate.sby" "$3" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
    if [ $code -eq 124 ]; then
        echo "  $1: no answer within $time_limit s"
        return 1
    fi
    if [ "$status" != "$4" ] || ! grep -q "engine_0 (abc pdr) returned $4" "$log"; then
        echo "  $1: ended in '${status:-no status}' (exit $code), expected $4, see $log"
        return 1
    fi
    if [ "$4" = PASS ]; then
        [ $code -eq 0 ] || { echo "  $1: PASS with exit $code, see $log"; return 1; }
        echo "  $1: PASS, abc pdr, ${seconds} s"
        return 0
    fi
    if [ "$(grep -c 'summary: *failed assertion ' "$log")" -eq 1 ] &&
       grep -q 'summary: *failed assertion launch_gate\.outputs_equal at ' "$log"; then
        echo "  $1: FAIL, outputs differ at $(sed -n 's/.*failed assertion .* \(step [0-9]*\)$/\1/p' "$log"), ${seconds} s"
        return 0
    fi
    echo "  $1: failed, but not on outputs_equal alone, see $log"
    return 1
}

if [ "$mode" = prove ]; then
    copies rtl/tmu_cdc_mbist.v "$out/src"
    sby_file "$out/src"
    run rules "$out/src" rules PASS || fail "the outputs were not proved equal under the clock and reset rules"
    echo "$name: PASS, the launch gate on ~hclk changes no output of tmu_cdc_mbist in mode func under the specification's clocks and resets"
    exit 0
fi

missed=0
# The same pair without the clock and reset rules
copies rtl/tmu_cdc_mbist.v "$out/src"
sby_file "$out/src"
run free "$out/src" free FAIL || missed=$((missed + 1))

# The launch gate always enabled, in both copies
mkdir -p "$out/spoilt"
sed '/^    tmu_clock_gate u_launch_gate (/,/);/s/^\(        \.enable  *\)(launch),$/\1(1'"'"'b1),/' rtl/tmu_cdc_mbist.v > "$out/spoilt/source.v"
cmp -s rtl/tmu_cdc_mbist.v "$out/spoilt/source.v" && fail "the spoilt copy of rtl/tmu_cdc_mbist.v was not made"
copies "$out/spoilt/source.v" "$out/spoilt"
sby_file "$out/spoilt"
run gate_always "$out/spoilt" rules FAIL || missed=$((missed + 1))

[ $missed -eq 0 ] || fail "$missed of 2 cases not rejected"
echo "$name: PASS, both cases fail on outputs_equal"
