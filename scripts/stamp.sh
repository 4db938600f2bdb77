#!/bin/bash
# Input digest of a build stage
# Usage: stamp.sh TARGET INPUT... ; an input that is not a file is taken as a setting.
# The target is rewritten only when the digest changes, so make reruns a stage only when the content of its inputs
# changed, whatever the files' dates.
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
