# ============================================================================
# gate_enables.awk : clock gates of a unit rewritten as load enables
# ============================================================================
# Each tmu_clock_gate becomes a wire GATED_enable, and the registers on its
# gated clock move to clk and load only while that enable is high. A gate
# that clocks nothing leaves an "unused gate" line, which the callers reject.

$1 == "tmu_clock_gate" && match($0, /\.gated_clk\([a-z0-9_]+\)\);/) {
    gated = substr($0, RSTART + 11, RLENGTH - 14)
    enable = $0
    sub(/^.*\.enable\(/, "", enable)
    sub(/\), *\.test_enable\(scan_en\).*$/, "", enable)
    indent = $0
    sub(/[^ ].*$/, "", indent)
    print indent "wire " gated "_enable = (" enable ") || scan_en;"
    gates[gated] = 0
    next
}

/always @\(posedge [a-z0-9_]+_clk[) ]/ {
    name = $0
    sub(/^.*posedge /, "", name)
    sub(/[) ].*$/, "", name)
    if (name in gates) {
        gates[name]++
        if ($0 ~ /or negedge rst_n\)/) {
            sub("posedge " name, "posedge clk")
            pending = name
        } else {
            sub("posedge " name "\\)", "posedge clk) if (" name "_enable)")
        }
    }
}

pending != "" && /end else begin/ {
    sub(/end else begin/, "end else if (" pending "_enable) begin")
    pending = ""
}

{ print }

END {
    if (pending != "")
        print "// unused gate " pending
    for (name in gates)
        if (gates[name] == 0)
            print "// unused gate " name
}
