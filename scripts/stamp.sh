#!/bin/sh
# ============================================================================
# stamp.sh : stage stamp rewritten only when its inputs' content changes
# ============================================================================
# stamp.sh STAMP WORDS.. (files are hashed by content, other words as given)

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for word in "$@"; do
    if [ -f "$word" ]; then
        printf '%s  %s\n' "$(sha256sum < "$word" | cut -c1-64)" "$word"
    else
        printf 'word  %s\n' "$word"
    fi
done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
