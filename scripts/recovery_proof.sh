#!/bin/sh
# ============================================================================
# recovery_proof.sh : area-recovered datapath against release 1.5
# ============================================================================
# recovery_proof.sh OUT_DIR WAYS [fails]      (from the repository's top folder)

set -u
out=$1
ways=$2
mode=${3:-prove}
release=3d30f25
time_limit=1800
seq=6
mkdir -p "$out"

case $ways in
    3|4) ;;
    *) echo "recovery proof: FAIL, WAYS must be 3 or 4, not '$ways'"; exit 1 ;;
esac
case $mode in
    prove) name="recovery proof ($ways ways)" ;;
    fails) name="recovery proof fails ($ways ways)" ;;
    *) echo "recovery proof: FAIL, mode '$mode' is neither prove nor fails"; exit 1 ;;
esac

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Release 1.5 units
# ----------------------------------------------------------------------------

snapshot=formal/recovery/release_1_5
files="tmu_inflight.v tmu_lane.v tmu_select.v tmu_refit.v balkhash_tmu.v tmu_clock_gate.v tmu_recip.v"
(cd "$snapshot" && sha256sum --quiet -c SHA256SUMS) > "$out/snapshot.txt" 2>&1 ||
    fail "the snapshot in $snapshot does not match its SHA256SUMS, see $out/snapshot.txt"
[ "$(wc -l < "$snapshot/SHA256SUMS")" -eq 7 ] || fail "$snapshot/SHA256SUMS does not list the seven files"

# Where the history holds release 1.5, the snapshot must still equal it.
if git cat-file -e "$release^{commit}" 2> /dev/null; then
    for file in $files; do
        git show "$release:rtl/$file" | cmp -s - "$snapshot/$file" ||
            fail "$snapshot/$file differs from rtl/$file of $release; rerun scripts/recovery_snapshot.sh"
    done
    echo "$name: snapshot equals commit $release"
else
    echo "$name: commit $release is not in this clone's history; the committed snapshot is used as its SHA256SUMS give it"
fi

# The clock gate and the reciprocal serve both versions.
for file in tmu_clock_gate.v tmu_recip.v; do
    cmp -s "$snapshot/$file" "rtl/$file" || fail "rtl/$file differs from release 1.5 and cannot be shared"
done

mkdir -p "$out/release" "$out/recovery" "$out/shared"
for unit in tmu_inflight tmu_lane tmu_select tmu_refit; do
    cp "$snapshot/$unit.v" "$out/release/$unit.v.orig"
    sed "s/^module $unit /module ${unit}_release /" "$out/release/$unit.v.orig" > "$out/release/$unit.v.rtl"
    grep -q "^module ${unit}_release " "$out/release/$unit.v.rtl" || fail "no module ${unit}_release in the copy of $snapshot/$unit.v"
done
cp "$snapshot/balkhash_tmu.v" "$out/release/balkhash_tmu.v"

# ----------------------------------------------------------------------------
# Harness wiring against each version's top
# ----------------------------------------------------------------------------

# instances FILE: the four units' port connections, with the top's reset
# and the release suffix taken out
instances() {
    sed -n '/ u_inflight (/,/);/p; / u_lane (/,/);/p; / u_select (/,/);/p; / u_refit (/,/);/p' "$1" |
        sed -e 's/(rst_sync_n)/(rst_n)/' -e 's/_release / /' -e 's/  *$//'
}

instances rtl/balkhash_tmu.v > "$out/top_recovery.txt"
instances formal/recovery/datapath_recovery.v > "$out/harness_recovery.txt"
instances "$out/release/balkhash_tmu.v" > "$out/top_release.txt"
instances formal/recovery/datapath_release.v > "$out/harness_release.txt"
for version in recovery release; do
    [ "$(grep -c ');' "$out/top_$version.txt")" -eq 4 ] || fail "the four units were not found in the $version top"
    cmp -s "$out/top_$version.txt" "$out/harness_$version.txt" ||
        fail "formal/recovery/datapath_$version.v is not wired as the $version top, see $out/top_$version.txt"
done

# Every output of the harness must come out of equiv_make as a pair.
outputs=$(grep -c '^    output wire' formal/recovery/datapath_recovery.v)
[ "$outputs" -eq "$(grep -c '^    output wire' formal/recovery/datapath_release.v)" ] ||
    fail "the two harnesses have different outputs"

# ----------------------------------------------------------------------------
# Units under proof, spoilt for the fails case
# ----------------------------------------------------------------------------

for unit in tmu_inflight tmu_lane tmu_select tmu_refit; do
    cp "rtl/$unit.v" "$out/recovery/$unit.v.rtl"
done
cp rtl/tmu_recip.v "$out/shared/tmu_recip.v.rtl"

# spoil FILE SED_SCRIPT: one edit that must change the copy
spoil() {
    sed "$2" "rtl/$1" > "$out/recovery/$1.rtl"
    cmp -s "rtl/$1" "$out/recovery/$1.rtl" && fail "the spoilt copy of rtl/$1 was not made"
    return 0
}

# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# The solver takes every register as loading on every step, so a gated clock
# would be lost: each gate becomes the enable of the registers it clocks
# (scripts/gate_enables.awk), which load on the same edges, as the gate
# latches its enable while the clock is low.
enables() {
    awk -f scripts/gate_enables.awk "$1.rtl" > "$1"
    if grep -q 'tmu_clock_gate\|unused gate' "$1" || grep 'posedge' "$1" | grep -qv 'posedge clk[) ]'; then
        fail "the clock gates of $1 did not all become enables"
    fi
}

for unit in tmu_inflight tmu_lane tmu_select tmu_refit; do
    enables "$out/release/$unit.v"
done
enables "$out/shared/tmu_recip.v"

# The release refit's weight registers become f4_w*_merge, and the products
# read formal/recovery/release_weights.vh's f4_w* in their place.
refit=$out/release/tmu_refit.v
grep -q '^    wire f5_product_clk_enable = (merge_valid\[4\]) || scan_en;$' "$refit" ||
    fail "the release refit's products no longer load on merge_valid[4]"
mv "$refit" "$refit.enables"
sed -e 's/^    reg \[15:0\] f4_w\([ab]\)_\(curv\|slope\);$/    reg [15:0] f4_w\1_\2_merge;/' \
    -e 's/^        f4_w\([ab]\)_\(curv\|slope\) *<= /        f4_w\1_\2_merge <= /' \
    -e '/^        f4_wb_slope_merge <= wb_slope;$/{n;r formal/recovery/release_weights.vh
}' "$refit.enables" > "$refit"
[ "$(grep -c '^    reg \[15:0\] f4_w[ab]_[a-z]*_merge;$' "$refit")" -eq 4 ] &&
    [ "$(grep -c '^        f4_w[ab]_[a-z]*_merge <= w[ab]_[a-z]*;$' "$refit")" -eq 4 ] &&
    [ "$(grep -c '^    wire \[15:0\] f4_w[ab]_[a-z]* *= product_load ?' "$refit")" -eq 4 ] ||
    fail "the release refit's weights were not rewired, see $refit"

# ----------------------------------------------------------------------------
# Nets paired by name but different in meaning
# ----------------------------------------------------------------------------

# The F3 weights, the product registers and their enables differ for records
# other than merges, which only the recovered refit passes through them, and
# merge_valid changed width. The stored fields at F0 read registers that one
# version alone has, and are compared a stage later, in f1_record.
blacklist=$out/blacklist.txt
{
    echo u_refit.merge_valid
    for field in k s z0 vk vs; do
        echo u_refit.f0_stored_$field
    done
    echo u_refit.f0_record
    for weight in wa_curv wb_curv wa_slope wb_slope; do
        echo u_refit.$weight
    done
    for field in k s z0; do
        echo u_refit.f5_${field}_a
        echo u_refit.f5_${field}_b
        echo u_refit.merged_$field
    done
    for field in vk vs; do
        echo u_refit.f5_merged_$field
    done
    echo u_refit.f4_weight_clk_enable
    echo u_refit.f5_product_clk_enable
} > "$blacklist"
echo "$name: blacklist of $(wc -l < "$blacklist") nets:" $(cat "$blacklist")

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# run CASE: the proof on the copies in $out/recovery, its status in $status
# and its summary in $summary
run() {
    log=$out/$1.log
    for unit in tmu_inflight tmu_lane tmu_select tmu_refit; do
        enables "$out/recovery/$unit.v"
    done
    cat > "$out/$1.ys" <<YS
read_verilog -sv $out/release/tmu_inflight.v $out/release/tmu_lane.v $out/release/tmu_select.v $out/release/tmu_refit.v
read_verilog -sv $out/recovery/tmu_inflight.v $out/recovery/tmu_lane.v $out/recovery/tmu_select.v $out/recovery/tmu_refit.v
read_verilog -sv $out/shared/tmu_recip.v
read_verilog -sv formal/recovery/datapath_release.v formal/recovery/datapath_recovery.v
chparam -set WAYS $ways datapath_release datapath_recovery
hierarchy -check
proc
flatten
select -assert-none t:\$dlatch
async2sync
opt_clean
equiv_make -blacklist $blacklist datapath_release datapath_recovery recovery_equiv
select -assert-count $outputs recovery_equiv/t:\$equiv %co:+[Y] recovery_equiv/o:* %i
read_verilog -sv formal/recovery/proof_top.v
chparam -set WAYS $ways recovery_proof_top
hierarchy -check -top recovery_proof_top
proc
flatten
opt_clean
equiv_simple -seq 2
equiv_induct -seq $seq
equiv_status -assert
YS
    start=$(date +%s)
    timeout $time_limit yosys -q -l "$log" "$out/$1.ys" > /dev/null 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(sed -n 's/^ *Of those cells \([0-9]* are proven and [0-9]* are unproven\)\.$/\1/p' "$log" | tail -1)
    unproven=$(grep -c 'Unproven \$equiv' "$log")
}

if [ "$mode" = prove ]; then
    run recovery
    [ $status -eq 124 ] && fail "no answer within $time_limit s, see $out/recovery.log"
    if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/recovery.log" &&
       echo "$summary" | grep -q ' 0 are unproven$'; then
        echo "$name: PASS, every output equals release 1.5's in every cycle with scan enable low ($summary, -seq $seq, ${seconds} s)"
        exit 0
    fi
    fail "exit $status, ${summary:-no summary}, $unproven unproven pairs, see $out/recovery.log"
fi

rejected=0
missed=0
# check CASE: the proof of a spoilt copy must end with unproven pairs
check() {
    run "$1"
    if [ $status -eq 124 ]; then
        echo "  $1: no answer within $time_limit s"
        missed=$((missed + 1))
    elif [ $status -ne 0 ] && [ "$unproven" -gt 0 ] && grep -q "^ *Of those cells [0-9]* are proven and $unproven are unproven" "$out/$1.log"; then
        echo "  $1: rejected, $summary (${seconds} s)"
        rejected=$((rejected + 1))
    else
        echo "  $1: not rejected (exit $status, ${summary:-no summary}), see $out/$1.log"
        missed=$((missed + 1))
    fi
    cp "rtl/$2" "$out/recovery/$2.rtl"
}

# Stored k recovered as the sum of new k and the difference
spoil tmu_refit.v 's/= f0_new_k - f0_dk;/= f0_new_k + f0_dk;/'
check refit_sum tmu_refit.v

# z0 difference taken the wrong way round
spoil tmu_lane.v 's/c1_dz           <= {c0_z0\[15\], c0_z0} - {stored_z0\[15\], stored_z0};/c1_dz           <= {stored_z0[15], stored_z0} - {c0_z0[15], c0_z0};/'
check lane_dz_sign tmu_lane.v

if [ $missed -eq 0 ]; then
    echo "$name: PASS, both spoilt copies rejected"
    exit 0
fi
fail "$rejected spoilt copies rejected, $missed not"
