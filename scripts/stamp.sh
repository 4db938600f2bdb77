#!/bin/bash
# Input digest of a build stage
# The digest file is rewritten only when the content of the inputs changes, so make reruns a stage for that alone,
# whatever the files' dates. An argument that is not a file counts as a setting.
set -euo pipefail
target=$1
shift
digest=$(for input in "$@"; do
    if [ -f "$input" ]; then
        printf 'file %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    else
        printf 'setting %s\n' "$input"
    fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$target" ] || [ "$(cat "$target")" != "$digest" ]; then
    mkdir -p "$(dirname "$target")"
    echo "$digest" > "$target"
    echo "inputs changed: $target"
fi
