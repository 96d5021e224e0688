#!/bin/sh
# ============================================================================
# section_citations_fails.sh : section citations checked on a spoilt copy
# ============================================================================

set -u
work=${1:-build/section_citations_fails}
rm -rf "$work"
mkdir -p "$work"
git ls-files -z | xargs -0 cp --parents -t "$work"

# The heading of the macro read path is dropped, so every citation of it
# must be reported missing.
sed -i 's/^10\.3 Macro read path$/Macro read path/' "$work/doc/specification.rst"
if ! grep -qx "Macro read path" "$work/doc/specification.rst"; then
    echo "FAIL  heading: the copy holds no heading 10.3 to spoil"
    exit 1
fi

output=$(scripts/section_citations.py "$work" 2>&1)
status=$?
message="specification section 10.3: no such section"
if [ "$status" -eq 1 ] && printf '%s\n' "$output" | grep -qF "$message"; then
    printf '%s\n' "$output" | grep -F "$message"
    echo "section-citations-fails: rejected as expected"
else
    echo "FAIL  heading: not rejected with '$message' (exit $status)"
    printf '%s\n' "$output" | tail -3
    exit 1
fi
