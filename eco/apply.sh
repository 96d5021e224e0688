#!/bin/sh
# ============================================================================
# apply.sh : patched copy of the project for the overflow flag
# ============================================================================
# Run from the repository root:  eco/apply.sh DEST

set -eu

fail() {
    printf 'apply.sh: %s\n' "$1" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: apply.sh DEST"

here=$(cd "$(dirname "$0")" && pwd -P)
patch_file=$here/overflow_flag.patch
[ -f "$patch_file" ] || fail "no patch at $patch_file"

# ----------------------------------------------------------------------------
# Source and destination
# ----------------------------------------------------------------------------

top=$(git rev-parse --show-toplevel 2>/dev/null) || fail "not in a git repository"
top=$(cd "$top" && pwd -P)
[ "$(pwd -P)" = "$top" ] || fail "run from the repository root, $top"

dest=$1
created=no
if [ -e "$dest" ]; then
    [ -d "$dest" ] || fail "$dest is not a folder"
    [ -z "$(ls -A "$dest")" ] || fail "$dest is not empty"
else
    mkdir -p "$dest"
    created=yes
fi
dest=$(cd "$dest" && pwd -P)

# The copy must stay out of the tree that it copies.
case $dest/ in
    "$top"/*)
        [ $created = no ] || rmdir "$dest"
        fail "$dest lies inside the repository"
        ;;
esac

# ----------------------------------------------------------------------------
# Committed files
# ----------------------------------------------------------------------------

list=$(mktemp)
trap 'rm -f "$list"' EXIT
git -c core.quotePath=false ls-files > "$list"

count=0
while IFS= read -r path; do
    [ -e "$path" ] || [ -L "$path" ] || fail "missing committed file $path"
    mkdir -p "$dest/$(dirname "$path")"
    cp -pP "$path" "$dest/$path" || fail "cannot copy $path"
    count=$((count + 1))
done < "$list"
[ $count -gt 0 ] || fail "no committed files"

# ----------------------------------------------------------------------------
# Patch and test data
# ----------------------------------------------------------------------------

cd "$dest"

if ! output=$(patch -p1 --forward --batch < "$patch_file" 2>&1); then
    printf '%s\n' "$output" >&2
    fail "patch failed in $dest"
fi
patched=$(printf '%s\n' "$output" | grep -c '^patching file ' || true)
[ -z "$(find . -name '*.rej' -o -name '*.orig')" ] || fail "patch left .rej or .orig files in $dest"

if ! output=$(python3 tests/cases/generate_cases.py 2>&1); then
    printf '%s\n' "$output" >&2
    fail "test data generation failed in $dest"
fi
tests=$(printf '%s\n' "$output" | grep -c ' operations ' || true)

printf 'apply.sh: copied %d committed files of %s to %s, patched %d files, regenerated the data of %d tests\n' \
    "$count" "$top" "$dest" "$patched" "$tests"
